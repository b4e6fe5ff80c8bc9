// Initialization sweep over the 128 words of the path state after reset.
module ldr_init_sweep (
  input  logic       clk,
  input  logic       rst_core_n,
  output logic       sweep_active,
  output logic [6:0] sweep_word,
  output logic       sweep_done
);

  logic [6:0] word_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      word_q <= '0;
      done_q <= 1'b0;
    end else if (!done_q) begin
      word_q <= word_q + 7'd1;
      done_q <= &word_q;
    end
  end

  assign sweep_active = ~done_q;
  assign sweep_word   = word_q;
  assign sweep_done   = done_q;

endmodule
