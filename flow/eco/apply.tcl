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
source flow/eco/keepout.tcl
source flow/eco/substitute.tcl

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

# Arrival at each alternative's driver, for the choice below.
set arrival_of {}
dict for {net others} [dict get $edits alternatives] {
    foreach name [concat [list $net] $others] {
        set object [$block findNet $name]
        if {$object eq "NULL"} continue
        foreach pin [$object getITerms] {
            if {[$pin isOutputSignal]} {
                set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max]
                dict set arrival_of $name [expr {$arrival eq "" ? 0.0 : $arrival}]
            }
        }
    }
}
set wires_before [wire_lengths $block]
set touched {}

# A metal-only ECO keeps the fill, and puts it back as it was.
if {$metal_only} {
    set metal_fill [spare_save_fill $block]
}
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

# SPARE CELLS
# A spare that the patch uses leaves its tie: each pin that the edit list names takes the patch's
# net. The base marked the spares and their ties untouchable; the used ones are freed.
set used_spares {}
if {[dict exists $edits spares]} {
    dict for {name pins} [dict get $edits spares] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no spare cell $name in the base layout"
        }
        $inst setDoNotTouch 0
        dict for {pin net} $pins {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                # A tie net that keeps other spares stays untouchable, so that repair leaves it.
                set held [$old isDoNotTouch]
                $old setDoNotTouch 0
                lappend touched [$old getName]
                $iterm disconnect
                $old setDoNotTouch $held
            }
            set new [$block findNet $net]
            if {$new eq "NULL"} {
                error "spare $name: no net $net"
            }
            $iterm connect $new
            lappend touched $net
        }
        lappend used_spares $inst
    }
}
puts "eco: [llength $used_spares] spare cells used"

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
# Each new cell starts at the mean of the drivers of its inputs and the loads of its outputs, the
# ones placed so far. A base net gives way to one of its alternatives, a net of the same
# function, whose driver lies nearer: run 12 took a repeater's net across the die for the rotator.
# The choice weighs the driver's arrival against the wire at 2 ps a micron, since in run 17 the
# nearest choice for the reordering cone sat behind an inverter pair that cost 150 ps.
set ps_per_dbu [expr {2.0 / [$block getDbUnitsPerMicron]}]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
foreach inst $added {
    dict unset placed [$inst getName]
}
set choices_of {}
dict for {net others} [dict get $edits alternatives] {
    foreach name [concat [list $net] $others] {
        dict set choices_of $name [concat [list $net] $others]
    }
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc mean_location {inst placed} {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others {}
        if {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend others [$load getInst]
                }
            }
            if {[llength $others] > 40} continue
        } else {
            set others [list [net_driver $net]]
        }
        foreach other $others {
            if {$other eq "" || ![dict exists $placed [$other getName]]} continue
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return ""
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set swapped 0
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        set location [mean_location $inst $placed]
        if {$location ne ""} {
            $inst setLocation {*}$location
            dict set placed [$inst getName] 1
        }
    }
    if {$pass < 1 || $pass > 3} continue
    foreach inst $added {
        if {![dict exists $placed [$inst getName]]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$pin isOutputSignal]} continue
            set name [$net getName]
            if {![dict exists $choices_of $name]} continue
            set choices [dict get $choices_of $name]
            set best $name
            set best_distance ""
            foreach choice $choices {
                set other [$block findNet $choice]
                if {$other eq "NULL"} continue
                set driver [net_driver $other]
                if {$driver eq ""} continue
                set d [expr {[distance [$inst getLocation] [$driver getLocation]] * $ps_per_dbu}]
                if {[dict exists $arrival_of $choice]} {
                    set d [expr {$d + [dict get $arrival_of $choice]}]
                }
                if {$best_distance eq "" || $d < $best_distance} {
                    set best $choice
                    set best_distance $d
                }
            }
            if {$best ne $name} {
                $pin disconnect
                $pin connect [$block findNet $best]
                lappend touched $name $best
                incr swapped
            }
        }
    }
}
puts "eco: $swapped input pins moved to a nearer net of the same function"
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    $inst setPlacementStatus PLACED
}

# LAST GATES
# A new cell that drives a register's data pin goes to that register, so that the base cone that
# fed the register keeps its wire: in a trial on global routes the threshold's last select sat
# 30 um away and took 120 ps from a path that the base revision met with 95 ps to spare.
set last_gates 0
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$pin getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
        if {![dict exists $placed [[$load getInst] getName]]} continue
        $inst setLocation {*}[[$load getInst] getLocation]
        incr last_gates
    }
}
puts "eco: $last_gates new cells placed at the register that they feed"

# SPREADING
# The means of many new cells fall on the same few nets, and run 12 piled them there, which
# left router markers in those spots. The core is cut into bins of 20 rows square, and each new
# cell goes to the nearest bin, within three bins of its mean, where new cells take at most a
# third of the free area and all cells at most 97%. The macros with their halo and the
# blockages of the base count as full.
set core [$block getCoreArea]
set bin_size [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $bin_size))}]
set bin_rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $bin_size))}]
set bin_fill 0.97
set bin_share 0.35

