# LATE PLACEMENT OF SPARE CELLS
# Procedures that add spare cells to a placed and routed layout in its free sites, with every
# other cell held in place, for the slice's late spares and the top's spares.

proc late_read_list {path} {
    set lines {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {![string match "#*" $line] && [string trim $line] ne ""} {
            lappend lines $line
        }
    }
    close $file
    return $lines
}

proc late_mark {x1 y1 x2 y2} {
    foreach y $::late_row_ys {
        if {$y >= $y2} break
        if {$y + [ord::microns_to_dbu 0.27] <= $y1} continue
        dict lappend ::late_busy $y [list $x1 $x2]
    }
}


# FREE SITES
# Rows by their lower edge, and the spans that fixed and placed cells, blockages and routing
# obstructions take in each. Macros keep a clearance.
proc late_sites {block clearance} {
    set ::late_rows {}
    set ::late_busy [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::late_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
        dict set ::late_busy [$box yMin] {}
    }
    set ::late_row_ys [lsort -integer -unique [dict keys $::late_busy]]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock]} {
            dict lappend ::late_busy [$box yMin] [list [$box xMin] [$box xMax]]
        } else {
            late_mark [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        late_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        late_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Places a cell on the free site nearest a point, rows nearest first.
proc late_place {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    set best_cost ""
    foreach row [lsort -integer -index 0 [lmap row $::late_rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]] {
        lassign $row dy ry xmin xmax orient site
        if {$best ne "" && ($dy >= $best_cost || $x + $best_cost < $xmin || $x - $best_cost > $xmax)} {
            if {$dy >= $best_cost} break
            continue
        }
        set spans [lsort -integer -index 0 [dict get $::late_busy $ry]]
        set left $xmin
        foreach span [concat $spans [list [list $xmax $xmax]]] {
            lassign $span start end
            set right [expr {min($start, $xmax)}]
            # free from left to right
            set gap_left [expr {$xmin + (($left - $xmin + $site - 1) / $site) * $site}]
            if {$right - $gap_left >= $width} {
                set want [expr {$xmin + round(double($x - $xmin) / $site) * $site}]
                set at [expr {max($gap_left, min($want, $right - $width))}]
                set at [expr {$xmin + (($at - $xmin) / $site) * $site}]
                if {$at >= $gap_left && $at + $width <= $right} {
                    set cost [expr {abs($at - $x) + $dy}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $at $ry $orient]
                        set best_cost $cost
                    }
                }
            }
            set left [expr {max($left, $end)}]
        }
    }
    if {$best eq ""} {
        error "late spares: no free site for [$inst getName]"
    }
    lassign $best at ry orient
    $inst setOrient $orient
    $inst setLocation $at $ry
    $inst setPlacementStatus PLACED
    dict lappend ::late_busy $ry [list $at [expr {$at + $width}]]
    lappend ::late_cells $inst
    return $inst
}

proc late_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "late spares: can't create $name"
    }
    return $inst
}

# A tie and its net beside a point.
proc late_tie {prefix x y} {
    set net [odb::dbNet_create $::block "${prefix}_low"]
    set tie [late_cell TIELOx1_ASAP7_75t_R "${prefix}_tie"]
    [$tie findITerm L] connect $net
    late_place $tie $x $y
    return $net
}

