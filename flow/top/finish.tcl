source flow/top/corners.tcl
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set results $::env(RESULTS)

# FILL
# The rows were filled before detailed routing, so this normally adds nothing. A gap left
# takes fillers alone, since decaps placed after routing can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# SAVE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/finish.odb
write_def $results/finish.def
write_verilog $results/finish.v

# PARASITICS
# The platform has one set of rules, which serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/finish.spef
read_spef $results/finish.spef

# REPORTS
set stage finish
source flow/top/report.tcl
