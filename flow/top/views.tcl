source flow/top/read.tcl
read_db $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ldr_top_$corner $views/ldr_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ldr_top.lef
}
