set results $::env(RESULTS)

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches. The netlist leaves out the
# fillers and taps, which have no logic.
write_db $results/$stage.odb
write_def $results/$stage.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $results/$stage.v

# PARASITICS
# The platform's extraction rules hold one set of values, so one SPEF serves SS, FF and TT. A
# trial run past routing violations extracts despite its shorts.
set faults [expr {$::env(ROUTE_VIOLATIONS) > 0 ? "-allow_connection_faults" : ""}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$faults
write_spef $results/$stage.spef
read_spef $results/$stage.spef

# REPORTS
# Setup at SS, hold at SS and FF.
report_checks -path_delay max -scene SS -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $results/${stage}_setup_SS.rpt
foreach corner {SS FF} {
    report_checks -path_delay min -scene $corner -group_path_count 20 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} > $results/${stage}_hold_$corner.rpt
}
report_insertion $results/${stage}_insertion.txt
report_clock_skew > $results/${stage}_skew.rpt
source flow/slice/path_classes.tcl
path_classes $results/${stage}_classes.txt "$stage, extracted wires"
set routed 1
source flow/slice/report.tcl
