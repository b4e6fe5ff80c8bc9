// Loss discriminator: the A4 window loop, the threshold and the A5 request format.
module ldr_discriminator
  import ldr_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_core_n,

  // A3 registers
  input  logic            a3_valid,
  input  logic            a3_ack,
  input  logic [7:0]      a3_path,
  input  logic            a3_hit,
  input  window_t         a3_window,
  input  logic [5:0]      a3_thr,
  input  logic [3:0]      a3_reorder,
  input  logic            a3_next_valid,
  input  logic signed [6:0] a3_ack_distance,
  input  logic signed [6:0] a3_next_distance,
  input  logic [5:0]      a3_ack_edge,
  input  logic [5:0]      a3_next_edge,
  input  logic [23:0]     a3_open_base,
  input  logic [4:0]      a3_high,
  input  logic [15:0]     a3_acked,
  input  logic [15:0]     a3_acked_wrap,
  input  logic [15:0]     a3_hw_mask,
  input  logic [15:0]     a3_next_mask,
  input  logic [15:0]     a3_next_wrap,
  input  logic [15:0]     a3_deep,
  input  logic [15:0]     a3_stale,

  // Registers
  input  logic [5:0]      thr_min,
  input  logic [5:0]      thr_max,
  input  logic [5:0]      thr_init,
  input  logic [5:0]      thr_step,
  input  logic [5:0]      thr_decay,
  input  logic [3:0]      probe_margin,

  input  logic            room,             // the request FIFO can take one more
  output logic            loop_opens,

  // To the filter, in A4
  output logic            loop_opening,
  output logic            loop_sample,      // an ACK with at least one sample
  output logic            loop_ecn,         // an ACK that updates the ECN fraction
  output logic [15:0]     loop_eligible,
  output logic [15:0]     loop_pick,        // the sample of the highest offset

  // A4 registers
  output logic            a4_valid,
  output logic [7:0]      a4_path,
  output window_t         a4_window,
  output logic [5:0]      a4_thr,
  output logic [3:0]      a4_reorder,
  output logic            a4_request,
  output logic            a4_send_overrun,
  output logic            a4_ack_outside,
  output logic            a4_request_drop,

  // A5 request
  input  logic [15:0]     a4_srtt,
  output logic            a5_request_valid,
  output logic [54:0]     a5_request
);

  // A4 LATE BYPASS
  window_t           state;
  logic [3:0]        reorder;
  logic [4:0]        high;
  logic [4:0]        advance_ahead;
  logic [15:0]       leave_ahead;
  logic [4:0]        a4_high;
  logic [4:0]        a4_advance;
  logic [15:0]       a4_leave;
  logic [15:0]       a4_hw_mask;
  logic [15:0][3:0]  a4_hole_depth;    // distance of each hole below the top slot, else 0
  logic [15:0]       a4_over_whole;    // depths above the whole part of a4_thr
  logic [15:0]       hw_mask;

  assign state         = a3_hit ? a4_window  : a3_window;
  assign reorder       = a3_hit ? a4_reorder : a3_reorder;
  assign high          = a3_hit ? a4_high    : a3_high;
  assign advance_ahead = a3_hit ? a4_advance : 5'd0;
  assign leave_ahead   = a3_hit ? a4_leave   : 16'd0;
  assign hw_mask       = a3_hit ? a4_hw_mask : a3_hw_mask;

  // Slots that the ACK ahead moved out of the window now hold PSNs 16 higher
  logic signed [7:0] ack_distance;
  logic signed [7:0] next_distance;
  logic [15:0]       acked_early;
  logic [15:0]       acked_ahead;
  logic [15:0]       acked;
  logic [15:0][3:0]  offset;
  logic [15:0]       wrap;

  assign ack_distance  = 8'(a3_ack_distance) - 8'(advance_ahead);
  assign next_distance = 8'(a3_next_distance) - 8'(advance_ahead);

  // The advance ahead carries a difference at -2^23 over to the top of the PSN space
  logic ack_wraps;
  logic next_wraps;

  assign ack_wraps  = a3_hit & a3_ack_edge[5] & (a3_ack_edge[4:0] < a4_advance);
  assign next_wraps = a3_hit & a3_next_edge[5] & (a3_next_edge[4:0] < a4_advance);
  assign acked_early   = a3_ack ? a3_acked : 16'd0;
  assign acked_ahead   = a3_ack ? ((a4_leave & a3_acked_wrap) | (~a4_leave & a3_acked)) : 16'd0;
  assign acked         = a3_hit ? acked_ahead : acked_early;
  assign offset        = slot_offsets(state.base[3:0]);
  assign wrap          = slots_below(state.base[3:0]);

  // EVENT KIND
  // Each bypass case is decoded from its own registers, and the bypass choice comes last. The ACK
  // distance is tested against the window for every advance of the ACK ahead, which then only picks.
  logic signed [7:0] own_distance;
  logic [31:0]       in_window;
  logic              opening_early;
  logic              opening_ahead;
  logic              normal_early;
  logic              normal_ahead;
  logic              opening;
  logic              outside_high;
  logic              outside_low;
  logic              normal;
  logic              scrub;

  assign own_distance = 8'(a3_ack_distance);

  for (genvar k = 0; k < 32; k++) begin : g_window
    localparam logic signed [7:0] LOW  = 8'(k - 15);
    localparam logic signed [7:0] HIGH = 8'(k + 16);
    assign in_window[k] = (own_distance >= LOW) & (own_distance <= HIGH);
  end

  assign opening_early  = a3_valid & a3_ack & a3_window.unset & a3_next_valid;
  assign opening_ahead  = a3_valid & a3_ack & a4_window.unset & a3_next_valid;
  assign normal_early   = a3_valid & a3_ack & ~a3_window.unset & in_window[0];
  assign normal_ahead   = a3_valid & a3_ack & ~a4_window.unset & in_window[a4_advance];
  assign opening        = a3_hit ? opening_ahead : opening_early;
  assign normal         = a3_hit ? normal_ahead : normal_early;
  assign outside_high   = a3_valid & a3_ack & ~state.unset & ((ack_distance > 8'sd16) | ack_wraps);
  assign outside_low    = a3_valid & a3_ack & ~state.unset & (ack_distance < -8'sd15) & ~ack_wraps;
  assign scrub          = a3_valid & ~a3_ack & ~state.unset;

  // SENT OFFSET
  logic       next_inside;
  logic       next_over;
  logic [4:0] sent;

  assign next_inside = a3_next_valid & (next_distance >= 8'sd0) & (next_distance <= 8'sd16);
  assign next_over   = a3_next_valid & ((next_distance > 8'sd16) | next_wraps);

  always_comb begin
    if (next_over)                                         sent = 5'd16;
    else if (next_inside && (next_distance[4:0] > state.hw)) sent = next_distance[4:0];
    else                                                   sent = state.hw;
  end

  // SAMPLES
  // The sent slots come as masks from A3, so the sample pick waits for no compare
  logic [15:0] fresh_early;
  logic [15:0] fresh_ahead;
  logic [15:0] fresh;
  logic [15:0] sent_mask;
  logic [15:0] eligible;

  assign fresh_early = acked_early & ~a3_window.recv;
  assign fresh_ahead = acked_ahead & ~a4_window.recv;
  assign fresh       = a3_hit ? fresh_ahead : fresh_early;
  assign sent_mask   = hw_mask | (leave_ahead & a3_next_wrap) | (~leave_ahead & a3_next_mask);
  assign eligible    = fresh & ~state.repl & sent_mask;

  assign loop_eligible = eligible;
  assign loop_pick     = highest_offset(eligible, wrap);
  assign loop_sample   = normal & (|eligible);
  assign loop_ecn      = normal;
  assign loop_opening  = opening;
  assign loop_opens    = opening;

  // REORDERING
  logic [3:0]        whole;
  logic signed [7:0] old_top;
  (* keep *) logic [15:0] candidate;   // a net of its own for the ECO to tap
  logic [15:0]       earliest;
  logic [4:0]        earliest_plus_one;
  logic [3:0]        depth;

  assign whole             = a3_hit ? a4_thr[5:2] : a3_thr[5:2];
  assign old_top           = 8'(high) - 8'sd1;
  assign candidate         = fresh & ~state.repl & offsets_below(offset, old_top);
  assign earliest          = lowest_offset(candidate, wrap);
  assign earliest_plus_one = offset_plus_one(earliest, offset);
  assign depth             = 4'(high - earliest_plus_one);

  // THRESHOLD SETTINGS
  // The settings and the clamp bounds moved by each step are held one cycle, so that no sum of two
  // settings lies in front of a4_thr. A write then takes effect one cycle later, for all at once.
  logic [5:0]        held_min;
  logic [5:0]        held_max;
  logic [5:0]        held_init;
  logic [5:0]        held_step;
  logic [5:0]        held_decay;
  logic              held_floor_set;
  logic signed [7:0] raise_floor;      // THR_MIN - THR_STEP
  logic signed [7:0] raise_ceiling;    // THR_MAX - THR_STEP
  logic [6:0]        lower_floor;      // THR_MIN + THR_DECAY
  logic [6:0]        lower_ceiling;    // THR_MAX + THR_DECAY

  always_ff @(posedge clk) begin
    held_min       <= thr_min;
    held_max       <= thr_max;
    held_init      <= thr_init;
    held_step      <= thr_step;
    held_decay     <= thr_decay;
    held_floor_set <= thr_min != 6'd0;
    raise_floor    <= 8'(thr_min) - 8'(thr_step);
    raise_ceiling  <= 8'(thr_max) - 8'(thr_step);
    lower_floor    <= {1'b0, thr_min} + {1'b0, thr_decay};
    lower_ceiling  <= {1'b0, thr_max} + {1'b0, thr_decay};
  end

  // THRESHOLD
  // Each bypass case forms its next value from registers alone, so the bypass choice is the last
  // gate in front of a4_thr. The clamps compare thr against the moved bounds, so they need not wait
  // for the sum, and the cases are merged by masks to keep the sums ahead of the choice.
  function automatic logic [5:0] raise(input logic [5:0] value, input logic [5:0] step, input logic [5:0] floor,
                                       input logic [5:0] ceiling, input logic signed [7:0] floor_moved,
                                       input logic signed [7:0] ceiling_moved);
    raise = value + step;
    if ($signed({2'b00, value}) < floor_moved) raise = floor;
    if ($signed({2'b00, value}) > ceiling_moved) raise = ceiling;
  endfunction

  function automatic logic [5:0] lower(input logic [5:0] value, input logic [5:0] step, input logic [5:0] floor,
                                       input logic [5:0] ceiling, input logic floor_set, input logic [6:0] floor_moved,
                                       input logic [6:0] ceiling_moved);
    logic above_step;
    above_step = value >= step;
    lower      = above_step ? value - step : 6'd0;
    if (above_step ? ({1'b0, value} < floor_moved) : floor_set) lower = floor;
    if ({1'b0, value} > ceiling_moved) lower = ceiling;
  endfunction

  // The same for the depths above the whole part. The whole part of a sum moves by that of the step
  // and the carry of the low bits, so a shift of the old depths stands in for a decode after the sum.
  function automatic logic [15:0] raise_over(input logic [15:0] over, input logic [5:0] value, input logic [5:0] step,
                                             input logic [3:0] floor, input logic [3:0] ceiling,
                                             input logic signed [7:0] floor_moved,
                                             input logic signed [7:0] ceiling_moved);
    logic carry;
    carry      = ({1'b0, value[1:0]} + {1'b0, step[1:0]}) > 3'd3;
    raise_over = over << step[5:2];
    if (carry) raise_over = raise_over << 1;
    if ($signed({2'b00, value}) < floor_moved) raise_over = 16'hFFFE << floor;
    if ($signed({2'b00, value}) > ceiling_moved) raise_over = 16'hFFFE << ceiling;
  endfunction

  function automatic logic [15:0] lower_over(input logic [15:0] over, input logic [5:0] value, input logic [5:0] step,
                                             input logic [3:0] floor, input logic [3:0] ceiling, input logic floor_set,
                                             input logic [6:0] floor_moved, input logic [6:0] ceiling_moved);
    logic above_step;
    above_step = value >= step;
    lower_over = ~(~over >> step[5:2]);
    if (value[1:0] < step[1:0]) lower_over = ~(~lower_over >> 1);
    if (!above_step) lower_over = 16'hFFFE;
    if (above_step ? ({1'b0, value} < floor_moved) : floor_set) lower_over = 16'hFFFE << floor;
    if ({1'b0, value} > ceiling_moved) lower_over = 16'hFFFE << ceiling;
  endfunction

  // The ACK ahead leaves the depth of each of its holes below its top slot, and the depths above the
  // whole part of its threshold, so each deep slot is a single pick.
  logic [15:0] deep_ahead;

  for (genvar s = 0; s < 16; s++) begin : g_deep
    assign deep_ahead[s] = ~a4_window.repl[s] & (|((16'd1 << a4_hole_depth[s]) & a4_over_whole));
  end

  logic       raise_early;
  logic       raise_ahead;
  logic       lower_early;
  logic       lower_ahead;
  logic       hold_early;
  logic       hold_ahead;
  logic [5:0] up_early;
  logic [5:0] up_ahead;
  logic [5:0] down_early;
  logic [5:0] down_ahead;
  logic [5:0] thr_early;
  logic [5:0] thr_ahead;

  assign raise_early = normal_early & (|(acked_early & a3_deep));
  assign raise_ahead = normal_ahead & (|(acked_ahead & deep_ahead));
  assign lower_early = normal_early & ~raise_early & (|fresh_early);
  assign lower_ahead = normal_ahead & ~raise_ahead & (|fresh_ahead);
  assign hold_early  = ~opening_early & ~raise_early & ~lower_early;
  assign hold_ahead  = ~opening_ahead & ~raise_ahead & ~lower_ahead;
  assign up_early    = raise(a3_thr, held_step, held_min, held_max, raise_floor, raise_ceiling);
  assign up_ahead    = raise(a4_thr, held_step, held_min, held_max, raise_floor, raise_ceiling);
  assign down_early  = lower(a3_thr, held_decay, held_min, held_max, held_floor_set, lower_floor, lower_ceiling);
  assign down_ahead  = lower(a4_thr, held_decay, held_min, held_max, held_floor_set, lower_floor, lower_ceiling);

  assign thr_early = ({6{opening_early}} & held_init) | ({6{raise_early}} & up_early)
                   | ({6{lower_early}} & down_early) | ({6{hold_early}} & a3_thr);
  assign thr_ahead = ({6{opening_ahead}} & held_init) | ({6{raise_ahead}} & up_ahead)
                   | ({6{lower_ahead}} & down_ahead) | ({6{hold_ahead}} & a4_thr);

  // Depths above the whole part of the next threshold
  logic [15:0] over_init;
  logic [15:0] over_a3;
  logic [15:0] over_up_early;
  logic [15:0] over_up_ahead;
  logic [15:0] over_down_early;
  logic [15:0] over_down_ahead;
  logic [15:0] over_early;
  logic [15:0] over_ahead;

  assign over_init       = 16'hFFFE << held_init[5:2];
  assign over_a3         = 16'hFFFE << a3_thr[5:2];
  assign over_up_early   = raise_over(over_a3, a3_thr, held_step, held_min[5:2], held_max[5:2], raise_floor,
                                      raise_ceiling);
  assign over_up_ahead   = raise_over(a4_over_whole, a4_thr, held_step, held_min[5:2], held_max[5:2], raise_floor,
                                      raise_ceiling);
  assign over_down_early = lower_over(over_a3, a3_thr, held_decay, held_min[5:2], held_max[5:2], held_floor_set,
                                      lower_floor, lower_ceiling);
  assign over_down_ahead = lower_over(a4_over_whole, a4_thr, held_decay, held_min[5:2], held_max[5:2], held_floor_set,
                                      lower_floor, lower_ceiling);

  assign over_early = ({16{opening_early}} & over_init) | ({16{raise_early}} & over_up_early)
                    | ({16{lower_early}} & over_down_early) | ({16{hold_early}} & over_a3);
  assign over_ahead = ({16{opening_ahead}} & over_init) | ({16{raise_ahead}} & over_up_ahead)
                    | ({16{lower_ahead}} & over_down_ahead) | ({16{hold_ahead}} & a4_over_whole);

  // WINDOW ADVANCE
  logic [15:0] merged;
  logic [15:0] merged_top;
  logic [15:0] run;
  logic [4:0]  advance;
  logic [4:0]  merged_high;
  logic [4:0]  high_next;
  logic [4:0]  sent_top;
  logic [4:0]  hw_next;
  logic [23:0] base_next;

  assign merged      = state.recv | acked;
  assign run         = leading_run(merged, wrap);
  assign advance     = count_ones(run);
  assign merged_top  = highest_offset(merged, wrap);
  assign merged_high = offset_plus_one(merged_top, offset);
  assign high_next   = merged_high - advance;
  assign sent_top    = (merged_high > sent) ? merged_high : sent;
  assign hw_next     = sent_top - advance;
  assign base_next   = state.base + 24'(advance);

  // LOSS AND PROBE
  logic [15:0] lost;
  logic [15:0] replayed;
  logic [15:0] replay_mask;
  logic [15:0] holes;
  logic        want_replay;
  logic        want_probe;
  logic        want;
  logic        send;
  logic [5:0]  probe_reach;

  assign lost        = ~merged & offsets_below(offset, 8'(merged_high) - 8'sd1 - 8'(whole));
  assign replayed    = a3_ack ? state.repl : (state.repl & ~a3_stale);
  assign replay_mask = lost & ~replayed;
  assign holes       = ~merged & below_highest(merged, wrap);
  assign probe_reach = 6'(high_next) + 6'(probe_margin) - 6'd1;
  assign want_replay = |replay_mask;
  assign want_probe  = ~want_replay & (|holes) & ~state.suspect & (probe_reach >= 6'(whole));
  assign want        = (normal | scrub) & (want_replay | want_probe);
  assign send        = want & room;

  // HOLE DEPTHS
  // The depths are in slot order, so they hold as the window advances. They are read only while the
  // path stays open after a valid event, and the one such event that holds the window, an ACK below
  // it, acknowledges nothing, so the merged slots equal the received ones.
  logic [15:0][3:0] hole_depth;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      hole_depth[s] = '0;
      for (int t = 0; t < 16; t++) begin
        if (merged_top[t]) hole_depth[s] = hole_depth[s] | 4'(t - s);
      end
      if (!holes[s] || opening) hole_depth[s] = '0;
    end
  end

  // A4 REGISTERS
  window_t     window_next;
  logic [15:0] request_bits;
  logic        request_probe;

  always_comb begin
    window_next = state;
    if (opening) begin
      window_next = '0;
      window_next.base = a3_open_base;
    end else if (outside_high) begin
      window_next.unset = 1'b1;
    end else if (normal || scrub) begin
      window_next.base    = base_next;
      window_next.recv    = merged & ~run;
      window_next.repl    = (state.repl & ~run) | ((send & want_replay) ? replay_mask : 16'd0);
      window_next.hw      = hw_next;
      window_next.suspect = (|holes) & (state.suspect | (send & want_probe));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      a4_valid        <= 1'b0;
      a4_request      <= 1'b0;
      a4_send_overrun <= 1'b0;
      a4_ack_outside  <= 1'b0;
      a4_request_drop <= 1'b0;
    end else begin
      a4_valid        <= a3_valid;
      a4_request      <= send;
      a4_send_overrun <= normal & next_over;
      a4_ack_outside  <= outside_high | outside_low;
      a4_request_drop <= want & ~room;
    end
  end

  always_ff @(posedge clk) begin
    a4_path       <= a3_path;
    a4_window     <= window_next;
    a4_thr        <= a3_hit ? thr_ahead : thr_early;
    a4_over_whole <= a3_hit ? over_ahead : over_early;
    a4_reorder    <= opening ? 4'd0 : ((normal && (|earliest)) ? depth : reorder);
    a4_high       <= opening ? 5'd0 : ((normal || scrub) ? high_next : high);
    a4_advance    <= normal ? advance : 5'd0;
    a4_leave      <= normal ? run : 16'd0;
    a4_hw_mask    <= opening ? 16'd0 : ((normal || scrub) ? (~run & offsets_below(offset, 8'(sent_top))) : hw_mask);
    a4_hole_depth <= hole_depth;
    request_bits  <= want_replay ? replay_mask : holes;
    request_probe <= ~want_replay;
  end

  // A5 REQUEST FORMAT
  // The bitmap goes from slot order to offsets from the new base
  logic [15:0] bitmap;
  logic [4:0]  srtt_log;

  for (genvar i = 0; i < 16; i++) begin : g_bitmap
    assign bitmap[i] = request_bits[4'(i) + a4_window.base[3:0]];
  end

  always_comb begin
    srtt_log = '0;
    for (int b = 1; b < 16; b++) begin
      if (a4_srtt[b]) srtt_log = 5'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) a5_request_valid <= 1'b0;
    else             a5_request_valid <= a4_request;
  end

  always_ff @(posedge clk) begin
    if (a4_request) begin
      a5_request <= {request_probe ? TYPE_PROBE : TYPE_REPLAY, a4_path, a4_window.base, bitmap, srtt_log};
    end
  end

endmodule
