set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set summary_path $::env(FLAT_SUMMARY)
set report_path $::env(FLAT_REPORT)

# DESIGN
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ldr_top

# PARASITICS
# The top's SPEF ends at the slice pins, and each copy of the slice takes the slice's SPEF below
# its own instance.
read_spef $::env(FLAT_TOP_SPEF)
set slices [lsort [lmap cell [get_cells -filter "ref_name == ldr_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "flat timing: expected four slice instances, found [llength $slices]: $slices"
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Drivers without parasitics, whole or partial, count only where their net has a load. Tie cells
# and unused outputs are left without any by the extraction.
proc has_load {driver} {
  if {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
    return [expr {![llength $net] || [llength [get_pins -quiet -of_objects $net]]}]
  }
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
    return 1
  }

  # A net inside a slice that leaves only through the slice's pin lists no load of its own.
  return [llength [get_pins -quiet [get_full_name $net]]]
}

set listing $summary_path.annotation
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set lines [split [read $handle] "\n"]
close $handle
file delete $listing
set unannotated {}
set listed 0
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} {
    set listed 1
    continue
  }
  if {!$listed || $line eq ""} continue
  if {![llength [get_ports -quiet $line]] && ![llength [get_pins -quiet $line]]} {
    error "flat timing: no pin or port $line in the annotation report"
  }
  if {[has_load $line]} {
    lappend unannotated $line
  }
}
if {!$listed} {
  error "flat timing: no list of unannotated drivers in the annotation report"
}

# CONSTRAINTS
# The trees are built, so the port budgets count from the mean arrival at the flat registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slices' register files have a typical view only. The slice constraints give them twice the
# cells' derate, which the top's constraints don't name, so it is set here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PATHS BY PLACE
# Each endpoint's worst path is counted inside one slice, across a boundary (top to slice, slice
# to top, slice to slice) or in the top's own logic.
proc level_of {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

proc path_class {path_end} {
  set from [level_of [get_property $path_end startpoint]]
  set to [level_of [get_property $path_end endpoint]]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return slice
  }
  return across
}

set summary [open $summary_path w]
puts $summary "session $mode $corner"
puts $summary [string trim "unannotated [llength $unannotated] [lrange $unannotated 0 4]"]
set report [open $report_path w]
puts $report "Flat timing of ldr_top, mode $mode, corner $corner, [llength $slices] slices: [join $slices {, }]"
puts $report ""
close $report

foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set count [dict create slice 0 across 0 top 0]
  set worst [dict create slice {} across {} top {}]
  set failing [dict create slice 0 across 0 top 0]
  set total 0.0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "" || ![string is double $slack]} continue
    set class [path_class $path_end]
    dict incr count $class
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    if {$slack < 0} {
      dict incr failing $class
      set total [expr {$total + $slack}]
    }
  }
  set overall [worst_slack -$delay]
  set paths [tcl::mathop::+ {*}[dict values $count]]
  puts $summary "$check worst [format %.2f $overall] tns [format %.2f $total] paths $paths"
  foreach class {slice across top} {
    set value [dict get $worst $class]
    if {$value ne ""} {
      dict set worst $class [format %.2f $value]
    } else {
      dict set worst $class none
    }
    puts $summary "$check $class paths [dict get $count $class] failing [dict get $failing $class]\
      worst [dict get $worst $class]"
  }

  # WORST PATHS
  set report [open $report_path a]
  puts $report "[string toupper $check]: worst slack [format %.2f $overall] ps, total negative [format %.2f $total] ps"
  foreach class {slice across top} {
    puts $report [format "  %-7s %7d endpoints, %5d failing, worst %s" $class [dict get $count $class] \
      [dict get $failing $class] [dict get $worst $class]]
  }
  puts $report ""
  close $report
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap} -digits 2 >> $report_path
}

# CLOCK LATENCY BY LEVEL
# The main clock's late arrival at the flops of the top and of each slice. Memories are left out,
# and so are flops that no rising edge reaches in this mode.
set latencies [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match fake* [get_property $cell ref_name]] || abs($arrival) > 1e6} continue
  dict lappend latencies [level_of $pin] $arrival
}
set report [open $report_path a]
puts $report "Clock clk latency by level, ps:"
foreach level [lsort [dict keys $latencies]] {
  set values [dict get $latencies $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%s min %.2f mean %.2f max %.2f flops %d" $level [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values] [llength $values]]
  puts $summary "latency $line"
  puts $report "  $line"
}
close $report

# CLOCK PIN SLEW
set slew_worst 0.0
set slew_pin none
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}
puts $summary "clock_slew [format %.2f $slew_worst] $slew_pin"
set report [open $report_path a]
puts $report "Clock pin slew: worst [format %.2f $slew_worst] ps at $slew_pin"
close $report

puts $summary "end"
close $summary
