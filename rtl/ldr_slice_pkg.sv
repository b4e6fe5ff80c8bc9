// Path state words and slot helpers shared by the slice units.
package ldr_slice_pkg;

  // WORD LAYOUTS
  // Window word: bit 63 is written 0, then the fields below, unset highest
  typedef struct packed {
    logic        unset;
    logic        suspect;
    logic [4:0]  hw;        // sent high-water offset, 0 to 16
    logic [15:0] repl;      // slot order
    logic [15:0] recv;      // slot order
    logic [23:0] base;
  } window_t;

  // Filter word, all 64 bits
  typedef struct packed {
    logic [5:0]  thr;
    logic [3:0]  reorder;
    logic [7:0]  ecn_frac;
    logic [15:0] min_rtt;
    logic [13:0] rttvar;
    logic [15:0] srtt;
  } filter_t;

  localparam logic [1:0] TYPE_REPLAY = 2'd1;
  localparam logic [1:0] TYPE_PROBE  = 2'd2;

  // SLOT HELPERS
  // Offset of every slot from a window base whose low nibble is lo
  function automatic logic [15:0][3:0] slot_offsets(input logic [3:0] lo);
    for (int s = 0; s < 16; s++) begin
      slot_offsets[s] = 4'(s) - lo;
    end
  endfunction

  // Slots below lo, which hold the top offsets of the window
  function automatic logic [15:0] slots_below(input logic [3:0] lo);
    for (int s = 0; s < 16; s++) begin
      slots_below[s] = 5'(s) < {1'b0, lo};
    end
  endfunction

  // Slots whose offset is below limit (limit may be negative or above 16)
  function automatic logic [15:0] offsets_below(input logic [15:0][3:0] offset, input logic signed [7:0] limit);
    for (int s = 0; s < 16; s++) begin
      offsets_below[s] = $signed({4'b0000, offset[s]}) < limit;
    end
  endfunction

  // One-hot of the set slot with the highest offset; wrap marks the slots below lo
  function automatic logic [15:0] highest_offset(input logic [15:0] v, input logic [15:0] wrap);
    logic [16:0] above_all;
    logic [16:0] above_wrap;
    logic        any_wrap;
    above_all[16]  = 1'b0;
    above_wrap[16] = 1'b0;
    for (int s = 15; s >= 0; s--) begin
      above_all[s]  = above_all[s+1] | v[s];
      above_wrap[s] = above_wrap[s+1] | (v[s] & wrap[s]);
    end
    any_wrap = above_wrap[0];
    for (int s = 0; s < 16; s++) begin
      if (wrap[s]) highest_offset[s] = v[s] & ~above_wrap[s+1];
      else         highest_offset[s] = v[s] & ~above_all[s+1] & ~any_wrap;
    end
  endfunction

  // Slots below the set slot with the highest offset
  function automatic logic [15:0] below_highest(input logic [15:0] v, input logic [15:0] wrap);
    logic [16:0] above_all;
    logic [16:0] above_wrap;
    above_all[16]  = 1'b0;
    above_wrap[16] = 1'b0;
    for (int s = 15; s >= 0; s--) begin
      above_all[s]  = above_all[s+1] | v[s];
      above_wrap[s] = above_wrap[s+1] | (v[s] & wrap[s]);
    end
    for (int s = 0; s < 16; s++) begin
      if (wrap[s]) below_highest[s] = above_wrap[s+1];
      else         below_highest[s] = above_all[s+1] | above_wrap[0];
    end
  endfunction

  // One-hot of the set slot with the lowest offset
  function automatic logic [15:0] lowest_offset(input logic [15:0] v, input logic [15:0] wrap);
    logic [16:0] below_all;
    logic [16:0] below_top;
    logic        any_top;
    below_all[0] = 1'b0;
    below_top[0] = 1'b0;
    for (int s = 0; s < 16; s++) begin
      below_all[s+1] = below_all[s] | v[s];
      below_top[s+1] = below_top[s] | (v[s] & ~wrap[s]);
    end
    any_top = below_top[16];
    for (int s = 0; s < 16; s++) begin
      if (wrap[s]) lowest_offset[s] = v[s] & ~below_all[s] & ~any_top;
      else         lowest_offset[s] = v[s] & ~below_top[s];
    end
  endfunction

  // Slots in the run of set slots that starts at offset 0
  function automatic logic [15:0] leading_run(input logic [15:0] v, input logic [15:0] wrap);
    logic [16:0] run_top;
    logic [16:0] run_all;
    run_top[0] = 1'b1;
    run_all[0] = 1'b1;
    for (int s = 0; s < 16; s++) begin
      run_top[s+1] = run_top[s] & (v[s] | wrap[s]);
      run_all[s+1] = run_all[s] & v[s];
    end
    for (int s = 0; s < 16; s++) begin
      if (wrap[s]) leading_run[s] = run_top[16] & run_all[s+1];
      else         leading_run[s] = run_top[s+1];
    end
  endfunction

  // Offset of a one-hot slot, plus one, or 0 when none is set
  function automatic logic [4:0] offset_plus_one(input logic [15:0] onehot, input logic [15:0][3:0] offset);
    offset_plus_one = '0;
    for (int s = 0; s < 16; s++) begin
      if (onehot[s]) offset_plus_one = offset_plus_one | ({1'b0, offset[s]} + 5'd1);
    end
  endfunction

  // Acknowledged slots for an ACK base d packets above the window base
  function automatic logic [15:0] acked_slots(input logic [15:0][3:0] offset, input logic signed [7:0] d,
                                              input logic [15:0] sack_slot);
    logic signed [8:0] index;
    for (int s = 0; s < 16; s++) begin
      index = $signed({5'b00000, offset[s]}) - 9'(d);
      acked_slots[s] = (index < 0) | ((index <= 15) & sack_slot[s]);
    end
  endfunction

  // Count of set bits
  function automatic logic [4:0] count_ones(input logic [15:0] v);
    count_ones = '0;
    for (int s = 0; s < 16; s++) begin
      count_ones = count_ones + 5'(v[s]);
    end
  endfunction

  // Difference of two PSNs, held to -64 .. 63
  function automatic logic signed [6:0] narrow_difference(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    if (difference[23] && !(&difference[22:6]))     narrow_difference = -7'sd64;
    else if (!difference[23] && (|difference[22:6])) narrow_difference = 7'sd63;
    else                                              narrow_difference = difference[6:0];
  endfunction

  // A difference within 32 above -2^23 turns positive once an advance of the ACK ahead larger
  // than its low bits is taken off, while its saturated value stays below the window.
  function automatic logic [5:0] wrap_edge(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    wrap_edge = {difference[23] & ~(|difference[22:5]), difference[4:0]};
  endfunction

endpackage
