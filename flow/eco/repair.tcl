source flow/slice/read.tcl
# The first round starts from the patched layout, a second from the first round's result.
set source $::env(REPAIR_SOURCE)
set repair_round $::env(REPAIR_ROUND)
read_db $::env(RESULTS)/$source.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl
source flow/eco/keepout.tcl
source flow/eco/substitute.tcl
read_spef $::env(RESULTS)/$source.spef
set results $::env(RESULTS)
set block [ord::get_db_block]
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

proc read_words {path} {
    set handle [open $path]
    set words [regexp -all -inline {\S+} [read $handle]]
    close $handle
    return $words
}

proc signal_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

proc slew_misses {} {
    unset_case_analysis [get_ports scan_en]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

proc threshold_slack {} {
    set paths [find_timing_paths -to [get_pins {u_discriminator.a4_thr*/D u_discriminator.a4_over_whole*/D}] \
        -path_delay max -scene SS -sort_by_slack -group_path_count 1]
    format %.1f [get_property [lindex $paths 0] slack]
}

proc timing_figures {} {
    list [worst_slack -max -scene SS] [worst_slack -min -scene SS] [worst_slack -min -scene FF] [slew_misses]
}

# THE PATCH
# The cells that the ECO added or resized, and the nets on their pins. Repair may change these
# cells, the drivers and loads of these nets and the nets themselves; every other cell and net of
# the base stays as it is.
set patch_cells [read_words $results/eco_cells.txt]
if {$repair_round > 1} {
    lappend patch_cells {*}[read_words $results/repair_cells_1.txt]
}
set patch_nets {}
foreach name $patch_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach net [signal_nets $inst] {
        dict set patch_nets [$net getName] 1
    }
}
set free {}
dict for {name _} $patch_nets {
    foreach pin [[$block findNet $name] getITerms] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] && [lsearch -exact $patch_cells [$inst getName]] < 0} continue
        dict set free [$inst getName] 1
    }
}
foreach cell [clock_cells] {
    dict unset free [get_full_name $cell]
}

# CHECK
# The margins cover the difference between the flow's extraction and sign-off's.
# Rerouting the repaired nets cost up to 25 ps on the routed wires (run 16), so the second round
# aims further.
set setup_aim [expr {$repair_round > 1 ? 15 : 5}]
set hold_aim 5
lassign [timing_figures] setup hold_ss hold_ff slews
set hold [expr {min($hold_ss, $hold_ff)}]
set threshold_before [threshold_slack]
puts "repair: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold_ss] ps SS and [format %.1f $hold_ff] ps FF,\
    $slews slew misses, threshold [expr {$threshold_before}] ps on extracted wires;\
    [dict size $free] cells and [dict size $patch_nets] nets free"

