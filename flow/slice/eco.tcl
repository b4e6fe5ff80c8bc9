source flow/slice/read.tcl
read_db $::env(RESULTS)/finish.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl
read_spef $::env(RESULTS)/finish.spef
set results $::env(RESULTS)
set block [ord::get_db_block]
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Each cell's master, place and nets, to find the nets that repair touches. A change of
# threshold alone keeps the footprint and the wires, so the master is taken without it.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
        dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Ports whose net meets logic directly; sign-off wants a buffer at every port that switches.
proc unbuffered_ports {block} {
    set found {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$port getName] in {clk reg_clk}} continue
        set pins [$net getITerms]
        if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
        lappend found $port
    }
    return $found
}

# SLVT RECOVERY
# Repair on global routes leaves SLVT at about 31% of the cells, over the level's 28%. A swap
# of threshold keeps the cell's footprint and wires, so it is done here on the extracted wires,
# where the slack is known best.
set slvt_share 0.26
set slvt_margin 15
source flow/slice/vt_recover.tcl

# LATE SPARES
# Added ahead of the check, so that what they cost the base's setup and hold (a leaf that gains
# spare flops launches later) is repaired with the rest.
source flow/slice/late_spares.tcl

# CHECK
# The threshold's next value counts as failing below 50 ps, which the ECN-aware revision needs.
# The layout must keep 15 ps of setup and 8 ps of hold for that revision, and repair aims 2 ps
# beyond both for the wires that it routes again.
set setup_aim 15
set hold_aim 8
set threshold_clocks [get_pins -quiet u_discriminator.a4_thr*/CLK]
set_clock_uncertainty -setup 80 $threshold_clocks
set setup [worst_slack -max]
set hold [worst_slack -min]
set ports [unbuffered_ports $block]

# scan_en is held low in the functional mode, so its buffer tree is judged for slew with it free.
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "eco: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps on extracted wires,\
    [llength $ports] ports without a buffer, $slew_misses slew misses"

if {$setup < $setup_aim || $hold < $hold_aim || [llength $ports] || $slew_misses} {
    # PORT BUFFERS AND REPAIR
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    set port_buffers {}
    foreach port $ports {
        set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
        lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] \
            -buffer_name ${name}_port -net_name ${name}_port]
    }
    set_dont_touch [concat [clock_cells] $port_buffers]
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin [expr {$setup_aim + 2}]
    repair_timing -hold -hold_margin [expr {$hold_aim + 2}]
    unset_dont_touch [concat [clock_cells] $port_buffers]
    detailed_placement
    check_placement -verbose

    # WIRES OF THE TOUCHED NETS
    # A net whose cells were added, removed, resized or moved loses its wire, and the router
    # connects it again.
    set touched {}
    dict for {name state} [cell_states $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        lappend touched {*}[lindex $state 3]
        if {[dict exists $before $name]} {
            lappend touched {*}[lindex [dict get $before $name] 3]
        }
    }
    dict for {name state} $before {
        if {[$block findInst $name] eq "NULL"} {
            lappend touched {*}[lindex $state 3]
        }
    }
    set rewired 0
    foreach name [lsort -unique $touched] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "eco: $rewired nets lose their wires"
    global_route -end_incremental

    # ROUTE AND FILL
    detailed_route -output_drc $results/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations > $::env(ROUTE_VIOLATIONS)} {
        write_db $results/eco_failed.odb
        error "the ECO's detailed route left $violations violations, listed in $results/eco_drc.rpt"
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing fails, the layout stays as it is"
}
set_clock_uncertainty -setup 30 $threshold_clocks

set stage final
source flow/slice/save.tcl
