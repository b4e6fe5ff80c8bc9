ECO revision of the bench, the reference models and their tests: ECN_LIMIT, step 5 without ECN-echoed offsets, the halved rising step, the ecn run with its phases, and an ECN phase in the reduced-lane bench.

diff --git a/model/ldr_ref.py b/model/ldr_ref.py
index ea58c93..fd70102 100644
--- a/model/ldr_ref.py
+++ b/model/ldr_ref.py
@@ -63,14 +63,13 @@ SLICE_REGISTERS = {
     0x007: ("THR_DECAY", 6, 0x01),
     0x008: ("PROBE_MARGIN", 4, 1),
     0x009: ("REPLAY_TIMEOUT", 16, 0x1000),
-    0x00A: ("ECN_LIMIT", 8, 0),
+    0x00A: ("ECN_LIMIT", 8, 0xFF),
     0x010: ("SEND_OVERRUN_COUNT", 16, 0),
     0x011: ("ACK_OUTSIDE_COUNT", 16, 0),
     0x012: ("REQUEST_DROP_COUNT", 16, 0),
 }
 
 COUNTERS = ("SEND_OVERRUN_COUNT", "ACK_OUTSIDE_COUNT", "REQUEST_DROP_COUNT")
-RESERVED = ("ECN_LIMIT",)
 
 
 class SliceRegisters:
@@ -96,7 +95,7 @@ class SliceRegisters:
         name, width, _ = entry
         if name in COUNTERS:
             self.values[name] = 0
-        elif name not in RESERVED:
+        else:
             self.values[name] = data & ((1 << width) - 1)
 
     def count(self, name):
@@ -278,10 +277,14 @@ class Slice:
                 sent = self.ring[path][(state.base + k) % WINDOW]
                 result.samples.append(stamp_age(stamp, sent))
 
-        # reordering depth
+        # reordering depth, without the offsets whose ring slot the ACK reports with ECN echo
         h_old = state.recv.bit_length() - 1
+        marked = sack & ecn
         reorder = 0
         for k in range(WINDOW):
+            lane = (k - delta) % WINDOW
+            if marked >> lane & 1:
+                continue
             if new >> k & 1 and not state.repl >> k & 1 and k < h_old:
                 reorder = max(reorder, h_old - k)
 
@@ -294,6 +297,7 @@ class Slice:
         state.hw = max(max(hw_pre, ack_hi) - advance, 0)
 
         # filter
+        ecn_before = state.ecn_frac
         if result.samples:
             latest = result.samples[-1]
             first = state.min_rtt == STAMP_MASK
@@ -307,16 +311,18 @@ class Slice:
                 spread = min(abs(error), 0x3FFF)
                 state.rttvar = state.rttvar + shift_floor(spread - state.rttvar, regs["RTTVAR_GAIN"])
         if sack:
-            marked = popcount(sack & ecn)
-            fraction = min(255, (256 * marked) // popcount(sack))
+            fraction = min(255, (256 * popcount(marked)) // popcount(sack))
             state.ecn_frac = state.ecn_frac + shift_floor(fraction - state.ecn_frac, regs["ECN_GAIN"])
         if reorder > 0:
             state.reorder = reorder
 
-        # threshold
+        # threshold, with the rising step halved on a path marked above ECN_LIMIT
         whole = state.thr >> 2
+        step = regs["THR_STEP"]
+        if ecn_before > regs["ECN_LIMIT"]:
+            step >>= 1
         if reorder > whole:
-            state.thr = min(regs["THR_MAX"], max(regs["THR_MIN"], state.thr + regs["THR_STEP"]))
+            state.thr = min(regs["THR_MAX"], max(regs["THR_MIN"], state.thr + step))
         elif new:
             state.thr = min(regs["THR_MAX"], max(regs["THR_MIN"], max(state.thr - regs["THR_DECAY"], 0)))
 
diff --git a/tb/README.rst b/tb/README.rst
index 8a5d2dd..b4cf18e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -187,8 +187,55 @@ plusargs                                                                   check
 ``+test=random +seed=11``, ``+seed=12``, ``+seed=13``                      seven phases of random paths, losses, reordering, overruns,   all
                                                                            outside ACKs, credit hold-ups, register writes, bank flips,
                                                                            table writes and resets of either domain
+``+test=ecn +seed=21``                                                     the ECO revision's cases, in the phases below
 =========================================================================  ============================================================  ===========
 
+ECO revision
+~~~~~~~~~~~~
+
+The ECO revision's bench keeps the runs above, but for the random seed 13,
+and gives the twelfth place to the ``ecn`` run (the list is in
+``eco/bench_runs.txt``). Its phases run in the order of the table below. Each
+phase after the first starts with a main reset of 8 cycles, so its settings
+and paths start at their reset values, and ``+phase=NAME`` runs one phase
+alone. All twelve runs take about 6 seconds together in Verilator.
+
+=========  ====================================================================
+phase      checks
+=========  ====================================================================
+lanes      on every port, a late ACK of offsets 0 and 1 after offset 3, with ECN
+           echo on the deeper lane, on the shallower one, on every lane, without
+           sack, from ACKs two below, one below and one above the base (bit 15
+           clear and set); the replay that follows shows whether the threshold
+           rose
+limit      ECN_GAIN 0 and fractions of 128, 85, 192 and 19 one below, equal to
+           and one above ECN_LIMIT; a late ACK whose own fraction of 219 must not
+           count
+ends       ECN_LIMIT 0 with fractions 0, 1 and 255, ECN_LIMIT 255 with 255;
+           THR_STEP 1 and 7 at both limits
+bounds     the halved step against the clamp bounds: from 11.25 to the ceiling
+           of 12.0 and from 10.75 to 11.75 unclamped, at the reset THR_MIN,
+           THR_MAX and THR_STEP, and from 2.75 to a THR_MIN of 4.0 written
+           between the two ACKs
+write      marked traffic with reordering and reopened paths while ECN_LIMIT is
+           written at random; late ACKs 0 to 60 cycles into a write, either
+           value while the write is open, the new one after it; prints which
+           value each ACK saw
+distances  the lanes and limit cases with the late ACK 1, 2, 4 and 5 cycles
+           after the first, where it takes the first ACK's result from the
+           late bypass in A4 (1), the early state bypass (2 to 4) and the
+           state macro (5)
+=========  ====================================================================
+
+Every case of the directed phases (all but write) compares the replay bitmap
+that follows its late ACK with the value worked out by hand, besides the model,
+and a phase fails if any of its requests was accepted loosely. Each phase
+prints its errors, and each fails on the base revision's RTL, which ignores
+ECN_LIMIT writes and reads it as 0.
+
+The ECO revision's ``reset_main`` run also times the release in scan mode
+against the releases in functional use before it (see the readings below).
+
 The run with the workload also gives the activity for power.
 
 Reduced lane count
@@ -211,6 +258,18 @@ sources, where the bench patch adds an ECN phase (see the patched copy of this
 note). Its bad input, ``make lanes-eco-bad``, is the base RTL under the patched
 bench, which must fail at both lane counts.
 
+In the ECO revision the bench checks that ECN_LIMIT reads 0xFF after reset,
+and ends its traffic with an ECN phase. Half of the packets are marked, and new
+paths open with THR_INIT at 0x20 and THR_DECAY at 4, so that late packets raise
+the threshold. ECN_LIMIT is 0 for 4,000 cycles, with every marked path above it,
+and then 100 with ECN_GAIN at 3. Each setting is written and read back while
+ACKs are held off, and the model takes it before they resume. The run fails if
+no raise took the halved step. Seed 1 gives 5 such raises at 8 lanes and 4 at 4
+lanes. The bypass case in which the ACK ahead left the fraction is not
+reached: with that select held at 0 the bench still passed at both lane counts
+on seeds 1 to 3. At 16 lanes the ``distances`` phase of the ``ecn`` run
+checks it.
+
 Four-state reset bench
 ----------------------
 
@@ -271,6 +330,9 @@ Readings of the interface note
   withdraws one as ``sr_ready`` rises.
 * In the four-phase handshake ``reg_ack`` and its data stay until the master
   lowers ``reg_req``.
+* In scan mode the release of ``rst_n`` skips the two-edge synchronizer, so
+  the initialization sweep starts, and the ready outputs rise, at least two
+  edges earlier than in functional use.
 * A sample of 0xFFFF leaves ``min_rtt`` at 0xFFFF, so by step 7 the next sample
   sets ``srtt`` directly again.
 * A transfer whose ``reg_ack`` rises while ``rst_n`` is still low cannot have
@@ -290,7 +352,8 @@ Some path state is kept by the slice but read back by no port or register, so
 the bench cannot check it:
 
 * ``rttvar``, which feeds only its own update,
-* ``ecn_frac``, which only the reserved ECN_LIMIT would use,
-* ``reorder``, since the threshold rises on the hole depths.
+* ``reorder``, since the threshold rises on the hole depths. In the ECO
+  revision the stored depth also leaves out the ECN-marked offsets, which
+  no output shows either.
 
 The ring stamp of the send writer matters only while a ring write is enabled.
diff --git a/tb/ldr_ref_pkg.sv b/tb/ldr_ref_pkg.sv
index e981d90..39b5867 100644
--- a/tb/ldr_ref_pkg.sv
+++ b/tb/ldr_ref_pkg.sv
@@ -29,6 +29,7 @@ package ldr_ref_pkg;
     bit [5:0]  thr_decay;
     bit [3:0]  probe_margin;
     bit [15:0] replay_timeout;
+    bit [7:0]  ecn_limit;
   } regs_t;
 
   typedef struct packed {
@@ -96,7 +97,7 @@ package ldr_ref_pkg;
   localparam regs_t REGS_RESET = '{
     srtt_gain: 3'd3, rttvar_gain: 3'd2, ecn_gain: 3'd4,
     thr_min: 6'h08, thr_max: 6'h30, thr_init: 6'h0C, thr_step: 6'h08, thr_decay: 6'h01,
-    probe_margin: 4'd1, replay_timeout: 16'h1000
+    probe_margin: 4'd1, replay_timeout: 16'h1000, ecn_limit: 8'hFF
   };
 
   // A request can only be dropped when the slice's merge credits and FIFO are used up
@@ -197,7 +198,7 @@ package ldr_ref_pkg;
                                      bit [255:0] ring, bit [15:0] fresh, regs_t r);
     step_t o;
     path_t n;
