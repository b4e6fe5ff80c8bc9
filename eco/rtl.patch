ECO revision of the slice RTL: ECN_LIMIT at 0x00A, ECN-echoed slots out of the reordering sample and the raise, and the halved rising step.

diff --git a/rtl/ldr_discriminator.sv b/rtl/ldr_discriminator.sv
index 214a665..4d2357d 100644
--- a/rtl/ldr_discriminator.sv
+++ b/rtl/ldr_discriminator.sv
@@ -25,14 +25,19 @@ module ldr_discriminator
   input  logic [15:0]     a3_next_wrap,
   input  logic [15:0]     a3_deep,
   input  logic [15:0]     a3_stale,
+  input  logic [15:0]     a3_ecn_slot,      // ECN-marked slots of the event in A3
+  input  logic [15:0]     a2_ecn_slot,      // the same for the event behind it
 
   // Registers
   input  logic [5:0]      thr_min,
   input  logic [5:0]      thr_max,
   input  logic [5:0]      thr_init,
   input  logic [5:0]      thr_step,
+  input  logic [7:0]      half_floor,       // THR_MIN - THR_STEP / 2
+  input  logic [7:0]      half_ceiling,     // THR_MAX - THR_STEP / 2
   input  logic [5:0]      thr_decay,
   input  logic [3:0]      probe_margin,
+  input  logic            halve_step,       // the event entering A3 rises by half a step
 
   input  logic            room,             // the request FIFO can take one more
   output logic            loop_opens,
@@ -177,7 +182,7 @@ module ldr_discriminator
 
   assign whole             = a3_hit ? a4_thr[5:2] : a3_thr[5:2];
   assign old_top           = 8'(high) - 8'sd1;
-  assign candidate         = fresh & ~state.repl & offsets_below(offset, old_top);
+  assign candidate         = fresh & ~state.repl & ~a3_ecn_slot & offsets_below(offset, old_top);
   assign earliest          = lowest_offset(candidate, wrap);
   assign earliest_plus_one = offset_plus_one(earliest, offset);
   assign depth             = 4'(high - earliest_plus_one);
@@ -185,14 +190,16 @@ module ldr_discriminator
   // THRESHOLD SETTINGS
   // The settings and the clamp bounds moved by each step are held one cycle, so that no sum of two
   // settings lies in front of a4_thr. A write then takes effect one cycle later, for all at once.
+  // The rising step and its bounds are chosen here for the event that enters A3 at this edge, so
+  // that the halved step adds nothing in front of a4_thr.
   logic [5:0]        held_min;
   logic [5:0]        held_max;
   logic [5:0]        held_init;
   logic [5:0]        held_step;
   logic [5:0]        held_decay;
   logic              held_floor_set;
-  logic signed [7:0] raise_floor;      // THR_MIN - THR_STEP
-  logic signed [7:0] raise_ceiling;    // THR_MAX - THR_STEP
+  logic signed [7:0] raise_floor;      // THR_MIN - step
+  logic signed [7:0] raise_ceiling;    // THR_MAX - step
   logic [6:0]        lower_floor;      // THR_MIN + THR_DECAY
   logic [6:0]        lower_ceiling;    // THR_MAX + THR_DECAY
 
@@ -200,11 +207,11 @@ module ldr_discriminator
     held_min       <= thr_min;
     held_max       <= thr_max;
     held_init      <= thr_init;
