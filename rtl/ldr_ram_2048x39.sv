// Single-port 2048x39 memory on the main clock.
module ldr_ram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] read_data    // valid after the edge of a read
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
