# TIMING AT THE HAND PATCH'S TAPS
# The base layout, timed at SS on its extracted wires as its sign-off views are: the latest arrival
# at each net that the patch reads, and the required time at each pin that it drives, so that the
# patch is synthesized for the slack that the base leaves it. One line a pin: its role, the patch's
# port, and the time in ps.
source flow/slice/read.tcl
read_db $::env(BASE)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BASE)/final.spef
set block [ord::get_db_block]

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set in [open $::env(TAP_PINS)]
set out [open $::env(TAP_TIMES) w]
while {[gets $in line] >= 0} {
    lassign $line role port name pin
    if {$role eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "tap timing: no net $name"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "tap timing: net $name has no driver"
        }
        set time [get_property [sta_pin $driver] arrival_max]
    } elseif {$role eq "data"} {
        # The data of a register that the patch takes: its arrival at the register's pin, in the
        # frame of the pin's required time below.
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "tap timing: no cell $name"
        }
        set time [get_property [sta_pin [$inst findITerm $pin]] arrival_max]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "tap timing: no cell $name"
        }
        set sta [sta_pin [$inst findITerm $pin]]
        set time [expr {[get_property $sta arrival_max] + [get_property $sta slack_max]}]
    }
    if {$time eq "" || ![string is double $time]} {
        error "tap timing: no time at $name $pin"
    }
    puts $out "$role $port [format %.1f $time]"
}
close $in
close $out
