source flow/slice/read.tcl
read_db $::env(VIEW_SOURCE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
set views $::env(RESULTS)/views
write_timing_model -library_name ldr_slice_$corner $views/ldr_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ldr_slice.lef
}
