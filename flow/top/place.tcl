source flow/top/read.tcl
read_db $::env(RESULTS)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# The flow times the functional clocks with scan_en free, so that it gets a buffer tree
# and the shift paths get hold repair. scan_mode stays low, since in shift mode its paths
# have the loose budgets of that mode.
unset_case_analysis [get_ports scan_en]

set density $::env(PLACE_DENSITY)

# SCAN CHAINS
global_placement -density $density
source flow/top/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name input_scan_mode

# EVENT PORT BUFFERS
# Each event port's buffer stands in the west margin at its pin's height. The events of
# ports 1 and 3 cross the west slices on M6, where no repeater can stand on the straight
# line, so each gets one in the channel beside its slice pin. Without it the pin's load at
# the end of 150 um of M6 left the edges over the slice's slew limit. The ready outputs of
# those slices get a driver of their own in the channel beside the slice pin in the same way.
set block [ord::get_db_block]
set margin_x [ord::microns_to_dbu 1.62]
set event_buffers {}
foreach port [get_ports {sr_* ack_*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $margin_x $y
  $buffer setPlacementStatus FIRM
  lappend event_buffers $buffer
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq [$bterm getNet]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [$driver getAvgXY] found slice_x slice_y
        if {$slice_x - $x > [ord::microns_to_dbu 20]} {
          set location [list [ord::dbu_to_microns [expr {$slice_x - [ord::microns_to_dbu 2]}]] [ord::dbu_to_microns $slice_y]]
          set driver_buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -location $location -buffer_name slice_ready]
          lappend event_buffers $driver_buffer
          set_dont_touch [get_nets -of_objects [get_pins [$driver_buffer getName]/Y]]
          set_dont_touch [get_nets -of_objects [get_pins [$driver_buffer getName]/A]]
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found slice_x slice_y
        if {$slice_x - $x > [ord::microns_to_dbu 20]} {
          set location [list [ord::dbu_to_microns [expr {$slice_x - [ord::microns_to_dbu 2]}]] [ord::dbu_to_microns $slice_y]]
          set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
          set repeater [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx4_ASAP7_75t_R \
            -location $location -buffer_name slice_event]
          $repeater setPlacementStatus FIRM
          lappend event_buffers $repeater
          set_dont_touch [get_nets -of_objects [get_pins [$repeater getName]/Y]]
        }
      }
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
foreach buffer $event_buffers {
  $buffer setPlacementStatus PLACED
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SAVE
write_db $::env(RESULTS)/placed.odb
write_def $::env(RESULTS)/placed.def

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# POWER GRID
# The platform gives M8 and M9 no resistance, which the grid analysis needs. The slices'
# timing views carry no power, so this drop covers the top's own cells and SRAMs only.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [string map [list NET $net] $::env(VSRC)]
}
