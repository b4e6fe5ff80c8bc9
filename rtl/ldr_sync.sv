// Two-flop synchronizer for one level signal.
module ldr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,       // synchronous, from this clock's own reset synchronizer
  input  logic data_in,
  output logic data_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q  <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q  <= data_in;
      second_q <= first_q;
    end
  end

  assign data_out = second_q;

endmodule
