# The tree's cells, clock gates and the register file feeds. Setup repair would otherwise
# resize them, and a weaker cell high in the tree moved a whole branch 50 ps late.
proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_* $name] || [string match *_clk_feed $name]
            || [string match ICG* [[$inst getMaster] getName]]} {
            lappend cells [get_cells $name]
        }
    }
    return $cells
}

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The clock pins of the register files, and those of the flops that clk reaches.
proc insertion_sinks {kind} {
    set files {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend files {*}[get_pins "[$inst getName]/wclk [$inst getName]/rclk"]
        }
    }
    if {$kind eq "register_files"} {
        return $files
    }
    set names [lmap pin $files {get_full_name $pin}]
    set registers {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[get_full_name $pin] ni $names} {
            lappend registers $pin
        }
    }
    return $registers
}

# INSERTION DELAY
# From the clk pin to every register and register file that clk reaches, at each corner. The
# top balances its own registers against the mean.
proc report_insertion {file} {
    set handle [open $file w]
    puts $handle [format "%-8s %-14s %6s %8s %8s %8s" corner sinks count min_ps mean_ps max_ps]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach kind {registers register_files} {
            set times {}
            foreach pin [insertion_sinks $kind] {
                set time [clock_arrival $pin $corner]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} continue
            puts $handle [format "%-8s %-14s %6d %8.1f %8.1f %8.1f" $corner $kind [llength $times] \
                [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
        }
    }
    close $handle
}
