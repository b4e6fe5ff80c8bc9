source flow/slice/read.tcl
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl

# FILL
# Fillers only, around the taps: decap cells placed after routing can break spacing to the wires.
# Each threshold has its own fillers, which keep its implant continuous.
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
global_connect
check_placement -verbose

set stage finish
source flow/slice/save.tcl
