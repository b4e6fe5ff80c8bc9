rtl/ldr_ram_256x64.sv
rtl/ldr_ram_2048x39.sv
rtl/ldr_reg_hub.sv
rtl/ldr_top_regs.sv
rtl/ldr_merge_buffer.sv
rtl/ldr_merge.sv
rtl/ldr_replay_queue.sv
rtl/ldr_conn_lookup.sv
rtl/ldr_request_out.sv
rtl/ldr_top.sv
