# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_load 10 [get_ports data_out]
set_input_delay -clock clk -max 430 [get_ports data_in]
set_input_delay -clock clk -min 60 [get_ports data_in]
set_output_delay -clock clk -max 475 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]