-    held_step      <= thr_step;
+    held_step      <= halve_step ? {1'b0, thr_step[5:1]} : thr_step;
     held_decay     <= thr_decay;
     held_floor_set <= thr_min != 6'd0;
-    raise_floor    <= 8'(thr_min) - 8'(thr_step);
-    raise_ceiling  <= 8'(thr_max) - 8'(thr_step);
+    raise_floor    <= halve_step ? half_floor : 8'(thr_min) - 8'(thr_step);
+    raise_ceiling  <= halve_step ? half_ceiling : 8'(thr_max) - 8'(thr_step);
     lower_floor    <= {1'b0, thr_min} + {1'b0, thr_decay};
     lower_ceiling  <= {1'b0, thr_max} + {1'b0, thr_decay};
   end
@@ -366,6 +373,8 @@ module ldr_discriminator
   // The depths are in slot order, so they hold as the window advances. They are read only while the
   // path stays open after a valid event, and the one such event that holds the window, an ACK below
   // it, acknowledges nothing, so the merged slots equal the received ones.
+  // Only the event behind reads them, so its ECN-marked slots are given depth 0 here, which is never
+  // deep, and the raise decision of the loop stays as it is.
   logic [15:0][3:0] hole_depth;
 
   always_comb begin
@@ -374,7 +383,7 @@ module ldr_discriminator
       for (int t = 0; t < 16; t++) begin
         if (merged_top[t]) hole_depth[s] = hole_depth[s] | 4'(t - s);
       end
-      if (!holes[s] || opening) hole_depth[s] = '0;
+      if (!holes[s] || opening || a2_ecn_slot[s]) hole_depth[s] = '0;
     end
   end
 
diff --git a/rtl/ldr_event_input.sv b/rtl/ldr_event_input.sv
index 17800d8..6c7c736 100644
--- a/rtl/ldr_event_input.sv
+++ b/rtl/ldr_event_input.sv
@@ -25,6 +25,7 @@ module ldr_event_input #(
   output logic [3:0]  a1_ring_select,      // copies of path[7], one per ring bank
   output logic [23:0] a1_base_psn,
   output logic [15:0] a1_sack_slot,        // sack in slot order
+  output logic [15:0] a1_ecn_slot,         // sack & ecn in slot order
   output logic [15:0] a1_stamp,            // now for a scrub event
   output logic [4:0]  a1_sack_count,
   output logic [4:0]  a1_ecn_count,
@@ -48,6 +49,8 @@ module ldr_event_input #(
   logic        hold;
   logic        last_group_next;
   logic [15:0] sack_slot;
+  logic [15:0] ecn_marked;
+  logic [15:0] ecn_slot;
   logic [3:0]  step_q;
 
   // A0 EVENT REGISTER
@@ -126,8 +129,11 @@ module ldr_event_input #(
   assign state_read_path   = last_group_next ? a1_path : path_q;
 
   // A1 REGISTERS
+  assign ecn_marked = sack_q & ecn_q;
+
   for (genvar s = 0; s < 16; s++) begin : g_rotate
     assign sack_slot[s] = sack_q[4'(s) - base_psn_q[3:0]];
+    assign ecn_slot[s]  = ecn_marked[4'(s) - base_psn_q[3:0]];
   end
 
   always_ff @(posedge clk) begin
@@ -142,6 +148,7 @@ module ldr_event_input #(
       a1_ring_select <= {4{path_q[7]}};
       a1_base_psn   <= base_psn_q;
       a1_sack_slot  <= sack_slot;
+      a1_ecn_slot   <= ecn_slot;
       a1_stamp      <= stamp_q;
       a1_sack_count <= ldr_slice_pkg::count_ones(sack_q);
       a1_ecn_count  <= ldr_slice_pkg::count_ones(sack_q & ecn_q);
diff --git a/rtl/ldr_filter.sv b/rtl/ldr_filter.sv
index 9f52a9b..98a804b 100644
--- a/rtl/ldr_filter.sv
+++ b/rtl/ldr_filter.sv
@@ -14,6 +14,8 @@ module ldr_filter
   input  logic [15:0][15:0] lane_sample,      // A2 lane registers, slot order
   input  logic [15:0]       a2_early_srtt,
   input  logic [15:0]       a2_early_min_rtt,
+  input  logic              a2_hit_late,
+  input  logic [7:0]        a2_early_ecn_frac,
 
   // A4
   input  logic              a3_hit,
@@ -30,6 +32,8 @@ module ldr_filter
   input  logic [2:0]        srtt_gain,
   input  logic [2:0]        rttvar_gain,
   input  logic [2:0]        ecn_gain,
+  input  logic [7:0]        ecn_limit,
+  output logic              halve_step,         // the event entering A3 sees a fraction above the limit
 
   output logic [15:0]       a4_srtt,
   output logic [13:0]       a4_rttvar,
@@ -269,6 +273,25 @@ module ldr_filter
     end
   end
 
+  // STEP HALVING
+  // The event that enters A3 at this edge sees the in-flight fraction of the event ahead on a hit.
+  // The compare is taken as the sign of (ecn_frac - limit - 1) + step, so that it waits for the step
+  // alone and not for the sum in ecn_next. The unclipped step keeps the sum exact.
+  logic signed [8:0] ecn_move;
+  logic signed [9:0] ecn_margin;
+  logic              over_kept;
+  logic              over_moved;
+  logic              over_ahead;
+  logic              over_early;
+
+  assign ecn_move   = $signed({1'b0, a3_ecn_sample} - {1'b0, ecn_frac}) >>> ecn_gain;
+  assign ecn_margin = $signed({2'b00, ecn_frac}) - $signed({2'b00, ecn_limit}) - 10'sd1;
+  assign over_kept  = ~ecn_margin[9];
+  assign over_moved = (ecn_margin + 10'(ecn_move)) >= 10'sd0;
+  assign over_ahead = ~loop_opening & ((loop_ecn && a3_some) ? over_moved : over_kept);
+  assign over_early = a2_early_ecn_frac > ecn_limit;
+  assign halve_step = a2_hit_late ? over_ahead : over_early;
+
   // A4 REGISTERS
   always_ff @(posedge clk) begin
     a4_srtt     <= srtt_next;
diff --git a/rtl/ldr_reg_port.sv b/rtl/ldr_reg_port.sv
index f8210d2..0d1cc03 100644
--- a/rtl/ldr_reg_port.sv
+++ b/rtl/ldr_reg_port.sv
@@ -25,7 +25,10 @@ module ldr_reg_port (
   output logic [5:0]  thr_step,
   output logic [5:0]  thr_decay,
   output logic [3:0]  probe_margin,
-  output logic [15:0] replay_timeout
+  output logic [15:0] replay_timeout,
+  output logic [7:0]  ecn_limit,
+  output logic [7:0]  half_floor,       // THR_MIN - THR_STEP / 2
+  output logic [7:0]  half_ceiling      // THR_MAX - THR_STEP / 2
 );
 
   localparam logic [12:0] SRTT_GAIN          = 13'h000;
@@ -38,6 +41,7 @@ module ldr_reg_port (
   localparam logic [12:0] THR_DECAY          = 13'h007;
   localparam logic [12:0] PROBE_MARGIN       = 13'h008;
   localparam logic [12:0] REPLAY_TIMEOUT     = 13'h009;
+  localparam logic [12:0] ECN_LIMIT          = 13'h00A;
   localparam logic [12:0] SEND_OVERRUN_COUNT = 13'h010;
   localparam logic [12:0] ACK_OUTSIDE_COUNT  = 13'h011;
   localparam logic [12:0] REQUEST_DROP_COUNT = 13'h012;
@@ -48,6 +52,16 @@ module ldr_reg_port (
   assign write = access_valid & access_write;
 
   // SETTINGS
+  // The bounds moved by half a step load with the settings that they follow, so that they always
+  // equal the settings' own difference and an ACK never sees a mix of old and new values.
+  logic [5:0] min_next;
+  logic [5:0] max_next;
+  logic [5:1] half_next;
+
+  assign min_next  = (access_addr == THR_MIN)  ? access_wdata[5:0] : thr_min;
+  assign max_next  = (access_addr == THR_MAX)  ? access_wdata[5:0] : thr_max;
+  assign half_next = (access_addr == THR_STEP) ? access_wdata[5:1] : thr_step[5:1];
+
   // The gate stays open in reset so the reset values load
   ldr_clock_gate u_gate (
     .clk         (clk),
@@ -68,6 +82,9 @@ module ldr_reg_port (
       thr_decay      <= 6'h01;
       probe_margin   <= 4'd1;
       replay_timeout <= 16'h1000;
+      ecn_limit      <= 8'hFF;
+      half_floor     <= 8'h08 - 8'h04;
+      half_ceiling   <= 8'h30 - 8'h04;
     end else begin
       if (access_addr == SRTT_GAIN)      srtt_gain      <= access_wdata[2:0];
       if (access_addr == RTTVAR_GAIN)    rttvar_gain    <= access_wdata[2:0];
@@ -79,6 +96,9 @@ module ldr_reg_port (
       if (access_addr == THR_DECAY)      thr_decay      <= access_wdata[5:0];
       if (access_addr == PROBE_MARGIN)   probe_margin   <= access_wdata[3:0];
       if (access_addr == REPLAY_TIMEOUT) replay_timeout <= access_wdata[15:0];
+      if (access_addr == ECN_LIMIT)      ecn_limit      <= access_wdata[7:0];
+      half_floor   <= 8'(min_next) - 8'(half_next);
+      half_ceiling <= 8'(max_next) - 8'(half_next);
     end
   end
 
@@ -106,7 +126,6 @@ module ldr_reg_port (
   end
 
   // READ DATA
-  // ECN_LIMIT (0x00A) is reserved and reads 0 like any unused index
   always_comb begin
     case (access_addr)
       SRTT_GAIN:          access_rdata = {29'd0, srtt_gain};
@@ -119,6 +138,7 @@ module ldr_reg_port (
       THR_DECAY:          access_rdata = {26'd0, thr_decay};
       PROBE_MARGIN:       access_rdata = {28'd0, probe_margin};
       REPLAY_TIMEOUT:     access_rdata = {16'd0, replay_timeout};
+      ECN_LIMIT:          access_rdata = {24'd0, ecn_limit};
       SEND_OVERRUN_COUNT: access_rdata = {16'd0, send_overrun_q};
       ACK_OUTSIDE_COUNT:  access_rdata = {16'd0, ack_outside_q};
       REQUEST_DROP_COUNT: access_rdata = {16'd0, request_drop_q};
diff --git a/rtl/ldr_slice.sv b/rtl/ldr_slice.sv
index 5968129..cd5228b 100644
--- a/rtl/ldr_slice.sv
+++ b/rtl/ldr_slice.sv
@@ -83,6 +83,9 @@ module ldr_slice
   logic [5:0]  thr_decay;
   logic [3:0]  probe_margin;
   logic [15:0] replay_timeout;
+  logic [7:0]  ecn_limit;
+  logic [7:0]  half_floor;
+  logic [7:0]  half_ceiling;
   logic        a4_send_overrun;
   logic        a4_ack_outside;
   logic        a4_request_drop;
@@ -128,7 +131,10 @@ module ldr_slice
     .thr_step           (thr_step),
     .thr_decay          (thr_decay),
     .probe_margin       (probe_margin),
-    .replay_timeout     (replay_timeout)
+    .replay_timeout     (replay_timeout),
+    .ecn_limit          (ecn_limit),
+    .half_floor         (half_floor),
+    .half_ceiling       (half_ceiling)
   );
 
   // INITIALIZATION SWEEP
@@ -189,6 +195,7 @@ module ldr_slice
   logic [3:0]  a1_ring_select;
   logic [23:0] a1_base_psn;
   logic [15:0] a1_sack_slot;
+  logic [15:0] a1_ecn_slot;
   logic [15:0] a1_stamp;
   logic [4:0]  a1_sack_count;
   logic [4:0]  a1_ecn_count;
@@ -216,6 +223,7 @@ module ldr_slice
     .a1_ring_select    (a1_ring_select),
     .a1_base_psn       (a1_base_psn),
     .a1_sack_slot      (a1_sack_slot),
+    .a1_ecn_slot       (a1_ecn_slot),
     .a1_stamp          (a1_stamp),
     .a1_sack_count     (a1_sack_count),
     .a1_ecn_count      (a1_ecn_count),
@@ -463,6 +471,10 @@ module ldr_slice
   // A2 AND A3 STATE
   logic              a2_valid;
   logic              a2_ack;
+  logic              a2_hit_late;
+  logic [15:0]       a2_ecn_slot;
+  logic [7:0]        a2_early_ecn_frac;
+  logic [15:0]       a3_ecn_slot;
   logic              a3_valid;
   logic              a3_ack;
   logic [7:0]        a3_path;
@@ -494,6 +506,7 @@ module ldr_slice
     .a1_path          (a1_path),
     .a1_base_psn      (a1_base_psn),
     .a1_sack_slot     (a1_sack_slot),
+    .a1_ecn_slot      (a1_ecn_slot),
     .window_word_m0   (window_read_m0),
     .window_word_m1   (window_read_m1),
     .filter_word_m0   (filter_read_m0),
@@ -507,8 +520,11 @@ module ldr_slice
     .loop_opens       (loop_opens),
     .a2_valid         (a2_valid),
     .a2_ack           (a2_ack),
+    .a2_hit_late      (a2_hit_late),
+    .a2_ecn_slot      (a2_ecn_slot),
     .a2_early_srtt    (a2_early_srtt),
     .a2_early_min_rtt (a2_early_min_rtt),
+    .a2_early_ecn_frac (a2_early_ecn_frac),
     .a3_valid         (a3_valid),
     .a3_ack           (a3_ack),
     .a3_path          (a3_path),
@@ -527,6 +543,7 @@ module ldr_slice
     .a3_next_mask     (a3_next_mask),
     .a3_next_wrap     (a3_next_wrap),
     .a3_deep          (a3_deep),
+    .a3_ecn_slot      (a3_ecn_slot),
     .a3_stale         (a3_stale)
   );
 
@@ -540,6 +557,7 @@ module ldr_slice
   logic        a4_request;
   logic        a5_request_valid;
   logic [54:0] a5_request;
+  logic        halve_step;
 
   ldr_discriminator u_discriminator (
     .clk              (clk),
@@ -563,12 +581,17 @@ module ldr_slice
     .a3_next_wrap     (a3_next_wrap),
     .a3_deep          (a3_deep),
     .a3_stale         (a3_stale),
+    .a3_ecn_slot      (a3_ecn_slot),
+    .a2_ecn_slot      (a2_ecn_slot),
     .thr_min          (thr_min),
     .thr_max          (thr_max),
     .thr_init         (thr_init),
     .thr_step         (thr_step),
+    .half_floor       (half_floor),
+    .half_ceiling     (half_ceiling),
     .thr_decay        (thr_decay),
     .probe_margin     (probe_margin),
+    .halve_step       (halve_step),
     .room             (room),
     .loop_opens       (loop_opens),
     .loop_opening     (loop_opening),
@@ -601,6 +624,8 @@ module ldr_slice
     .lane_sample   (lane_sample),
     .a2_early_srtt    (a2_early_srtt),
     .a2_early_min_rtt (a2_early_min_rtt),
+    .a2_hit_late   (a2_hit_late),
+    .a2_early_ecn_frac (a2_early_ecn_frac),
     .a3_hit        (a3_filter_hit),
     .a3_srtt       (a3_filter.srtt),
     .a3_rttvar     (a3_filter.rttvar),
@@ -614,6 +639,8 @@ module ldr_slice
     .srtt_gain     (srtt_gain),
     .rttvar_gain   (rttvar_gain),
     .ecn_gain      (ecn_gain),
+    .ecn_limit     (ecn_limit),
+    .halve_step    (halve_step),
     .a4_srtt       (a4_srtt),
     .a4_rttvar     (a4_rttvar),
     .a4_min_rtt    (a4_min_rtt),
diff --git a/rtl/ldr_state_bypass.sv b/rtl/ldr_state_bypass.sv
index ed7d020..1ec9c86 100644
--- a/rtl/ldr_state_bypass.sv
+++ b/rtl/ldr_state_bypass.sv
@@ -11,6 +11,7 @@ module ldr_state_bypass
   input  logic [7:0]      a1_path,
   input  logic [23:0]     a1_base_psn,
   input  logic [15:0]     a1_sack_slot,
+  input  logic [15:0]     a1_ecn_slot,
 
   // A2 macro words, both macros of each memory
   input  logic [63:0]     window_word_m0,
@@ -30,10 +31,13 @@ module ldr_state_bypass
   // A2 registers
   output logic            a2_valid,
   output logic            a2_ack,
+  output logic            a2_hit_late,      // the event now in A3 is of the same path
+  output logic [15:0]     a2_ecn_slot,
 
   // A3 early state for the filter's slot terms
   output logic [15:0]     a2_early_srtt,
   output logic [15:0]     a2_early_min_rtt,
+  output logic [7:0]      a2_early_ecn_frac,
 
   // A3 registers, read by the loop
   output logic            a3_valid,
@@ -54,6 +58,7 @@ module ldr_state_bypass
   output logic [15:0]     a3_next_mask,     // slots below the next-send PSN
   output logic [15:0]     a3_next_wrap,     // the same, 16 PSNs higher
   output logic [15:0]     a3_deep,          // open slots deeper than the threshold below the highest received
+  output logic [15:0]     a3_ecn_slot,
   output logic [15:0]     a3_stale
 );
 
@@ -65,7 +70,6 @@ module ldr_state_bypass
   filter_t     a2_filter;
   logic        a2_next_valid;
   logic [23:0] a2_next_psn;
-  logic        a2_hit_late;
   logic        a2_hit_a4;
   logic        a2_hit_written;
   logic        a2_hit_held;
@@ -92,6 +96,7 @@ module ldr_state_bypass
     a2_path        <= a1_path;
     a2_base_psn    <= a1_base_psn;
     a2_sack_slot   <= a1_sack_slot;
+    a2_ecn_slot    <= a1_ecn_slot;
     a2_window      <= window_word[62:0];
     a2_filter      <= a1_path[7] ? filter_word_m1 : filter_word_m0;
     a2_next_valid  <= next_half[24];
@@ -149,6 +154,7 @@ module ldr_state_bypass
 
   assign a2_early_srtt    = early_filter.srtt;
   assign a2_early_min_rtt = early_filter.min_rtt;
+  assign a2_early_ecn_frac = early_filter.ecn_frac;
 
   // A path that the event ahead opens takes the base it opens with
   assign base_ref      = (a2_hit_late & loop_opens) ? a3_open_base : early_window.base;
@@ -179,8 +185,9 @@ module ldr_state_bypass
     a3_acked         <= acked_slots(offset, 8'(ack_distance), a2_sack_slot);
     a3_acked_wrap    <= acked_slots(offset, 8'(ack_distance) - 8'sd16, a2_sack_slot);
     a3_hw_mask       <= offsets_below(early_offset, 8'(early_window.hw));
-    a3_deep          <= ~early_window.recv & ~early_window.repl
+    a3_deep          <= ~early_window.recv & ~early_window.repl & ~a2_ecn_slot
                       & offsets_below(early_offset, 8'(high) - 8'sd1 - 8'(early_filter.thr[5:2]));
+    a3_ecn_slot      <= a2_ecn_slot;
     a3_next_mask     <= a2_next_valid ? offsets_below(offset, 8'(next_distance)) : 16'd0;
     a3_next_wrap     <= a2_next_valid ? offsets_below(offset, 8'(next_distance) - 8'sd16) : 16'd0;
     a3_stale         <= lane_stale;
