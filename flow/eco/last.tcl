source flow/slice/read.tcl
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)
source flow/slice/clock_tree.tcl
read_spef $::env(RESULTS)/final.spef
set results $::env(RESULTS)
set block [ord::get_db_block]
set fillers [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

proc signal_nets {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc iterm_of {block name} {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

set setup_before [worst_slack -max -scene SS]
puts "last: setup WNS [format %.1f $setup_before] ps at SS before"

# BUFFER BYPASS ON LATE PATHS
# The repair rounds on routed wires lost slack on every net that they rerouted beside
# u_filter_m1. Here a late pin fed by a buffer that has other loads takes the buffer's input net
# instead, which changes two nets and no cell. Three such buffers stand on the worst path of
# run 19, about 30 ps each.
set moved {}
set bypassed {}
set touched {}
foreach path_end [find_timing_paths -path_delay max -scene SS -group_path_count 50 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "input"} continue
        set load [iterm_of $block [get_full_name $pin]]
        if {$load eq "NULL" || [dict exists $moved [get_full_name $pin]]} continue
        set net [$load getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {![string match BUF* $master] || [string match clkbuf_* [$buffer getName]]} continue
        if {[llength [$net getITerms]] < 3} continue
        set source [[$buffer findITerm A] getNet]
        if {$source eq "NULL" || [$source isSpecial] || [dict exists $bypassed [$buffer getName]]} continue
        # A register's output stays with the load it has, since its loads all slow down together.
        set first [driver_of $source]
        if {$first eq "NULL" || [[[$first getInst] getMaster] isSequential]} continue
        $load disconnect
        $load connect $source
        dict set moved [get_full_name $pin] [$buffer getName]
        dict set bypassed [$buffer getName] 1
        lappend touched [$net getName] [$source getName]
        puts "last: [get_full_name $pin] from [$buffer getName] ($master) to its input net [$source getName]"
    }
}
puts "last: [dict size $moved] pins bypass their buffers"

# REROUTE
# Only the nets whose pins changed lose their wires.
if {[llength $touched]} {
    remove_fillers
    global_route -start_incremental
    foreach name [lsort -unique $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/last_drc.rpt -verbose 1
    if {[detailed_route_num_drvs] > 0} {
        error "the bypass left [detailed_route_num_drvs] router violations, listed in $results/last_drc.rpt"
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# SLEW PINS
# The driver of each net over the slew limit takes the fastest threshold of its own cell, whose
# footprint and pins are the same, so no wire changes.
set swapped 0
with_output_to_variable slews { report_check_types -max_slew -violators }
foreach line [split $slews "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set load [iterm_of $block $name]
    if {$load eq "NULL"} continue
    set driver [driver_of [$load getNet]]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set fast [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
    if {$fast eq $master || [[ord::get_db] findMaster $fast] eq "NULL"} continue
    $inst swapMaster [[ord::get_db] findMaster $fast]
    incr swapped
    puts "last: [$inst getName] $master to $fast for $name"
}
puts "last: $swapped drivers of slew pins take the fastest threshold"

# LAUNCHING REGISTERS
# Each register that launches a late path takes the SLVT scan flop of its own footprint, which
# changes no wire, as long as hold keeps what it had. The worst path of run 19 starts at
# u_state.a3_hit, whose clock-to-output is 100 ps of it.
# The ECO's setup margin feeds the top's minimum period at the slice's clock pin, which release
# 1.2 met by 0.05 ps, so this and the next step aim at last_margin rather than at 0.
set last_margin 10.0
set hold_floor [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF], 5.0)}]
set flops 0
set tried {}
for {set pass 0} {$pass < 40 && [worst_slack -max -scene SS] < $last_margin} {incr pass} {
    set inst NULL
    foreach path_end [find_timing_paths -path_delay max -scene SS -group_path_count 50 -endpoint_path_count 1 \
            -slack_max $last_margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {![string match */CLK $name]} continue
            set candidate [[iterm_of $block $name] getInst]
            if {![[$candidate getMaster] isSequential] || [dict exists $tried [$candidate getName]]} continue
            set inst $candidate
            break
        }
        if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} break
    dict set tried [$inst getName] 1
    set master [[$inst getMaster] getName]
    set fast [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
    if {$fast eq $master || [[ord::get_db] findMaster $fast] eq "NULL"} continue
    set setup [worst_slack -max -scene SS]
    $inst swapMaster [[ord::get_db] findMaster $fast]
    if {min([worst_slack -min -scene SS], [worst_slack -min -scene FF]) < $hold_floor ||
            [worst_slack -max -scene SS] < $setup} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
    }
    incr flops
    puts "last: [$inst getName] $master to $fast, setup WNS [format %.1f [worst_slack -max -scene SS]] ps"
}
puts "last: $flops launching registers take the fastest threshold"

# GATES ON LATE PATHS
# The gates of the paths within last_margin of failing take the SLVT twin of their own footprint,
# one at a time, each kept only if its path gains and hold keeps its floor. At most last_swaps of
# them, so that the ECO stays well inside its 200 changed cells.
set last_swaps 50
set gates 0
for {set pass 0} {$pass < 3 * $last_swaps && $gates < $last_swaps && [worst_slack -max -scene SS] < $last_margin} \
        {incr pass} {
    set inst NULL
    foreach path_end [find_timing_paths -path_delay max -scene SS -group_path_count 50 -endpoint_path_count 1 \
            -slack_max $last_margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set candidate [[iterm_of $block [get_full_name $pin]] getInst]
            set name [$candidate getName]
            if {[[$candidate getMaster] isSequential] || [dict exists $tried $name] ||
                    [string match clkbuf_* $name] || ![string match *_ASAP7_75t_\[RL\] [[$candidate getMaster] getName]]} continue
            set inst $candidate
            break
        }
        if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} break
    dict set tried [$inst getName] 1
    set master [[$inst getMaster] getName]
    set fast [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
    if {[[ord::get_db] findMaster $fast] eq "NULL"} continue
    set end_pin [lindex [[$path_end path] pins] end]
    set setup [worst_slack -max -scene SS]
    set end_slack [get_property $end_pin slack_max]
    $inst swapMaster [[ord::get_db] findMaster $fast]
    if {min([worst_slack -min -scene SS], [worst_slack -min -scene FF]) < $hold_floor ||
            [worst_slack -max -scene SS] < $setup || [get_property $end_pin slack_max] <= $end_slack + 0.1} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
    }
    incr gates
    puts "last: [$inst getName] $master to $fast, setup WNS [format %.1f [worst_slack -max -scene SS]] ps"
}
puts "last: $gates gates of late paths take the fastest threshold"

set stage last
source flow/slice/save.tcl
puts "last: setup WNS [format %.1f [worst_slack -max -scene SS]] ps at SS after, [format %.1f $setup_before] ps before"
