# The first value of the slice's max_clock_tree_path table on one pin, in ps; 0 where the
# view has ideal clocks.
proc slice_insertion {lib pin} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp -indices "pin\\(\"?$pin\"?\\)" $text found]} {
    error "no pin $pin in $lib"
  }
  set start [lindex $found 0]
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {max_clock_tree_path;[^\}]*values\(\s*"([^,"]+)} $body -> value]} {
    return 0.0
  }
  return $value
}

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The clock port behind a net through buffers and inverters alone; empty behind a clock gate
proc ungated_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Rising-edge arrival {early late} at a pin for one corner, in ps
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# CLOCK BALANCE ACROSS LEVELS
# For each clock and corner: the top's own registers (min, mean, max of the mid arrival),
# then each slice's pin arrival plus the slice's own insertion delay from its view.
proc report_clock_levels {file slice_libs} {
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle [format "%-8s %-6s %-34s %9s %9s %9s" clock corner sinks min mean max]
  foreach clock {clk reg_clk} {
    set registers {}
    set slices {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "ldr_slice"} {
        lappend slices [$inst getName]
        continue
      }
      if {[$master isBlock]} continue
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      if {[$inst findITerm GCLK] ne "NULL"} continue
      if {[clock_source [$pin getNet]] ne $clock} continue
      lappend registers "[$inst getName]/CLK"
    }
    foreach corner {ss ff} {
      set times {}
      foreach name $registers {
        set arrival [clock_arrival [get_pins $name] $clock $corner]
        if {[llength $arrival]} {
          lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $handle [format "%-8s %-6s %-34s %9.1f %9.1f %9.1f" $clock $corner \
        "top registers ([llength $times])" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      set insertion [slice_insertion [dict get $slice_libs $corner] $clock]
      foreach slice [lsort $slices] {
        set arrival [clock_arrival [get_pins $slice/$clock] $clock $corner]
        if {![llength $arrival]} continue
        set pin_time [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        set total [expr {$pin_time + $insertion}]
        puts $handle [format "%-8s %-6s %-34s %9.1f %9.1f %9.1f  (pin %.1f, inside %.1f, off the top's mean %+.1f)" \
          $clock $corner "$slice registers" $total $total $total $pin_time $insertion [expr {$total - $mean}]]
      }
    }
  }
  close $handle
}
