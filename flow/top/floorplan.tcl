source flow/top/read.tcl
read_verilog $::env(NETLIST)
link_design ldr_top
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# OUTLINE
# The outline, macro origins and pin places come from the slice's abstract.
source $::env(RESULTS)/floorplan_data.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
# The top's flops take the same swap as the slice's, synchronizers aside.
set scan_exclude {_sync\.}
source flow/slice/scan_swap.tcl

# SLICES
# All four stay R0, because mirroring would move their event or register edge.
set slices [get_cells -hierarchical -filter "ref_name == ldr_slice"]
if {[llength $slices] != 4} {
  error "floorplan: expected four slices, found [llength $slices]"
}
foreach cell $slices {
  set name [get_full_name $cell]
  if {![regexp {u_slice(\d)$} $name -> port]} {
    error "floorplan: slice instance $name has no port number"
  }
  place_macro -macro_name $name -location $slice_origin($port) -orientation R0 -exact
}

# REPLAY QUEUE AND CONNECTION TABLE
# The SRAM pins all lie on the west edge, so the queue banks face the merge strip and the
# table faces the lookup strip between them.
set banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
if {[llength $banks] != 2} {
  error "floorplan: expected two replay queue banks, found [llength $banks]"
}
foreach name $banks bank {0 1} {
  place_macro -macro_name $name -location $queue_origin($bank) -orientation R0 -exact
}
set tables [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"] {get_full_name $cell}]
if {[llength $tables] != 1} {
  error "floorplan: expected one connection table, found [llength $tables]"
}
place_macro -macro_name [lindex $tables 0] -location $table_origin -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $::env(RESULTS)/pins.tcl

# POWER GRID
source flow/top/pdn.tcl

# SAVE
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
report_design_area
