# SPARE CELLS
# Generic groups of spare cells, for a functional change after the layout is frozen. Each group
# holds scan flops and the gates that such a change is mapped onto; the kit has no 2:1
# multiplexer, so an AOI22 with both polarities of the select stands in for one. Gate inputs and
# flop data inputs are tied low, gate outputs stay open. The flops hang on an existing clock net
# before the tree is built, so that they become its leaves, and are spliced into the slice's own
# scan chains in front of their nearest chain flop. The mix, the counts and the places are derived
# in the floorplan notes (section Spare cells). Run after global placement, before the repair of
# the design, so that the spare flops' clock, scan-enable and scan nets are repaired with the rest.
set block [ord::get_db_block]
set db [ord::get_db]

# One group. Flops first, then gates, then the ties; counts per group.
set spare_group {
    SDFHx1_ASAP7_75t_R   3 sdf
    AND2x2_ASAP7_75t_L   6 and2
    OAI22x1_ASAP7_75t_L  5 oai22
    INVx2_ASAP7_75t_L    5 inv
    NOR2x1_ASAP7_75t_L   2 nor2
    AOI22x1_ASAP7_75t_L  2 aoi22
    OAI21x1_ASAP7_75t_L  2 oai21
    AOI21x1_ASAP7_75t_L  2 aoi21
    BUFx2_ASAP7_75t_L    2 buf
    XNOR2x1_ASAP7_75t_L  1 xnor2
    XOR2x1_ASAP7_75t_L   1 xor2
    NAND2x1_ASAP7_75t_L  1 nand2
}

# Places: groups at the centres of equal parts of the registers at which the change meets each
# unit, as many as the hand count needs there (the discriminator split into its threshold and its
# hole depths). The flops of the register port's groups join the gated clock of its settings,
# which is where a new setting lives; all others join the main clock at the unit's flops.
set spare_places {
    events        {u_events.a1_sack_slot* u_events.sack_q* u_events.ecn_q* u_events.base_psn_q*}
                  14 u_events.a1_sack_slot*
    state         {u_state.a3_deep* u_state.a2_sack_slot* u_state.a3_filter*}
                  9 u_state.a3_deep*
    threshold     {u_discriminator.a4_thr* u_discriminator.a4_over_whole* u_discriminator.held_*
                   u_discriminator.raise_* u_discriminator.lower_*}
                  9 u_discriminator.a4_thr*
    holes         {u_discriminator.a4_hole_depth* u_discriminator.a4_reorder*}
                  7 u_discriminator.a4_hole_depth*
    filter        {u_filter.a4_ecn_frac*} 1 u_filter.a4_ecn_frac*
    reg_port      {u_reg_port.thr_* u_reg_port.replay_timeout*} 4 u_reg_port.thr_min*
    bridge        {u_bridge.rdata_hold_q*} 2 u_bridge.rdata_hold_q*
}

# Placed spares keep this far from a macro's edge, as the macros' own clearance for the first route.
set spare_macro_clearance [ord::microns_to_dbu 1.2]
# Gate inputs a tie: sign-off's slew limit (0.32 ns) holds at 14 (0.78 ns at 60 in a trial).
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

# Centres of count parts of the points, split in turn across the wider side at the point that
# gives each part its share.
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
# Fixed cells (macros with their clearance, taps) and placement blockages, as boxes.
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
# Routing obstructions too, on any layer: the channel straps' blockages lie over rows, and a cell
# under one loses its pin access.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x1 y1 x2 y2} {
    foreach box $::obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return $bx2
        }
    }
    return ""
}

# Rows by their lower edge.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]

# Places a list of instances around a centre, row by row, nearest rows first, on free sites.
# Detailed placement then moves them by the few sites that the supply's via stacks need, and
# place.tcl fixes them there (FIRM), so that no later stage moves them.
proc spare_place {insts centre} {
    lassign $centre cx cy
    set order [lsort -real -index 0 [lmap row $::rows {list [expr {abs([lindex $row 0] - $cy)}] {*}$row}]]
    set pending $insts
    foreach row $order {
        if {![llength $pending]} break
        lassign $row - y xmin xmax orient site
        # The macro band's rows are cut into segments: only one beside the centre will do.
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
            set blocked [spare_free $x $y $x2 $y2]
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

# NETS OF THE EXISTING DESIGN
proc first_flop {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            return $inst
        }
    }
    error "spares: no flop matches $pattern"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Chain flops of the main clock, for the splice. A flop on the register clock is left out.
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[root_clock [$inst findITerm CLK]] ne "clk"} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend chain_flops [list $inst {*}[$inst getLocation]]
}

proc nearest_chain_flop {x y} {
    set best ""
    set best_distance ""
    foreach entry $::chain_flops {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# A tie cell of a group and its net, added to the caller's lists ties and tie_nets.
proc new_tie {prefix suffix} {
    set net [odb::dbNet_create $::block "${prefix}_low_$suffix"]
    set tie [odb::dbInst_create $::block [$::db findMaster TIELOx1_ASAP7_75t_R] "${prefix}_tie_$suffix"]
    [$tie findITerm L] connect $net
    uplevel 1 [list lappend ties $tie]
    uplevel 1 [list lappend tie_nets $net]
    return $net
}

# GROUPS
set group_index 0
set spare_cells 0
set spare_flops 0
set spare_area 0
set report [open $::env(RESULTS)/spares.txt w]
puts $report "# group unit x_um y_um clock cells"
set movable {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend movable $inst
    }
}
foreach {unit patterns count clock_flop} $spare_places {
    set points {}
    foreach pattern $patterns {
        set found 0
        foreach inst $movable {
            if {[string match $pattern [$inst getName]]} {
                lappend points [$inst getLocation]
                incr found
            }
        }
        if {!$found} {
            error "spares: no cell matches $pattern"
        }
    }
    set clock_net [[[first_flop $clock_flop] findITerm CLK] getNet]
    foreach centre [spare_parts $points $count] {
        set prefix "spare_g${group_index}"
        set flops {}
        set gates {}
        # Ties: one for the flops' data, and one for each spare_tie_pins gate inputs, so that each
        # tie's net keeps the slew limit.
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
        # Gate inputs tied low, outputs open.
        set tied 0
        foreach inst $gates {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    if {$tied % $spare_tie_pins == 0} {
                        set gate_tie [new_tie $prefix [expr {$tied / $spare_tie_pins}]]
                    }
                    $pin connect $gate_tie
                    incr tied
                }
            }
        }
        spare_place [concat $flops $gates $ties] $centre
        # Flops: data tied low, the unit's clock and scan enable. The group's flops follow one
        # another on the chain, in front of the chain flop nearest to the first, so that the chain
        # gains one long link and the group's links run between flops of one leaf.
        set next [nearest_chain_flop {*}[[lindex $flops 0] getLocation]]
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
        # Nothing repairs the ties' nets or the gates: the group stays as drawn.
        set_dont_touch [lmap inst [concat $gates $ties] {$inst getName}]
        set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
        incr group_index
    }
}
# CHAIN LENGTHS
# The chains are walked again from their scan inputs, through the buffers that timing-driven
# placement put on some links, and their new lengths are printed as the stitch printed them, so
# that the shift check expects the spares.
proc scan_input_behind {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    return $pin
                }
                set master [[[$pin getInst] getMaster] getName]
                if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend next [[[$pin getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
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