-    int hw_pre, delta, ack_hi, adv, h_old, reorder_depth, t, hw_next;
+    int hw_pre, delta, ack_hi, adv, h_old, reorder_depth, t, hw_next, rise;
     bit [15:0] acked, fresh_mask, rm, sample, sample_last, sample_min;
     bit have_sample, overrun;
     o = '0;
@@ -255,10 +256,13 @@ package ldr_ref_pkg;
       end
     end
 
-    // 5 reordering
+    // 5 reordering, without the offsets whose ring slot the ACK reports with ECN echo
     reorder_depth = 0;
     h_old = top_bit(p.recv);
     for (int k = 0; k < 16; k++) begin
+      int lane;
+      lane = (k - delta) & 15;
+      if (a.sack[lane] && a.ecn[lane]) continue;
       if (fresh_mask[k] && !p.repl[k] && k < h_old && h_old - k > reorder_depth) reorder_depth = h_old - k;
     end
 
@@ -298,10 +302,12 @@ package ldr_ref_pkg;
     end
     if (reorder_depth > 0) n.reorder = 4'(reorder_depth);
 
-    // 8 threshold
+    // 8 threshold, with the rising step halved on a path marked above ECN_LIMIT
     t = int'(p.thr[5:2]);
+    rise = int'(r.thr_step);
+    if (p.ecn_frac > r.ecn_limit) rise = rise >> 1;
     if (reorder_depth > t) begin
