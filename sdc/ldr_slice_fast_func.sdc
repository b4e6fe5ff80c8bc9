# The 1.10 GHz grade: the main clock at 909 ps. Each port keeps the time in the slice that it has at
# the 1.05 GHz grade, so the delays outside it shrink by the 43 ps between the periods.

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

# The register files have only a typical view, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# EVENT PORTS
# 320 ps stay in the slice, so the delay is 909 - 30 - 320 = 559 ps.
set event_inputs [get_ports {sr_valid sr_data* ack_valid ack_data*}]
set event_outputs [get_ports {sr_ready ack_ready}]
set_input_delay {*}$main -max 559 $event_inputs
set_input_delay {*}$main -min 0 $event_inputs
set_output_delay {*}$main -max 559 $event_outputs
set_output_delay {*}$main -min 0 $event_outputs

# REQUEST PORTS
# 470 ps stay in the slice, so the delay is 909 - 30 - 470 = 409 ps.
set request_inputs [get_ports rq_credit]
set request_outputs [get_ports {rq_valid rq_data*}]
set_input_delay {*}$main -max 409 $request_inputs
set_input_delay {*}$main -min 0 $request_inputs
set_output_delay {*}$main -max 409 $request_outputs
set_output_delay {*}$main -min 0 $request_outputs

# REGISTER PORT
# 2400 ps of the 5000 stay in the slice and 100 ps cover uncertainty and derates, so the delay is 2500 ps.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN PORTS
# Chain 15 holds the register-clock flops and chains 0 to 14 the main-clock flops. Each scan
# port takes the budget of the functional ports of its clock.
set main_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$main -max 559 $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max 559 $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$register -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset pin is asynchronous and enters its own synchronizer. A bound of one period of
# its clock keeps the wire short, and hold at the first stage has no meaning.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every crossing goes through the register handshake,
# whose fields stay stable for two synchronizer stages, so a bound of one main-clock
# period keeps the data settled before the strobe, and hold does not apply.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
