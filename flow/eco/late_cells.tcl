# BASE CELLS ON THE ECO'S LATE PATHS
# The ECO layout, timed at SS on its extracted wires: every base cell on the worst path into each
# endpoint whose slack is under LATE_MARGIN ps. A metal-only ECO cannot change a base cell, so
# these are the cells that the base must carry as SLVT twins. The margin is in the SDC's unit (ps).
source flow/slice/read.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set margin $::env(LATE_MARGIN)
set cells {}
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    # Only the patch's paths: the base's own paths met their slack before the ECO
    set found {}
    set patch 0
    foreach point [get_property $path points] {
        set inst [get_property [get_property $point pin] full_name]
        if {[string first / $inst] < 0} {
            continue
        }
        set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
        set master [get_property [get_cells $inst] ref_name]
        if {[string match spare_* $inst]} {
            set patch 1
        }
        # Spares, clock buffers, macros and SLVT cells stay as they are
        if {[string match spare_* $inst] || [string match clk* $inst] || ![string match *_ASAP7_75t_* $master]
            || [string match *_SL $master]} {
            continue
        }
        lappend found $inst $master
    }
    if {$patch} {
        incr ends
        foreach {inst master} $found {
            dict set cells $inst $master
        }
    }
}
set out [open $::env(LATE_CELLS) w]
foreach inst [lsort [dict keys $cells]] {
    puts $out "$inst [dict get $cells $inst]"
}
close $out
puts "late cells: [dict size $cells] base cells not SLVT on the worst paths of $ends patch endpoints under $::env(LATE_MARGIN) ps"
