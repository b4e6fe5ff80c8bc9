source flow/top/clock_report.tcl
set results $::env(RESULTS)
set block [ord::get_db_block]

# CELLS AND THRESHOLDS
# Fill and taps are left out of the counts, as sign-off does.
set cells 0
set area 0.0
set fixed_area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set fixed_area [expr {$fixed_area + $size}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr by_vt($vt)
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set utilization [expr {100.0 * ($area + $fixed_area) / ([$core dx] * double([$core dy]))}]

# TIMING
# Setup at the slow corner, hold at both.
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} > $results/${stage}_paths.rpt
report_checks -path_delay min -corner ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/${stage}_hold_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $results/${stage}_hold_ff.rpt

# CLOCKS
set slice_libs [dict create \
  ss [lindex [lsearch -all -inline $::env(LIBERTY) *ldr_slice*] 0] \
  ff [lindex [lsearch -all -inline $::env(LIBERTY_FF) *ldr_slice*] 0]]
with_output_to_variable skew_text {
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  report_clock_latency -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1
}
set handle [open $results/${stage}_clocks.rpt w]
puts $handle $skew_text
close $handle
report_clock_levels $results/${stage}_levels.rpt $slice_libs

set handle [open $results/${stage}_figures.txt w]
puts $handle "cells $cells"
puts $handle "cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]"
puts $handle "utilization_pct [format %.1f $utilization]"
puts $handle "slvt_pct [format %.1f [expr {100.0 * $by_vt(SL) / $cells}]]"
puts $handle "lvt_pct [format %.1f [expr {100.0 * $by_vt(L) / $cells}]]"
puts $handle "setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]]"
puts $handle "setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]]"
puts $handle "hold_wns_ss_ps [format %.1f [worst_slack -min -corner ss]]"
puts $handle "hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]"
close $handle

# LIMITS
# Slew and load are judged with scan_en free, because its tree is constant in either mode and
# would otherwise go unchecked.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt
puts [exec cat $results/${stage}_figures.txt]
puts [exec cat $results/${stage}_levels.rpt]
puts $skew_text
