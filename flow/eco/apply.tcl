source flow/slice/read.tcl
read_db $::env(BASE)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl
read_spef $::env(BASE)/final.spef
set results $::env(RESULTS)
set db [ord::get_db]
set block [ord::get_db_block]
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
source $::env(EDITS)

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        set nets {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list $master [$inst getLocation] $nets]
    }
    return $states
}

proc wire_lengths {block} {
    set lengths [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set lengths [$net getName] [$wire getLength]
        }
    }
    return $lengths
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

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[$pin getInst] getLocation]
        }
    }
    return ""
}

# BEFORE
set timing_before [list [worst_slack -max -scene SS] [worst_slack -min -scene SS] [worst_slack -min -scene FF]]
set before [cell_states $block]
set wires_before [wire_lengths $block]
set touched {}

remove_fillers
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

# NETS AND CELLS
foreach name [dict get $edits nets] {
    odb::dbNet_create $block $name
}
set added {}
dict for {name cell} [dict get $edits cells] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] $name]
    dict for {pin net} [dict get $cell pins] {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
    lappend added $inst
}
set new_flops {}
foreach flop [dict get $edits flops] {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $flop master]] [dict get $flop name]]
    [$inst findITerm [dict get $flop output]] connect [$block findNet [dict get $flop net]]
    [$inst findITerm D] connect [$block findNet [dict get $flop data]]
    lappend added $inst
    lappend new_flops [list $inst [dict get $flop peers]]
}

