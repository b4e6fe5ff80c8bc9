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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_boundary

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

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The register files have their supply on M4 bars across the whole macro. The core's M5
# straps run on over the macros and drop onto those bars.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {1.0 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
