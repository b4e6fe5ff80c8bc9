# The top's own flops form chains 64 to 67, stitched by place after a first global placement.
# Main-clock flops take chains 64 to 66 and register-clock flops chain 67, so no chain mixes
# clocks. The slices keep their own chains, which reach the top's ports straight.

set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc root_clock {iterm} {
  set net [$iterm getNet]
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

# Removes the cells that fed nothing but a scan output before it was stitched
proc remove_dangling {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set drivers [lmap pin [$net getITerms] {$pin getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# FLOPS BY CLOCK
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [root_clock [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# ORDER BY PLACE
# Serpentine over horizontal strips of 10 um, cut into chains of nearly equal length
set strip [ord::microns_to_dbu 10.0]
set chain 64
foreach {clock count} {clk 3 reg_clk 1} {
  set keyed {}
  foreach flop [dict get $flops $clock] {
    lassign $flop inst x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap one [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $one 2}]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set previous [port_net $block "scan_in\[$chain\]"]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $order $i]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      remove_dangling $old
    }
    puts "scan chain $chain: $clock, [expr {$last - $first + 1}] flops"
    incr chain
  }
}
