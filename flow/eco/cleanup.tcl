source flow/slice/read.tcl
read_db $::env(RESULTS)/final.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl
set results $::env(RESULTS)
set block [ord::get_db_block]
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# ROUTER MARKERS LEFT BY THE REPAIR STAGE
# The repair reroutes only the nets it touched, with no clean-up round. Nets named in its
# markers lose their wires and are routed again, four times at most.
proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        lappend names $name
    }
    return [lsort -unique $names]
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set report $results/eco_drc.rpt
set names [marker_nets $report]
puts "cleanup: [llength $names] nets named in the repair stage's markers"
source flow/eco/substitute.tcl
if {[llength $names]} {
    if {$metal_only} {
        set metal_fill [spare_save_fill $block]
    }
    remove_fillers
    for {set round 1} {$round <= 4 && [llength $names]} {incr round} {
        global_route -start_incremental
        puts "cleanup: round $round, [destroy_wires $block $names] nets lose their wires"
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 1
        set names [expr {[detailed_route_num_drvs] ? [marker_nets $report] : {}}]
    }
    set violations [detailed_route_num_drvs]
    puts "cleanup: $violations violations left"
    if {$violations > $::env(ROUTE_VIOLATIONS)} {
        write_db $results/cleanup_failed.odb
        error "the clean-up rounds left $violations violations, listed in $report"
    }
    if {$metal_only} {
        spare_restore_fill $block $metal_fill
    } else {
        filler_placement $fillers
    }
    global_connect
    check_placement -verbose

    set stage final
    source flow/slice/save.tcl
}
