source flow/slice/read.tcl
read_db $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS)/views

# A routed source is timed with its tree and extracted wires, a placed one with ideal clocks.
if {$::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name ldr_slice_$corner $views/ldr_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ldr_slice.lef
}
