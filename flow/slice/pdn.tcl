# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M3 straps tie the rails together, and the M5 straps carry the
# supply across the slice and become its pins, since the top reaches the slice only from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.27 -pitch 10.8 -offset 2.7
set strap_pitch 5.4
set strap_offset 1.5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary

# CHANNEL STRAPS
# The rows of a macro channel are shorter than two strap pitches, and the clock feed buffers at
# their die-edge ends drew their current along 5 um of rail to the next strap. A pair near each
# end of the channel rows feeds them from the M5 pins directly.
set core_x [lindex $core_area 0]
set channel_columns [dict create]
foreach box $channels {
    dict set channel_columns [lindex $box 0] [lindex $box 2]
}
set channel_inset 0.3
set pair_width 0.312
dict for {west east} $channel_columns {
    set west_offset [expr {$west + $halo_x + $channel_inset - $core_x}]
    set east_offset [expr {$east - $halo_x - $channel_inset - $pair_width - $core_x}]
    foreach offset [list $west_offset $east_offset] {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset $offset -pitch 5.4 \
            -number_of_straps 1 -extend_to_boundary
    }
}

# STATE MACRO STRAPS
# The filter and window macros lie in the strap pitch so that a single pair crosses each, 2.8 um
# from the pin edge and 5.3 um from the far edge, and their centres saw the slice's worst drop.
# A second pair halves the far gap. The macros of a state pair share their columns with the
# row below, so one full-height pair serves a filter and a window macro.
set macro_width 8.36
foreach slot {filter_m0 filter_m1} {
    lassign [dict get $macro_slots $slot] x0 y0 orient
    set x1 [expr {$x0 + $macro_width}]
    set over {}
    for {set start [expr {$core_x + $strap_offset}]} {$start < $x1} {set start [expr {$start + $strap_pitch}]} {
        if {$start >= $x0 && $start + $pair_width <= $x1} {
            lappend over $start
        }
    }
    if {$orient in {MY R180}} {
        set middle [expr {($x0 + [tcl::mathfunc::min {*}$over]) / 2}]
    } else {
        set middle [expr {($x1 + [tcl::mathfunc::max {*}$over] + $pair_width) / 2}]
    }
    set offset [format %.3f [expr {$middle - $pair_width / 2 - $core_x}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset \
        -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The register files have their supply on M4 bars across the whole macro. The core's M5
# straps run on over the macros and drop onto those bars.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {1.0 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
