# The 1.10 GHz grade: the main clock at 909 ps. The I/O delays are absolute and stay as at
# the 1.05 GHz grade.

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# EVENT PORTS
set event_inputs [get_ports {sr_valid* sr_data* ack_valid* ack_data*}]
set event_outputs [get_ports {sr_ready* ack_ready*}]
set_input_delay {*}$main -max 430 $event_inputs
set_input_delay {*}$main -min 0 $event_inputs
set_output_delay {*}$main -max 430 $event_outputs
set_output_delay {*}$main -min 0 $event_outputs

# REQUEST PORTS
set_input_delay {*}$main -max 475 [get_ports rq_credit]
set_input_delay {*}$main -min 0 [get_ports rq_credit]
set request_outputs [get_ports {rq_valid rq_data* rq_online}]
set_output_delay {*}$main -max 475 $request_outputs
set_output_delay {*}$main -min 0 $request_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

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
set main_scan_inputs [get_ports [concat scan_en scan_mode [lsearch -all -inline $main_scan scan_in*]]]
set main_scan_outputs [get_ports [lsearch -all -inline $main_scan scan_out*]]
set_input_delay {*}$main -max 430 $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max 430 $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set register_scan_inputs [get_ports [lsearch -all -inline $register_scan scan_in*]]
set register_scan_outputs [get_ports [lsearch -all -inline $register_scan scan_out*]]
set_input_delay {*}$register -max 2000 $register_scan_inputs
set_input_delay {*}$register -min 0 $register_scan_inputs
set_output_delay {*}$register -max 2000 $register_scan_outputs
set_output_delay {*}$register -min 0 $register_scan_outputs

# RESETS
# Each reset pin is asynchronous and enters the synchronizers of both levels. A bound of
# one period of its clock keeps the wire short, and hold at the first stage has no meaning.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every crossing goes through the register handshake,
# whose fields stay stable for two synchronizer stages, so a bound of one main-clock
# period on the data keeps it settled before the strobe and hold does not apply.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
