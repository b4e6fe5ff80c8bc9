source flow/slice/read.tcl
read_db $::env(RESULTS)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5
set_dont_use $::env(DONT_USE)
set density $::env(PLACE_DENSITY)

# SLVT stays barred until the last repair, so that it goes only to paths that miss without it.
set_dont_use *_ASAP7_75t_SL

# SCAN CHAINS
# A first placement gives the flops their places, then the chains are stitched by place.
global_placement -density $density
source flow/slice/scan_stitch.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density

# SPARE CELLS
# Placed and fixed before repair, so that the design is repaired and legalized around them.
source flow/slice/spares.tcl

# PORT BUFFERS
# Every switching port gets its buffer here, so that hold and setup repair see its delay. Added
# after routing, the buffers gave the input paths 20 ps of hold at FF that the hold buffers already
# gave them, and took 45 ps of setup at SS.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR
# scan_en is constant in the functional mode and would keep all its loads. It is freed for the
# repair of slew and load, so that it gets a buffer tree for shift, and held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE)
repair_timing -setup

# Repair sizes all cells together and takes SLVT wherever it costs no area. SLVT is given
# back down to 22%, under the level's 28%, to leave room for the clock tree and hold repair.
set slvt_share 0.22
set slvt_margin 15
source flow/slice/vt_recover.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement

# SAVE
write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def

# REPORTS
set stage place
source flow/slice/report.tcl
source flow/slice/path_classes.tcl
path_classes $::env(RESULTS)/place_classes.txt "placement, ideal clocks"
