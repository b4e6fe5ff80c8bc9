set block [ord::get_db_block]
set db [ord::get_db]

proc slvt_count {block} {
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# SLVT CANDIDATES
lassign [slvt_count $block] slvt cells
set allowed [expr {int($slvt_share * $cells)}]
set candidates {}
if {$slvt > $allowed} {
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $name] && ![string match FILLER* $name]} {
            lappend candidates [list [output_slack $inst] $inst]
        }
    }
}

# SWAPS TO LVT
# The cells with the most slack go first, and a swap stands only while the cell's output keeps
# more than slvt_margin.
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt - $swapped <= $allowed} break
    lassign $candidate first inst
    if {$first <= $slvt_margin} break
    if {[output_slack $inst] <= $slvt_margin} continue
    set fast [$inst getMaster]
    set twin [$db findMaster [regsub {_SL$} [$fast getName] _L]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[output_slack $inst] <= $slvt_margin} {
        $inst swapMaster $fast
        continue
    }
    incr swapped
}
puts "threshold recovery: $swapped of $slvt SLVT cells to LVT, [expr {$slvt - $swapped}] of $cells left"
