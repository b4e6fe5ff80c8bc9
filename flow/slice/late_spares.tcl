# LATE SPARES
# Spares for a metal-only ECO, added to the routed base in its fill, so that the rest of the
# layout stays as the earlier stages left it: the SLVT twins of the cells that the ECN change's
# late paths need faster, a repair buffer at each place where the ECO's repair put one, a hold
# delay cell beside each targeted group, and a sparse layer of groups over the units that the
# change does not touch. Sourced by eco.tcl ahead of its own repair. The lists and the mix are
# derived in the floorplan notes (section Spare cells).
source flow/late_place.tcl

# KINDS
# LATE_SPARES names the kinds to place (twins, repair, delay, sparse). The 1.10 GHz grade takes
# the sparse layer alone, since the other kinds follow the ECN change's paths at 1.05 GHz.
set late_kinds {twins repair delay sparse}
if {[info exists ::env(LATE_SPARES)] && $::env(LATE_SPARES) ne ""} {
    set late_kinds $::env(LATE_SPARES)
}
proc late_list {kind file} {
    if {$kind ni $::late_kinds} {
        return {}
    }
    return [late_read_list $file]
}
set db [ord::get_db]
set late_report [open $results/late_spares.txt w]
puts $late_report "# name x_um y_um master"
set late_cells {}
set late_touched {}

# SLVT TWINS
# A swap of threshold keeps footprint and wires.
set twins 0
foreach name [late_list twins flow/slice/eco_twins.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "late spares: no cell $name for its SLVT twin"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    $inst setDoNotTouch $held
    incr twins
}

remove_fillers
global_route -start_incremental
late_sites $block [ord::microns_to_dbu 1.2]

# REPAIR SPARES
# Buffers within reach of a tie share it, up to the groups' 14 inputs a tie.
set tie_reach [ord::microns_to_dbu 10.0]
set repair_ties {}
set repair_index 0
foreach line [late_list repair flow/slice/repair_spares.txt] {
    lassign $line x_um y_um master
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set kind [expr {[string match INV* $master] ? "inv" : "buf"}]
    set prefix "spare_r$repair_index"
    set inst [late_place [late_cell $master "${prefix}_$kind"] $x $y]
    set tie_net ""
    foreach entry $repair_ties {
        lassign $entry net tx ty
        if {abs($tx - $x) + abs($ty - $y) <= $tie_reach && [llength [$net getITerms]] <= 14} {
            set tie_net $net
            break
        }
    }
    if {$tie_net eq ""} {
        set tie_net [late_tie $prefix $x $y]
        lappend repair_ties [list $tie_net $x $y]
    }
    [$inst findITerm A] connect $tie_net
    incr repair_index
}

# HOLD DELAY CELLS
# One beside each targeted group, on the group's flop tie, which holds three inputs.
set delay_cells 0
foreach line [late_list delay $results/spares.txt] {
    if {[llength $line] < 6} continue
    lassign $line group unit x_um y_um
    set inst [late_place [late_cell HB1xp67_ASAP7_75t_R "[string map {spare_g spare_h} $group]_delay"] \
        [ord::microns_to_dbu $x_um] [ord::microns_to_dbu $y_um]]
    set tie_net [$block findNet "${group}_low_d"]
    set held [$tie_net isDoNotTouch]
    $tie_net setDoNotTouch 0
    [$inst findITerm A] connect $tie_net
    $tie_net setDoNotTouch $held
    lappend late_touched [$tie_net getName]
    incr delay_cells
}

# SPARSE LAYER
# A group or two in each unit that the ECN change leaves alone, at the centres of equal parts
# of its registers, with fewer gates than a targeted group and two strong buffers. It has no
# flops: on the routed base each spare flop joins a leaf that the tree has already balanced,
# and in trials two flops a group on the nearest leaves cost the base 20 ps of setup and
# 28 ps of hold before repair, and left it 1.9 ps short of its 15 ps aim after. A later fix
# takes new state from the 66 free flops of the targeted groups.
set sparse_group {
    AND2x2_ASAP7_75t_L   2 and2
    OAI22x1_ASAP7_75t_L  2 oai22
    INVx2_ASAP7_75t_L    2 inv
    HB1xp67_ASAP7_75t_R  1 delay
    NOR2x1_ASAP7_75t_L   1 nor2
    AOI22x1_ASAP7_75t_L  1 aoi22
    OAI21x1_ASAP7_75t_L  1 oai21
    AOI21x1_ASAP7_75t_L  1 aoi21
    BUFx4_ASAP7_75t_SL   2 buf
    XOR2x1_ASAP7_75t_L   1 xor2
    NAND2x1_ASAP7_75t_L  1 nand2
}
set sparse_places {
    lanes      {g_lane*} 2
    writer     {u_writer.*} 1
    ring_read  {u_events.a1_ring* u_events.a1_path* u_events.a1_stamp*} 1
    filter     {u_filter.*} 2
    requests   {u_requests.*} 2
}

set chain_flops [late_chain_flops $block clk]
set sparse_index 0
set sparse_flops 0
if {"sparse" ni $late_kinds} {
    set sparse_places {}
}
foreach {unit patterns count} $sparse_places {
    set unit_flops [late_registers $block $patterns]
    if {![llength $unit_flops]} {
        error "late spares: no register of $unit"
    }
    foreach centre [late_parts [lmap entry $unit_flops {lrange $entry 1 2}] $count] {
        incr sparse_flops [late_group $block "spare_s$sparse_index" $sparse_group {*}$centre $chain_flops]
        incr sparse_index
    }
}

late_legalize $block

# WIRES
# Only the nets whose pins changed lose their wires.
set rewired 0
foreach name [lsort -unique $late_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
global_route -end_incremental
detailed_route -output_drc $results/late_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > $::env(ROUTE_VIOLATIONS)} {
    write_db $results/late_failed.odb
    error "the late spares' detailed route left $violations violations, listed in $results/late_drc.rpt"
}
filler_placement $fillers
global_connect
check_placement -verbose
late_chain_lengths $block 0

# REPORT
foreach inst $late_cells {
    lassign [$inst getLocation] x y
    puts $late_report [format "%s %.3f %.3f %s" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [[$inst getMaster] getName]]
}
set summary [format "late spares: %d SLVT twins, %d repair spares, %d ties for them, %d delay cells, %d sparse groups (%d flops), %d cells, %.1f um2, %d nets rerouted" \
    $twins $repair_index [llength $repair_ties] $delay_cells $sparse_index $sparse_flops [llength $late_cells] \
    [late_area $block] $rewired]
puts $late_report "# $summary"
close $late_report
puts $summary
