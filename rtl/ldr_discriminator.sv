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
  logic [5:0]        thr;
  logic [3:0]        reorder;
  logic [4:0]        high;
  logic [4:0]        advance_ahead;
  logic [15:0]       leave_ahead;
  logic [4:0]        a4_high;
  logic [4:0]        a4_advance;
  logic [15:0]       a4_leave;
  logic [15:0]       a4_hw_mask;
  logic [15:0]       hw_mask;

  assign state         = a3_hit ? a4_window  : a3_window;
  assign thr           = a3_hit ? a4_thr     : a3_thr;
  assign reorder       = a3_hit ? a4_reorder : a3_reorder;
  assign high          = a3_hit ? a4_high    : a3_high;
  assign advance_ahead = a3_hit ? a4_advance : 5'd0;
  assign leave_ahead   = a3_hit ? a4_leave   : 16'd0;
  assign hw_mask       = a3_hit ? a4_hw_mask : a3_hw_mask;

  // Slots that the ACK ahead moved out of the window now hold PSNs 16 higher
  logic signed [7:0] ack_distance;
  logic signed [7:0] next_distance;
  logic [15:0]       acked;
  logic [15:0][3:0]  offset;
  logic [15:0]       wrap;

  assign ack_distance  = 8'(a3_ack_distance) - 8'(advance_ahead);
  assign next_distance = 8'(a3_next_distance) - 8'(advance_ahead);
  assign acked         = a3_ack ? ((leave_ahead & a3_acked_wrap) | (~leave_ahead & a3_acked)) : 16'd0;
  assign offset        = slot_offsets(state.base[3:0]);
  assign wrap          = slots_below(state.base[3:0]);

  // EVENT KIND
  logic opening;
  logic outside_high;
  logic outside_low;
  logic normal;
  logic scrub;

  assign opening      = a3_valid & a3_ack & state.unset & a3_next_valid;
  assign outside_high = a3_valid & a3_ack & ~state.unset & (ack_distance > 8'sd16);
  assign outside_low  = a3_valid & a3_ack & ~state.unset & (ack_distance < -8'sd15);
  assign normal       = a3_valid & a3_ack & ~state.unset & ~outside_high & ~outside_low;
  assign scrub        = a3_valid & ~a3_ack & ~state.unset;

  // SENT OFFSET
  logic       next_inside;
  logic       next_over;
  logic [4:0] sent;

  assign next_inside = a3_next_valid & (next_distance >= 8'sd0) & (next_distance <= 8'sd16);
  assign next_over   = a3_next_valid & (next_distance > 8'sd16);

  always_comb begin
    if (next_over)                                         sent = 5'd16;
    else if (next_inside && (next_distance[4:0] > state.hw)) sent = next_distance[4:0];
    else                                                   sent = state.hw;
  end

  // SAMPLES
  // The sent slots come as masks from A3, so the sample pick waits for no compare
  logic [15:0] fresh;
  logic [15:0] sent_mask;
  logic [15:0] eligible;

  assign fresh     = acked & ~state.recv;
  assign sent_mask = hw_mask | (leave_ahead & a3_next_wrap) | (~leave_ahead & a3_next_mask);
  assign eligible  = fresh & ~state.repl & sent_mask;

  assign loop_eligible = eligible;
  assign loop_pick     = highest_offset(eligible, wrap);
  assign loop_sample   = normal & (|eligible);
  assign loop_ecn      = normal;
  assign loop_opening  = opening;
  assign loop_opens    = opening;

  // REORDERING
  // The slots deep enough to raise the threshold come from A3, or from the A4 registers with no bypass
  // choice in front, so the threshold's next value waits only for the acknowledged mask
  logic [3:0]        whole;
  logic signed [7:0] old_top;
  logic [15:0]       candidate;
  logic [15:0]       deep_ahead;
  logic [15:0]       deep;
  logic              beyond;
  logic [15:0]       earliest;
  logic [4:0]        earliest_plus_one;
  logic [3:0]        depth;

  assign whole             = thr[5:2];
  assign old_top           = 8'(high) - 8'sd1;
  assign candidate         = fresh & ~state.repl & offsets_below(offset, old_top);
  assign deep_ahead        = ~a4_window.recv & ~a4_window.repl
                           & offsets_below(slot_offsets(a4_window.base[3:0]), 8'(a4_high) - 8'sd1 - 8'(a4_thr[5:2]));
  assign deep              = a3_hit ? deep_ahead : a3_deep;
  assign beyond            = |(acked & deep);
  assign earliest          = lowest_offset(candidate, wrap);
  assign earliest_plus_one = offset_plus_one(earliest, offset);
  assign depth             = 4'(high - earliest_plus_one);

  // THRESHOLD
  logic [6:0] raised;
  logic [6:0] decayed;
  logic [5:0] thr_up;
  logic [5:0] thr_down;
  logic [5:0] thr_next;

  assign raised  = {1'b0, thr} + {1'b0, thr_step};
  assign decayed = (thr >= thr_decay) ? {1'b0, thr - thr_decay} : 7'd0;

  always_comb begin
    thr_up = (raised < {1'b0, thr_min}) ? thr_min : raised[5:0];
    if (raised > {1'b0, thr_max}) thr_up = thr_max;
    thr_down = (decayed < {1'b0, thr_min}) ? thr_min : decayed[5:0];
    if (decayed > {1'b0, thr_max}) thr_down = thr_max;
  end

  always_comb begin
    if (beyond)      thr_next = thr_up;
    else if (|fresh) thr_next = thr_down;
    else             thr_next = thr;
  end

  // WINDOW ADVANCE
  logic [15:0] merged;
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
  assign merged_high = offset_plus_one(highest_offset(merged, wrap), offset);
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
  assign holes       = ~merged & offsets_below(offset, 8'(merged_high));
  assign probe_reach = 6'(high_next) + 6'(probe_margin) - 6'd1;
  assign want_replay = |replay_mask;
  assign want_probe  = ~want_replay & (|holes) & ~state.suspect & (probe_reach >= 6'(whole));
  assign want        = (normal | scrub) & (want_replay | want_probe);
  assign send        = want & room;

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
    a4_thr        <= opening ? thr_init : (normal ? thr_next : thr);
    a4_reorder    <= opening ? 4'd0 : ((normal && (|earliest)) ? depth : reorder);
    a4_high       <= opening ? 5'd0 : ((normal || scrub) ? high_next : high);
    a4_advance    <= normal ? advance : 5'd0;
    a4_leave      <= normal ? run : 16'd0;
    a4_hw_mask    <= opening ? 16'd0 : ((normal || scrub) ? (~run & offsets_below(offset, 8'(sent_top))) : hw_mask);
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