set counts [dict create added 0 resized 0 rerouted 0 markers_first 0 markers_left 0]
if {$setup < $setup_aim || $hold < $hold_aim || $slews} {
    set before [cell_states $block]
    if {$metal_only} {
        set metal_fill [spare_save_fill $block]
    }
    remove_fillers
    global_route -start_incremental

    # REPAIR INSIDE THE PATCH
    # The patch's cells first, with every base cell in place and untouched; then the base cells on
    # the patch's nets as well, within their footprints, so that no base cell moves.
    set patch_names {}
    foreach name $patch_cells {
        dict set patch_names $name 1
    }
    set fixed_cells {}
    set base_free {}
    set held_places {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $patch_names $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held_places $inst
        }
        if {[dict exists $free $name]} {
            if {![dict exists $patch_names $name]} {
                $inst setDoNotTouch 1
                lappend base_free $inst
            }
            continue
        }
        $inst setDoNotTouch 1
        lappend fixed_cells $inst
    }
    set fixed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend fixed_nets $net
    }
    if {$metal_only} {
        set metal_snapshot [spare_masters $block]
        set metal_slews [spare_slew_pins $block]
        set metal_held [spare_hold_all $block]
    }
    # A metal-only repair aims further below the slew limit, because each proposed buffer then
    # moves to a spare up to 30 um away: the sixth metal-only layout kept one pin 26 ps over
    # the limit behind a spare 7.5 um from its proposal.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin [expr {$metal_only ? 25 : 10}]
    set_case_analysis 0 [get_ports scan_en]
    # Repair on routed wires stops where a step costs more area than it gains, which left the
    # reordering cone 17 ps short in run 15; the patch's few cells may cost more area.
    set_opt_config -area_per_period 20
    # REPAIR_SETUP=0 leaves setup as it is and mends slews and hold only, for a round whose
    # setup repair lost more on the new wires than it gained.
    set setup_repair [expr {![info exists ::env(REPAIR_SETUP)] || $::env(REPAIR_SETUP)}]
    if {$setup_repair && [worst_slack -max -scene SS] < $setup_aim} {
        repair_timing -setup -setup_margin [expr {$setup_aim + 2}] -skip_cell_moves -skip_placing_again
    }
    if {!$metal_only} {
        foreach inst $base_free {
            $inst setDoNotTouch 0
        }
    }
    if {$setup_repair && [worst_slack -max -scene SS] < $setup_aim} {
        repair_timing -setup -setup_margin [expr {$setup_aim + 2}] -skip_cell_moves -skip_placing_again \
            -match_cell_footprint
    }
    if {min([worst_slack -min -scene SS], [worst_slack -min -scene FF]) < $hold_aim} {
        repair_timing -hold -hold_margin [expr {$hold_aim + 2}] -skip_cell_moves -skip_placing_again \
            -match_cell_footprint
    }
    if {$metal_only} {
        spare_release $metal_held
    }
    foreach object [concat $fixed_nets $fixed_cells] {
        $object setDoNotTouch 0
    }
    foreach inst $held_places {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set strays 0
    foreach inst $fixed_cells {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr strays
        }
    }
    if {$strays} {
        error "repair changed $strays cells outside the patch"
    }

    # LEGALIZATION
    # Only the patch's cells and the repair's new ones move, outside the base's keep-outs. A
    # metal-only ECO puts the repair's cells on spares instead.
    if {$metal_only} {
        spare_substitute $block $metal_snapshot
        spare_mend_slews $block $metal_slews
    } else {
        set statuses {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [dict exists $patch_names $name]} continue
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        set held [hold_keepouts $block]
        detailed_placement
        release_keepouts $held
        foreach {inst status} $statuses {
            $inst setPlacementStatus $status
        }
    }
    check_placement -verbose

    # WIRES OF THE CHANGED NETS
    set touched {}
    dict for {name state} [cell_states $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        if {![dict exists $before $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            dict incr counts resized
        }
        lappend touched {*}[lindex $state 2]
        if {[dict exists $before $name]} {
            lappend touched {*}[lindex [dict get $before $name] 2]
        }
    }
    set touched [lsort -unique [lsearch -all -inline -not -exact $touched ""]]
    dict set counts rerouted [destroy_wires $block $touched]
    puts "repair: [dict get $counts added] cells added, [dict get $counts resized] resized,\
        [dict get $counts rerouted] nets lose their wires"
    global_route -end_incremental

    # ROUTE
    # A pin without access (DRT-1231) on a net that the repair did not touch: the nets of the cells
    # that the message names lose their wires too, and the route runs again.
    set report $results/eco_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -verbose 1} message]} break
        if {$attempt >= 3 || ![string match *1231* $message]} {
            error "detailed route: $message"
        }
        set names {}
        foreach word [regexp -all -inline {\S+} $message] {
            set inst [$block findInst [string trim $word "'\",."]]
            if {$inst ne "NULL"} {
                lappend names {*}[lmap net [signal_nets $inst] {$net getName}]
            }
        }
        global_route -start_incremental
        puts "repair: DRT-1231, [destroy_wires $block $names] more nets lose their wires"
        global_route -end_incremental
    }
    dict set counts markers_first [detailed_route_num_drvs]

    # CLEAN-UP ROUNDS
    for {set cleanup 1} {$cleanup <= 4 && [detailed_route_num_drvs] > 0} {incr cleanup} {
        set names [marker_nets $report]
        global_route -start_incremental
        puts "repair: clean-up round $cleanup, [destroy_wires $block $names] nets of\
            [detailed_route_num_drvs] markers lose their wires"
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 1
    }
    dict set counts markers_left [detailed_route_num_drvs]
    if {[detailed_route_num_drvs] > $::env(ROUTE_VIOLATIONS)} {
        write_db $results/repair_failed.odb
        error "the ECO repair's detailed route left [detailed_route_num_drvs] violations, listed in $report"
    }
    if {$metal_only} {
        spare_restore_fill $block $metal_fill
    } else {
        filler_placement $fillers
    }
    global_connect
    check_placement -verbose
} else {
    puts "repair: nothing fails, the layout stays as it is"
}

set handle [open $results/repair_cells_$repair_round.txt w]
# The spares that a metal-only repair took keep their masters, so they are named here.
foreach name $spares_taken {
    puts $handle $name
}
if {[info exists before]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            puts $handle $name
        }
    }
}
close $handle

set handle [open $results/repair_figures_$repair_round.txt w]
puts $handle "setup_wns_SS_before_ps [format %.1f $setup]"
puts $handle "hold_wns_SS_before_ps [format %.1f $hold_ss]"
puts $handle "hold_wns_FF_before_ps [format %.1f $hold_ff]"
puts $handle "slew_misses_before $slews"
puts $handle "threshold_slack_before_ps $threshold_before"
dict for {key value} $counts {
    puts $handle "repair_$key $value"
}
close $handle

set stage final
source flow/slice/save.tcl
puts "repair: threshold slack after [threshold_slack] ps"
