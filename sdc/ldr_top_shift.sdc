# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode selects the scan path of every scanned flop and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# SCAN PORTS
# Chain 15 of each slice and chain 67 of the top hold the register-clock flops, so their
# ports count from reg_clk.
set main_scan {}
set register_scan {}
for {set bit 0} {$bit < 68} {incr bit} {
  if {$bit % 16 == 15 || $bit == 67} {
    lappend register_scan scan_in\[$bit\] scan_out\[$bit\]
  } else {
    lappend main_scan scan_in\[$bit\] scan_out\[$bit\]
  }
}

# MAIN CLOCK PORTS
set main_inputs [get_ports [concat sr_valid* sr_data* ack_valid* ack_data* rq_credit scan_en scan_mode [lsearch -all -inline $main_scan scan_in*]]]
set main_outputs [get_ports [concat sr_ready* ack_ready* rq_valid rq_data* rq_online [lsearch -all -inline $main_scan scan_out*]]]
set_input_delay {*}$main -max 2000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 2000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# REGISTER CLOCK PORTS
set register_inputs [get_ports [concat reg_req reg_write reg_addr* reg_wdata* [lsearch -all -inline $register_scan scan_in*]]]
set register_outputs [get_ports [concat reg_ack reg_rdata* [lsearch -all -inline $register_scan scan_out*]]]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# Each reset pin is asynchronous and enters the synchronizers of the top and of every slice.
# A bound of one period keeps the wire short, and hold at the first stage has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# The tester drives clk and reg_clk apart, and no chain mixes them. The functional crossings
# keep the bound of one period, and hold does not apply to them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
