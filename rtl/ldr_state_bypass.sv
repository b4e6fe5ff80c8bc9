// Path state read: A2 macro words, A3 early bypass and the narrow differences for the loop.
module ldr_state_bypass
  import ldr_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst_core_n,

  // A1 registers
  input  logic            a1_leave,
  input  logic            a1_ack,
  input  logic [7:0]      a1_path,
  input  logic [23:0]     a1_base_psn,
  input  logic [15:0]     a1_sack_slot,

  // A2 macro words, both macros of each memory
  input  logic [63:0]     window_word_m0,
  input  logic [63:0]     window_word_m1,
  input  logic [63:0]     filter_word_m0,
  input  logic [63:0]     filter_word_m1,
  input  logic [63:0]     next_word,
  input  logic [15:0]     lane_stale,

  // Newer states, newest first
  input  logic            a4_valid,
  input  logic [7:0]      a4_path,
  input  window_t         a4_window,
  input  filter_t         a4_filter,
  input  logic            loop_opens,       // the event now in A4 opens its path

  // A2 registers
  output logic            a2_valid,
  output logic            a2_ack,

  // A3 early state for the filter's slot terms
  output logic [15:0]     a2_early_srtt,
  output logic [15:0]     a2_early_min_rtt,

  // A3 registers, read by the loop
  output logic            a3_valid,
  output logic            a3_ack,
  output logic [7:0]      a3_path,
  output logic            a3_hit,           // the event now in A4 is of the same path
  output logic            a3_filter_hit,    // copy of a3_hit for the filter
  output window_t         a3_window,
  output filter_t         a3_filter,
  output logic            a3_next_valid,
  output logic signed [6:0] a3_ack_distance,  // ACK base minus window base
  output logic signed [6:0] a3_next_distance, // next-send PSN minus window base
  output logic [5:0]      a3_ack_edge,      // {difference at -2^23 + 0..31, its low bits}
  output logic [5:0]      a3_next_edge,
  output logic [23:0]     a3_open_base,
  output logic [4:0]      a3_high,          // one more than the highest received offset
  output logic [15:0]     a3_acked,         // acknowledged slots
  output logic [15:0]     a3_acked_wrap,    // the same, 16 PSNs higher
  output logic [15:0]     a3_hw_mask,       // slots below the high-water offset
  output logic [15:0]     a3_next_mask,     // slots below the next-send PSN
  output logic [15:0]     a3_next_wrap,     // the same, 16 PSNs higher
  output logic [15:0]     a3_deep,          // open slots deeper than the threshold below the highest received
  output logic [15:0]     a3_stale
);

  // A2 REGISTERS
  logic [7:0]  a2_path;
  logic [23:0] a2_base_psn;
  logic [15:0] a2_sack_slot;
  window_t     a2_window;
  filter_t     a2_filter;
  logic        a2_next_valid;
  logic [23:0] a2_next_psn;
  logic        a2_hit_late;
  logic        a2_hit_a4;
  logic        a2_hit_written;
  logic        a2_hit_held;
  logic [24:0] next_half;   // {valid, psn + 1}
  logic [63:0] window_word;

  logic        written_valid;
  logic [7:0]  written_path;
  window_t     written_window;
  filter_t     written_filter;
  window_t     held_window;
  filter_t     held_filter;

  assign window_word = a1_path[7] ? window_word_m1 : window_word_m0;
  assign next_half   = a1_path[0] ? next_word[56:32] : next_word[24:0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) a2_valid <= 1'b0;
    else             a2_valid <= a1_leave;
  end

  always_ff @(posedge clk) begin
    a2_ack         <= a1_ack;
    a2_path        <= a1_path;
    a2_base_psn    <= a1_base_psn;
    a2_sack_slot   <= a1_sack_slot;
    a2_window      <= window_word[62:0];
    a2_filter      <= a1_path[7] ? filter_word_m1 : filter_word_m0;
    a2_next_valid  <= next_half[24];
    a2_next_psn    <= next_half[23:0];
    a2_hit_late    <= a2_valid & (a2_path == a1_path);
    a2_hit_a4      <= a3_valid & (a3_path == a1_path);
    a2_hit_written <= a4_valid & (a4_path == a1_path);
    a2_hit_held    <= written_valid & (written_path == a1_path);   // held one edge later
  end

  // Bit 63 of the window word and the top 7 bits of each next-send half are written 0
  logic unused_word_bits;
  assign unused_word_bits = ^{window_word[63], next_word[63:57], next_word[31:25]};

  // WRITE-BACK HISTORY
  always_ff @(posedge clk) begin
    if (!rst_core_n) written_valid <= 1'b0;
    else             written_valid <= a4_valid;
  end

  always_ff @(posedge clk) begin
    written_path   <= a4_path;
    written_window <= a4_window;
    written_filter <= a4_filter;
    held_window    <= written_window;
    held_filter    <= written_filter;
  end

  // A3 EARLY BYPASS
  window_t                 early_window;
  filter_t                 early_filter;
  logic [23:0]             base_ref;
  logic [15:0][3:0]        offset;
  logic signed [6:0]       ack_distance;
  logic signed [6:0]       next_distance;
  logic [5:0]              ack_edge;
  logic [5:0]              next_edge;
  logic [15:0]             top;
  logic [4:0]              high;
  logic [15:0][3:0]        early_offset;

  always_comb begin
    if (a2_hit_a4) begin
      early_window = a4_window;
      early_filter = a4_filter;
    end else if (a2_hit_written) begin
      early_window = written_window;
      early_filter = written_filter;
    end else if (a2_hit_held) begin
      early_window = held_window;
      early_filter = held_filter;
    end else begin
      early_window = a2_window;
      early_filter = a2_filter;
    end
  end

  assign a2_early_srtt    = early_filter.srtt;
  assign a2_early_min_rtt = early_filter.min_rtt;

  // A path that the event ahead opens takes the base it opens with
  assign base_ref      = (a2_hit_late & loop_opens) ? a3_open_base : early_window.base;
  assign ack_distance  = narrow_difference(a2_base_psn, base_ref);
  assign next_distance = narrow_difference(a2_next_psn, base_ref);
  assign ack_edge      = wrap_edge(a2_base_psn, base_ref);
  assign next_edge     = wrap_edge(a2_next_psn, base_ref);
  assign offset        = slot_offsets(base_ref[3:0]);
  assign early_offset  = slot_offsets(early_window.base[3:0]);
  assign top           = highest_offset(early_window.recv, slots_below(early_window.base[3:0]));
  assign high          = offset_plus_one(top, early_offset);

  always_ff @(posedge clk) begin
    if (!rst_core_n) a3_valid <= 1'b0;
    else             a3_valid <= a2_valid;
  end

  always_ff @(posedge clk) begin
    a3_ack           <= a2_ack;
    a3_path          <= a2_path;
    a3_hit           <= a2_hit_late;
    a3_filter_hit    <= a2_hit_late;
    a3_window        <= early_window;
    a3_filter        <= early_filter;
    a3_next_valid    <= a2_next_valid;
    a3_ack_distance  <= ack_distance;
    a3_next_distance <= next_distance;
    a3_ack_edge      <= ack_edge;
    a3_next_edge     <= next_edge;
    a3_open_base     <= a2_next_psn + 24'd15;
    a3_high          <= high;
    a3_acked         <= acked_slots(offset, 8'(ack_distance), a2_sack_slot);
    a3_acked_wrap    <= acked_slots(offset, 8'(ack_distance) - 8'sd16, a2_sack_slot);
    a3_hw_mask       <= offsets_below(early_offset, 8'(early_window.hw));
    a3_deep          <= ~early_window.recv & ~early_window.repl
                      & offsets_below(early_offset, 8'(high) - 8'sd1 - 8'(early_filter.thr[5:2]));
    a3_next_mask     <= a2_next_valid ? offsets_below(offset, 8'(next_distance)) : 16'd0;
    a3_next_wrap     <= a2_next_valid ? offsets_below(offset, 8'(next_distance) - 8'sd16) : 16'd0;
    a3_stale         <= lane_stale;
  end

endmodule
