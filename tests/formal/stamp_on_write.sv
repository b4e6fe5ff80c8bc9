// Ring stamps of the send writer as the ring sees them, against a stamp loaded at every edge.
module stamp_on_write (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_core_n,
  input  logic        sr_valid,
  input  logic [47:0] sr_data,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_word,
  input  logic        sweep_done
);

  logic        sr_ready;
  logic [3:0]  ring_write_bank;
  logic        ring_write_macro;
  logic [6:0]  ring_write_word;
  logic [63:0] ring_write_data;
  logic [63:0] ring_write_mask;
  logic        next_write_enable;
  logic [6:0]  next_write_word;
  logic [63:0] next_write_data;
  logic [63:0] next_write_mask;
  logic [15:0] now;

  ldr_send_writer u_writer (.*);

  // The other stamp register. Loading it only on edges without a record must fail.
  logic [15:0] stamp_every;

  always_ff @(posedge clk) begin
`ifdef STAMP_BAD
    if (!(sr_valid && sr_ready)) stamp_every <= sr_data[15:0];
`else
    stamp_every <= sr_data[15:0];
`endif
  end

  // Every register starts free, so the compare starts after the first edge
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (started && ring_write_bank != 4'd0) assert (ring_write_data == {4{stamp_every}});
  end

endmodule