-      n.thr = thr_clamp(int'(p.thr) + int'(r.thr_step), r);
+      n.thr = thr_clamp(int'(p.thr) + rise, r);
     end else if (fresh_mask != 0) begin
       int lowered;
       lowered = int'(p.thr) - int'(r.thr_decay);
@@ -473,6 +479,7 @@ package ldr_ref_pkg;
     bit resimulated;                   // a drop changed the predictions
     int kind_count[4];
     int thr_raises;
+    int halved_raises;                 // raises on a path marked above ECN_LIMIT
     int scrub_matches;                 // requests formed by scrub events, seen at the output
     bit last_from_scrub;
     int scrub_replays;
@@ -601,6 +608,8 @@ package ldr_ref_pkg;
       if (e.outstanding >= DROP_MIN_OUTSTANDING && !was_unset) drop_count.count(cycle, 0);
       st[e.path] = o.next;
       if (e.is_ack && !was_unset && !o.next.unset && o.next.thr > e.pre.thr && o.next.reorder != 0) thr_raises++;
+      if (e.is_ack && !was_unset && !o.next.unset && o.next.thr > e.pre.thr && e.pre.ecn_frac > e.regs.ecn_limit)
+        halved_raises++;
       if (was_unset && !o.next.unset) reopens++;
       if (o.next.unset && !was_unset && taint[e.path]) clear_taint(e.path, cycle);
       if (o.has_req && !taint[e.path]) begin
diff --git a/tb/ldr_slice_lanes_tb.sv b/tb/ldr_slice_lanes_tb.sv
index 0cb9275..acb8d46 100644
--- a/tb/ldr_slice_lanes_tb.sv
+++ b/tb/ldr_slice_lanes_tb.sv
@@ -157,9 +157,50 @@ module ldr_slice_lanes_tb #(
     do @(posedge reg_clk); while (reg_ack !== 1'b0);
   endtask
 
+  task automatic reg_write_word(input bit [12:0] addr, input bit [31:0] data);
+    @(posedge reg_clk);
+    reg_req <= 1'b1;
+    reg_write <= 1'b1;
+    reg_addr <= addr;
+    reg_wdata <= data;
+    do @(posedge reg_clk); while (reg_ack !== 1'b1);
+    reg_req <= 1'b0;
+    reg_write <= 1'b0;
+    do @(posedge reg_clk); while (reg_ack !== 1'b0);
+  endtask
+
+  // SETTINGS UNDER TRAFFIC
+  // ACKs are held off from before the writes until well after them, so that no ACK in the
+  // pipeline can see either value, and the model takes the new settings in that gap.
+  task automatic write_settings(input int indices[$], input int values[$]);
+    bit [31:0] value;
+    int ack_pct;
+    ack_pct = transport.ack_pct;
+    transport.ack_pct = 0;
+    repeat (40) @(negedge clk);
+    foreach (indices[i]) begin
+      reg_write_word(13'(indices[i]), 32'(values[i]));
+      reg_read(13'(indices[i]), value);
+      if (value != 32'(values[i])) fail($sformatf("register %0h reads %h after a write of %h", indices[i], value, values[i]));
+    end
+    repeat (40) @(negedge clk);
+    foreach (indices[i]) begin
+      case (indices[i])
+        2: model.regs.ecn_gain = 3'(values[i]);
+        5: model.regs.thr_init = 6'(values[i]);
+        7: model.regs.thr_decay = 6'(values[i]);
+        'hA: model.regs.ecn_limit = 8'(values[i]);
+        default: fail($sformatf("bench: register %0h is not modelled here", indices[i]));
+      endcase
+    end
+    transport.ack_pct = ack_pct;
+  endtask
+
   task automatic finish_run();
     $display("lanes %0d: %0d ACKs, %0d requests, %0d predicted, %0d drops, latency up to %0d",
              LANES, acks_taken, requests_seen, model.requests_predicted, model.drops_resolved, max_latency);
+    $display("lanes %0d: threshold raises %0d, with the halved step %0d", LANES, model.thr_raises,
+             model.halved_raises);
     if (bench_errors != 0) $display("BENCH FAIL: %0d errors", bench_errors);
     else $display("BENCH PASS");
     $finish;
@@ -194,6 +235,8 @@ module ldr_slice_lanes_tb #(
     #(20 * period_ns);
     reg_rst_n = 1'b1;
     repeat (200) @(negedge clk);
+    reg_read(13'hA, value);
+    if (value != 32'hFF) fail($sformatf("ECN_LIMIT reads %h after reset, expected ff", value));
 
     // Full-rate ACKs, then a mix with idle cycles for scrubs
     transport.rtt_min = 20;
@@ -210,6 +253,24 @@ module ldr_slice_lanes_tb #(
     transport.replay_loss_ppm = 200000;
     repeat (6000) @(negedge clk);
 
+    // Marked traffic on new paths that open at a high threshold and decay fast, so that late
+    // packets raise it. First every marked path is above ECN_LIMIT, then only some are.
+    transport.rtt_min = 30;
+    transport.rtt_max = 80;
+    transport.jitter = 100;
+    transport.record_pct = 70;
+    transport.ack_pct = 60;
+    transport.loss_ppm = 20000;
+    transport.replay_loss_ppm = 0;
+    transport.ecn_pct = 50;
+    write_settings('{5, 7, 2, 'hA}, '{'h20, 4, 1, 0});
+    transport.use_paths(64, 8, 3);
+    repeat (4000) @(negedge clk);
+    write_settings('{2, 'hA}, '{3, 100});
+    transport.use_paths(128, 8, 3);
+    repeat (4000) @(negedge clk);
+    if (model.halved_raises == 0) fail("no threshold raise with the halved step");
+
     // Drain, then the counters
     transport.record_pct = 0;
     transport.loss_ppm = 0;
diff --git a/tb/ldr_tb.sv b/tb/ldr_tb.sv
index 805fc8d..3bd6f2d 100644
--- a/tb/ldr_tb.sv
+++ b/tb/ldr_tb.sv
@@ -98,6 +98,7 @@ module ldr_tb;
   bit [3:0] ready_at_fall = '0;        // ports ready when rst_n fell
   bit online_at_fall = 0;
   bit scan_reset = 0;                  // the last rst_n pulse came in scan mode
+  int ready_delay[4];                  // edges from the rise of rst_n to each port's ready outputs
 
   // SCHEDULER
   int sched_cap = 64;
@@ -180,6 +181,7 @@ module ldr_tb;
   int marker_replays[4];
   int reg_reads = 0;
   int reg_writes = 0;
+  bit [15:0] last_replay[4][256];      // bitmap of the latest replay of each path
   bit print_latency = 0;
 
   // HELPERS
@@ -205,6 +207,7 @@ module ldr_tb;
       7: n.thr_decay = v[5:0];
       8: n.probe_margin = v[3:0];
       9: n.replay_timeout = v[15:0];
+      10: n.ecn_limit = v[7:0];
       default: ;
     endcase
     return n;
@@ -222,6 +225,7 @@ module ldr_tb;
       7: return 32'(r.thr_decay);
       8: return 32'(r.probe_margin);
       9: return 32'(r.replay_timeout);
+      10: return 32'(r.ecn_limit);
       default: return 32'd0;
     endcase
   endfunction
@@ -454,6 +458,7 @@ module ldr_tb;
     end
     if (port == replay_count_port && r.path == replay_count_path && kind == REQ_REPLAY) replay_count++;
     if (r.path == marker_path && kind == REQ_REPLAY) marker_replays[port]++;
+    if (kind == REQ_REPLAY) last_replay[port][r.path] = bitmap;
     last_out_port = port;
     transport[port].replay_request(r);
   endfunction
@@ -506,6 +511,7 @@ module ldr_tb;
           if (srdy[p] && ardy[p]) begin
             wait_ready[p] = 0;
             first_access_seen[p] = sval[p] && aval[p];
+            ready_delay[p] = edge_no - rst_rise_edge;
           end else if (edge_no == rst_rise_edge + 141) begin
             fail($sformatf("edge %0d: port %0d not ready 140 cycles after rst_n rose", edge_no, p));
           end
@@ -663,7 +669,7 @@ module ldr_tb;
     sel = addr[15:13];
     if (sel < 4) begin
       idx = addr[12:0];
-      if (idx <= 9) begin
+      if (idx <= 'hA) begin
         if (sh_unresolved[sel] && idx != sh_idx[sel])
           fail($sformatf("bench: register %0h of slice %0d written before %0h was read back", idx, sel, sh_idx[sel]));
         sh_alt[sel] = regs_set(sh_val[sel], idx, data);
@@ -702,7 +708,7 @@ module ldr_tb;
     sel = addr[15:13];
     if (sel < 4) begin
       idx = addr[12:0];
-      if (idx <= 9) begin
+      if (idx <= 'hA) begin
         if (!sh_unresolved[sel]) sh_win_end[sel] = ack_edge + 16;
       end else if (idx >= 'h10 && idx <= 'h12) begin
         counter_of(sel, idx).clear_end(ack_edge);
@@ -735,7 +741,7 @@ module ldr_tb;
   function automatic void write_abandoned(bit [15:0] addr, bit [31:0] data);
     int sel, idx;
     sel = addr[15:13];
-    if (sel < 4 && addr[12:0] <= 9) begin
+    if (sel < 4 && addr[12:0] <= 'hA) begin
       sh_unresolved[sel] = 1;
     end else if (sel == 4 && addr[12:0] == 0) begin
       bank_unresolved = 1;
@@ -758,7 +764,7 @@ module ldr_tb;
     end
     if (sel < 4) begin
       idx = addr[12:0];
-      if (idx <= 9) begin
+      if (idx <= 'hA) begin
         bit [31:0] now_value, other_value;
         now_value = regs_get(sh_val[sel], idx);
         other_value = regs_get(sh_alt[sel], idx);
@@ -930,7 +936,7 @@ module ldr_tb;
   endtask
 
   function automatic bit model_affecting(bit [15:0] addr);
-    if (addr[15:13] < 4) return addr[12:0] <= 9 || (addr[12:0] >= 'h10 && addr[12:0] <= 'h12);
+    if (addr[15:13] < 4) return addr[12:0] <= 'hA || (addr[12:0] >= 'h10 && addr[12:0] <= 'h12);
     return addr[15:13] == 4 && addr[12:8] == 0 && (addr[7:0] == 0 || addr[7:0] == 4);
   endfunction
 
@@ -940,7 +946,7 @@ module ldr_tb;
     bit done;
     int req_edge, ack_edge;
     if (model_affecting(addr)) begin
-      if (addr[15:13] < 4 && addr[12:0] <= 9)
+      if (addr[15:13] < 4 && addr[12:0] <= 'hA)
         while (sh_win_end[addr[15:13]] >= 0 && !sh_unresolved[addr[15:13]]) @(posedge reg_clk);
       write_announce(addr, data);
       repeat (lead) @(posedge reg_clk);
@@ -1838,8 +1844,8 @@ module ldr_tb;
     // Configuration under traffic: each field, bits above its width, then the value back
     for (int p = 0; p < 4; p++) traffic(p, 0, 16, 1, 80, 70, 20000, 30, 80, 10);
     for (int s = 0; s < 4; s++) begin
-      for (int idx = 0; idx <= 9; idx++) begin
-        if (s != 0 && idx != s + 2 && idx != 9) continue;
+      for (int idx = 0; idx <= 'hA; idx++) begin
+        if (s != 0 && idx != s + 2 && idx < 9) continue;
         reg_rd(slice_reg(s, idx), keep);
         reg_wr_rd(slice_reg(s, idx), rng.next());
         reg_wr_rd(slice_reg(s, idx), keep);
@@ -1969,6 +1975,7 @@ module ldr_tb;
   task automatic run_reset_main();
     int paths[$];
     int first_access;
+    int functional_delay[4];
     bit [31:0] value;
     bit [31:0] written;
     start_up(0);
@@ -1981,6 +1988,7 @@ module ldr_tb;
       transport[p].clock_on = 1;
     end
     first_access = 0;
+    for (int p = 0; p < 4; p++) functional_delay[p] = INF;
     for (int i = 0; i < 4; i++) begin
       wait_cycles(1200);
       for (int p = 0; p < 4; p++) begin
@@ -2008,6 +2016,7 @@ module ldr_tb;
       end
       wait_ready_up();
       for (int p = 0; p < 4; p++) begin
+        if (ready_delay[p] < functional_delay[p]) functional_delay[p] = ready_delay[p];
         if (first_access_seen[p]) first_access++;
         transport[p].record_pct = 90;
         transport[p].ack_pct = 80;
@@ -2033,11 +2042,19 @@ module ldr_tb;
     decoy_reset();
     read_reset_sweep(10, 30, 1);
 
-    // Scan mode hands rst_n straight to the logic
+    // Scan mode hands rst_n straight to the logic. Its release then skips the synchronizer, so the
+    // sweep starts and ends at least two edges earlier than in functional use.
     scan_mode = 1'b1;
     wait_cycles(20);
     main_reset(8, rng.range(50, 950) / 1000.0);
     wait_ready_up();
+    for (int p = 0; p < 4; p++) begin
+      $display("port %0d: ready %0d edges after rst_n rose in functional use, %0d in scan mode", p,
+               functional_delay[p], ready_delay[p]);
+      if (ready_delay[p] > functional_delay[p] - 2)
+        fail($sformatf("port %0d: ready %0d edges after rst_n rose in scan mode, %0d in functional use", p,
+                       ready_delay[p], functional_delay[p]));
+    end
     read_reset_sweep(12, 30, 3);
     for (int p = 0; p < 4; p++) begin
       traffic(p, 16 * p, 16, 1, 90, 80, 20000, 30, 80, 10);
@@ -2120,7 +2137,7 @@ module ldr_tb;
 
     // A request left from the random start must not have landed as a write
     for (int s = 0; s < 4; s++)
-      for (int idx = 0; idx <= 9; idx++) reg_rd(slice_reg(s, idx), value);
+      for (int idx = 0; idx <= 'hA; idx++) reg_rd(slice_reg(s, idx), value);
     for (int idx = 0; idx <= 6; idx++) reg_rd(top_reg(idx), value);
     for (int p = 0; p < 4; p++) begin
       traffic(p, 8 * p, 16, 1, 80, 70, 20000, 30, 80, 10);
@@ -2172,7 +2189,7 @@ module ldr_tb;
   task automatic random_config(int s);
     int idx;
     bit [31:0] data;
-    idx = rng.range(0, 9);
+    idx = rng.range(0, 10);
     case (idx)
       0, 1, 2: data = 32'(rng.range(0, 7));
       3: data = 32'(rng.range(0, 16));
@@ -2181,7 +2198,8 @@ module ldr_tb;
       6: data = 32'(rng.range(0, 16));
       7: data = 32'(rng.range(0, 4));
       8: data = 32'(rng.range(0, 4));
-      default: data = 32'(rng.range(128, 8192));
+      9: data = 32'(rng.range(128, 8192));
+      default: data = 32'(rng.range(0, 255));
     endcase
     reg_wr_rd(slice_reg(s, idx), data);
   endtask
@@ -2237,6 +2255,377 @@ module ldr_tb;
     check_counters();
   endtask
 
+  // ECN CASES
+  // Offset 3 arrives first and offsets 0 and 1 late, which raises the threshold from 2.75 unless
+  // the late ACK's ECN marks or the halved step prevent it. An ACK of offset 8 then leaves holes of
+  // depth 6, 4, 3, 2 and 1 above base + 2, and its replay shows the threshold: bitmap 0x1 at
+  // 4.x, 0x5 at 3.x, 0xD at 2.x.
+  task automatic ecn_case(int p, int path, int first_delta, bit [15:0] first_sack, bit [15:0] first_ecn,
+                          int late_delta, bit [15:0] late_sack, bit [15:0] late_ecn, bit [15:0] expected,
+                          int late_gap = 3, bit [15:0] other = 16'h0);
+    bit [23:0] base;
+    int t;
+    open_path(p, path, base, path % 16);
+    t = clear_of_scrub(p, path, edge_no + 2, 24 + late_gap);
+    for (int i = 0; i < 10; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
+    t += 12;
+    last_replay[p][path] = '0;
+    script_ack(p, t, path, base + 24'(first_delta), first_sack, first_ecn, stamp(p, t));
+    t += late_gap;
+    script_ack(p, t, path, base + 24'(late_delta), late_sack, late_ecn, stamp(p, t));
+    script_ack(p, t + 3, path, base + 24'd2, 16'h0040, 16'h0, stamp(p, t + 3));
+    script_ack(p, t + 6, path, base + 24'd18, 16'h0, 16'h0, stamp(p, t + 6));
+    wait_scripts(p, 30);
+    if (last_replay[p][path] != expected && (other == 0 || last_replay[p][path] != other))
+      fail($sformatf("port %0d path %0d: replay bitmap %h after the late ACK, expected %h%s", p, path,
+                     last_replay[p][path], expected, (other == 0) ? "" : $sformatf(" or %h", other)));
+  endtask
+
+  task automatic ecn_setting(int idx, bit [31:0] value);
+    for (int s = 0; s < 4; s++) reg_wr_rd(slice_reg(s, idx), value);
+    wait_cycles(30);
+  endtask
+
+  // ECN PHASES
+  // Every phase after the first starts from a main reset, so that its settings and paths start at
+  // their reset values. +phase=NAME runs one phase alone.
+  string phase_only = "";
+  int phases_run = 0;
+  int phase_exact;
+  int phase_loose;
+  int phase_errors;
+
+  function automatic bit phase_on(string name);
+    return phase_only == "" || phase_only == name;
+  endfunction
+
+  task automatic ecn_phase(string name);
+    if (phases_run != 0) begin
+      main_reset(8, rng.range(50, 950) / 1000.0);
+      wait_ready_up();
+    end
+    phases_run++;
+    phase_exact = out_exact;
+    phase_loose = out_loose;
+    phase_errors = bench_errors;
+    $display("phase %s from edge %0d", name, edge_no);
+  endtask
+
+  // Directed phases are checked exactly: no path may be left to the loose check
+  task automatic ecn_exact_check(string name);
+    drain(2000);
+    check_counters();
+    if (out_loose != phase_loose) fail($sformatf("%s phase accepted %0d requests loosely", name, out_loose - phase_loose));
+    if (out_exact == phase_exact) fail($sformatf("%s phase checked no request", name));
+    $display("phase %s: %0d requests checked exactly, %0d errors", name, out_exact - phase_exact,
+             bench_errors - phase_errors);
+  endtask
+
+  // PHASE: ECN MARKS IN THE REORDERING DEPTH
+  task automatic lanes_cases(int p, int path, int gap);
+    // The marked lane of offset 0 is left out, and offset 1 alone gives depth 2
+    ecn_case(p, path + 0, 0, 16'h0008, 16'h0, 0, 16'h0003, 16'h0001, 16'h000D, gap);
+    // The same lanes seen from an ACK two below the base
+    ecn_case(p, path + 1, 0, 16'h0008, 16'h0, -2, 16'h000C, 16'h0004, 16'h000D, gap);
+    // From one above, offset 0 is acknowledged by base_psn and its bit 15 is clear, so it counts
+    ecn_case(p, path + 2, 0, 16'h0008, 16'h0, 1, 16'h0001, 16'h0001, 16'h0001, gap);
+    // With bits 15 set in sack and ecn, offset 0 shares the ring slot of the mark and is left out
+    ecn_case(p, path + 3, 0, 16'h0008, 16'h0, 1, 16'h8001, 16'h8001, 16'h000D, gap);
+    // A mark on the shallower lane leaves the raise
+    ecn_case(p, path + 4, 0, 16'h0008, 16'h0, 0, 16'h0003, 16'h0002, 16'h0001, gap);
+    // ECN echo without the sack bit is no mark
+    ecn_case(p, path + 5, 0, 16'h0008, 16'h0, 0, 16'h0003, 16'hFFFC, 16'h0001, gap);
+    // Marks on every lane of an ACK one below: offsets 0 and 1 from bits 1 and 2
+    ecn_case(p, path + 6, 0, 16'h0008, 16'h0, -1, 16'h0006, 16'hFFFF, 16'h000D, gap);
+  endtask
+
+  task automatic ecn_lanes();
+    ecn_phase("lanes");
+    transport_quiet();
+    for (int p = 0; p < 4; p++) lanes_cases(p, 16 * p, 3);
+    ecn_exact_check("lanes");
+  endtask
+
+  // PHASE: ECN FRACTION AGAINST ECN_LIMIT
+  // With ECN_GAIN at 0 the first ACK sets ecn_frac to its own fraction F, from d marked or unmarked
+  // bits below the base and the bit of offset 3. The late ACK of the cases at and below the limit
+  // carries a fraction of 219, which must not count, since step 8 uses ecn_frac before the ACK.
+  int limit_olds[4] = '{1, 2, 3, 12};
+  int limit_marks[4] = '{1, 1, 3, 1};
+
+  // ECN_LIMIT of port p at rel below its fraction
+  task automatic limit_setting(int p, int rel);
+    reg_wr_rd(slice_reg(p, 'hA), 32'(256 * limit_marks[p] / (limit_olds[p] + 1) - rel));
+    wait_cycles(30);
+  endtask
+
+  task automatic limit_case(int p, int path, int rel, int gap);
+    int d;
+    bit [15:0] first_sack, first_ecn;
+    d = limit_olds[p];
+    first_sack = 16'((32'h1 << d) - 1) | 16'(32'h8 << d);
+    first_ecn = 16'((32'h1 << limit_marks[p]) - 1);
+    if (rel < 1)
+      ecn_case(p, path, -d, first_sack, first_ecn, -12, 16'h3FFF, 16'h0FFF, 16'h0001, gap);
+    else
+      ecn_case(p, path, -d, first_sack, first_ecn, 0, 16'h0003, 16'h0, 16'h0005, gap);
+  endtask
+
+  task automatic ecn_limit();
+    ecn_phase("limit");
+    transport_quiet();
+    ecn_setting(2, 32'd0);
+    for (int p = 0; p < 4; p++) begin
+      for (int rel = -1; rel <= 1; rel++) begin
+        limit_setting(p, rel);
+        limit_case(p, 100 + 4 * p + rel + 1, rel, 3);
+      end
+    end
+    ecn_exact_check("limit");
+  endtask
+
+  // PHASE: ECN_LIMIT AT 0 AND 255, AND THE ROUNDING OF THE HALVED STEP
+  task automatic ecn_ends();
+    ecn_phase("ends");
+    transport_quiet();
+    ecn_setting('hA, 32'd0);
+    for (int p = 0; p < 4; p++) begin
+      // No mark: the full step even at a limit of 0
+      ecn_case(p, 140 + p, 0, 16'h0008, 16'hFFF0, 0, 16'h0003, 16'h0, 16'h0001);
+      // One mark in 13 with ECN_GAIN 4 gives a fraction of 1
+      ecn_case(p, 144 + p, -12, 16'h8FFF, 16'h0001, 0, 16'h0003, 16'h0, 16'h0005);
+    end
+    ecn_setting(2, 32'd0);
+    for (int p = 0; p < 4; p++) ecn_case(p, 148 + p, -3, 16'h0047, 16'h0047, 0, 16'h0003, 16'h0, 16'h0005);
+    ecn_setting('hA, 32'd255);
+    for (int p = 0; p < 4; p++) ecn_case(p, 152 + p, -3, 16'h0047, 16'h0047, 0, 16'h0003, 16'h0, 16'h0001);
+
+    // A step of 1 halves to 0, which holds the threshold at 2.75 where the full step gives 3.0
+    ecn_setting(6, 32'd1);
+    for (int p = 0; p < 4; p++) ecn_case(p, 156 + p, -3, 16'h0047, 16'h0047, 0, 16'h0003, 16'h0, 16'h0005);
+    ecn_setting('hA, 32'd0);
+    for (int p = 0; p < 4; p++) ecn_case(p, 160 + p, -3, 16'h0047, 16'h0047, 0, 16'h0003, 16'h0, 16'h000D);
+
+    // A step of 7 halves to 3, from 2.0 to 2.75, where 4 would reach 3.0
+    ecn_setting(5, 32'd13);
+    ecn_setting(7, 32'd5);
+    ecn_setting(6, 32'd7);
+    for (int p = 0; p < 4; p++) ecn_case(p, 164 + p, -3, 16'h0047, 16'h0047, 0, 16'h0003, 16'h0, 16'h000D);
+    ecn_setting('hA, 32'd255);
+    for (int p = 0; p < 4; p++) ecn_case(p, 168 + p, -3, 16'h0047, 16'h0047, 0, 16'h0003, 16'h0, 16'h0005);
+    ecn_exact_check("ends");
+  endtask
+
+  // PHASE: HALVED RISE AGAINST THE CLAMP BOUNDS
+  // THR_DECAY is 5 and ECN_LIMIT 0. A marked ACK of offset 12 decays the threshold from THR_INIT without
+  // losing the hole at offset 0, whose depth is 12, and a late ACK of offsets 0 and 1 raises it by the
+  // halved step of 1.0 against the ceiling of 12.0 at the reset settings. The next ACK, of offset 12
+  // above base + 2, decays it again, and a copy of that ACK then replays the holes deeper than the
+  // threshold: 0x3 at 2.x, 0x1 at 3.x. One case is clamped from 11.25 to 12.0, where the sum is 12.25,
+  // and the other rises unclamped from 10.75 to 11.75.
+  task automatic ceiling_case(int p, int path, bit [15:0] expected);
+    bit [23:0] base;
+    int t;
+    open_path(p, path, base, path % 16);
+    t = clear_of_scrub(p, path, edge_no + 2, 40);
+    for (int i = 0; i < 16; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
+    t += 18;
+    last_replay[p][path] = '0;
+    script_ack(p, t, path, base, 16'h1000, 16'h1000, stamp(p, t));
+    script_ack(p, t + 3, path, base, 16'h0003, 16'h0, stamp(p, t + 3));
+    script_ack(p, t + 6, path, base + 24'd2, 16'h1000, 16'h0, stamp(p, t + 6));
+    script_ack(p, t + 9, path, base + 24'd2, 16'h1000, 16'h0, stamp(p, t + 9));
+    script_ack(p, t + 12, path, base + 24'd18, 16'h0, 16'h0, stamp(p, t + 12));
+    wait_scripts(p, 30);
+    if (last_replay[p][path] != expected)
+      fail($sformatf("port %0d path %0d: replay bitmap %h after a halved rise near THR_MAX, expected %h", p, path,
+                     last_replay[p][path], expected));
+  endtask
+
+  // THR_MIN is raised between the first ACK and the late one of an ecn_case, so that the halved rise
+  // from 2.75 is lifted to the new floor: 4.0 gives bitmap 0x1, and 3.75 unclamped would give 0x5.
+  task automatic floor_case(int p, int path, bit [31:0] floor, bit [15:0] expected);
+    bit [23:0] base;
+    int t;
+    open_path(p, path, base, path % 16);
+    t = clear_of_scrub(p, path, edge_no + 2, 200);
+    for (int i = 0; i < 10; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
+    t += 12;
+    last_replay[p][path] = '0;
+    script_ack(p, t, path, base - 24'd1, 16'h0011, 16'h0001, stamp(p, t));
+    wait_scripts(p, 2);
+    reg_wr(slice_reg(p, 3), floor);
+    wait_cycles(30);
+    t = edge_no + 2;
+    script_ack(p, t, path, base, 16'h0003, 16'h0, stamp(p, t));
+    script_ack(p, t + 3, path, base + 24'd2, 16'h0040, 16'h0, stamp(p, t + 3));
+    script_ack(p, t + 6, path, base + 24'd18, 16'h0, 16'h0, stamp(p, t + 6));
+    wait_scripts(p, 30);
+    if (last_replay[p][path] != expected)
+      fail($sformatf("port %0d path %0d: replay bitmap %h after a halved rise below THR_MIN %0d, expected %h", p,
+                     path, last_replay[p][path], floor, expected));
+    reg_wr_rd(slice_reg(p, 3), 32'h08);
+    wait_cycles(30);
+  endtask
+
+  task automatic ecn_bounds();
+    ecn_phase("bounds");
+    transport_quiet();
+    ecn_setting('hA, 32'd0);
+    ecn_setting(7, 32'd5);
+    ecn_setting(5, 32'd50);
+    for (int p = 0; p < 4; p++) ceiling_case(p, 16 * p, 16'h0003);
+    ecn_setting(5, 32'd48);
+    for (int p = 0; p < 4; p++) ceiling_case(p, 16 * p + 1, 16'h0002);
+    ecn_setting(7, 32'd1);
+    ecn_setting(5, 32'h0C);
+    for (int p = 0; p < 4; p++) floor_case(p, 16 * p + 2, 32'd16, 16'h0001);
+    ecn_exact_check("bounds");
+  endtask
+
+  // PHASE: ECN_LIMIT WRITTEN UNDER TRAFFIC
+  // A late ACK placed 0 to 60 cycles after a write of ECN_LIMIT starts may see either value until the
+  // bench's window closes, and must see the new one after it.
+  task automatic ecn_write_case(int p, int path, int delay, inout string seen);
+    bit [23:0] base;
+    int t;
+    open_path(p, path, base, path % 16);
+    t = clear_of_scrub(p, path, edge_no + 2, 160);
+    for (int i = 0; i < 10; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
+    t += 12;
+    last_replay[p][path] = '0;
+    script_ack(p, t, path, base - 24'd1, 16'h0011, 16'h0001, stamp(p, t));
+    while (edge_no < t + 2) wait_cycles(1);
+    fork
+      reg_wr(slice_reg(p, 'hA), 32'd0);
+      begin
+        wait (reg_req === 1'b1);
+        wait_cycles(delay);
+        t = edge_no + 2;
+        script_ack(p, t, path, base, 16'h0003, 16'h0, stamp(p, t));
+        script_ack(p, t + 3, path, base + 24'd2, 16'h0040, 16'h0, stamp(p, t + 3));
+        script_ack(p, t + 6, path, base + 24'd18, 16'h0, 16'h0, stamp(p, t + 6));
+        wait_scripts(p, 30);
+      end
+    join
+    if (last_replay[p][path] != 16'h0001 && last_replay[p][path] != 16'h0005)
+      fail($sformatf("port %0d path %0d: replay bitmap %h after a late ACK near an ECN_LIMIT write, expected 1 or 5",
+                     p, path, last_replay[p][path]));
+    seen = {seen, (last_replay[p][path] == 16'h0005) ? "n" : "o"};
+    reg_wr_rd(slice_reg(p, 'hA), 32'd255);
+    wait_cycles(30);
+  endtask
+
+  task automatic ecn_write();
+    bit [31:0] value;
+    bit traffic_done;
+    int raises, halved;
+    ecn_phase("write");
+    raises = 0;
+    halved = 0;
+    for (int p = 0; p < 4; p++) begin
+      raises -= slice_model[p].thr_raises;
+      halved -= slice_model[p].halved_raises;
+    end
+
+    // Marked traffic with reordering, and limits moved around the fractions it gives. A hole at the
+    // depth of the threshold is not lost, and a decay of a whole packet lets it raise the threshold
+    // when it arrives.
+    for (int s = 0; s < 4; s++) begin
+      reg_wr(slice_reg(s, 5), 32'h20);
+      reg_wr(slice_reg(s, 7), 32'h4);
+    end
+    for (int p = 0; p < 4; p++) begin
+      traffic(p, 32 * p, 8, 3, 70, 60, 20000, 30, 80, 100);
+      transport[p].ecn_pct = 30 + 15 * p;
+      transport[p].outside_ppm = 10000;
+      transport[p].clock_on = 1;
+    end
+    traffic_done = 0;
+    fork
+      begin
+        wait_cycles(8000);
+        traffic_done = 1;
+      end
+      while (!traffic_done) begin
+        int s;
+        s = rng.range(0, 3);
+        case (rng.range(0, 3))
+          0: reg_wr_rd(slice_reg(s, 'hA), 32'd0);
+          1: reg_wr_rd(slice_reg(s, 'hA), 32'd255);
+          default: reg_wr_rd(slice_reg(s, 'hA), 32'(rng.range(40, 160)));
+        endcase
+        wait_cycles(rng.range(0, 150));
+      end
+    join
+    drain(20000);
+    check_counters();
+    for (int p = 0; p < 4; p++) begin
+      raises += slice_model[p].thr_raises;
+      halved += slice_model[p].halved_raises;
+    end
+    $display("threshold raises %0d, with the halved step %0d", raises, halved);
+    if (halved == 0) fail("write phase saw no raise with the halved step");
+
+    // Late ACKs around the write, with a fraction of 128 against 255 before and 0 after
+    transport_quiet();
+    for (int p = 0; p < 4; p++) transport[p].outside_ppm = 0;
+    ecn_setting(2, 32'd0);
+    ecn_setting(5, 32'h0C);
+    ecn_setting(7, 32'h1);
+    ecn_setting('hA, 32'd255);
+    for (int p = 0; p < 4; p++) begin
+      string seen;
+      seen = "";
+      for (int delay = 0; delay <= 60; delay += 4) ecn_write_case(p, 180 + delay / 4, delay, seen);
+      $display("port %0d: late ACKs 0 to 60 cycles into the write saw the old (o) or new (n) limit: %s", p, seen);
+    end
+    for (int p = 0; p < 4; p++) begin
+      reg_wr_rd(slice_reg(p, 'hA), 32'd0);
+      wait_cycles(30);
+      ecn_case(p, 200, -1, 16'h0011, 16'h0001, 0, 16'h0003, 16'h0, 16'h0005);
+    end
+    drain(2000);
+    check_counters();
+    $display("phase write: %0d errors", bench_errors - phase_errors);
+  endtask
+
+  // PHASE: LANES AND LIMIT CASES AT OTHER DISTANCES
+  // The other phases place the late ACK 3 cycles after the first. Here it follows by 1, 2, 4 and 5
+  // cycles, so that it takes the first ACK's result from the late bypass in A4 (1), from the early
+  // state bypass (2 to 4) and from the state macro (5). The paths of one distance are 64 above
+  // those of the one before, the lanes cases from 16 * p and the limit cases from 16 * p + 8.
+  task automatic ecn_distances();
+    int gaps[4];
+    ecn_phase("distances");
+    transport_quiet();
+    gaps = '{1, 2, 4, 5};
+    for (int p = 0; p < 4; p++)
+      for (int g = 0; g < 4; g++) lanes_cases(p, 64 * g + 16 * p, gaps[g]);
+
+    ecn_setting(2, 32'd0);
+    for (int p = 0; p < 4; p++) begin
+      for (int rel = -1; rel <= 1; rel++) begin
+        limit_setting(p, rel);
+        for (int g = 0; g < 4; g++) limit_case(p, 64 * g + 16 * p + 8 + rel + 1, rel, gaps[g]);
+      end
+    end
+    ecn_exact_check("distances");
+  endtask
+
+  // RUN: ECN-AWARE THRESHOLD
+  task automatic run_ecn();
+    void'($value$plusargs("phase=%s", phase_only));
+    start_up(0);
+    if (phase_on("lanes")) ecn_lanes();
+    if (phase_on("limit")) ecn_limit();
+    if (phase_on("ends")) ecn_ends();
+    if (phase_on("bounds")) ecn_bounds();
+    if (phase_on("write")) ecn_write();
+    if (phase_on("distances")) ecn_distances();
+    if (phases_run == 0) fail($sformatf("unknown phase %s", phase_only));
+  endtask
+
   // START
   initial begin
     int unsigned watchdog_cycles;
@@ -2308,6 +2697,7 @@ module ldr_tb;
       "reset_reg":  run_reset_reg();
       "reset_both": run_reset_both();
       "random":     run_random();
+      "ecn":        run_ecn();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
   endtask
diff --git a/tests/test_ref_model.py b/tests/test_ref_model.py
index 81359fd..d79b47e 100644
--- a/tests/test_ref_model.py
+++ b/tests/test_ref_model.py
@@ -483,3 +483,167 @@ def test_top_reset_with_credits_outstanding():
     ack = lossy_path(top.slices[0], 5)
     outputs = [top.clock(acks=[ack if edge == 0 else None, None, None, None]) for edge in range(12)]
     assert [output.path for output in outputs if output] == [5]
+
+
+# ECN-AWARE THRESHOLD
+
+ECN_GAIN = 0x002
+THR_MIN = 0x003
+THR_MAX = 0x004
+THR_STEP = 0x006
+THR_DECAY = 0x007
+ECN_LIMIT = 0x00A
+OLD_BITS = 12
+MARKED_LATE = (-12, sack_of(range(14)), sack_of(range(12)))
+
+
+def late_hole_path(settings=(), base=100):
+    """Offset 3 of a fresh path acknowledged alone, which leaves the threshold at 2.75."""
+    block = make_slice()
+    for address, value in settings:
+        block.registers.write(address, value)
+    open_path(block, 0, base)
+    send(block, 0, base, 10, lambda psn: psn)
+    return block
+
+
+def late_ack(block, first, late, base=100):
+    """The first ACK, then a late ACK of offsets 0 and 1, then the threshold after it."""
+    delta, sack, ecn = first
+    block.take_ack(0, base + delta, sack, ecn, 500)
+    delta, sack, ecn = late
+    block.take_ack(0, base + delta, sack, ecn, 510)
+    return block.paths[0].thr
+
+
+def first_ack(olds, marks):
+    """olds bits below the base, marks of them with ECN echo, and the bit of offset 3."""
+    return (-olds, sack_of(range(olds)) | 1 << (olds + 3), sack_of(range(marks)))
+
+
+def test_ecn_limit_resets_to_255_and_keeps_eight_bits():
+    block = make_slice()
+    assert block.registers.read(ECN_LIMIT) == 0xFF
+    block.registers.write(ECN_LIMIT, 0x1234)
+    assert block.registers.read(ECN_LIMIT) == 0x34
+    block.reset()
+    assert block.registers.read(ECN_LIMIT) == 0xFF
+
+
+@pytest.mark.parametrize("late, thr", [
+    ((0, 0x0003, 0x0001), 10),         # marked offset 0 left out, decay from 11
+    ((-2, 0x000C, 0x0004), 10),        # the same lanes from two below the base
+    ((1, 0x0001, 0x0001), 19),         # offset 0 below base_psn, bit 15 clear: it counts
+    ((1, 0x8001, 0x8001), 10),         # bit 15 marked falls on the slot of offset 0
+    ((0, 0x0003, 0x0002), 19),         # the shallower lane marked
+    ((0, 0x0003, 0xFFFC), 19),         # ECN echo without sack
+    ((-1, 0x0006, 0xFFFF), 10),        # every lane marked
+    ((0, 0x0003, 0x0000), 19),
+])
+def test_marked_offsets_take_no_part_in_the_reordering_depth(late, thr):
+    block = late_hole_path()
+    assert late_ack(block, (0, 0x0008, 0), late) == thr
+
+
+def test_marked_packet_still_samples_decays_and_counts_in_the_fraction():
+    block = late_hole_path([(ECN_GAIN, 0)])
+    block.take_ack(0, 100, 0x0008, 0, 500)
+    result = block.take_ack(0, 100, 0x0003, 0x0003, 510)
+    state = block.paths[0]
+    assert result.samples == [510 - 100, 510 - 101]
+    assert state.reorder == 0 and state.thr == 10
+    assert state.ecn_frac == 255
+
+
+@pytest.mark.parametrize("olds, marks", [(1, 1), (2, 1), (3, 3), (12, 1)])
+@pytest.mark.parametrize("offset, thr", [(1, 19), (0, 19), (-1, 15)])
+def test_halved_step_only_above_the_limit(olds, marks, offset, thr):
+    fraction = 256 * marks // (olds + 1)
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, fraction + offset)])
+    late = MARKED_LATE if offset >= 0 else (0, 0x0003, 0)
+    assert late_ack(block, first_ack(olds, marks), late) == thr
+
+
+def test_halved_step_uses_the_fraction_before_the_ack():
+    # at the limit before the late ACK, 219 after it: the full step
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, 128)])
+    assert late_ack(block, first_ack(1, 1), MARKED_LATE) == 19
+    assert block.paths[0].ecn_frac == 219
+
+    # above the limit before, 0 after: the halved step
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, 127)])
+    assert late_ack(block, first_ack(1, 1), (0, 0x0003, 0)) == 15
+    assert block.paths[0].ecn_frac == 0
+
+
+@pytest.mark.parametrize("step, full, halved", [(1, 12, 11), (7, 18, 14), (8, 19, 15), (0, 11, 11)])
+def test_halved_step_rounds_down(step, full, halved):
+    every_mark = (-3, 0x0047, 0x0047)
+    for limit, thr in ((255, full), (0, halved)):
+        block = late_hole_path([(ECN_GAIN, 0), (THR_STEP, step), (ECN_LIMIT, limit)])
+        assert late_ack(block, every_mark, (0, 0x0003, 0)) == thr
+
+
+def test_limit_of_zero_halves_any_nonzero_fraction():
+    # one mark in 13 with ECN_GAIN 4 gives a fraction of 1
+    block = late_hole_path([(ECN_LIMIT, 0)])
+    assert late_ack(block, (-OLD_BITS, 0x8FFF, 0x0001), (0, 0x0003, 0)) == 15
+    block = late_hole_path([(ECN_LIMIT, 0)])
+    assert late_ack(block, (0, 0x0008, 0xFFF0), (0, 0x0003, 0)) == 19
+
+
+def test_limit_of_255_never_halves():
+    block = late_hole_path([(ECN_GAIN, 0)])
+    assert late_ack(block, (-3, 0x0047, 0x0047), (0, 0x0003, 0)) == 19
+    assert block.registers.read(ECN_LIMIT) == 0xFF
+
+
+def test_halved_rise_is_clamped_exactly():
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, 0), (THR_MAX, 13)])
+    assert late_ack(block, first_ack(1, 1), (0, 0x0003, 0)) == 13
+
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, 0)])
+    block.take_ack(0, 99, 0x0011, 0x0001, 500)
+    block.registers.write(THR_MIN, 20)
+    block.take_ack(0, 100, 0x0003, 0, 510)
+    assert block.paths[0].thr == 20
+
+
+def test_halved_step_is_seen_by_the_next_loss_decision():
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, 127)])
+    late_ack(block, first_ack(1, 1), (0, 0x0003, 0))
+    result = block.take_ack(0, 102, 0x0040, 0, 520)
+    assert (result.request.type, result.request.psn, result.request.bitmap) == (REPLAY, 102, 0x5)
+
+    block = late_hole_path([(ECN_GAIN, 0), (ECN_LIMIT, 128)])
+    late_ack(block, first_ack(1, 1), (0, 0x0003, 0))
+    result = block.take_ack(0, 102, 0x0040, 0, 520)
+    assert (result.request.type, result.request.psn, result.request.bitmap) == (REPLAY, 102, 0x1)
+
+
+@pytest.mark.parametrize("init, before, after, first_replay, last_replay", [
+    (50, 45, 48, None, 0x3),           # 11.25 clamped to 12.0, where the sum is 12.25
+    (48, 43, 47, 0x1, 0x2),            # 10.75 to 11.75, unclamped
+])
+def test_halved_rise_against_the_reset_ceiling(init, before, after, first_replay, last_replay):
+    block = late_hole_path([(ECN_LIMIT, 0), (THR_DECAY, 5), (THR_INIT, init)])
+    send(block, 0, 110, 6, lambda psn: psn)
+    block.take_ack(0, 100, 0x1000, 0x1000, 500)
+    assert block.paths[0].thr == before and block.paths[0].repl == 0
+    block.take_ack(0, 100, 0x0003, 0, 510)
+    assert block.paths[0].thr == after
+    first = block.take_ack(0, 102, 0x1000, 0, 520)
+    assert (first.request.bitmap if first.request and first.request.type == REPLAY else None) == first_replay
+    second = block.take_ack(0, 102, 0x1000, 0, 530)
+    assert (second.request.type, second.request.bitmap) == (REPLAY, last_replay)
+
+
+@pytest.mark.parametrize("floor, thr, bitmap", [(16, 16, 0x1), (15, 15, 0x5)])
+def test_halved_rise_lifted_to_a_raised_floor(floor, thr, bitmap):
+    block = late_hole_path([(ECN_LIMIT, 0)])
+    block.take_ack(0, 99, 0x0011, 0x0001, 500)
+    block.registers.write(THR_MIN, floor)
+    block.take_ack(0, 100, 0x0003, 0, 510)
+    assert block.paths[0].thr == thr
+    result = block.take_ack(0, 102, 0x0040, 0, 520)
+    assert (result.request.type, result.request.bitmap) == (REPLAY, bitmap)
