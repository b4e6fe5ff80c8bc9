--- a/rtl/ldr_discriminator.sv
+++ b/rtl/ldr_discriminator.sv
@@ -27,6 +27,8 @@
   input  logic [15:0]     a3_next_wrap,
   input  logic [15:0]     a3_deep,
   input  logic [15:0]     a3_stale,
+  input  logic [15:0]     a3_ecn_slot,      // ECN-marked slots of the event in A3
+  input  logic [15:0]     a2_ecn_slot,      // the same for the event behind it
 
   // Registers
   input  logic [5:0]      thr_min,
@@ -35,6 +37,11 @@
   input  logic [5:0]      thr_step,
   input  logic [5:0]      thr_decay,
   input  logic [3:0]      probe_margin,
+  input  logic [7:0]      ecn_limit,
+
+  // ECN fraction before this ACK: the A3 register, or the value that the ACK ahead left in A4
+  input  logic [7:0]      a3_ecn_frac,
+  input  logic [7:0]      a4_ecn_frac,
 
   input  logic            room,             // the request FIFO can take one more
   output logic            loop_opens,
@@ -186,7 +193,7 @@
 
   assign whole             = a3_hit ? a4_thr[5:2] : a3_thr[5:2];
   assign old_top           = 8'(high) - 8'sd1;
-  assign candidate         = fresh & ~state.repl & offsets_below(offset, old_top);
+  assign candidate         = fresh & ~state.repl & ~a3_ecn_slot & offsets_below(offset, old_top);
   assign earliest          = lowest_offset(candidate, wrap);
   assign earliest_plus_one = offset_plus_one(earliest, offset);
   assign depth             = 4'(high - earliest_plus_one);
@@ -194,6 +201,8 @@
   // THRESHOLD SETTINGS
   // The settings and the clamp bounds moved by each step are held one cycle, so that no sum of two
   // settings lies in front of a4_thr. A write then takes effect one cycle later, for all at once.
+  // The halved step's bounds are held beside the full step's, from the same settings at the same
+  // edge, so that an ACK never sees a mix of old and new values.
   logic [5:0]        held_min;
   logic [5:0]        held_max;
   logic [5:0]        held_init;
@@ -202,6 +211,9 @@
   logic              held_floor_set;
   logic signed [7:0] raise_floor;      // THR_MIN - THR_STEP
   logic signed [7:0] raise_ceiling;    // THR_MAX - THR_STEP
+  logic [5:0]        half_step;        // THR_STEP >> 1
+  logic signed [7:0] half_floor;       // THR_MIN - (THR_STEP >> 1)
+  logic signed [7:0] half_ceiling;     // THR_MAX - (THR_STEP >> 1)
   logic [6:0]        lower_floor;      // THR_MIN + THR_DECAY
   logic [6:0]        lower_ceiling;    // THR_MAX + THR_DECAY
 
@@ -214,6 +226,8 @@
     held_floor_set <= thr_min != 6'd0;
     raise_floor    <= 8'(thr_min) - 8'(thr_step);
     raise_ceiling  <= 8'(thr_max) - 8'(thr_step);
+    half_floor     <= 8'(thr_min) - 8'(thr_step[5:1]);
+    half_ceiling   <= 8'(thr_max) - 8'(thr_step[5:1]);
     lower_floor    <= {1'b0, thr_min} + {1'b0, thr_decay};
     lower_ceiling  <= {1'b0, thr_max} + {1'b0, thr_decay};
   end
@@ -329,6 +343,32 @@
   assign over_ahead = ({16{opening_ahead}} & over_init) | ({16{raise_ahead}} & over_up_ahead)
                     | ({16{lower_ahead}} & over_down_ahead) | ({16{hold_ahead}} & a4_over_whole);
 