# RECONNECTIONS AND DEAD CELLS
foreach edit [dict get $edits connect] {
    set pin [[$block findInst [dict get $edit inst]] findITerm [dict get $edit pin]]
    lappend touched [[$pin getNet] getName] [dict get $edit net]
    $pin disconnect
    $pin connect [$block findNet [dict get $edit net]]
}
foreach name [dict get $edits remove] {
    set inst [$block findInst $name]
    foreach net [signal_nets $inst] {
        lappend touched [$net getName]
    }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: [llength $added] cells added, [llength [dict get $edits remove]] removed, $emptied nets left empty"

# PLACEMENT
# Each new cell starts at the mean of the cells on its nets, the ones placed so far, and only the
# new cells move in legalization.
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
foreach inst $added {
    dict unset placed [$inst getName]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach net [signal_nets $inst] {
            if {[llength [$net getITerms]] > 40} continue
            foreach pin [$net getITerms] {
                set other [$pin getInst]
                if {$other eq $inst || ![dict exists $placed [$other getName]]} continue
                lassign [$other getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    $inst setPlacementStatus PLACED
}
# The new cells start in clusters around their nets, so each keeps two sites free at both sides.
# Without that the router met over 200 violations where the rotator and the step choice landed.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 2 -right 2
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $added {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CLOCKS OF THE NEW FLOPS
# Each joins the nearest leaf net of the tree that clocks its peers, the registers on its clock
# in the new netlist. No leaf grows past the largest of those nets, and no clock buffer is added.
set sinks {}
foreach net [$block getNets] {
    dict set sinks [$net getName] [llength [$net getITerms]]
}
foreach entry $new_flops {
    lassign $entry inst peers
    set leaves {}
    foreach peer $peers {
        set net [[[$block findInst $peer] findITerm CLK] getNet]
        dict set leaves [$net getName] $net
    }
    set room 0
    dict for {name net} $leaves {
        set room [expr {max($room, [dict get $sinks $name])}]
    }
    set best ""
    set best_distance ""
    dict for {name net} $leaves {
        if {[llength [$net getITerms]] >= $room && [dict size $leaves] > 1} continue
        set d [distance [$inst getLocation] [driver_location $net]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    [$inst findITerm CLK] connect $best
    lappend touched [$best getName]
    puts "eco: [$inst getName] clocked from [$best getName], [llength [$best getITerms]] pins"
}

# SCAN CHAINS
# A new flop goes into the chain after its nearest peer on a chain, ahead of the hold buffers to
# the next flop, and takes that peer's scan enable.
# Every flop of a chain inverts, so a chain that gains a flop flips its polarity, which the
# recorded length tells the shift check.
# The scan input that a net reaches, through the hold buffers and inverter pairs that repair put
# on the way.
proc scan_input_on {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    return $pin
                }
                set master [[[$pin getInst] getMaster] getName]
                if {[$pin isInputSignal] && ([string match *BUF* $master] || [string match *INV* $master])} {
                    lappend next [[[$pin getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc trace_chains {block} {
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set pin [scan_input_on [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set flops {}
        while {$pin ne ""} {
            set flop [$pin getInst]
            lappend flops $flop
            set pin [scan_input_on [[$flop findITerm QN] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}

proc root_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set input "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set cell [$pin getInst]
                set input [$cell findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$cell findITerm A]
                }
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set chains [trace_chains $block]
set chain_of {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach flop [lrange [lindex $chains $chain] 0 end-1] {
        dict set chain_of [$flop getName] $chain
    }
}
foreach entry $new_flops {
    lassign $entry inst peers
    set best ""
    foreach peer $peers {
        if {![dict exists $chain_of $peer]} continue
        set other [$block findInst $peer]
        set d [distance [$inst getLocation] [$other getLocation]]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no peer of [$inst getName] is on a scan chain"
    }
    set follower [scan_input_on [[$best findITerm QN] getNet]]
    set link [$follower getNet]
    set qn [[$inst findITerm QN] getNet]
    $follower disconnect
    $follower connect $qn
    [$inst findITerm SI] connect $link
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    lappend touched [$link getName] [$qn getName] [$enable getName]
    dict set chain_of [$inst getName] [dict get $chain_of [$best getName]]
    puts "eco: [$inst getName] follows [$best getName] on chain [dict get $chain_of [$best getName]]"
}
set chains [trace_chains $block]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    puts "scan chain $chain: [root_port [lindex $flops 0]], [llength $flops] flops"
}

# NETS OF THE NEW CELLS
foreach inst $added {
    foreach net [signal_nets $inst] {
        lappend touched [$net getName]
    }
}
set touched [lsort -unique $touched]

# TIMING OF THE PATCH
# Untouched nets keep their extracted parasitics and the new nets have none yet, so this check
# misses the new wires. The reports on the extracted layout judge the result.
set setup [worst_slack -max -scene SS]
set hold [tcl::mathfunc::min [worst_slack -min -scene SS] [worst_slack -min -scene FF]]
puts "eco: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps after the edits"
report_checks -path_delay max -scene SS -format full_clock_expanded -fields {slew cap fanout}
if {$setup < 0 || $hold < 0} {
    # Repair may size and buffer only the new cells and the drivers of the nets that the patch
    # touched, and their slews come first, since a reused net can gain many loads. The clock tree
    # stays as it is. Repair works on placement estimates, because the new nets have no extracted
    # wires and looked too fast without them.
    set free {}
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                dict set free [[$pin getInst] getName] 1
            }
        }
    }
    set new_names {}
    foreach inst $added {
        dict set new_names [$inst getName] 1
    }
    set frozen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master] || [dict exists $new_names $name]} continue
        set clock [expr {[string match clkbuf_* $name] || [string match *_clk_feed $name] || [string match ICG* $master]}]
        if {[dict exists $free $name] && !$clock && ![[$inst getMaster] isBlock]} continue
        lappend frozen [get_cells $name]
    }
    set before_repair [llength [$block getInsts]]
    set_dont_touch $frozen
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
    if {[worst_slack -max -scene SS] < 0} {
        repair_timing -setup -setup_margin 2
    }
    if {[worst_slack -min -scene SS] < 0 || [worst_slack -min -scene FF] < 0} {
        repair_timing -hold -hold_margin 2
    }
    unset_dont_touch $frozen
    read_spef $::env(BASE)/final.spef

    # Only the new, resized and added cells move in legalization.
    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict exists $new_names $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            foreach net [signal_nets $inst] {
                lappend touched [$net getName]
            }
        }
    }
    set touched [lsort -unique $touched]
}

# WIRES OF THE TOUCHED NETS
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
puts "eco: [destroy_wires $block $touched] of [llength $touched] touched nets lose their wires"
global_route -end_incremental

# DETAILED ROUTE
# The router can stop on a pin without access (DRT-1231) on a net that the patch did not touch.
# The nets of the cells that it names then lose their wires too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $results/apply_drc.rpt -verbose 1} message]} break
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
    puts "eco: DRT-1231, [destroy_wires $block $names] more nets lose their wires"
    global_route -end_incremental
}

# CLEAN-UP ROUNDS
# Nets named in the remaining markers lose their wires and are routed again, four times at most.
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
for {set round 1} {$round <= 4 && [detailed_route_num_drvs] > 0} {incr round} {
    set names [marker_nets $results/apply_drc.rpt]
    global_route -start_incremental
    puts "eco: clean-up round $round, [destroy_wires $block $names] nets of [detailed_route_num_drvs] markers lose their wires"
    global_route -end_incremental
    detailed_route -output_drc $results/apply_drc.rpt -verbose 1
}

# ANTENNAS
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "eco: antenna round $round, $antennas nets over the ratio"
    if {!$antennas || [catch repair_antennas]} break
    detailed_route -output_drc $results/apply_drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
if {$violations > $::env(ROUTE_VIOLATIONS)} {
    write_db $results/apply_failed.odb
    error "the ECO's detailed route left $violations violations, listed in $results/apply_drc.rpt"
}

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

# DISTURBANCE
set after [cell_states $block]
set wires_after [wire_lengths $block]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict incr counts added
        continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        dict incr counts resized
    }
    if {[lindex $old 1] ne [lindex $state 1]} {
        dict incr counts moved
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
    }
}
set rerouted 0
dict for {name length} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] != $length} {
        incr rerouted
    }
}
set handle [open $results/eco_figures.txt w]
puts $handle "cells_added [dict get $counts added]"
puts $handle "cells_removed [dict get $counts removed]"
puts $handle "cells_resized [dict get $counts resized]"
puts $handle "cells_moved [dict get $counts moved]"
puts $handle "nets_rerouted $rerouted"
puts $handle "nets_touched [llength $touched]"
puts $handle "new_flops [llength $new_flops]"
puts $handle "route_violations $violations"
puts $handle "setup_wns_SS_before_ps [format %.1f [lindex $timing_before 0]]"
puts $handle "hold_wns_SS_before_ps [format %.1f [lindex $timing_before 1]]"
puts $handle "hold_wns_FF_before_ps [format %.1f [lindex $timing_before 2]]"
close $handle

# The base revision's repair stage then works on this layout's extracted wires.
set stage finish
source flow/slice/save.tcl
