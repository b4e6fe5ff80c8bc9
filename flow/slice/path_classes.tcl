# PATH CLASSES
# The slice's late paths at SS, sorted into the classes that the speed-grade plan names (doc/plan.rst,
# section Speed grade), each with its worst slack, its logic depth (the cells between launch and
# capture), the number of its ends that fail, and its worst path's start and end. The stages source
# this file and call path_classes on their own timing; flow/slice/path_classes_run.tcl times a saved
# database.

# The data pins of a path, from its start to its end; the clock pins ahead of the start are left out.
proc path_data_pins {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set pins [lreverse [[$path_end path] pins]]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
    return [lrange $pins [expr {max(0, $index)}] end]
}

proc path_depth {path_end} {
    set cells {}
    foreach pin [path_data_pins $path_end] {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    # The launching register or macro and the capturing one are not logic.
    return [expr {max(0, [llength $cells] - 2)}]
}

proc path_classes {file label} {
    # With several corners loaded, the classes are timed at SS.
    set scene {}
    if {[lsearch -exact [lmap item [sta::scenes] {$item name}] SS] >= 0} {
        set scene {-scene SS}
    }
    set rings [get_cells -quiet {u_ring_b*_m*.u_macro}]
    set files [get_cells -quiet -hierarchical *u_macro]
    set events [get_ports -quiet {sr_* ack_*}]
    set a4_ends [get_pins -quiet {u_filter.a3_spread*/D u_filter.a4_srtt*/D u_filter.a4_rttvar*/D \
        u_discriminator.a4_thr*/D u_discriminator.a4_over_whole*/D}]
    set lane_ends [get_pins -quiet -hierarchical {g_lane*.u_lane.sample*/D}]
    set a1_starts [get_cells -quiet {u_events.a1_*}]

    # Each class: name, then the option sets of find_timing_paths that select it. The first class
    # that holds a path (its start and end) owns it; the last takes the ends that no class holds.
    set classes [list \
        a4_loop    [list [list -to $a4_ends]] \
        ring_lane  [list [list -from $rings -to $lane_ends]] \
        a1_lane    [list [list -from $a1_starts -to $lane_ends]] \
        events     [list [list -from $events]] \
        files      [list [list -from $files] [list -to $files]] \
        other      [list {}]]

    set out [open $file w]
    puts $out "# Path classes at SS: $label"
    puts $out "# class worst_slack_ps depth failing_ends start end"
    set owned {}
    foreach {name option_sets} $classes {
        set ends {}
        foreach options $option_sets {
            lappend ends {*}[find_timing_paths -path_delay max {*}$scene -group_path_count 100000 -endpoint_path_count 1 \
                -sort_by_slack {*}$options]
        }
        set ends [lsort -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
        set kept {}
        foreach path_end $ends {
            set end_pin [get_full_name [get_property $path_end endpoint]]
            set key "$end_pin [get_full_name [get_property $path_end startpoint]]"
            if {[dict exists $owned $key]} continue
            if {$name eq "other" && [dict exists $owned end:$end_pin]} continue
            dict set owned $key $name
            dict set owned end:$end_pin $name
            lappend kept $path_end
        }
        if {![llength $kept]} {
            puts $out [format "%-10s none" $name]
            continue
        }
        set worst [lindex $kept 0]
        set failing 0
        foreach path_end $kept {
            if {[get_property $path_end slack] < 0} {
                incr failing
            }
        }
        puts $out [format "%-10s %8.1f %3d %6d %s %s" $name [get_property $worst slack] [path_depth $worst] $failing \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
    close $out
    puts "path classes: $file"
}