+  // HALVED STEP
+  // The full-step result keeps a net of its own, and the halved one replaces it in front of the
+  // registers, so that the ECO leaves the base cone in place. Both halved sums start at registers,
+  // ahead of the bypass choice. The compare starts at registers and the bypass choice, beside the
+  // threshold arithmetic, and the raise decision selects last.
+  (* keep *) logic [5:0]  thr_full;
+  (* keep *) logic [15:0] over_full;
+  (* keep *) logic        raising;
+  logic [7:0]             ecn_before;
+  logic                   halve;
+  (* keep *) logic [5:0]  half_early;
+  (* keep *) logic [5:0]  half_ahead;
+  logic [5:0]             thr_half;
+  logic [15:0]            over_half;
+
+  assign thr_full   = a3_hit ? thr_ahead : thr_early;
+  assign over_full  = a3_hit ? over_ahead : over_early;
+  assign raising    = a3_hit ? raise_ahead : raise_early;
+  assign ecn_before = a3_hit ? a4_ecn_frac : a3_ecn_frac;
+  assign halve      = raising & (ecn_before > ecn_limit);
+  assign half_step  = {1'b0, held_step[5:1]};
+  assign half_early = raise(a3_thr, half_step, held_min, held_max, half_floor, half_ceiling);
+  assign half_ahead = raise(a4_thr, half_step, held_min, held_max, half_floor, half_ceiling);
+  assign thr_half   = a3_hit ? half_ahead : half_early;
+  assign over_half  = 16'hFFFE << thr_half[5:2];
+
   // WINDOW ADVANCE
   logic [15:0] merged;
   logic [15:0] merged_top;
@@ -375,7 +415,9 @@
   // The depths are in slot order, so they hold as the window advances. They are read only while the
   // path stays open after a valid event, and the one such event that holds the window, an ACK below
   // it, acknowledges nothing, so the merged slots equal the received ones.
-  logic [15:0][3:0] hole_depth;
+  // Only the event behind reads them, so its ECN-marked slots are given depth 0 here, which is never
+  // deep, and the raise decision of the loop stays as it is.
+  (* keep *) logic [15:0][3:0] hole_depth;
 
   always_comb begin
     for (int s = 0; s < 16; s++) begin
@@ -427,14 +469,14 @@
   always_ff @(posedge clk) begin
     a4_path       <= a3_path;
     a4_window     <= window_next;
-    a4_thr        <= a3_hit ? thr_ahead : thr_early;
-    a4_over_whole <= a3_hit ? over_ahead : over_early;
+    a4_thr        <= halve ? thr_half : thr_full;
+    a4_over_whole <= halve ? over_half : over_full;
     a4_reorder    <= opening ? 4'd0 : ((normal && (|earliest)) ? depth : reorder);
     a4_high       <= opening ? 5'd0 : ((normal || scrub) ? high_next : high);
     a4_advance    <= normal ? advance : 5'd0;
     a4_leave      <= normal ? run : 16'd0;
     a4_hw_mask    <= opening ? 16'd0 : ((normal || scrub) ? (~run & offsets_below(offset, 8'(sent_top))) : hw_mask);
-    a4_hole_depth <= hole_depth;
+    for (int s = 0; s < 16; s++) a4_hole_depth[s] <= a2_ecn_slot[s] ? 4'd0 : hole_depth[s];
     request_bits  <= want_replay ? replay_mask : holes;
     request_probe <= ~want_replay;
   end
--- a/rtl/ldr_event_input.sv
+++ b/rtl/ldr_event_input.sv
@@ -25,6 +25,7 @@
   output logic [3:0]  a1_ring_select,      // copies of path[7], one per ring bank
   output logic [23:0] a1_base_psn,
   output logic [15:0] a1_sack_slot,        // sack in slot order
+  output logic [15:0] a1_ecn_slot,         // sack & ecn in slot order
   output logic [15:0] a1_stamp,            // now for a scrub event
   output logic [4:0]  a1_sack_count,
   output logic [4:0]  a1_ecn_count,
@@ -48,6 +49,8 @@
   logic        hold;
   logic        last_group_next;
   logic [15:0] sack_slot;
+  logic [15:0] ecn_marked;
+  logic [15:0] ecn_slot;
   logic [3:0]  step_q;
 
   // A0 EVENT REGISTER
@@ -126,8 +129,11 @@
   assign state_read_path   = last_group_next ? a1_path : path_q;
 
   // A1 REGISTERS
