// The ECN-aware change at nets of the base layout, for its spare cells.
module ldr_eco_patch (
  // Event input: the A0 event register
  input  logic [15:0] sack_q,
  input  logic [15:0] ecn_q,
  input  logic [3:0]  base_psn_q,

  // The new registers, as their flops hold them
  input  logic [15:0] a1_ecn_slot,
  input  logic [15:0] a2_ecn_slot,
  input  logic [15:0] a3_ecn_slot,
  input  logic [7:0]  half_floor,
  input  logic [7:0]  half_ceiling,
  input  logic [7:0]  ecn_limit,

  // State bypass: the data of a3_deep
  input  logic [15:0] deep,

  // Discriminator
  input  logic [63:0] hole_depth,     // the data of a4_hole_depth, four bits a slot
  input  logic [15:0] candidate,      // the reordering candidates, ahead of the priority pick
  input  logic [15:0] candidate_term, // a product term of a candidate that the pick reads beside it
  input  logic        a3_hit,
  input  logic        raise_early,
  input  logic        raise_ahead,
  input  logic [5:0]  a3_thr,
  input  logic [5:0]  a4_thr,
  input  logic [5:0]  held_step,
  input  logic [5:0]  held_min,
  input  logic [5:0]  held_max,
  input  logic [5:0]  thr_full,       // the data of a4_thr
  input  logic [15:0] over_full,      // the data of a4_over_whole

  // Filter: the ECN fraction in A3 and the value that the ACK ahead left in A4
  input  logic [7:0]  a3_ecn_frac,
  input  logic [7:0]  a4_ecn_frac,

  // Register port
  input  logic        rst_core_n,
  input  logic [12:0] access_addr,
  input  logic [7:0]  access_wdata,
  input  logic        access_valid,
  input  logic [7:0]  rdata_hold,     // the data of the bridge's read register, low byte
  input  logic [5:0]  thr_min,
  input  logic [5:0]  thr_max,
  input  logic [5:0]  thr_step,

  // Next values of the new registers
  output logic [15:0] a1_ecn_slot_d,
  output logic [15:0] a2_ecn_slot_d,
  output logic [15:0] a3_ecn_slot_d,
  output logic [7:0]  half_floor_d,
  output logic [7:0]  half_ceiling_d,
  output logic [7:0]  ecn_limit_d,

  // New values of base nets
  output logic [15:0] deep_d,
  output logic [63:0] hole_depth_d,
  output logic [15:0] candidate_d,
  output logic [15:0] candidate_term_d,
  output logic [5:0]  thr_d,
  output logic [15:0] over_d,
  output logic [7:0]  rdata_hold_d
);

  localparam logic [12:0] ECN_LIMIT = 13'h00A;

  // A1: the ECN-marked slots in slot order. The rotator is the base's sack rotator over the marks;
  // at sixteen lanes an ACK never holds A1.
  logic [15:0] ecn_marked;

  assign ecn_marked = sack_q & ecn_q;

  for (genvar s = 0; s < 16; s++) begin : g_rotate
    assign a1_ecn_slot_d[s] = ecn_marked[4'(s) - base_psn_q];
  end

  // A2 and A3 carry the mask beside the event.
  assign a2_ecn_slot_d = a1_ecn_slot;
  assign a3_ecn_slot_d = a2_ecn_slot;

  // The ECN-marked slots of the event behind are never deep, and their hole depths are 0.
  assign deep_d = deep & ~a2_ecn_slot;

  for (genvar s = 0; s < 16; s++) begin : g_hole
    assign hole_depth_d[4*s +: 4] = a2_ecn_slot[s] ? 4'd0 : hole_depth[4*s +: 4];
  end

  // An ECN-marked slot is no reordering candidate: the mask sits in front of the base's pick.
  assign candidate_d      = candidate & ~a3_ecn_slot;
  assign candidate_term_d = candidate_term & ~a3_ecn_slot;

  // HALVED STEP
  // Bounds of the halved step, held as the full step's are.
  assign half_floor_d   = 8'(thr_min) - 8'(thr_step[5:1]);
  assign half_ceiling_d = 8'(thr_max) - 8'(thr_step[5:1]);

  // The raise by half the step of the value that the bypass chooses, clamped as the full raise is.
  logic [5:0] value;
  logic [5:0] half_step;
  logic [5:0] half_sum;
  logic       below_floor;
  logic       above_ceiling;
  logic [5:0] thr_half;
  logic [15:0] over_half;

  assign value         = a3_hit ? a4_thr : a3_thr;
  assign half_step     = {1'b0, held_step[5:1]};
  assign half_sum      = value + half_step;
  assign below_floor   = $signed({2'b00, value}) < $signed(half_floor);
  assign above_ceiling = $signed({2'b00, value}) > $signed(half_ceiling);
  assign thr_half      = above_ceiling ? held_max : (below_floor ? held_min : half_sum);
  assign over_half     = 16'hFFFE << thr_half[5:2];

  // The raise halves when the ECN fraction before the ACK is above ECN_LIMIT; the decision of the
  // loop selects last.
  logic       raising;
  logic [7:0] ecn_before;
  logic       marked;
  logic       halve;

  assign raising    = a3_hit ? raise_ahead : raise_early;
  assign ecn_before = a3_hit ? a4_ecn_frac : a3_ecn_frac;
  assign marked     = ecn_before > ecn_limit;
  assign halve      = raising & marked;
  assign thr_d      = halve ? thr_half : thr_full;
  assign over_d     = halve ? over_half : over_full;

  // ECN_LIMIT: written as the other settings are, on their gated clock; it resets to 0xFF.
  logic selected;

  assign selected    = access_addr == ECN_LIMIT;
  assign ecn_limit_d = !rst_core_n ? 8'hFF : (selected ? access_wdata : ecn_limit);
  // The bridge takes the read data with access_valid and holds it otherwise; the port reads 0 at
  // ECN_LIMIT in the base revision, so the setting is ORed in.
  assign rdata_hold_d = rdata_hold | ({8{access_valid & selected}} & ecn_limit);

endmodule
