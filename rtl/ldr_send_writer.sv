// Send-record writer: ring stamps, next-send words and the current time.
module ldr_send_writer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_core_n,

  input  logic        sr_valid,
  input  logic [47:0] sr_data,
  output logic        sr_ready,

  input  logic        sweep_active,
  input  logic [6:0]  sweep_word,
  input  logic        sweep_done,

  output logic [3:0]  ring_write_bank,     // one-hot bank
  output logic        ring_write_macro,    // path[7]
  output logic [6:0]  ring_write_word,
  output logic [63:0] ring_write_data,
  output logic [63:0] ring_write_mask,

  output logic        next_write_enable,
  output logic [6:0]  next_write_word,
  output logic [63:0] next_write_data,
  output logic [63:0] next_write_mask,

  output logic [15:0] now
);

  logic        ready_q;
  logic        ready;
  logic        valid_q;
  logic [7:0]  path_q;
  logic [23:0] psn_q;
  logic [15:0] stamp_q;
  logic [15:0] now_q;
  logic        take;
  logic [23:0] next_psn;
  logic [31:0] next_half;

  // A0 RECORD REGISTER
  // Gated by the synchronized reset so that sr_ready falls two edges after the pin
  assign ready = ready_q & rst_sync_n;
  assign take  = sr_valid & ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) ready_q <= 1'b0;
    else             ready_q <= sweep_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) valid_q <= 1'b0;
    else             valid_q <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      path_q  <= sr_data[47:40];
      psn_q   <= sr_data[39:16];
      stamp_q <= sr_data[15:0];
    end
  end

  // Current time for scrub events
  always_ff @(posedge clk) begin
    if (!rst_core_n) now_q <= '0;
    else if (take)   now_q <= sr_data[15:0];
  end

  assign sr_ready = ready;
  assign now      = now_q;

  // RING WRITE
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign ring_write_bank[b] = valid_q & (psn_q[3:2] == 2'(b));
  end

  assign ring_write_macro = path_q[7];
  assign ring_write_word  = path_q[6:0];
  assign ring_write_data  = {4{stamp_q}};

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign ring_write_mask[16*q +: 16] = {16{psn_q[1:0] == 2'(q)}};
  end

  // NEXT-SEND WRITE
  // The sweep clears both halves of every word before the first record
  assign next_psn  = psn_q + 24'd1;
  assign next_half = {7'd0, 1'b1, next_psn};

  always_comb begin
    if (sweep_active) begin
      next_write_enable = 1'b1;
      next_write_word   = sweep_word;
      next_write_data   = '0;
      next_write_mask   = '1;
    end else begin
      next_write_enable = valid_q;
      next_write_word   = path_q[7:1];
      next_write_data   = {next_half, next_half};
      next_write_mask   = path_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

endmodule