+  assign ecn_marked = sack_q & ecn_q;
+
   for (genvar s = 0; s < 16; s++) begin : g_rotate
     assign sack_slot[s] = sack_q[4'(s) - base_psn_q[3:0]];
+    assign ecn_slot[s]  = ecn_marked[4'(s) - base_psn_q[3:0]];
   end
 
   always_ff @(posedge clk) begin
@@ -142,6 +148,7 @@
       a1_ring_select <= {4{path_q[7]}};
       a1_base_psn   <= base_psn_q;
       a1_sack_slot  <= sack_slot;
+      a1_ecn_slot   <= ecn_slot;
       a1_stamp      <= stamp_q;
       a1_sack_count <= ldr_slice_pkg::count_ones(sack_q);
       a1_ecn_count  <= ldr_slice_pkg::count_ones(sack_q & ecn_q);
--- a/rtl/ldr_reg_port.sv
+++ b/rtl/ldr_reg_port.sv
@@ -25,7 +25,8 @@
   output logic [5:0]  thr_step,
   output logic [5:0]  thr_decay,
   output logic [3:0]  probe_margin,
-  output logic [15:0] replay_timeout
+  output logic [15:0] replay_timeout,
+  output logic [7:0]  ecn_limit
 );
 
   localparam logic [12:0] SRTT_GAIN          = 13'h000;
@@ -38,6 +39,7 @@
   localparam logic [12:0] THR_DECAY          = 13'h007;
   localparam logic [12:0] PROBE_MARGIN       = 13'h008;
   localparam logic [12:0] REPLAY_TIMEOUT     = 13'h009;
+  localparam logic [12:0] ECN_LIMIT          = 13'h00A;
   localparam logic [12:0] SEND_OVERRUN_COUNT = 13'h010;
   localparam logic [12:0] ACK_OUTSIDE_COUNT  = 13'h011;
   localparam logic [12:0] REQUEST_DROP_COUNT = 13'h012;
@@ -68,6 +70,7 @@
       thr_decay      <= 6'h01;
       probe_margin   <= 4'd1;
       replay_timeout <= 16'h1000;
+      ecn_limit      <= 8'hFF;
     end else begin
       if (access_addr == SRTT_GAIN)      srtt_gain      <= access_wdata[2:0];
       if (access_addr == RTTVAR_GAIN)    rttvar_gain    <= access_wdata[2:0];
@@ -79,6 +82,7 @@
       if (access_addr == THR_DECAY)      thr_decay      <= access_wdata[5:0];
       if (access_addr == PROBE_MARGIN)   probe_margin   <= access_wdata[3:0];
       if (access_addr == REPLAY_TIMEOUT) replay_timeout <= access_wdata[15:0];
+      if (access_addr == ECN_LIMIT)      ecn_limit      <= access_wdata[7:0];
     end
   end
 
@@ -106,7 +110,6 @@
   end
 
   // READ DATA
-  // ECN_LIMIT (0x00A) is reserved and reads 0 like any unused index
   always_comb begin
     case (access_addr)
       SRTT_GAIN:          access_rdata = {29'd0, srtt_gain};
@@ -119,6 +122,7 @@
       THR_DECAY:          access_rdata = {26'd0, thr_decay};
       PROBE_MARGIN:       access_rdata = {28'd0, probe_margin};
       REPLAY_TIMEOUT:     access_rdata = {16'd0, replay_timeout};
+      ECN_LIMIT:          access_rdata = {24'd0, ecn_limit};
       SEND_OVERRUN_COUNT: access_rdata = {16'd0, send_overrun_q};
       ACK_OUTSIDE_COUNT:  access_rdata = {16'd0, ack_outside_q};
       REQUEST_DROP_COUNT: access_rdata = {16'd0, request_drop_q};
--- a/rtl/ldr_slice.sv
+++ b/rtl/ldr_slice.sv
@@ -83,6 +83,7 @@
   logic [5:0]  thr_decay;
   logic [3:0]  probe_margin;
   logic [15:0] replay_timeout;
+  logic [7:0]  ecn_limit;
   logic        a4_send_overrun;
   logic        a4_ack_outside;
   logic        a4_request_drop;
@@ -128,7 +129,8 @@
     .thr_step           (thr_step),
     .thr_decay          (thr_decay),
     .probe_margin       (probe_margin),
-    .replay_timeout     (replay_timeout)
+    .replay_timeout     (replay_timeout),
+    .ecn_limit          (ecn_limit)
   );
 
   // INITIALIZATION SWEEP
@@ -189,6 +191,7 @@
   logic [3:0]  a1_ring_select;
   logic [23:0] a1_base_psn;
   logic [15:0] a1_sack_slot;
+  logic [15:0] a1_ecn_slot;
   logic [15:0] a1_stamp;
   logic [4:0]  a1_sack_count;
   logic [4:0]  a1_ecn_count;
@@ -216,6 +219,7 @@
     .a1_ring_select    (a1_ring_select),
     .a1_base_psn       (a1_base_psn),
     .a1_sack_slot      (a1_sack_slot),
+    .a1_ecn_slot       (a1_ecn_slot),
     .a1_stamp          (a1_stamp),
     .a1_sack_count     (a1_sack_count),
     .a1_ecn_count      (a1_ecn_count),
@@ -463,6 +467,8 @@
   // A2 AND A3 STATE
   logic              a2_valid;
   logic              a2_ack;
+  logic [15:0]       a2_ecn_slot;
+  logic [15:0]       a3_ecn_slot;
   logic              a3_valid;
   logic              a3_ack;
   logic [7:0]        a3_path;
@@ -496,6 +502,7 @@
     .a1_path          (a1_path),
     .a1_base_psn      (a1_base_psn),
     .a1_sack_slot     (a1_sack_slot),
+    .a1_ecn_slot      (a1_ecn_slot),
     .window_word_m0   (window_read_m0),
     .window_word_m1   (window_read_m1),
     .filter_word_m0   (filter_read_m0),
@@ -509,6 +516,7 @@
     .loop_opens       (loop_opens),
     .a2_valid         (a2_valid),
     .a2_ack           (a2_ack),
+    .a2_ecn_slot      (a2_ecn_slot),
     .a2_early_srtt    (a2_early_srtt),
     .a2_early_min_rtt (a2_early_min_rtt),
     .a3_valid         (a3_valid),
@@ -531,6 +539,7 @@
     .a3_next_mask     (a3_next_mask),
     .a3_next_wrap     (a3_next_wrap),
     .a3_deep          (a3_deep),
+    .a3_ecn_slot      (a3_ecn_slot),
     .a3_stale         (a3_stale)
   );
 
@@ -569,12 +578,17 @@
     .a3_next_wrap     (a3_next_wrap),
     .a3_deep          (a3_deep),
     .a3_stale         (a3_stale),
+    .a3_ecn_slot      (a3_ecn_slot),
+    .a2_ecn_slot      (a2_ecn_slot),
     .thr_min          (thr_min),
     .thr_max          (thr_max),
     .thr_init         (thr_init),
     .thr_step         (thr_step),
     .thr_decay        (thr_decay),
     .probe_margin     (probe_margin),
+    .ecn_limit        (ecn_limit),
+    .a3_ecn_frac      (a3_filter.ecn_frac),
+    .a4_ecn_frac      (a4_ecn_frac),
     .room             (room),
     .loop_opens       (loop_opens),
     .loop_opening     (loop_opening),
--- a/rtl/ldr_state_bypass.sv
+++ b/rtl/ldr_state_bypass.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]      a1_path,
   input  logic [23:0]     a1_base_psn,
   input  logic [15:0]     a1_sack_slot,
+  input  logic [15:0]     a1_ecn_slot,
 
   // A2 macro words, both macros of each memory
   input  logic [63:0]     window_word_m0,
@@ -30,6 +31,7 @@
   // A2 registers
   output logic            a2_valid,
   output logic            a2_ack,
+  output logic [15:0]     a2_ecn_slot,
 
   // A3 early state for the filter's slot terms
   output logic [15:0]     a2_early_srtt,
@@ -56,6 +58,7 @@
   output logic [15:0]     a3_next_mask,     // slots below the next-send PSN
   output logic [15:0]     a3_next_wrap,     // the same, 16 PSNs higher
   output logic [15:0]     a3_deep,          // open slots deeper than the threshold below the highest received
+  output logic [15:0]     a3_ecn_slot,
   output logic [15:0]     a3_stale
 );
 
@@ -94,6 +97,7 @@
     a2_path        <= a1_path;
     a2_base_psn    <= a1_base_psn;
     a2_sack_slot   <= a1_sack_slot;
+    a2_ecn_slot    <= a1_ecn_slot;
     a2_window      <= window_word[62:0];
     a2_filter      <= a1_path[7] ? filter_word_m1 : filter_word_m0;
     a2_next_valid  <= next_half[24];
@@ -134,6 +138,7 @@
   logic [15:0]             top;
   logic [4:0]              high;
   logic [15:0][3:0]        early_offset;
+  (* keep *) logic [15:0]  deep;      // the ECN-marked slots are cleared behind it
 
   always_comb begin
     if (a2_hit_a4) begin
@@ -164,6 +169,8 @@
   assign early_offset  = slot_offsets(early_window.base[3:0]);
   assign top           = highest_offset(early_window.recv, slots_below(early_window.base[3:0]));
   assign high          = offset_plus_one(top, early_offset);
+  assign deep          = ~early_window.recv & ~early_window.repl
+                       & offsets_below(early_offset, 8'(high) - 8'sd1 - 8'(early_filter.thr[5:2]));
 
   always_ff @(posedge clk) begin
     if (!rst_core_n) a3_valid <= 1'b0;
@@ -187,8 +194,8 @@
     a3_acked         <= acked_slots(offset, 8'(ack_distance), a2_sack_slot);
     a3_acked_wrap    <= acked_slots(offset, 8'(ack_distance) - 8'sd16, a2_sack_slot);
     a3_hw_mask       <= offsets_below(early_offset, 8'(early_window.hw));
-    a3_deep          <= ~early_window.recv & ~early_window.repl
-                      & offsets_below(early_offset, 8'(high) - 8'sd1 - 8'(early_filter.thr[5:2]));
+    a3_deep          <= deep & ~a2_ecn_slot;
+    a3_ecn_slot      <= a2_ecn_slot;
     a3_next_mask     <= a2_next_valid ? offsets_below(offset, 8'(next_distance)) : 16'd0;
     a3_next_wrap     <= a2_next_valid ? offsets_below(offset, 8'(next_distance) - 8'sd16) : 16'd0;
     a3_stale         <= lane_stale;
