# KEEP-OUTS OF THE BASE FLOORPLAN
# The base placed its cells with a 1.08 um halo round each macro and soft blockages in the
# channels and at their mouths. The detailed placer reads neither, so an ECO holds them as hard
# blockages while its cells are legalized, and takes them away before the placement check.
proc keepout_boxes {block} {
    set halo [ord::microns_to_dbu 1.08]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    # The rows between a channel and its mouth blockage stay clear too.
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMax] + $halo}]]
    }
    # Below the right edge of u_filter_m1 the base's M2 to M4 are full: run 19 placed 78 new cells
    # there and its route left 127 of 143 markers in that corner, with detours of up to 27 fF on
    # the patch's nets. New cells keep out of it.
    set corner [$block findInst u_filter_m1.u_macro]
    if {$corner ne "NULL"} {
        set box [$corner getBBox]
        lappend boxes [list [expr {[$box xMax] - [ord::microns_to_dbu 4.5]}] [expr {[$box yMin] - [ord::microns_to_dbu 5.0]}] \
            [expr {[$box xMax] + [ord::microns_to_dbu 5.0]}] [expr {[$box yMin] + [ord::microns_to_dbu 2.5]}]]
    }
    return $boxes
}

proc hold_keepouts {block} {
    set held {}
    foreach box [keepout_boxes $block] {
        lappend held [odb::dbBlockage_create $block {*}$box]
    }
    return $held
}

proc release_keepouts {held} {
    foreach blockage $held {
        odb::dbBlockage_destroy $blockage
    }
}

proc inside_keepout {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Cells whose origin lies in a keep-out, among those given
proc cells_in_keepouts {block insts} {
    set boxes [keepout_boxes $block]
    set found {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[inside_keepout $boxes $x $y]} {
            lappend found $inst
        }
    }
    return $found
}
