source flow/slice/read.tcl
read_verilog $::env(NETLIST)
link_design ldr_slice
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# OUTLINE
# The outline, macro slots and pin stretches come from the synthesized area.
source $::env(RESULTS)/floorplan_data.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
# Synchronizer flops stay plain: the reset synchronizers and those of the register handshake.
set scan_exclude {^u_(main|reg)_reset\.|_sync\.}
source flow/slice/scan_swap.tcl

# MACROS
# Each slot is named after the RTL instance of its register file (u_ring_b0_m0 and so on).
set placed {}
foreach {slot place} $macro_slots {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match "u_${slot}.*" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro slot $slot matches [llength $found] instances"
    }
    set inst [lindex $found 0]
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macro [$inst getName] has no slot"
    }
}

# CHANNELS
# The macros' pins face each other across the channels, and every macro net runs out of them
# into the band. Soft blockages keep logic out of the channels, so that those nets find tracks;
# repair buffers may still go there.
foreach box $channels {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# CHANNEL MOUTHS
# The macro nets of a channel turn into the band at its mouth, and the read multiplexers
# crowded the rows there, where the first detailed route left more nets than tracks on M2 to M4.
# A soft blockage eight rows deep in front of each mouth, a little wider than the channel,
# leaves those rows to the wires. It is soft because the band's taps fall under it, and the
# legality check fails on taps under a partial blockage.
set mouth_depth 2.16
set mouth_flank 1.5
set core_middle [expr {([lindex $core_area 1] + [lindex $core_area 3]) / 2}]
lassign $macro_halo halo_x halo_y
foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$y0 > $core_middle} {
        set top [expr {$y0 - $halo_y}]
        set bottom [expr {$top - $mouth_depth}]
    } else {
        set bottom [expr {$y1 + $halo_y}]
        set top [expr {$bottom + $mouth_depth}]
    }
    lassign [lmap value [list [expr {$x0 - $mouth_flank}] $bottom [expr {$x1 + $mouth_flank}] $top] {ord::microns_to_dbu $value}] \
        bx0 by0 bx1 by1
    [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1] setSoft
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source flow/slice/pdn.tcl

# REGISTER FILE PIN ACCESS
# Many pins of the register file end 0.024 short of an M4 supply bar, in line with it. A via
# dropped onto such a pin from an M5 track over the macro edge puts its M4 patch within the
# bar's wide-metal spacing, or onto the bar. Each M5 track within 0.1 of the pin edge is
# therefore blocked over the macro, and the pins are reached on M4 from the channel. The
# blockages are one track wide, so that they cost no spacing to the tracks beside them.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set half_track [ord::microns_to_dbu 0.012]
set access_depth [ord::microns_to_dbu 0.100]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [expr {[$box xMax] - $access_depth}]
        set x1 [$box xMax]
    } else {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $access_depth}]
    }
    foreach x $m5_tracks {
        if {$x > $x0 && $x < $x1} {
            odb::dbObstruction_create $block $m5 [expr {$x - $half_track}] [$box yMin] \
                [expr {$x + $half_track}] [$box yMax]
        }
    }
}

# PINS
# Events enter on the west, requests and credits leave on the east, the register port sits
# in the gap of the north row, clock, reset and scan in the gap of the south row.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set event_pins [concat sr_valid [bus sr_data 48] sr_ready ack_valid [bus ack_data 80] ack_ready]
set request_pins [concat rq_valid [bus rq_data 55] rq_credit]
set register_pins [concat reg_req reg_write [bus reg_addr 13] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set test_pins [concat [bus scan_in 16] rst_n reg_rst_n scan_en scan_mode [bus scan_out 16]]

# The clocks take the middle of the south gap, so that the top feeds both from one point.
set middle [expr {([lindex $south_pins 0] + [lindex $south_pins 1]) / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle - 0.48}] 0] -force_to_die_boundary
place_pin -pin_name reg_clk -layer M5 -location [list [expr {$middle + 0.48}] 0] -force_to_die_boundary

set_io_pin_constraint -pin_names $event_pins -region left:[join $west_pins -]
set_io_pin_constraint -pin_names $request_pins -region right:[join $east_pins -]
set_io_pin_constraint -pin_names $register_pins -region top:[join $north_pins -]
set_io_pin_constraint -pin_names $test_pins -region bottom:[join $south_pins -]

# Each bus keeps its bit order, so that the top's buses reach the slice without crossing.
foreach {name width} {sr_data 48 ack_data 80 rq_data 55 reg_addr 13 reg_wdata 32 reg_rdata 32 scan_in 16 scan_out 16} {
    set_io_pin_constraint -pin_names [bus $name $width] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SAVE
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
report_design_area
