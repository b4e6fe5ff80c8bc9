rtl/ldr_slice_pkg.sv
rtl/ldr_sync.sv
rtl/ldr_test_mux.sv
rtl/ldr_reset_sync.sv
rtl/ldr_clock_gate.sv
rtl/ldr_regfile_128x64.sv
rtl/ldr_reg_bridge.sv
rtl/ldr_reg_port.sv
rtl/ldr_init_sweep.sv
rtl/ldr_send_writer.sv
rtl/ldr_event_input.sv
rtl/ldr_match_lane.sv
rtl/ldr_state_bypass.sv
rtl/ldr_filter.sv
rtl/ldr_discriminator.sv
rtl/ldr_request_fifo.sv
rtl/ldr_slice.sv
