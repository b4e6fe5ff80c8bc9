source flow/slice/read.tcl
read_db $::env(RESULTS)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 and M5 (19 ohm/um
# on M5). The higher figure would ask for a deeper tree than the wires need.
set_wire_rc -clock -layer M5

source flow/slice/clock_tree.tcl

# REGISTER FILE CLOCK PINS
# On clk itself the 26 clock pins of the register files (25 fF each) would go to a macro tree of
# their own, which clocked them well apart from the flops. Each file is taken off clk and given a
# BUFx12f beside its clock pins instead. The tree builder balances through such a buffer as it
# does through a clock gate, so the files land on the register tree with the flops.
set feed_master [$db findMaster BUFx12f_ASAP7_75t_R]
set clock_net [$block findNet clk]
set offset [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [[$inst findITerm wclk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]

    set name [string map {.u_macro {}} [$inst getName]]
    set feed [odb::dbInst_create $block $feed_master "${name}_clk_feed"]
    $feed setLocation [expr {$pin_x + $side * $offset}] $pin_y
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block "${name}_clk"]
    [$feed findITerm A] connect $clock_net
    [$feed findITerm Y] connect $feed_net
    foreach pin {wclk rclk} {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $feed_net
    }
}
global_connect
detailed_placement

# TREES
# RVT buffers only. The skew bound keeps the builder from spending skew on data paths, which
# would move the registers on port paths off the mean that the port budgets count from.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
    {*}$::env(TREE_BOUNDS)
detailed_placement
source flow/slice/useful_skew.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion $::env(RESULTS)/cts_tree_insertion.txt

# CONSTRAINTS AGAINST THE TREE
# Read again with the tree built, so that the port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# SS and FF are both loaded, so one hold repair covers both corners. The setup margin is what
# placement estimates lose to routing here, and the hold margin what flat timing loses against the
# block alone. The threshold's next value is repaired against 60 ps more uncertainty, as after
# routing. The clock cells are held, since setup repair would resize them.
set threshold_clocks [get_pins -quiet u_discriminator.a4_thr*/CLK]
set_clock_uncertainty -setup 90 $threshold_clocks
set_dont_touch [clock_cells]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 5
unset_dont_touch [clock_cells]
set_clock_uncertainty -setup 30 $threshold_clocks

# SLVT RECOVERY
set slvt_share 0.24
set slvt_margin 15
source flow/slice/vt_recover.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SAVE
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def

# REPORTS
report_insertion $::env(RESULTS)/cts_insertion.txt
report_clock_skew > $::env(RESULTS)/cts_skew.rpt
set stage cts
source flow/slice/report.tcl
