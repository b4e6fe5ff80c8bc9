set results $::env(RESULTS)
set block [ord::get_db_block]

# CELLS AND THRESHOLDS
set cells 0
set area 0.0
set taps 0
set fixed_area 0.0
array set by_vt {R 0 L 0 SL 0}
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} {
        incr fillers
        continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        set fixed_area [expr {$fixed_area + $size}]
        if {![$master isBlock]} {
            incr taps
        }
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        incr by_vt($vt)
    }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($area + $fixed_area) / $core_area}]
set area [expr {$area / $dbu / $dbu}]

# TIMING
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $results/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $results/${stage}_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt
set threshold_slack none
set threshold [get_pins -quiet u_discriminator.a4_thr*/D]
if {[llength $threshold]} {
    set threshold_slack [format %.1f [tcl::mathfunc::min {*}[lmap pin $threshold {get_property $pin slack_max}]]]
}

# Hold is reported once the clocks are propagated; with ideal clocks it means little.
set corners [lmap scene [sta::scenes] {$scene name}]
set hold {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} > $results/${stage}_hold_paths.rpt
    report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end > $results/${stage}_hold_ends.rpt
    foreach corner $corners {
        lappend hold $corner [worst_slack -min -scene $corner]
    }
}

# ROUTABILITY
# Before routing, a global route on the saved layout gives the overflow. It is not written back.
if {![info exists routed] || !$routed} {
    global_route -allow_congestion -verbose -congestion_report_file $results/${stage}_congestion.rpt
}

set handle [open $results/${stage}_figures.txt w]
puts $handle "cells $cells"
puts $handle "taps $taps"
puts $handle "fillers $fillers"
puts $handle "cell_area_um2 [format %.1f $area]"
puts $handle "core_um [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]]"
puts $handle "utilization_pct [format %.1f $utilization]"
puts $handle "slvt_pct [format %.1f [expr {100.0 * $by_vt(SL) / $cells}]]"
puts $handle "lvt_pct [format %.1f [expr {100.0 * $by_vt(L) / $cells}]]"
foreach corner $corners {
    set label [expr {[llength $corners] > 1 ? "_$corner" : ""}]
    puts $handle "setup_wns${label}_ps [format %.1f [worst_slack -max -scene $corner]]"
    puts $handle "setup_tns${label}_ps [format %.1f [total_negative_slack -max -scene $corner]]"
}
foreach {corner slack} $hold {
    puts $handle "hold_wns_${corner}_ps [format %.1f $slack]"
}
puts $handle "threshold_slack_ps $threshold_slack"
close $handle
report_design_area