proc bin_box {core bin_size column row} {
    set x0 [expr {[$core xMin] + $column * $bin_size}]
    set y0 [expr {[$core yMin] + $row * $bin_size}]
    list $x0 $y0 [expr {min($x0 + $bin_size, [$core xMax])}] [expr {min($y0 + $bin_size, [$core yMax])}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}

set keepouts [keepout_boxes $block]
array set capacity {}
array set used {}
array set patch_used {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set box [bin_box $core $bin_size $column $row]
        set free [overlap $box $box]
        foreach keepout $keepouts {
            set free [expr {$free - [overlap $box $keepout]}]
        }
        set capacity($column,$row) [expr {max($free, 0.0)}]
        set used($column,$row) 0.0
        set patch_used($column,$row) 0.0
    }
}
set new_names {}
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {min($columns - 1, max(0, ([$box xMin] - [$core xMin]) / $bin_size))}]
    set row [expr {min($bin_rows - 1, max(0, ([$box yMin] - [$core yMin]) / $bin_size))}]
    set used($column,$row) [expr {$used($column,$row) + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

set spread 0
foreach inst $added {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth] + 4 * 54) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set home_column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_size))}]
    set home_row [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin_size))}]
    set best ""
    for {set ring 0} {$ring < 4 && $best eq ""} {incr ring} {
        set best_distance ""
        for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
            for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
                if {$column < 0 || $row < 0 || $column >= $columns || $row >= $bin_rows} continue
                if {$used($column,$row) + $area > $bin_fill * $capacity($column,$row)} continue
                if {$patch_used($column,$row) + $area > $bin_share * $capacity($column,$row)} continue
                lassign [bin_box $core $bin_size $column $row] x0 y0 x1 y1
                set px [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
                set py [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
                # A point in a keep-out moves to the free sample of the bin nearest to the mean.
                if {[inside_keepout $keepouts $px $py]} {
                    set point ""
                    for {set i 0} {$i < 5} {incr i} {
                        for {set j 0} {$j < 5} {incr j} {
                            set sx [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / 10}]
                            set sy [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / 10}]
                            if {[inside_keepout $keepouts $sx $sy]} continue
                            set d [expr {abs($sx - $x) + abs($sy - $y)}]
                            if {$point eq "" || $d < [lindex $point 2]} {
                                set point [list $sx $sy $d]
                            }
                        }
                    }
                    if {$point eq ""} continue
                    lassign $point px py
                }
                set d [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $d < $best_distance} {
                    set best [list $column $row $px $py]
                    set best_distance $d
                }
            }
        }
    }
    # Beyond three rings the next room may lie across a macro, as it did for the halved bounds
    # (30 um away), so such a cell stays at its mean.
    if {$best eq ""} {
        set best [list $home_column $home_row $x $y]
    }
    lassign $best column row px py
    set used($column,$row) [expr {$used($column,$row) + $area}]
    set patch_used($column,$row) [expr {$patch_used($column,$row) + $area}]
    if {$column != $home_column || $row != $home_row} {
        incr spread
    }
    $inst setLocation [expr {int($px)}] [expr {int($py)}]
}
puts "eco: $spread of [llength $added] new cells spread to a bin beside their mean"

# LEGALIZATION
# Two free sites at both sides of each new cell keep its pins reachable.
if {[llength $added]} {
    set_placement_padding -instances [lmap inst $added {$inst getName}] -left 2 -right 2
}
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set held [hold_keepouts $block]
detailed_placement
release_keepouts $held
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
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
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
foreach inst [concat $added $used_spares] {
    foreach net [signal_nets $inst] {
        lappend touched [$net getName]
    }
}
set touched [lsort -unique $touched]

# GLOBAL ROUTE OF THE PATCH
# Timing and repair go by the global routes, which see the detours of the new nets round the
# filter macros. On placement estimates the first layout of run 15 looked 80 to 90 ps faster
# than its extracted wires.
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
estimate_parasitics -global_routing
global_route -start_incremental

