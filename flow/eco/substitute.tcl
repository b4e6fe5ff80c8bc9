# REPAIR ON SPARES
# A metal-only ECO adds, resizes and moves nothing. Repair runs as usual with every cell of the
# layout untouchable, so that it can only propose buffers, and each proposed buffer then gives
# way to the nearest free spare of its function, which takes its nets. A resize that slips
# through is undone.
set metal_only [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY) eq "1"}]

set spares_taken {}

proc spare_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# The function of a buffer, delay cell or inverter master, or "" for any other.
proc spare_function {master} {
    if {[regexp {^BUF} $master]} {
        return buffer
    }
    if {[regexp {^HB} $master]} {
        return delay
    }
    if {[regexp {^INV} $master]} {
        return inverter
    }
    return ""
}

# A spare is free while every input sits on a tie net and no output has a net.
proc spare_is_free {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ne "SIGNAL"} continue
        set net [$pin getNet]
        if {[$pin isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc spare_pool {block} {
    set pool {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set function [spare_function [[$inst getMaster] getName]]
        if {$function eq "" || ![spare_is_free $inst]} continue
        lappend pool [list $inst $function {*}[$inst getLocation]]
    }
    return $pool
}

# Drive strength from the master's name (BUFx6f is 6, HB1xp67 is 0.67).
proc spare_drive {master} {
    if {[regexp {x(\d+)p(\d+)} $master -> whole part]} {
        return [expr {double("$whole.$part")}]
    }
    if {[regexp {x(\d+)} $master -> whole]} {
        return [expr {double($whole)}]
    }
    return 1.0
}

proc spare_take {spare pins} {
    $spare setDoNotTouch 0
    set touched {}
    foreach {pin net} $pins {
        set iterm [$spare findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            lappend touched [$old getName]
            $iterm disconnect
            $old setDoNotTouch $held
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
        lappend touched [$net getName]
    }
    return $touched
}

# Takes a proposed buffer out again: its loads go back to its input's net.
proc spare_unbuffer {block inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set touched [list [$input getName]]
    $inst setDoNotTouch 0
    foreach net [list $input $output] {
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        foreach pin [$output getITerms] {
            set load [$pin getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $pin disconnect
            $pin connect $input
            $load setDoNotTouch $held
        }
        foreach port [$output getBTerms] {
            $port disconnect
            $port connect $input
        }
        odb::dbNet_destroy $output
    }
    return $touched
}

# Replaces the cells that repair added since the snapshot by free spares, and undoes resizes.
# Returns the nets whose pins changed. A proposed buffer takes the nearest free spare of its
# function whose drive is at least half its own, or the nearest of any drive, within
# spare_reach of the proposal. A buffer with no spare in reach is taken out again: in the second
# metal-only layout a proposal went to a spare 151 um away. At 15 um the third dropped the
# buffers of the long nets from the event groups to the discriminator, and 71 pins missed slew;
# at 30 um the seventh dropped the one buffer of a 135 um net, whose nearest spare stood 30.6 um
# from it.
set spare_reach [ord::microns_to_dbu 40.0]
proc spare_substitute {block snapshot} {
    set pool [spare_pool $block]
    set touched {}
    set taken 0
    set undone 0
    set dropped 0
    set distances {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            set master [dict get $snapshot $name]
            if {$master ne [[$inst getMaster] getName]} {
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr undone
            }
            continue
        }
        set master [[$inst getMaster] getName]
        set function [spare_function $master]
        # A delay cell serves only hold: attempt 1 put a setup buffer on one, whose output then
        # missed the slew limit.
        set functions [expr {$function eq "delay" || [string match hold* $name] ? {delay buffer} : [list $function]}]
        if {$function eq ""} {
            error "metal-only repair: $name is a new $master, which no spare stands in for"
        }
        lassign [$inst getLocation] x y
        set drive [spare_drive $master]
        foreach strong {1 0} {
            set best ""
            set best_distance ""
            set index 0
            foreach entry $pool {
                lassign $entry spare kind sx sy
                if {$kind in $functions && (!$strong || [spare_drive [[$spare getMaster] getName]] >= $drive / 2.0)} {
                    set d [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$best eq "" || $d < $best_distance} {
                        set best $index
                        set best_distance $d
                    }
                }
                incr index
            }
            if {$best ne "" && $best_distance <= $::spare_reach} break
        }
        if {$best eq ""} {
            error "metal-only repair: no free spare $function for $name"
        }
        if {$best_distance > $::spare_reach && $function ne "inverter"} {
            puts [format "metal-only repair: %s dropped, the nearest free spare %.1f um away" $name \
                [ord::dbu_to_microns $best_distance]]
            lappend touched {*}[spare_unbuffer $block $inst]
            incr dropped
            continue
        }
        set spare [lindex $pool $best 0]
        set pool [lreplace $pool $best $best]
        set pins {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
            lappend pins [[$pin getMTerm] getName] $net
        }
        odb::dbInst_destroy $inst
        lappend touched {*}[spare_take $spare $pins]
        lappend ::spares_taken [$spare getName]
        lappend distances [ord::dbu_to_microns $best_distance]
        incr taken
    }
    set far [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    puts [format "metal-only repair: %d proposed cells on spares (farthest %.1f um), %d dropped with no spare in reach, %d resizes undone" \
        $taken $far $dropped $undone]
    return [lsort -unique $touched]
}

# Every cell untouchable and locked in its place, so that repair can only add buffers: the
# sixth metal-only layout's repair shifted six base cells beside its proposals.
proc spare_hold_all {block} {
    set held {}
    foreach inst [$block getInsts] {
        lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        if {[$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc spare_release {held} {
    foreach entry $held {
        lassign $entry inst touch status
        $inst setDoNotTouch $touch
        $inst setPlacementStatus $status
    }
}

# FILL
# Repair places its proposals legally before it judges them, and with the fill in place it has
# no room: the fifth metal-only layout's repair failed to place 28 buffers and then inserted
# one buffer where a chain was needed. The fill is taken out for repair and put back exactly
# where it stood, since nothing is added or moved.
proc spare_save_fill {block} {
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $fill
}

proc spare_restore_fill {block fill} {
    foreach entry $fill {
        lassign $entry name master x y orient status
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    puts "metal-only repair: [llength $fill] fill cells back in place"
}

# SLEW PINS
# Load pins over the slew limit, each with the driver of its net, as sign-off's timer gives them.
proc spare_slew_pins {block} {
    set pins {}
    with_output_to_variable report { report_check_types -max_slew -violators }
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach other [[$pin getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend pins [list $pin [$other getInst]]
            }
        }
    }
    return $pins
}

# A pin that repair left over the slew limit, on a net whose driver is still the one it had,
# gets a free spare buffer nearest the middle of the way from the driver, which then drives it.
# In the seventh and eighth metal-only layouts repair proposed nothing for a 135 um net from one
# spare buffer to another, which stayed 26 ps over the limit.
proc spare_mend_slews {block pins} {
    set pool [spare_pool $block]
    set touched {}
    foreach entry $pins {
        lassign $entry pin driver
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set current ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set current [$other getInst]
            }
        }
        if {$current ne $driver} continue
        lassign [$driver getLocation] dx dy
        lassign [[$pin getInst] getLocation] lx ly
        set mx [expr {($dx + $lx) / 2}]
        set my [expr {($dy + $ly) / 2}]
        set best ""
        set best_distance ""
        set index 0
        foreach spare_entry $pool {
            lassign $spare_entry spare kind sx sy
            if {$kind eq "buffer"} {
                set d [expr {abs($sx - $mx) + abs($sy - $my)}]
                if {$best eq "" || $d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
            }
            incr index
        }
        if {$best eq "" || $best_distance > $::spare_reach} {
            puts "metal-only repair: no free spare buffer near the middle of [$net getName]"
            continue
        }
        set spare [lindex $pool $best 0]
        set pool [lreplace $pool $best $best]
        set output [odb::dbNet_create $block "[$spare getName]_slew"]
        set load [$pin getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $pin disconnect
        $pin connect $output
        $load setDoNotTouch $held
        lappend touched {*}[spare_take $spare [list A $net Y $output]]
        lappend ::spares_taken [$spare getName]
        puts [format "metal-only repair: %s drives %s for %s, %.1f um from the middle" [$spare getName] \
            [$load getName]/[[$pin getMTerm] getName] [$net getName] [ord::dbu_to_microns $best_distance]]
    }
    return [lsort -unique $touched]
}
