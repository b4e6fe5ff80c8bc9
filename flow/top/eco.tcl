source flow/top/corners.tcl
read_db $::env(RESULTS)/$::env(ECO_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M7
set_thread_count $::env(THREADS)
read_spef $::env(RESULTS)/$::env(ECO_SOURCE).spef
set results $::env(RESULTS)
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# ENDS THAT FAIL
# One round a mode, each in a session of its own with that mode's constraints. Hold is kept
# 5 ps clear, because sign-off's extraction read up to 5 ps less hold slack than this one.
set hold_margin 5
set setup [worst_slack -max -corner ss]
set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
puts "eco $mode: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps on extracted wires"

if {$setup >= 0 && $hold >= $hold_margin} {
  puts "eco $mode: nothing fails, the layout stays as it is"
} else {
  # CELLS BEFORE
  # The fill is taken out for the repair and put back where nothing new stands, so that the
  # decaps keep the places that the router saw.
  set masters [dict create]
  set spacers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
      continue
    }
    dict set masters [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  remove_fillers

  # REPAIR
  # In the functional mode as in the flow: setup with scan_en held low, hold, slew and load
  # with it free.
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup
  }
  if {$hold < $hold_margin} {
    if {$mode eq "func"} {
      unset_case_analysis [get_ports scan_en]
    }
    repair_timing -hold -hold_margin $hold_margin
    if {$mode eq "func"} {
      set_case_analysis 0 [get_ports scan_en]
    }
  }
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }

  # Cells that stayed as they were are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  puts "eco $mode: [llength $changed] new, resized or moved cells"

  # WIRES OF THE CHANGED NETS
  set nets {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $mode: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  set handle [open $results/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations} {
    error "the ECO's route left $violations violations, listed in $results/eco_drc.rpt"
  }

  # FILL
  # Each old fill cell comes back unless a new or moved cell now covers part of it.
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach spacer $spacers {
    lassign $spacer name master x y orient
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x < $x2 && $x1 < $x_end && $y < $y2 && $y1 < $y_end} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master ECO_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco $mode: $restored of [llength $spacers] fill cells put back"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

# SAVE
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# REPORTS
set stage [expr {$mode eq "func" ? "final" : "final_$mode"}]
source flow/top/report.tcl
