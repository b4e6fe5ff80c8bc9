# SPARE CELLS
# Generic groups of spare cells beside the top's own units (merge, connection lookup, replay
# queue and request output), so that a later metal-only change can reach their logic. The
# groups are not in the RTL. Gate inputs and flop data inputs are tied low and gate outputs
# stay open. The flops join the main clock net of a register of their unit before the tree is
# built, so that they become its leaves, and go onto the top's own scan chains in front of their
# nearest chain flop. The mix, counts and places are derived in the floorplan notes (section
# Spare cells).
set block [ord::get_db_block]
set db [ord::get_db]

# One group. Flops first, then gates; counts per group. The kit has no 2:1 multiplexer, so an
# OAI22 or AOI22 with both polarities of the select stands in for one.
set spare_group {
  SDFHx1_ASAP7_75t_R   2 sdf
  AND2x2_ASAP7_75t_L   4 and2
  OAI22x1_ASAP7_75t_L  3 oai22
  INVx2_ASAP7_75t_L    4 inv
  NAND2x1_ASAP7_75t_L  2 nand2
  NOR2x1_ASAP7_75t_L   2 nor2
  AOI22x1_ASAP7_75t_L  2 aoi22
  OAI21x1_ASAP7_75t_L  2 oai21
  AOI21x1_ASAP7_75t_L  2 aoi21
  XOR2x1_ASAP7_75t_L   1 xor2
  BUFx2_ASAP7_75t_L    2 buf
  BUFx4_ASAP7_75t_L    1 bufx4
  HB1xp67_ASAP7_75t_L  1 delay
}

# Places: groups at the centres of equal parts of each unit's registers, and the register whose
# clock net the group's flops join. The merge's registers fill both the horizontal channel and
# the merge strip, so it takes one group more.
set spare_places {
  merge        u_merge.*        4 u_merge.credit_q*
  lookup       u_lookup.*       3 u_lookup.result_valid_q*
  queue        u_queue.*        3 u_queue.total_q*
  request_out  u_request_out.*  3 u_request_out.credits_q*
}

# Spares keep the macros' halo of the floorplan clear, as every other cell does.
source $::env(RESULTS)/floorplan_data.tcl
set spare_macro_clearance [ord::microns_to_dbu $macro_halo]
# Gate inputs a tie, so that each tie's net keeps sign-off's slew limit (0.32 ns).
set spare_tie_pins 14
# A group's cells go into rows of at most this length, a few rows above and below its centre.
set spare_row_length [ord::microns_to_dbu 7.0]

