source flow/top/corners.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# SHIFT MODE HOLD
# In shift mode the two clocks are timed as one, so the register port's crossings from reg_clk
# into clk keep their hold checks, which the functional mode drops. The clk tree comes later
# than the reg_clk tree, because it waits for the slices' deeper clk tree, and those paths get
# their hold buffers here.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# SAVE
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
