// ACK and scrub event input: A0 registers, scrub counter and A1 registers.
module ldr_event_input #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_core_n,
  input  logic        sweep_done,

  input  logic        ack_valid,
  input  logic [79:0] ack_data,
  output logic        ack_ready,
  input  logic [15:0] now,

  // A1 reads
  output logic        ring_read_enable,    // ring and next-send macros
  output logic [7:0]  ring_read_path,
  output logic        state_read_enable,   // window and filter macros
  output logic [7:0]  state_read_path,

  // A1 registers, read by A2
  output logic        a1_valid,
  output logic        a1_ack,
  output logic [7:0]  a1_path,
  output logic [3:0]  a1_ring_select,      // copies of path[7], one per ring bank
  output logic [23:0] a1_base_psn,
  output logic [15:0] a1_sack_slot,        // sack in slot order
  output logic [15:0] a1_stamp,            // now for a scrub event
  output logic [4:0]  a1_sack_count,
  output logic [4:0]  a1_ecn_count,
  output logic [3:0]  a1_step,             // slot group in the lanes
  output logic        a1_leave             // the event moves to A3 at this edge
);

  localparam int STEPS = (16 + LANES - 1) / LANES;

  logic        ready_q;
  logic        ready;
  logic        start;
  logic [7:0]  scrub_path_q;
  logic        valid_q;
  logic        ack_q;
  logic [7:0]  path_q;
  logic [23:0] base_psn_q;
  logic [15:0] sack_q;
  logic [15:0] ecn_q;
  logic [15:0] stamp_q;
  logic        hold;
  logic        last_group_next;
  logic [15:0] sack_slot;
  logic [3:0]  step_q;

  // A0 EVENT REGISTER
  // The ready flop is cleared one edge after the synchronized reset falls,
  // so the output is also gated by it to fall two edges after the pin.
  assign ready = ready_q & rst_sync_n;

  // A cycle with ack_ready high and no ACK starts a scrub event
  assign start = ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n) scrub_path_q <= '0;
    else if (start && !ack_valid) scrub_path_q <= scrub_path_q + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) valid_q <= 1'b0;
    else             valid_q <= start;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ack_q      <= ack_valid;
      path_q     <= ack_valid ? ack_data[79:72] : scrub_path_q;
      base_psn_q <= ack_data[71:48];
      sack_q     <= ack_valid ? ack_data[47:32] : 16'd0;
      ecn_q      <= ack_data[31:16];
      stamp_q    <= ack_valid ? ack_data[15:0] : now;
    end
  end

  // READY AND LANE STEPS
  if (STEPS > 1) begin : g_steps
    logic [3:0] busy_q;
    logic [3:0] busy_next;

    assign busy_next = (ack_valid & ready) ? 4'(STEPS - 1) : (busy_q != 4'd0 ? busy_q - 4'd1 : 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_core_n) busy_q <= '0;
      else             busy_q <= busy_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) ready_q <= 1'b0;
      else             ready_q <= sweep_done & (busy_next == 4'd0);
    end

    // An ACK stays in A1 and A2 for one cycle per slot group
    assign hold = a1_valid & a1_ack & (step_q != 4'(STEPS - 1));
    assign last_group_next = a1_valid & a1_ack & (step_q == 4'(STEPS - 2));

    always_ff @(posedge clk) begin
      if (!rst_core_n) step_q <= '0;
      else if (hold)   step_q <= step_q + 4'd1;
      else             step_q <= '0;
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      if (!rst_sync_n) ready_q <= 1'b0;
      else             ready_q <= sweep_done;
    end

    assign hold            = 1'b0;
    assign last_group_next = 1'b0;
    assign step_q          = '0;
  end

  assign ack_ready = ready;

  // A1 READS
  // The state macros are read one edge before the event leaves A2, so the bypass depth does not depend on LANES
  assign ring_read_enable  = valid_q & ~hold;
  assign ring_read_path    = path_q;
  assign state_read_enable = last_group_next | (valid_q & ~hold & ~(ack_q & (STEPS > 1)));
  assign state_read_path   = last_group_next ? a1_path : path_q;

  // A1 REGISTERS
  for (genvar s = 0; s < 16; s++) begin : g_rotate
    assign sack_slot[s] = sack_q[4'(s) - base_psn_q[3:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)  a1_valid <= 1'b0;
    else if (!hold)   a1_valid <= valid_q;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      a1_ack        <= ack_q;
      a1_path       <= path_q;
      a1_ring_select <= {4{path_q[7]}};
      a1_base_psn   <= base_psn_q;
      a1_sack_slot  <= sack_slot;
      a1_stamp      <= stamp_q;
      a1_sack_count <= ldr_slice_pkg::count_ones(sack_q);
      a1_ecn_count  <= ldr_slice_pkg::count_ones(sack_q & ecn_q);
    end
  end

  assign a1_step  = step_q;
  assign a1_leave = a1_valid & ~hold;

endmodule
