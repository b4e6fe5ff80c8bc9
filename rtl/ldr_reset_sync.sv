// Reset synchronizer: both edges of the pin reset are taken on the clock.
module ldr_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n,   // two edges after the pin, for the port ready flops
  output logic rst_core_n    // one edge later, for the logic behind the ports
);

  // Assertion is synchronized as well, so the ready outputs change only on an edge
  logic first_q;
  logic second_q;
  logic third_q;

  always_ff @(posedge clk) begin
    first_q  <= rst_pin_n;
    second_q <= first_q;
    third_q  <= second_q;
  end

  // Scan mode hands the pin straight to the logic
  ldr_test_mux u_sync_bypass (
    .test_mode  (scan_mode),
    .test_value (rst_pin_n),
    .func_value (second_q),
    .selected   (rst_sync_n)
  );

  ldr_test_mux u_core_bypass (
    .test_mode  (scan_mode),
    .test_value (rst_pin_n),
    .func_value (third_q),
    .selected   (rst_core_n)
  );

endmodule
