# Synthesis of the ECO's hand patch onto the functions of the base layout's spare cells. The
# wrapper (flow/eco/hand_patch.py taps) and the patch (eco/spare_patch.sv) are read; every library
# cell but the spare group's masters is barred.
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_rtl -top ldr_eco_patch_taps $::env(PATCH_FILES)
link_design ldr_eco_patch_taps
# Arrivals and required times of the base layout at the taps (flow/eco/hand_patch.py constraints).
read_sdc $::env(PATCH_SDC)
synthesize -goal speed
report_cell_usage > $results/patch_cells.rpt
write_netlist $results/patch.v
