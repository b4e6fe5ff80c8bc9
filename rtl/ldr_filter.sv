// RTT and ECN filter: sample order in A3, EWMA and minimum in the A4 loop.
module ldr_filter
  import ldr_slice_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  // A2
  input  logic              a1_leave,
  input  logic [4:0]        a1_sack_count,
  input  logic [4:0]        a1_ecn_count,
  input  logic              a2_valid,
  input  logic              a2_ack,
  input  logic [15:0][15:0] lane_sample,      // A2 lane registers, slot order
  input  logic [15:0]       a2_early_srtt,
  input  logic [15:0]       a2_early_min_rtt,

  // A4
  input  logic              a3_hit,
  input  logic [15:0]       a3_srtt,
  input  logic [13:0]       a3_rttvar,
  input  logic [15:0]       a3_min_rtt,
  input  logic [7:0]        a3_ecn_frac,
  input  logic              loop_opening,
  input  logic              loop_sample,
  input  logic              loop_ecn,
  input  logic [15:0]       loop_eligible,
  input  logic [15:0]       loop_pick,

  input  logic [2:0]        srtt_gain,
  input  logic [2:0]        rttvar_gain,
  input  logic [2:0]        ecn_gain,

  output logic [15:0]       a4_srtt,
  output logic [13:0]       a4_rttvar,
  output logic [15:0]       a4_min_rtt,
  output logic [7:0]        a4_ecn_frac
);

  // ECN FRACTION SAMPLE
  // E = min(255, 256 m / n) by restoring division, four quotient bits in A2 and four in A3
  logic       a2_full;
  logic       a2_some;
  logic [4:0] a2_count;
  logic [4:0] a2_rest;
  logic [3:0] a2_quotient;
  logic [4:0] rest_a2;
  logic [3:0] quotient_a2;

  always_comb begin
    logic [5:0] partial;
    rest_a2 = a1_ecn_count;
    for (int i = 3; i >= 0; i--) begin
      partial = {rest_a2, 1'b0};
      quotient_a2[i] = partial >= {1'b0, a1_sack_count};
      rest_a2 = quotient_a2[i] ? 5'(partial - {1'b0, a1_sack_count}) : partial[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (a1_leave) begin
      a2_full     <= a1_ecn_count >= a1_sack_count;
      a2_some     <= a1_sack_count != 5'd0;
      a2_count    <= a1_sack_count;
      a2_rest     <= rest_a2;
      a2_quotient <= quotient_a2;
    end
  end

  logic [4:0] rest_a3;
  logic [3:0] quotient_a3;
  logic [7:0] ecn_sample;

  always_comb begin
    logic [5:0] partial;
    rest_a3 = a2_rest;
    for (int i = 3; i >= 0; i--) begin
      partial = {rest_a3, 1'b0};
      quotient_a3[i] = partial >= {1'b0, a2_count};
      rest_a3 = quotient_a3[i] ? 5'(partial - {1'b0, a2_count}) : partial[4:0];
    end
  end

  assign ecn_sample = a2_full ? 8'hFF : {a2_quotient, quotient_a3};

  // The remainder of the last step is not needed
  logic unused_rest;
  assign unused_rest = ^rest_a3;

  // Deviation of a sample from srtt, held to 14 bits. Both differences are held on their own, so the
  // sign picks between finished values.
  function automatic logic [13:0] spread(input logic [15:0] sample, input logic [15:0] mean);
    logic [16:0] rise;
    logic [15:0] fall;
    logic [13:0] rise_held;
    logic [13:0] fall_held;
    rise      = {1'b0, sample} - {1'b0, mean};
    fall      = mean - sample;
    rise_held = (|rise[15:14]) ? 14'h3FFF : rise[13:0];
    fall_held = (|fall[15:14]) ? 14'h3FFF : fall[13:0];
    spread    = rise[16] ? fall_held : rise_held;
  endfunction

  // A3 FILTER REGISTERS
  // Each pair s < t holds sample s <= sample t, so the loop picks the minimum without a compare
  localparam int PAIRS = 120;

  function automatic int pair(input int s, input int t);
    pair = s * (31 - s) / 2 + (t - s - 1);
  endfunction

  logic                filter_clk;
  logic [15:0][15:0]   a3_sample;
  logic [PAIRS-1:0]    a3_order;
  logic [7:0]          a3_ecn_sample;
  logic                a3_some;
  logic [15:0][13:0]   a3_spread;          // against the early srtt
  logic [15:0]         a3_below_min;       // against the early min_rtt
  logic [PAIRS-1:0]    order;
  logic [15:0][13:0]   spread_early;
  logic [15:0]         below_min_early;

  ldr_clock_gate u_gate (
    .clk         (clk),
    .enable      (a2_valid & a2_ack),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int t = s + 1; t < 16; t++) begin
        order[pair(s, t)] = lane_sample[s] <= lane_sample[t];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      spread_early[s]    = spread(lane_sample[s], a2_early_srtt);
      below_min_early[s] = lane_sample[s] < a2_early_min_rtt;
    end
  end

  always_ff @(posedge filter_clk) begin
    a3_sample     <= lane_sample;
    a3_order      <= order;
    a3_spread     <= spread_early;
    a3_below_min  <= below_min_early;
    a3_ecn_sample <= a2_some ? ecn_sample : 8'd0;
    a3_some       <= a2_some;
  end

  // A4 LATE BYPASS
  logic [15:0] srtt;
  logic [13:0] rttvar;
  logic [15:0] min_rtt;
  logic [7:0]  ecn_frac;

  assign srtt     = a3_hit ? a4_srtt     : a3_srtt;
  assign rttvar   = a3_hit ? a4_rttvar   : a3_rttvar;
  assign min_rtt  = a3_hit ? a4_min_rtt  : a3_min_rtt;
  assign ecn_frac = a3_hit ? a4_ecn_frac : a3_ecn_frac;

  // PER-SLOT CANDIDATES
  // Every slot forms its own EWMA result, so the sample pick only selects. The floored step is split as
  // x + ((y - x) >>> g) = x - (x >> g) + (y >> g) - borrow, with borrow = (y mod 2^g) < (x mod 2^g).
  logic [15:0]       srtt_keep;
  logic [13:0]       rttvar_keep;
  logic [15:0]       srtt_low;
  logic [13:0]       rttvar_low;
  logic [15:0][15:0] srtt_choice;
  logic [15:0][13:0] rttvar_choice;
  logic [15:0]       below_min;

  assign srtt_keep   = srtt - (srtt >> srtt_gain);
  assign rttvar_keep = rttvar - (rttvar >> rttvar_gain);
  assign srtt_low    = srtt & ~(16'hFFFF << srtt_gain);
  assign rttvar_low  = rttvar & ~(14'h3FFF << rttvar_gain);

  // The slot terms of the ACK ahead are formed from its own registers, with no bypass choice in front
  always_comb begin
    logic [13:0] deviation;
    for (int s = 0; s < 16; s++) begin
      deviation = a3_hit ? spread(a3_sample[s], a4_srtt) : a3_spread[s];
      below_min[s] = a3_hit ? (a3_sample[s] < a4_min_rtt) : a3_below_min[s];
      srtt_choice[s] = srtt_keep + (a3_sample[s] >> srtt_gain)
                     - 16'((a3_sample[s] & ~(16'hFFFF << srtt_gain)) < srtt_low);
      rttvar_choice[s] = rttvar_keep + (deviation >> rttvar_gain)
                       - 14'((deviation & ~(14'h3FFF << rttvar_gain)) < rttvar_low);
    end
  end

  // SELECTED SAMPLE
  logic [15:0] sample;
  logic [15:0] srtt_update;
  logic [13:0] rttvar_update;

  always_comb begin
    sample = '0;
    srtt_update = '0;
    rttvar_update = '0;
    for (int s = 0; s < 16; s++) begin
      sample = sample | ({16{loop_pick[s]}} & a3_sample[s]);
      srtt_update = srtt_update | ({16{loop_pick[s]}} & srtt_choice[s]);
      rttvar_update = rttvar_update | ({14{loop_pick[s]}} & rttvar_choice[s]);
    end
  end

  // MINIMUM
  logic [15:0] smallest;
  logic [15:0] minimum;
  logic        lower;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      smallest[s] = loop_eligible[s];
      for (int t = 0; t < 16; t++) begin
        if (t > s) smallest[s] = smallest[s] & (~loop_eligible[t] | a3_order[pair(s, t)]);
        if (t < s) smallest[s] = smallest[s] & (~loop_eligible[t] | ~a3_order[pair(t, s)]);
      end
    end
  end

  always_comb begin
    minimum = '0;
    for (int s = 0; s < 16; s++) begin
      minimum = minimum | ({16{smallest[s]}} & a3_sample[s]);
    end
  end

  assign lower = |(smallest & below_min);

  // UPDATES
  logic        first;
  logic [7:0]  ecn_step;
  logic [15:0] srtt_next;
  logic [13:0] rttvar_next;
  logic [15:0] min_next;
  logic [7:0]  ecn_next;

  // The ECN step is signed and floored, and the sum stays in range, so it is added modulo 256
  assign first    = &min_rtt;
  assign ecn_step = 8'($signed({1'b0, a3_ecn_sample} - {1'b0, ecn_frac}) >>> ecn_gain);

  always_comb begin
    srtt_next   = srtt;
    rttvar_next = rttvar;
    min_next    = min_rtt;
    ecn_next    = ecn_frac;
    if (loop_sample) begin
      if (first) begin
        srtt_next   = sample;
        rttvar_next = sample[15] ? 14'h3FFF : sample[14:1];
      end else begin
        srtt_next   = srtt_update;
        rttvar_next = rttvar_update;
      end
      if (lower) min_next = minimum;
    end
    if (loop_ecn && a3_some) begin
      ecn_next = ecn_frac + ecn_step;
    end
    if (loop_opening) begin
      srtt_next   = '0;
      rttvar_next = '0;
      min_next    = 16'hFFFF;
      ecn_next    = '0;
    end
  end

  // A4 REGISTERS
  always_ff @(posedge clk) begin
    a4_srtt     <= srtt_next;
    a4_rttvar   <= rttvar_next;
    a4_min_rtt  <= min_next;
    a4_ecn_frac <= ecn_next;
  end

endmodule
