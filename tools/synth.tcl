proc source_files {list} {
    set folder [file dirname $list]
    set files {}
    set handle [open $list]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {//.*|#.*} $line ""]]
        if {$line eq ""} continue
        if {[file exists $line]} {
            lappend files $line
        } else {
            lappend files [file join $folder $line]
        }
    }
    close $handle
    return $files
}

# INPUTS FROM THE STAGE RULE
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# DESIGN
read_rtl -top $::env(DESIGN) [source_files $::env(RTL_LIST)]

# Registers pair by name with the RTL, also constant and equal ones, so that the
# sign-off register check and the equivalence check can follow every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $::env(DESIGN)

# Clock gates are instantiated through a wrapper and stay, also one that is always open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

# REPORTS
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
report_estimate > $results/synth_estimate.rpt

# AREA FOR THE FLOORPLAN
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match DFF* [get_property $cell ref_name]]} {
            incr flops
        }
    }
}
set handle [open $results/synth_area.txt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "cell_area_um2 [format %.2f $cell_area]"
puts $handle "macros $macros"
puts $handle "macro_area_um2 [format %.2f $macro_area]"
close $handle

write_netlist $results/synth.v