proc spare_centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Centres of count parts of the points, each cut across the wider side at the point that gives
# both halves their share.
proc spare_parts {points count} {
  if {$count <= 1 || [llength $points] < 2} {
    return [list [spare_centroid $points]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [spare_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# OBSTACLES
# Fixed cells (slices and SRAMs grown by their halo, taps), placement blockages and routing
# obstructions on any layer, as boxes.
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $spare_macro_clearance : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The right edge of the first obstacle over a box, or empty where the box is free
proc spare_blocked {x1 y1 x2 y2} {
  foreach box $::obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return $bx2
    }
  }
  return ""
}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]

# Places a group around its centre on free sites, nearest rows first. The east column's rows
# are cut into segments by the SRAMs, and only a segment beside the centre is taken.
proc spare_place {insts centre} {
  lassign $centre cx cy
  set order [lsort -real -index 0 [lmap row $::rows {list [expr {abs([lindex $row 0] - $cy)}] {*}$row}]]
  set pending $insts
  foreach row $order {
    if {![llength $pending]} break
    lassign $row - y xmin xmax orient site
    if {$xmax < $cx - $::spare_row_length || $xmin > $cx + $::spare_row_length} continue
    set left [expr {max($xmin, $cx - $::spare_row_length / 2)}]
    set left [expr {$xmin + (($left - $xmin + $site - 1) / $site) * $site}]
    set right [expr {min($xmax, $left + $::spare_row_length)}]
    set x $left
    while {[llength $pending] && $x < $right} {
      set inst [lindex $pending 0]
      set master [$inst getMaster]
      set x2 [expr {$x + [$master getWidth]}]
      set y2 [expr {$y + [$master getHeight]}]
      if {$x2 > $right} break
      set blocked [spare_blocked $x $y $x2 $y2]
      if {$blocked ne ""} {
        set x [expr {$xmin + (($blocked - $xmin + $site - 1) / $site) * $site}]
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend ::obstacles [list $x $y $x2 $y2]
      set pending [lrange $pending 1 end]
      set x $x2
    }
  }
  if {[llength $pending]} {
    error "spares: [llength $pending] cells of a group found no free site near $centre"
  }
}

# CHAIN FLOPS
# The top's own chain flops with their root clock, for the splice. The slices' chains run
# through the slice macros and are never touched.
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  lappend chain_flops [list $inst [root_clock [$inst findITerm CLK]] {*}[$inst getLocation]]
}

proc nearest_chain_flop {clock x y} {
  set best ""
  set best_distance ""
  foreach entry $::chain_flops {
    lassign $entry inst flop_clock fx fy
    if {$flop_clock ne $clock} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no chain flop on $clock"
  }
  return $best
}

# A tie cell of a group and its net, added to the caller's lists ties and tie_nets
proc new_tie {prefix suffix} {
  set net [odb::dbNet_create $::block "${prefix}_low_$suffix"]
  set tie [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tie_$suffix"]
  [$tie findITerm L] connect $net
  uplevel 1 [list lappend ties $tie]
  uplevel 1 [list lappend tie_nets $net]
  return $net
}

# GROUPS
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set group_index 0
set spare_cells 0
set spare_flops 0
set spare_area 0
set report [open $::env(RESULTS)/spares.txt w]
puts $report "# group unit x_um y_um clock cells"
foreach {unit pattern count clock_register} $spare_places {
  set points {}
  set clock_pin ""
  foreach inst $registers {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    lappend points [$inst getLocation]
    if {$clock_pin eq "" && [string match $clock_register $name]} {
      set clock_pin [$inst findITerm CLK]
    }
  }
  if {![llength $points] || $clock_pin eq ""} {
    error "spares: no registers of $unit, or none matches $clock_register"
  }
  set clock_net [$clock_pin getNet]
  set clock [root_clock $clock_pin]

  foreach centre [spare_parts $points $count] {
    set prefix "spare_g${group_index}"
    set flops {}
    set gates {}
    set ties {}
    set tie_nets {}
    set flop_tie [new_tie $prefix d]
    foreach {master number kind} $spare_group {
      for {set i 0} {$i < $number} {incr i} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$i"]
        if {$kind eq "sdf"} {
          lappend flops $inst
        } else {
          lappend gates $inst
        }
      }
    }

    # Gate inputs tied low, outputs open
    set tied 0
    foreach inst $gates {
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        if {$tied % $spare_tie_pins == 0} {
          set gate_tie [new_tie $prefix [expr {$tied / $spare_tie_pins}]]
        }
        $pin connect $gate_tie
        incr tied
      }
    }
    spare_place [concat $flops $gates $ties] $centre

    # The group's flops follow one another on the chain, in front of the chain flop nearest
    # the first of them. They take scan enable from that flop, because the port's own net
    # feeds only its input buffer here.
    set next [nearest_chain_flop $clock {*}[[lindex $flops 0] getLocation]]
    set scan_enable [[$next findITerm SE] getNet]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    foreach inst $flops {
      [$inst findITerm D] connect $flop_tie
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $scan_net
      set scan_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $scan_net
      incr spare_flops
    }
    [$next findITerm SI] connect $scan_net

    set cells [expr {[llength $flops] + [llength $gates] + [llength $ties]}]
    incr spare_cells $cells
    foreach inst [concat $flops $gates $ties] {
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    lassign $centre cx cy
    puts $report [format "%s %s %.2f %.2f %s %d" $prefix $unit [ord::dbu_to_microns $cx] \
      [ord::dbu_to_microns $cy] [$clock_net getName] $cells]

    # Repair must leave gates, ties and tie nets as drawn. The flops stay free, because the
    # tree builder stops at an untouchable sink.
    set_dont_touch [lmap inst [concat $gates $ties] {$inst getName}]
    set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
    incr group_index
  }
}

# CHAIN LENGTHS
# The top's chains (64 to 67) are walked again from their scan inputs, through port and
# placement buffers, and printed as the stitch printed them, so that the shift check expects
# the spare flops.
proc scan_input_behind {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} {
          return $pin
        }
        set master [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
          lappend next [[[$pin getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}
for {set chain 64} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set pin [scan_input_behind [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clock ""
  while {$pin ne ""} {
    set flop [$pin getInst]
    if {$clock eq ""} {
      set clock [root_clock [$flop findITerm CLK]]
    }
    incr length
    set pin [scan_input_behind [[$flop findITerm QN] getNet]]
  }
  puts "scan chain $chain: $clock, $length flops"
}

set spare_area_um2 [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}]
puts $report [format "# %d groups, %d cells, %d flops, %.1f um2" $group_index $spare_cells $spare_flops $spare_area_um2]
close $report
puts [format "spares: %d groups, %d cells, %d flops, %.1f um2" $group_index $spare_cells $spare_flops $spare_area_um2]
