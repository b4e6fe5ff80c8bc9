# USEFUL SKEW
# A register group whose inputs are late and whose outputs have time to spare is clocked later:
# the loads of each leaf net that clocks the group are moved behind a chain of RVT buffers of
# their own, placed at the loads' centre. The buffers are named clkbuf_skew_*, so that repair
# holds them with the rest of the tree. Sourced by cts.tcl once the tree is built, ahead of timing
# repair, which then repairs hold into the delayed registers.
#   CLOCK_DELAYS  pairs of a register pattern (instance names) and a number of buffers; empty at
#                 the 1.05 GHz grade, where nothing is done.
set skew_block [ord::get_db_block]
set skew_index 0
set skew_groups {}
if {[info exists ::env(CLOCK_DELAYS)]} {
    set skew_groups $::env(CLOCK_DELAYS)
}
foreach {pattern count} $skew_groups {
    set by_net [dict create]
    foreach inst [$skew_block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
    }
    if {![dict size $by_net]} {
        error "useful skew: no register matches $pattern"
    }
    set moved 0
    dict for {net pins} $by_net {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
            [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
        set names [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -load_pins [get_pins $names] -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
                -buffer_name clkbuf_skew_$skew_index -net_name clk_skew_$skew_index
            incr skew_index
        }
        incr moved [llength $pins]
    }
    puts "useful skew: $moved registers of $pattern behind $count buffers on [dict size $by_net] leaf nets"
}
if {$skew_index} {
    detailed_placement
}