# TIMING OF THE PATCH
set setup [worst_slack -max -scene SS]
set hold [tcl::mathfunc::min [worst_slack -min -scene SS] [worst_slack -min -scene FF]]
puts "eco: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps after the edits"
report_checks -path_delay max -scene SS -format full_clock_expanded -fields {slew cap fanout}
if {$setup < 0 || $hold < 0} {
    # Repair may size and buffer only the new cells and the drivers of the nets that the patch
    # touched, and their slews come first, since a reused net can gain many loads. The clock tree
    # stays as it is.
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
    set touched_names {}
    foreach name $touched {
        dict set touched_names $name 1
    }
    set fixed_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
        $net setDoNotTouch 1
        lappend fixed_nets $net
    }
    # Setup repair first on the new cells alone, and then with the drivers of the touched nets as
    # well, so that as few base cells as possible change their size.
    set drivers {}
    foreach name [dict keys $free] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![dict exists $new_names $name]} {
            $inst setDoNotTouch 1
            lappend drivers $inst
        }
    }
    # Every base cell stays where it stands while repair works: run 17's repair shifted 432
    # unchanged cells (mostly by one site) while it made room beside the cells it sized, and the
    # release run moved a clock-tree leaf buffer by 0.054 um. New cells alone are legalized after.
    set held_places {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held_places [$inst getName]
        }
    }
    proc held_insts {block names} {
        set insts {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend insts $inst
            }
        }
        return $insts
    }
    if {$metal_only} {
        set metal_snapshot [spare_masters $block]
        set metal_held [spare_hold_all $block]
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
    # The new cells take a margin for the step from global to detailed routes. The drivers of the
    # touched nets follow within their footprints, so that they stay in place.
    if {[worst_slack -max -scene SS] < 10} {
        repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_placing_again -skip_last_gasp
    }
    if {!$metal_only} {
        foreach inst $drivers {
            $inst setDoNotTouch 0
        }
    }
    if {[worst_slack -max -scene SS] < 0} {
        repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again -skip_last_gasp \
            -match_cell_footprint
    }
    puts "eco: setup WNS [format %.1f [worst_slack -max -scene SS]] ps with every base cell in place"
    # What is left may shift base cells beside the repair's new ones, within the ECO's goal of 400
    # moved cells. Locked, trials on global routes stayed 45 to 60 ps short; free, run 17 moved 432
    # cells in this repair. The clock tree stays locked. A metal-only ECO moves nothing.
    if {!$metal_only && [worst_slack -max -scene SS] < 0} {
        foreach inst [held_insts $block $held_places] {
            set name [$inst getName]
            if {![string match clkbuf_* $name] && ![string match *_clk_feed $name]} {
                $inst setPlacementStatus PLACED
            }
        }
        repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again -skip_last_gasp \
            -match_cell_footprint
        foreach inst [held_insts $block $held_places] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    if {[worst_slack -min -scene SS] < 0 || [worst_slack -min -scene FF] < 0} {
        repair_timing -hold -hold_margin 2 -skip_cell_moves -skip_placing_again -match_cell_footprint
    }
    if {$metal_only} {
        spare_release $metal_held
    }
    unset_dont_touch $frozen
    foreach inst $drivers {
        $inst setDoNotTouch 0
    }
    foreach inst [held_insts $block $held_places] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net $fixed_nets {
        $net setDoNotTouch 0
    }

    # Only the new cells and the ones that repair added move in legalization. A base cell that
    # repair sized kept its footprint, so it stays too. A metal-only ECO puts repair's cells on
    # spares instead.
    if {$metal_only} {
        lappend touched {*}[spare_substitute $block $metal_snapshot]
    } else {
        set statuses {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [dict exists $new_names $name]} continue
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        set held [hold_keepouts $block]
        detailed_placement
        release_keepouts $held
        foreach {inst status} $statuses {
            $inst setPlacementStatus $status
        }
    }
    puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
    set resized_base 0
    set moved_base 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {incr resized_base}
        if {$location ne [$inst getLocation]} {incr moved_base}
    }
    puts "eco: after repair on global routes: setup WNS [format %.1f [worst_slack -max -scene SS]] ps,\
        hold WNS [format %.1f [tcl::mathfunc::min [worst_slack -min -scene SS] [worst_slack -min -scene FF]]] ps,\
        [expr {[dict size [cell_states $block]] - [dict size $before]}] cells more than the base,\
        $resized_base base cells resized, $moved_base moved"
    # ECO_STOP=repair ends the stage here, to judge a repair on global routes before routing.
    if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair"} {
        report_checks -path_delay max -scene SS -fields {slew cap fanout}
        write_db $results/stop.odb
        exit 0
    }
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
    if {!$antennas || $metal_only || [catch repair_antennas]} break
    detailed_route -output_drc $results/apply_drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
if {$violations > $::env(ROUTE_VIOLATIONS)} {
    write_db $results/apply_failed.odb
    error "the ECO's detailed route left $violations violations, listed in $results/apply_drc.rpt"
}

# FILL
if {$metal_only} {
    spare_restore_fill $block $metal_fill
} else {
    filler_placement $fillers
}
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
# The patch's cells: those added or resized, and the spares that it uses.
set handle [open $results/eco_cells.txt w]
dict for {name state} $after {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        puts $handle $name
    }
}
foreach inst $used_spares {
    puts $handle [$inst getName]
}
close $handle
set handle [open $results/eco_figures.txt w]
puts $handle "cells_added [dict get $counts added]"
puts $handle "cells_removed [dict get $counts removed]"
puts $handle "cells_resized [dict get $counts resized]"
puts $handle "cells_moved [dict get $counts moved]"
puts $handle "nets_rerouted $rerouted"
puts $handle "nets_touched [llength $touched]"
puts $handle "new_flops [llength $new_flops]"
puts $handle "spares_used [llength $used_spares]"
puts $handle "route_violations $violations"
puts $handle "setup_wns_SS_before_ps [format %.1f [lindex $timing_before 0]]"
puts $handle "hold_wns_SS_before_ps [format %.1f [lindex $timing_before 1]]"
puts $handle "hold_wns_FF_before_ps [format %.1f [lindex $timing_before 2]]"
close $handle

# The base revision's repair stage then works on this layout's extracted wires.
set stage finish
source flow/slice/save.tcl