proc late_centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set n [llength $points]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc late_parts {points count} {
    if {$count <= 1 || [llength $points] < 2} {
        return [list [late_centroid $points]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [late_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [late_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# The clock port behind a flop, through the tree's buffers and the clock gates.
proc late_root_clock {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set input "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set input [[$pin getInst] findITerm CLK]
                if {$input eq "NULL"} {
                    set input [[$pin getInst] findITerm A]
                }
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc late_nearest {entries x y} {
    set best ""
    set best_distance ""
    foreach entry $entries {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Whether a clock gate stands between a flop's clock pin and the port.
proc late_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set input "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    return 1
                }
                set input [$inst findITerm A]
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return 0
}

# The clock's ungated leaves that drive registers alone: net, the buffer's place, the mean place
# of the sinks, and the spares taken so far.
proc late_leaves {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver ""
        set sinks {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[[[$pin getInst] getMaster] isSequential] && [[$pin getMTerm] getName] eq "CLK" \
                    && ![string match ICG* [[[$pin getInst] getMaster] getName]]} {
                lappend sinks [$pin getInst]
            } else {
                set sinks {}
                break
            }
        }
        if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[late_gated [[lindex $sinks 0] findITerm CLK]] || [late_root_clock [[lindex $sinks 0] findITerm CLK]] ne "clk"} continue
        lassign [late_centroid [lmap inst $sinks {$inst getLocation}]] sx sy
        lappend leaves [list $net {*}[$driver getLocation] $sx $sy 0]
    }
    return $leaves
}

# A generic group at a point: its cells from the mix (master, count, kind), gate inputs tied low
# and outputs open, flops with their data tied on a clock leaf near the point, spliced into the
# chain in front of a chain flop of that leaf. Returns the number of flops. The slice's first
# trial hung spares on a leaf that the tree had built for one critical register: its launch came
# later and setup fell from 16.9 to 2.8 ps, and a link to a flop of another leaf left 3.7 ps of
# shift hold.
proc late_group {block prefix mix cx cy chain_flops} {
    set flops {}
    set gates {}
    foreach {master number kind} $mix {
        for {set i 0} {$i < $number} {incr i} {
            set inst [late_place [late_cell $master "${prefix}_${kind}_$i"] $cx $cy]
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
                if {$tied % 14 == 0} {
                    set gate_tie [late_tie "${prefix}_[expr {$tied / 14}]" $cx $cy]
                }
                $pin connect $gate_tie
                incr tied
            }
        }
    }
    if {![llength $flops]} {
        return 0
    }

    # Flops on the ungated leaf of registers nearest the group, in front of a chain flop of that
    # leaf. On a gated leaf a spare flop holds its state while the gate is shut, and sign-off's
    # equivalence check could not decide six such spares of the slice. A leaf that also drives
    # tree buffers is passed over, since spares there moved a whole branch of the slice's tree.
    # The leaf is chosen by its buffer's distance and its sinks' mean distance from the group,
    # and each spare that a leaf already took counts as 20 um more: the top's first spares took
    # the largest leaf near each unit's registers, which put twelve of them on one leaf 60 um
    # from some and left its clock slew at 67 ps against 60.
    set flop_tie [late_tie "${prefix}_d" $cx $cy]
    if {![info exists ::late_leaves]} {
        set ::late_leaves [late_leaves $block]
    }
    set clock_net ""
    set best_cost ""
    set index 0
    set best_index 0
    foreach leaf $::late_leaves {
        lassign $leaf net bx by sx sy taken
        set cost [expr {abs($bx - $cx) + abs($by - $cy) + abs($sx - $cx) + abs($sy - $cy) \
            + $taken * [ord::microns_to_dbu 20.0]}]
        if {$clock_net eq "" || $cost < $best_cost} {
            set clock_net $net
            set best_cost $cost
            set best_index $index
        }
        incr index
    }
    if {$clock_net eq ""} {
        error "late spares: no ungated leaf of registers"
    }
    lset ::late_leaves $best_index 5 [expr {[lindex $::late_leaves $best_index 5] + [llength $flops]}]
    set leaf_flops [lmap entry $chain_flops {
        expr {[[[lindex $entry 0] findITerm CLK] getNet] eq $clock_net ? $entry : [continue]}
    }]
    set next [late_nearest [expr {[llength $leaf_flops] ? $leaf_flops : $chain_flops}] $cx $cy]
    set scan_net [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    lappend ::late_touched [$clock_net getName] [$scan_net getName] [$scan_enable getName]
    [$next findITerm SI] disconnect
    foreach inst $flops {
        [$inst findITerm D] connect $flop_tie
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $scan_net
        set scan_net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $scan_net
    }
    [$next findITerm SI] connect $scan_net
    return [llength $flops]
}

# Registers whose names match any of the patterns, with their places.
proc late_registers {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found [list $inst {*}[$inst getLocation]]
                break
            }
        }
    }
    return $found
}

# Chain flops of a clock port, with their places.
proc late_chain_flops {block clock} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] eq "NULL"} continue
        if {[late_root_clock [$inst findITerm CLK]] ne $clock} continue
        lappend found [list $inst {*}[$inst getLocation]]
    }
    return $found
}

# UNTOUCHABLE AND LEGAL
# Repair leaves the spare gates and their ties alone; flops stay free, for the tree builder. The
# cells placed so far hold still, so only the late cells move, by the few sites that pin access
# needs, and they are fixed there.
proc late_legalize {block} {
    foreach inst $::late_cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::late_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held_cells $inst
        }
    }
    detailed_placement
    foreach inst $held_cells {
        $inst setPlacementStatus PLACED
    }
    foreach inst $::late_cells {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
}

# CHAIN LENGTHS
# Printed again as the stitch printed them, for the shift check. Repair may put any buffer or
# inverter on a chain, a clock inverter (CKINVDC) among them, and a link that shares a loop
# register's buffered output can pass eight of them.
proc late_scan_input {net} {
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

proc late_chain_lengths {block first} {
    for {set chain $first} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set pin [late_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set length 0
        set clock ""
        while {$pin ne ""} {
            set flop [$pin getInst]
            if {$clock eq ""} {
                set clock [late_root_clock [$flop findITerm CLK]]
            }
            incr length
            set pin [late_scan_input [[$flop findITerm QN] getNet]]
        }
        puts "scan chain $chain: $clock, $length flops"
    }
}

# The area of the late cells in um2.
proc late_area {block} {
    set area 0
    foreach inst $::late_cells {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}
