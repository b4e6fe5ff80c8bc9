source flow/top/corners.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

# LAYERS
# Signals stay on M2 to M7, with M1 for pin access only, and M8 and M9 carry the supply alone.
# Over the slices, which take M1 to M5, the event buses and the request spine cross on M6 and
# M7. Clock trunks keep to M5 and above, as they were estimated.
set_routing_layers -signal M2-M7 -clock M5-M7

# GLOBAL ROUTE
# The top uses about 5% of its tracks, but the horizontal channel between the slice rows fills
# up on M2 at 0.45, so the adjustments stay low. M2 keeps the most for pin access.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# As after the tree: setup in the functional mode proper, hold, slew and load with scan_en
# free.
estimate_parasitics -global_routing
global_route -start_incremental

# SPARE CELLS
source flow/top/spares.tcl
estimate_parasitics -global_routing

repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing

# Detailed routing starts only from a layout that can pass.
set setup [worst_slack -max -corner ss]
puts "global route: setup WNS [format %.1f $setup] ps"
if {$setup < $::env(ROUTE_SETUP_LIMIT)} {
  error "setup misses by [format %.1f [expr {-$setup}]] ps on global routes"
}

# FILL
# The free rows are filled before detailed routing, which then routes around the decaps' M1.
# Placed after routing, decaps could break the spacing to wires. Each threshold has its own
# fillers, because a gap takes the implant of its neighbours.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set handle [open $results/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations} {
  error "detailed route left $violations violations, listed in $results/route_drc.rpt"
}

# SAVE
write_db $results/route.odb
write_def $results/route.def
