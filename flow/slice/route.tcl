source flow/slice/read.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl
set results $::env(RESULTS)
set block [ord::get_db_block]

# LAYERS
# Signals and clocks stay on M2 to M5, below the top's M6 buses, with M1 for pin access only.
set_routing_layers -signal M2-M5 -clock M4-M5

# GLOBAL ROUTE
# The placement's route used M2 to M5 at 22, 30, 35 and 21% with no overflow. Cuts of 5 to 45%
# on any layer left gcell edges over the cut capacity, all at the west corners of the south macro
# row and in the die margin below it, where nets turn round the macros. No layer is cut, since
# the detailed router fills the tightest gcells (119%) without them.
foreach layer {M2 M3 M4 M5} {
    set_global_routing_layer_adjustment $layer 0
}

file delete -force $results/route_congestion.rpt
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The threshold's next value gets 60 ps more setup uncertainty while it is repaired, so that it
# keeps the 50 ps that the ECN-aware revision needs after routing. An incremental route after the
# repair sent nets round the new cells' crowding and lost 130 ps, so each round routes afresh.
# The margins are the slack that the finished layout must keep for the ECN-aware ECO, 15 ps of
# setup at SS and 8 ps of hold, with 2 ps more hold for what extraction moves.
estimate_parasitics -global_routing
set threshold_clocks [get_pins -quiet u_discriminator.a4_thr*/CLK]
set_clock_uncertainty -setup 90 $threshold_clocks
set_dont_touch [clock_cells]
repair_design
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin 15
    repair_timing -hold -hold_margin 10
    detailed_placement
    file delete -force $results/route_congestion.rpt
    global_route -congestion_report_file $results/route_congestion.rpt
    estimate_parasitics -global_routing
    set setup [worst_slack -max]
    puts "global route repair, round $round: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f [worst_slack -min]] ps"
    if {$setup >= 15} break
}
unset_dont_touch [clock_cells]
set_clock_uncertainty -setup 30 $threshold_clocks
estimate_parasitics -global_routing

# Detailed routing takes the most time of the flow, so it starts only from a layout that can
# pass: no gcell over its capacity, and setup within 10 ps.
set overflow 0
if {[file exists $results/route_congestion.rpt]} {
    set handle [open $results/route_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set setup [worst_slack -max]
puts "global route: $overflow gcell edges over capacity, setup WNS [format %.1f $setup] ps"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/route_global_paths.rpt
source flow/slice/path_classes.tcl
path_classes $results/route_global_classes.txt "global route, after its repair"
if {$overflow} {
    error "global route left $overflow gcell edges over capacity, listed in $results/route_congestion.rpt"
}
if {$setup < -10} {
    error "setup misses by [format %.1f [expr {-$setup}]] ps on global routes"
}

# DETAILED ROUTE
# Without timing, because the router's timing-driven spacing of late nets left it short of
# tracks in the band (286 violations against 49). The ECO repairs what timing loses.
detailed_route -output_drc $results/route_drc.rpt -verbose 1 -no_timing
set violations [detailed_route_num_drvs]
file copy -force $results/route_drc.rpt $results/route_drc_first.rpt
puts "first detailed route: $violations violations"

# CLEAN-UP
# The last violations sat where nets turn round the end macros' corners and at a few register
# file pins. The nets named in them lose their wires, get new global routes and are routed
# first in the next call. The count falls unevenly, so it gets six rounds.
proc violating_nets {file} {
    set handle [open $file]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {set name}]]
    close $handle
    return $names
}

for {set round 1} {$violations && $round <= 6} {incr round} {
    global_route -start_incremental
    set rewired {}
    foreach name [violating_nets $results/route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend rewired $name
    }
    global_route -end_incremental
    detailed_route -output_drc $results/route_drc.rpt -verbose 1 -no_timing -first_nets $rewired
    set violations [detailed_route_num_drvs]
    puts "clean-up round $round: [llength $rewired] nets routed again, $violations violations"
}

# Violations up to ROUTE_VIOLATIONS go on to sign-off's routing check and the pending list.
puts "detailed route: $violations violations"
if {$violations > $::env(ROUTE_VIOLATIONS)} {
    write_db $results/route_failed.odb
    error "detailed route left $violations violations, listed in $results/route_drc.rpt"
}

# SAVE
write_db $results/route.odb
write_def $results/route.def

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set routed 1
set stage route
source flow/slice/report.tcl
