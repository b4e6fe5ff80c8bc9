# SPARE CELLS
# Generic groups of spare cells beside the top's own units (merge, connection lookup, replay
# queue and request output), so that a later metal-only change can reach their logic. They are
# not in the RTL. They go into free sites after the clock tree is built and before the repair on
# global routes, with every other cell held in place, so that the tree stays as it was built and
# the repair mends what they cost. Gate inputs and flop data are tied low and gate outputs stay
# open. The flops join a clock leaf of their unit and the top's own chains. The mix, counts and
# places are derived in the floorplan notes (section Spare cells).
source flow/late_place.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set late_cells {}
set late_touched {}

# One group; the kit has no 2:1 multiplexer, so an OAI22 or AOI22 with both polarities of the
# select stands in for one.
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

# Groups at the centres of equal parts of each unit's registers. The merge's registers fill both
# the horizontal channel and the merge strip, so it takes one group more.
set spare_places {
  merge        u_merge.*        4
  lookup       u_lookup.*       3
  queue        u_queue.*        3
  request_out  u_request_out.*  3
}

# Spares keep the macros' halo of the floorplan clear, as every other cell does.
source $results/floorplan_data.tcl
late_sites $block [ord::microns_to_dbu $macro_halo]

# GROUPS
# The slices' chains run inside the slice macros, so only the top's own chain flops take spares.
set chain_flops [late_chain_flops $block clk]
set report [open $results/spares.txt w]
puts $report "# group unit x_um y_um flops"
set group_index 0
set spare_flops 0
foreach {unit pattern count} $spare_places {
  set unit_flops [late_registers $block [list $pattern]]
  if {![llength $unit_flops]} {
    error "spares: no register of $unit"
  }
  foreach centre [late_parts [lmap entry $unit_flops {lrange $entry 1 2}] $count] {
    set flops [late_group $block "spare_g$group_index" $spare_group {*}$centre $chain_flops]
    lassign $centre cx cy
    puts $report [format "spare_g%d %s %.2f %.2f %d" $group_index $unit [ord::dbu_to_microns $cx] \
      [ord::dbu_to_microns $cy] $flops]
    incr spare_flops $flops
    incr group_index
  }
}
late_legalize $block

# WIRES
# The chains and clock leaves that gained spare flops are routed again.
foreach name [lsort -unique $late_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
late_chain_lengths $block 64

set summary [format "spares: %d groups, %d cells, %d flops, %.1f um2" $group_index [llength $late_cells] \
  $spare_flops [late_area $block]]
puts $report "# $summary"
close $report
puts $summary
