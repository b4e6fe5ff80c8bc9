`timescale 1ns/1ps

module ldr_tb;

  import ldr_ref_pkg::*;
  import ldr_traffic_pkg::*;

  localparam int INF = 32'h7FFF_FFFF;
  localparam int LATENCY = 11;

  // RUN SETTINGS
  real period_ns = 0.952;
  real reg_period_ns = 5.003;
  real reg_phase_ns = 0.0;
  string test_name = "workload";
  int seed = 1;
  int reg_rst_clk_cycles = 4;          // slow_reg_reset pulse, in cycles of the slowed clk

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real clk_period_ns = 0.952;          // period_ns, but for the slow_clock phase

  // DUT PORTS
  logic [3:0]   sr_valid = '0;
  logic [191:0] sr_data = '0;
  logic [3:0]   sr_ready;
  logic [3:0]   ack_valid = '0;
  logic [319:0] ack_data = '0;
  logic [3:0]   ack_ready;
  logic         rq_valid;
  logic [95:0]  rq_data;
  logic         rq_credit = 1'b0;
  logic         rq_online;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic [67:0]  scan_out;

  // A decoy record is offered only while sr_ready is low, and withdrawn as it rises
  bit   [3:0]   decoy_on = '0;
  logic [191:0] decoy_data = '0;
  logic [3:0]   sr_valid_pin;
  logic [191:0] sr_data_pin;

  for (genvar p = 0; p < 4; p++) begin : g_offer
    assign sr_valid_pin[p]          = decoy_on[p] ? (sr_ready[p] !== 1'b1) : sr_valid[p];
    assign sr_data_pin[p*48 +: 48]  = decoy_on[p] ? decoy_data[p*48 +: 48] : sr_data[p*48 +: 48];
  end

  ldr_top dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .sr_valid  (sr_valid_pin),
    .sr_data   (sr_data_pin),
    .sr_ready  (sr_ready),
    .ack_valid (ack_valid),
    .ack_data  (ack_data),
    .ack_ready (ack_ready),
    .rq_valid  (rq_valid),
    .rq_data   (rq_data),
    .rq_credit (rq_credit),
    .rq_online (rq_online),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (scan_mode),
    .scan_in   (68'd0),
    .scan_out  (scan_out)
  );

  // MODELS
  ldr_slice_model slice_model[4];
  ldr_transport transport[4];
  ldr_rand rng;
  int edge_no = 0;
  bit models_ready = 0;

  // RESET TRACKING
  int rst_fall_edge = 0;               // rst_n fell after this edge
  bit rst_low = 1;
  int rst_rise_edge = 0;
  int model_reset_edge = 4;
  bit [3:0] wait_ready = '0;
  bit wait_online = 0;
  bit reg_rst_low = 1;
  bit first_access_seen[4];
  bit [3:0] ready_at_fall = '0;        // ports ready when rst_n fell
  bit online_at_fall = 0;
  bit scan_reset = 0;                  // the last rst_n pulse came in scan mode
  int scan_resets_busy = 0;            // scan-mode resets within 4 edges of a request
  int last_request_edge = 0;

  // SCHEDULER
  int sched_cap = 64;
  int sched_used = 0;
  int sched_unreturned = 0;
  int sched_free_min = 1;
  int sched_free_max = 4;
  bit sched_withhold = 0;
  bit credit_probe = 0;                // hold rq_credit high while rq_online is low
  int sched_free_at[$];
  int top_credits = 0;
  bit online_q = 0;                    // rq_online at the previous edge
  bit credit_drive = 0;
  ldr_counter credit_hist;

  // MERGE ORDER MODEL
  int elig_q[4][$];
  int last_xfer[4];
  int order_q[$];
  bit merge_det = 1;
  int rr_last = -1;
  int last_out_port = -1;
  int merge_checked = 0;
  int idle_output_edges = 0;

  // REGISTER SHADOWS
  regs_t sh_val[4];
  regs_t sh_alt[4];
  int sh_win_end[4];
  bit sh_unresolved[4];
  int sh_idx[4];
  bit [31:0] sh_data[4];
  bit [3:0] sh_busy = '0;               // a write is still in its handshake
  int reg_hold_max = 0;                // reg_req stays up to this many cycles past reg_ack
  bit reg_clear_on_reset = 0;          // an abandoning master also drives its other outputs to 0
  int clear_busy_slice = -1;
  int clear_busy_index = 0;
  bit [3:0] bank_val = '0;
  bit bank_unresolved = 0;
  int bank_win_start[4][$];
  int bank_win_end[4][$];
  bit bank_win_old[4][$];
  bit bank_win_new[4][$];
  bit bank_init[4];
  bit [10:0] tbl_addr = '0;
  bit [31:0] tbl_lo = '0;
  bit [6:0] tbl_hi = '0;
  bit tbl_lo_known = 1;
  bit tbl_hi_known = 1;
  bit [38:0] tbl_val[2048];
  bit tbl_known[2048];
  bit [38:0] tbl_old[2048];
  bit tbl_old_known[2048];
  int tbl_win_start[2048];
  int tbl_win_end[2048];
  bit [38:0] tbl_learn[2048];
  bit tbl_learned[2048];
  int merged_marks[$];                 // every request accepted 20 edges before a mark was merged by it
  bit queue_stable = 0;

  // STATISTICS
  int measure_start = -1;
  int measure_end = -1;
  int sr_count[4];
  int ack_count[4];
  int ack_ready_low[4];
  bit strict_latency = 0;
  int max_latency = 0;
  int min_latency = INF;
  int out_exact = 0;
  int out_loose = 0;
  int out_kind[4];
  int out_scrub_formed = 0;
  int conn_checked = 0;
  int conn_learned = 0;
  int replay_count_port = -1;
  int replay_count_path = -1;
  int replay_count = 0;
  int marker_path = -1;
  int marker_replays[4];
  int reg_reads = 0;
  int reg_writes = 0;
  bit print_latency = 0;

  // HELPERS
  function automatic rec_t rec_of(int p);
    return rec_t'(sr_data[p*48 +: 48]);
  endfunction

  function automatic ack_t ack_of(int p);
    return ack_t'(ack_data[p*80 +: 80]);
  endfunction

  function automatic regs_t regs_set(regs_t r, int idx, bit [31:0] v);
    regs_t n;
    n = r;
    case (idx)
      0: n.srtt_gain = v[2:0];
      1: n.rttvar_gain = v[2:0];
      2: n.ecn_gain = v[2:0];
      3: n.thr_min = v[5:0];
      4: n.thr_max = v[5:0];
      5: n.thr_init = v[5:0];
      6: n.thr_step = v[5:0];
      7: n.thr_decay = v[5:0];
      8: n.probe_margin = v[3:0];
      9: n.replay_timeout = v[15:0];
      default: ;
    endcase
    return n;
  endfunction

  function automatic bit [31:0] regs_get(regs_t r, int idx);
    case (idx)
      0: return 32'(r.srtt_gain);
      1: return 32'(r.rttvar_gain);
      2: return 32'(r.ecn_gain);
      3: return 32'(r.thr_min);
      4: return 32'(r.thr_max);
      5: return 32'(r.thr_init);
      6: return 32'(r.thr_step);
      7: return 32'(r.thr_decay);
      8: return 32'(r.probe_margin);
      9: return 32'(r.replay_timeout);
      default: return 32'd0;
    endcase
  endfunction

  function automatic ldr_counter counter_of(int s, int idx);
    if (idx == 'h10) return slice_model[s].overrun_count;
    if (idx == 'h11) return slice_model[s].outside_count;
    return slice_model[s].drop_count;
  endfunction

  function automatic int outstanding_total();
    int n;
    n = 0;
    for (int p = 0; p < 4; p++) n += slice_model[p].expect_q.size();
    return n;
  endfunction

  function automatic bit loose_any();
    for (int p = 0; p < 4; p++) if (slice_model[p].loose_possible(edge_no)) return 1;
    return 0;
  endfunction

  // BANK AND TABLE CANDIDATES
  function automatic bit [1:0] bank_mask(int p, int from_edge, int to_edge);
    bit [1:0] mask;
    bit value;
    mask = '0;
    value = bank_init[p];
    for (int i = 0; i < bank_win_start[p].size(); i++) begin
      if (bank_win_end[p][i] < from_edge) begin
        value = bank_win_new[p][i];
      end else if (bank_win_start[p][i] <= to_edge) begin
        mask[bank_win_old[p][i]] = 1'b1;
        mask[bank_win_new[p][i]] = 1'b1;
      end
    end
    mask[value] = 1'b1;
    return mask;
  endfunction

  function automatic int merged_by(int event_edge);
    foreach (merged_marks[i]) if (merged_marks[i] - 20 >= event_edge) return merged_marks[i];
    return INF;
  endfunction

  // 0 mismatch, 1 matched a known entry, 2 accepted an unknown entry
  function automatic int conn_fits(int idx, bit [38:0] conn, int out_edge);
    if (!tbl_known[idx]) return 2;
    if (out_edge - 8 > tbl_win_end[idx]) return (conn === tbl_val[idx]) ? 1 : 0;
    if (conn === tbl_val[idx]) return 1;
    if (!tbl_old_known[idx]) return 2;
    return (conn === tbl_old[idx]) ? 1 : 0;
  endfunction

  function automatic void check_conn(int port, int path, bit [38:0] conn, int event_edge, int out_edge);
    bit [1:0] mask;
    int upper;
    int fits;
    int only_bank;
    upper = merged_by(event_edge);
    if (upper > out_edge) upper = out_edge;
    mask = (event_edge < 0) ? 2'b11 : bank_mask(port, event_edge + 7, upper);
    fits = 0;
    only_bank = -1;
    for (int b = 0; b < 2; b++) begin
      int f;
      if (!mask[b]) continue;
      f = conn_fits({b[0], port[1:0], path[7:0]}, conn, out_edge);
      if (f > fits) fits = f;
      only_bank = (only_bank == -1) ? b : 2;
    end
    if (fits == 1) begin
      conn_checked++;
      return;
    end
    if (fits == 0) begin
      fail($sformatf("edge %0d port %0d path %0d: conn %h fits no table entry of the possible banks (mask %b)",
                     out_edge, port, path, conn, mask));
      return;
    end
    if (only_bank == 0 || only_bank == 1) begin
      int idx;
      idx = {only_bank[0], port[1:0], path[7:0]};
      if (tbl_known[idx] || $isunknown(conn)) return;
      if (!tbl_learned[idx]) begin
        tbl_learned[idx] = 1;
        tbl_learn[idx] = conn;
      end else if (tbl_learn[idx] !== conn) begin
        fail($sformatf("edge %0d port %0d path %0d: conn %h differs from %h seen before for table entry %0d",
                       out_edge, port, path, conn, tbl_learn[idx], idx));
      end else begin
        conn_learned++;
      end
    end
  endfunction

  // MERGE ORDER
  function automatic void merge_uncertain();
    merge_det = 0;
    order_q.delete();
    for (int p = 0; p < 4; p++) elig_q[p].delete();
  endfunction

  function automatic void merge_step();
    bit [3:0] ready_ports;
    int picked;
    for (int p = 0; p < 4; p++) begin
      if (slice_model[p].live_pred) begin
        if (merge_det) begin
          int x;
          x = slice_model[p].live_pred_edge + 7;
          if (last_xfer[p] + 1 > x) x = last_xfer[p] + 1;
          last_xfer[p] = x;
          elig_q[p].push_back(x + 1);
        end
        slice_model[p].live_pred = 0;
      end
      if (slice_model[p].resimulated) begin
        slice_model[p].resimulated = 0;
        if (merge_det) merge_uncertain();
      end
    end
    if (merge_det && loose_any()) merge_uncertain();
    if (!merge_det) begin
      if (outstanding_total() == 0 && !loose_any()) begin
        merge_det = 1;
        rr_last = last_out_port;
        for (int p = 0; p < 4; p++) last_xfer[p] = -100;
      end
      return;
    end
    ready_ports = '0;
    for (int p = 0; p < 4; p++) begin
      int backlog;
      backlog = 0;
      for (int i = 0; i < elig_q[p].size(); i++) if (elig_q[p][i] <= edge_no) backlog++;
      if (backlog >= 4) begin
        merge_uncertain();
        return;
      end
      if (backlog != 0) ready_ports[p] = 1'b1;
    end
    if (ready_ports == 0) return;
    picked = -1;
    if (rr_last < 0) begin
      if ($countones(ready_ports) != 1) begin
        merge_uncertain();
        return;
      end
      for (int p = 0; p < 4; p++) if (ready_ports[p]) picked = p;
    end else begin
      for (int i = 1; i <= 4; i++) begin
        int q;
        q = (rr_last + i) % 4;
        if (ready_ports[q]) begin
          picked = q;
          break;
        end
      end
    end
    void'(elig_q[picked].pop_front());
    order_q.push_back(picked);
    rr_last = picked;
    if (order_q.size() >= 400) merge_uncertain();
  endfunction

  // OUTPUT OF ONE REQUEST
  function automatic void take_request(bit [95:0] d);
    req_t r;
    int port, res, event_edge;
    bit [38:0] conn;
    bit [1:0] kind;
    bit [15:0] bitmap;
    bitmap = d[15:0];
    r.bitmap = bitmap;
    r.psn = d[39:16];
    r.path = d[47:40];
    kind = d[49:48];
    r.kind = kind;
    r.srtt_log = d[54:50];
    port = int'(d[56:55]);
    conn = d[95:57];
    if ($isunknown(d[56:0])) begin
      fail($sformatf("edge %0d: request with unknown bits %h", edge_no, d));
      return;
    end
    if (top_credits <= 0) fail($sformatf("edge %0d: request sent while the top holds no credit", edge_no));
    top_credits--;
    sched_used++;
    sched_free_at.push_back(edge_no + rng.range(sched_free_min, sched_free_max));
    out_kind[kind]++;
    if (kind != REQ_REPLAY && kind != REQ_PROBE) fail($sformatf("edge %0d: request type %0d", edge_no, kind));
    if (bitmap == 0) fail($sformatf("edge %0d: request with an empty bitmap", edge_no));
    res = slice_model[port].match(r, edge_no, event_edge);
    if (res == 2) begin
      string head;
      head = "none";
      if (slice_model[port].expect_q.size() != 0) begin
        expect_t x;
        x = slice_model[port].expect_q[0];
        head = $sformatf("type %0d path %0d psn %h bitmap %h srtt_log %0d from edge %0d",
                         x.req.kind, x.req.path, x.req.psn, x.req.bitmap, x.req.srtt_log, x.edge_no);
      end
      fail($sformatf("edge %0d port %0d: request type %0d path %0d psn %h bitmap %h srtt_log %0d, expected %s",
                     edge_no, port, r.kind, r.path, r.psn, r.bitmap, r.srtt_log, head));
    end else if (res == 0) begin
      int latency;
      out_exact++;
      latency = edge_no - event_edge;
      if (latency < LATENCY)
        fail($sformatf("edge %0d port %0d path %0d: latency %0d below %0d", edge_no, port, r.path, latency, LATENCY));
      if (strict_latency && latency != LATENCY)
        fail($sformatf("edge %0d port %0d path %0d: latency %0d without contention, expected %0d",
                       edge_no, port, r.path, latency, LATENCY));
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      if (merge_det) begin
        if (order_q.size() == 0)
          fail($sformatf("edge %0d port %0d: request left before the merge could take it", edge_no, port));
        else if (order_q[0] != port)
          fail($sformatf("edge %0d: merge order gives port %0d, expected port %0d", edge_no, port, order_q[0]));
        else
          merge_checked++;
        if (order_q.size() != 0) void'(order_q.pop_front());
      end
      check_conn(port, r.path, conn, event_edge, edge_no);
    end else begin
      out_loose++;
      check_conn(port, r.path, conn, -1, edge_no);
    end
    if (port == replay_count_port && r.path == replay_count_path && kind == REQ_REPLAY) replay_count++;
    if (r.path == marker_path && kind == REQ_REPLAY) marker_replays[port]++;
    last_out_port = port;
    transport[port].replay_request(r);
  endfunction

  // MAIN CLOCK EDGE
  always @(posedge clk) begin
    bit [3:0] srdy, ardy, sval, aval;
    bit out_valid, online, credit;
    bit [95:0] out_data;
    edge_no = edge_no + 1;
    srdy = sr_ready;
    ardy = ack_ready;
    sval = sr_valid_pin & ~decoy_on;
    aval = ack_valid;
    out_valid = rq_valid;
    out_data = rq_data;
    online = rq_online;
    credit = rq_credit;

    // Nothing is judged or answered before the first reset has acted
    if (edge_no < 5) online = 0;

    // Unknown control outputs once reset has acted
    if (edge_no >= 5 && $isunknown({sr_ready, ack_ready, rq_valid, rq_online}))
      fail($sformatf("edge %0d: unknown control output sr_ready %b ack_ready %b rq_valid %b rq_online %b",
                     edge_no, sr_ready, ack_ready, rq_valid, rq_online));

    // The ready outputs follow rst_n two edges late, or at once in scan mode
    if (rst_low && edge_no > rst_fall_edge && edge_no <= rst_fall_edge + 2) begin
      if (scan_reset) begin
        if (edge_no == rst_fall_edge + 2 && (srdy != 0 || ardy != 0 || online))
          fail($sformatf("edge %0d: rst_n fell in scan mode, sr_ready %b ack_ready %b rq_online %b",
                         edge_no, srdy, ardy, online));
      end else begin
        if ((ready_at_fall & ~(srdy & ardy)) != 0 || (online_at_fall && !online))
          fail($sformatf("edge %0d: %0d edges after rst_n fell, sr_ready %b ack_ready %b rq_online %b, expected still high",
                         edge_no, edge_no - rst_fall_edge, srdy, ardy, online));
      end
    end

    // In scan mode the request output is cleared at the first edge
    if (out_valid === 1'b1) last_request_edge = edge_no;
    if (rst_low && scan_reset && edge_no == rst_fall_edge + 1 && edge_no - last_request_edge <= 3) scan_resets_busy++;
    if (rst_low && scan_reset && edge_no >= rst_fall_edge + 2 && out_valid !== 1'b0)
      fail($sformatf("edge %0d: %0d edges after rst_n fell in scan mode, rq_valid %b",
                     edge_no, edge_no - rst_fall_edge, out_valid));

    // Main reset
    if (rst_low && edge_no >= rst_fall_edge + 3) begin
      if (srdy != 0 || ardy != 0 || online)
        fail($sformatf("edge %0d: %0d edges after rst_n fell, sr_ready %b ack_ready %b rq_online %b",
                       edge_no, edge_no - rst_fall_edge, srdy, ardy, online));
    end
    if (!rst_low) begin
      for (int p = 0; p < 4; p++) begin
        if (wait_ready[p]) begin
          if (srdy[p] && ardy[p]) begin
            wait_ready[p] = 0;
            first_access_seen[p] = sval[p] && aval[p];
          end else if (edge_no == rst_rise_edge + 141) begin
            fail($sformatf("edge %0d: port %0d not ready 140 cycles after rst_n rose", edge_no, p));
          end
        end else begin
          if (!srdy[p]) fail($sformatf("edge %0d: sr_ready of port %0d low outside reset", edge_no, p));
          if (!ardy[p]) ack_ready_low[p]++;
          if (!ardy[p] && ack_ready_low[p] <= 3)
            fail($sformatf("edge %0d: ack_ready of port %0d low outside reset", edge_no, p));
        end
      end
      if (wait_online) begin
        if (online) wait_online = 0;
        else if (edge_no == rst_rise_edge + 5) fail($sformatf("edge %0d: rq_online not high 4 cycles after rst_n rose", edge_no));
      end else if (!online) begin
        fail($sformatf("edge %0d: rq_online low outside reset", edge_no));
      end
    end

    if (models_ready) begin
      // Register values in force
      for (int s = 0; s < 4; s++) begin
        if (!sh_unresolved[s] && sh_win_end[s] >= 0 && edge_no > sh_win_end[s]) begin
          sh_val[s] = sh_alt[s];
          sh_win_end[s] = -1;
        end
        slice_model[s].regs = sh_val[s];
        slice_model[s].regs_alt = sh_alt[s];
        slice_model[s].window = sh_unresolved[s] || sh_win_end[s] >= 0;
      end

      // Events and records of each slice
      for (int p = 0; p < 4; p++) begin
        bit sr_take, ack_take;
        sr_take = sval[p] && srdy[p];
        ack_take = aval[p] && ardy[p];
        if (ack_take) slice_model[p].ack_event(edge_no, ack_of(p));
        else if (ardy[p]) slice_model[p].scrub_event(edge_no);
        if (sr_take) slice_model[p].record(rec_of(p));
        if (measure_start >= 0 && edge_no > measure_start && edge_no <= measure_end) begin
          if (sr_take) sr_count[p]++;
          if (ack_take) ack_count[p]++;
        end
        if (sr_take) transport[p].record_taken(edge_no);
        if (ack_take) transport[p].ack_taken(edge_no);
      end

      // Credits counted by the top, then the output
      if (credit && online_q) top_credits++;
      if (credit && !online_q && !credit_probe)
        fail($sformatf("edge %0d: the scheduler returned a credit while it saw rq_online low", edge_no));
      if (out_valid === 1'b1 && edge_no >= 5) begin
        take_request(out_data);
        idle_output_edges = 0;
      end else begin
        idle_output_edges++;
      end
      merge_step();

      // Predictions left behind a long idle output were dropped
      if (idle_output_edges == 400 && top_credits > 0) begin
        for (int p = 0; p < 4; p++) void'(slice_model[p].settle(edge_no));
      end

      // Main reset reaches the logic
      if (edge_no == model_reset_edge) reset_models();

      // Scheduler
      while (sched_free_at.size() != 0 && sched_free_at[0] <= edge_no && !sched_withhold) begin
        void'(sched_free_at.pop_front());
        sched_used--;
        sched_unreturned++;
      end
      // The top may still send at the edge its logic enters reset
      if (!online && (!rst_low || edge_no >= rst_fall_edge + 4)) top_credits = 0;
      if (!online) sched_unreturned = sched_cap - sched_used;
      if (top_credits > 255) fail($sformatf("edge %0d: the top holds %0d credits", edge_no, top_credits));
      credit_hist.set(edge_no, top_credits);
      credit_drive = 0;
      if (online && !sched_withhold && sched_unreturned > 0) begin
        credit_drive = 1;
        sched_unreturned--;
      end
      if (credit_probe && !online) credit_drive = 1;
      rq_credit <= credit_drive;

      // Offers for the next cycle
      for (int p = 0; p < 4; p++) begin
        if (!transport[p].rec_valid) transport[p].make_record(edge_no);
        if (!transport[p].ack_valid) transport[p].make_ack(edge_no);
        sr_valid[p] <= transport[p].rec_valid;
        sr_data[p*48 +: 48] <= transport[p].rec_offer;
        ack_valid[p] <= transport[p].ack_valid;
        ack_data[p*80 +: 80] <= transport[p].ack_offer;
      end
    end
    online_q = online;
    if (bench_errors >= 50) finish_run();
  end

  // Slots of the scheduler are free, returned as credits, or holding a request
  function automatic void set_sched_cap(int cap);
    sched_cap = cap;
    sched_unreturned = cap - sched_used - top_credits;
    if (sched_unreturned < 0) sched_unreturned = 0;
  endfunction

  function automatic void reset_models();
    for (int p = 0; p < 4; p++) begin
      slice_model[p].reset(edge_no);
      elig_q[p].delete();
      last_xfer[p] = -100;
      bank_init[p] = 0;
      bank_win_start[p].delete();
      bank_win_end[p].delete();
      bank_win_old[p].delete();
      bank_win_new[p].delete();
    end
    for (int s = 0; s < 4; s++) begin
      // A write still in its handshake is carried out again after the reset
      if (sh_busy[s]) begin
        sh_val[s] = REGS_RESET;
        sh_alt[s] = regs_set(REGS_RESET, sh_idx[s], sh_data[s]);
        sh_unresolved[s] = 1;
      end else begin
        sh_val[s] = REGS_RESET;
        sh_alt[s] = REGS_RESET;
        sh_win_end[s] = -1;
        sh_unresolved[s] = 0;
      end
    end
    if (clear_busy_slice >= 0) counter_of(clear_busy_slice, clear_busy_index).clear_start(edge_no);
    order_q.delete();
    merge_det = 1;
    rr_last = -1;
    last_out_port = -1;
    bank_val = '0;
    bank_unresolved = 0;
    tbl_addr = '0;
    tbl_lo = '0;
    tbl_hi = '0;
    tbl_lo_known = 1;
    tbl_hi_known = 1;
    merged_marks.delete();
    queue_stable = 0;
  endfunction

  // REGISTER DOMAIN CHECKS
  always @(posedge reg_clk) begin
    if (!reg_rst_low && $isunknown(reg_ack)) fail($sformatf("edge %0d: reg_ack unknown", edge_no));
  end

  // Four-phase handshake. reg_ack changes at a reg_clk edge and the master changes reg_req 100 ps
  // after one, so the request seen as reg_ack changes is the one that the DUT took at that edge.
  int ack_rise_faults = 0;
  int ack_fall_faults = 0;
  int ack_changes_checked = 0;
  always @(reg_ack) begin
    if (!reg_rst_low) begin
      ack_changes_checked++;
      if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
        ack_rise_faults++;
        fail($sformatf("edge %0d: reg_ack rose with reg_req low (register %h)", edge_no, reg_addr));
      end else if (reg_ack === 1'b0 && reg_req !== 1'b0) begin
        ack_fall_faults++;
        fail($sformatf("edge %0d: reg_ack fell with reg_req still high (register %h)", edge_no, reg_addr));
      end
    end
  end

  // REGISTER MODEL: WRITES
  function automatic void write_announce(bit [15:0] addr, bit [31:0] data);
    int sel, idx;
    sel = addr[15:13];
    if (sel < 4) begin
      idx = addr[12:0];
      if (idx <= 9) begin
        if (sh_unresolved[sel] && idx != sh_idx[sel])
          fail($sformatf("bench: register %0h of slice %0d written before %0h was read back", idx, sel, sh_idx[sel]));
        sh_alt[sel] = regs_set(sh_val[sel], idx, data);
        sh_win_end[sel] = INF;
        sh_idx[sel] = idx;
        sh_data[sel] = data;
        sh_busy[sel] = 1'b1;
      end else if (idx >= 'h10 && idx <= 'h12) begin
        counter_of(sel, idx).clear_start(edge_no);
        clear_busy_slice = sel;
        clear_busy_index = idx;
      end
    end else if (sel == 4 && addr[12:8] == 0) begin
      idx = addr[7:0];
      if (idx == 0) begin
        for (int p = 0; p < 4; p++) begin
          bank_win_start[p].push_back(edge_no);
          bank_win_end[p].push_back(INF);
          bank_win_old[p].push_back(bank_val[p]);
          bank_win_new[p].push_back(data[p]);
        end
        bank_val = data[3:0];
      end else if (idx == 4) begin
        tbl_old[tbl_addr] = tbl_val[tbl_addr];
        tbl_old_known[tbl_addr] = tbl_known[tbl_addr];
        tbl_val[tbl_addr] = {tbl_hi, data};
        tbl_known[tbl_addr] = tbl_hi_known;
        tbl_win_start[tbl_addr] = edge_no;
        tbl_win_end[tbl_addr] = INF;
      end
    end
  endfunction

  function automatic void write_complete(bit [15:0] addr, bit [31:0] data, int ack_edge);
    int sel, idx;
    sel = addr[15:13];
    if (sel < 4) begin
      idx = addr[12:0];
      if (idx <= 9) begin
        if (!sh_unresolved[sel]) sh_win_end[sel] = ack_edge + 16;
      end else if (idx >= 'h10 && idx <= 'h12) begin
        counter_of(sel, idx).clear_end(ack_edge);
      end
    end else if (sel == 4 && addr[12:8] == 0) begin
      idx = addr[7:0];
      case (idx)
        0: for (int p = 0; p < 4; p++) bank_win_end[p][bank_win_end[p].size() - 1] = ack_edge + 16;
        3: begin
          tbl_addr = data[10:0];
          tbl_lo_known = tbl_known[tbl_addr];
          tbl_hi_known = tbl_known[tbl_addr];
          tbl_lo = tbl_val[tbl_addr][31:0];
          tbl_hi = tbl_val[tbl_addr][38:32];
        end
        4: begin
          tbl_win_end[tbl_addr] = ack_edge + 16;
          tbl_lo = data;
          tbl_lo_known = 1;
        end
        5: begin
          tbl_hi = data[6:0];
          tbl_hi_known = 1;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void write_abandoned(bit [15:0] addr, bit [31:0] data);
    int sel, idx;
    sel = addr[15:13];
    if (sel < 4 && addr[12:0] <= 9) begin
      sh_unresolved[sel] = 1;
    end else if (sel == 4 && addr[12:0] == 0) begin
      bank_unresolved = 1;
    end else begin
      fail($sformatf("bench: no model for an abandoned write to %h", addr));
    end
  endfunction

  // REGISTER MODEL: READS
  function automatic void read_check(bit [15:0] addr, bit [31:0] value, int req_edge, int ack_edge);
    int sel, idx, lo, hi;
    bit [31:0] expect_value;
    bit known;
    sel = addr[15:13];
    known = 1;
    expect_value = 0;
    if ($isunknown(value)) begin
      fail($sformatf("register %h read unknown bits %h", addr, value));
      return;
    end
    if (sel < 4) begin
      idx = addr[12:0];
      if (idx <= 9) begin
        bit [31:0] now_value, other_value;
        now_value = regs_get(sh_val[sel], idx);
        other_value = regs_get(sh_alt[sel], idx);
        if (sh_unresolved[sel] && idx == sh_idx[sel]) begin
          if (value == other_value && value != now_value) begin
            sh_win_end[sel] = ack_edge + 16;
          end else begin
            sh_alt[sel] = sh_val[sel];
            sh_win_end[sel] = -1;
          end
          sh_unresolved[sel] = 0;
          if (value != now_value && value != other_value)
            fail($sformatf("register %h reads %h after an interrupted write, expected %h or %h", addr, value, now_value, other_value));
          return;
        end
        if (value != now_value && value != other_value)
          fail($sformatf("register %h reads %h, expected %h", addr, value, other_value));
        return;
      end else if (idx >= 'h10 && idx <= 'h12) begin
        counter_of(sel, idx).bounds(req_edge - 24, ack_edge, lo, hi);
        if (int'(value) < lo || int'(value) > hi)
          fail($sformatf("counter %h reads %0d, expected %0d to %0d", addr, value, lo, hi));
        return;
      end
    end else if (sel == 4 && addr[12:8] == 0) begin
      idx = addr[7:0];
      case (idx)
        0: begin
          if (bank_unresolved) begin
            for (int p = 0; p < 4; p++) begin
              int last;
              last = bank_win_end[p].size() - 1;
              if (value[p] == bank_win_new[p][last] && value[p] != bank_win_old[p][last]) begin
                bank_win_end[p][last] = ack_edge + 16;
              end else begin
                bank_win_new[p][last] = bank_win_old[p][last];
                bank_win_end[p][last] = ack_edge;
              end
            end
            bank_val = value[3:0];
            bank_unresolved = 0;
            if (value[31:4] != 0) fail($sformatf("BANK_SELECT reads %h", value));
            return;
          end
          expect_value = 32'(bank_val);
        end
        1, 2: begin
          int exact, bound;
          queued_counts(idx - 1, exact, bound);
          if (exact >= 0) begin
            expect_value = exact;
          end else begin
            if (int'(value) > bound) fail($sformatf("BANK%0d_QUEUED reads %0d, at most %0d outstanding", idx - 1, value, bound));
            return;
          end
        end
        3: expect_value = 32'(tbl_addr);
        4: begin
          expect_value = tbl_lo;
          known = tbl_lo_known;
        end
        5: begin
          expect_value = 32'(tbl_hi);
          known = tbl_hi_known;
        end
        // A credit may be added an edge after it is taken, so the count can trail by one
        6: begin
          credit_hist.bounds(req_edge - 2, ack_edge + 2, lo, hi);
          if (int'(value) < lo - 1 || int'(value) > hi)
            fail($sformatf("CREDITS reads %0d, expected %0d to %0d", value, lo, hi));
          return;
        end
        default: expect_value = 0;
      endcase
    end
    if (known && value != expect_value) fail($sformatf("register %h reads %h, expected %h", addr, value, expect_value));
  endfunction

  // Queued requests of one bank: exact when the queue is stable, else a bound
  function automatic void queued_counts(int bank, output int exact, output int bound);
    int mark;
    exact = -1;
    bound = outstanding_total() + 16;
    if (!queue_stable || merged_marks.size() == 0 || loose_any()) return;
    mark = merged_marks[merged_marks.size() - 1];
    exact = 0;
    for (int p = 0; p < 4; p++) begin
      foreach (slice_model[p].expect_q[i]) begin
        bit [1:0] mask;
        mask = bank_mask(p, slice_model[p].expect_q[i].edge_no + 7, mark);
        if (mask == 2'b11) begin
          exact = -1;
          return;
        end
        if (mask[bank]) exact++;
      end
    end
  endfunction

  // REGISTER PORT MASTER
  task automatic reg_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit done, output int req_edge, output int ack_edge);
    int waited;
    done = 0;
    rdata = '0;
    ack_edge = -1;
    @(posedge reg_clk);
    while (!reg_rst_n) @(posedge reg_clk);
    req_edge = edge_no;
    // Inputs change 100 ps after the edge: a task is no always block, and some
    // simulators run its non-blocking writes as blocking ones, racing the DUT
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #0.1;
        reg_req = 1'b0;
        if (reg_clear_on_reset) begin
          reg_write = 1'b0;
          reg_addr = '0;
          reg_wdata = '0;
        end
        return;
      end
      if (reg_ack === 1'b1) break;
      if (++waited > 1000) begin
        fail($sformatf("register %h: no reg_ack", addr));
        #0.1;
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    ack_edge = edge_no;
    done = 1;

    // A slow master: the acknowledge and its data must hold until reg_req falls
    if (reg_hold_max > 0) begin
      int hold;
      logic [31:0] seen;
      seen = reg_rdata;
      hold = (reg_reads + reg_writes) % (reg_hold_max + 1);
      for (int i = 0; i < hold; i++) begin
        @(posedge reg_clk);
        if (!reg_rst_n) break;
        if (reg_ack !== 1'b1 || reg_rdata !== seen) begin
          fail($sformatf("register %h: reg_ack %b reg_rdata %h, %0d cycles after the acknowledge with reg_req still high, read %h",
                         addr, reg_ack, reg_rdata, i + 1, seen));
          break;
        end
      end
    end
    #0.1;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || reg_ack === 1'b0) break;
      if (++waited > 1000) begin
        fail($sformatf("register %h: reg_ack stays high", addr));
        return;
      end
    end
  endtask

  function automatic bit model_affecting(bit [15:0] addr);
    if (addr[15:13] < 4) return addr[12:0] <= 9 || (addr[12:0] >= 'h10 && addr[12:0] <= 'h12);
    return addr[15:13] == 4 && addr[12:8] == 0 && (addr[7:0] == 0 || addr[7:0] == 4);
  endfunction

  // The model hears of a write five register cycles ahead, since ACKs read the registers late
  task automatic reg_wr(input bit [15:0] addr, input bit [31:0] data, input int lead = 5);
    bit [31:0] unused;
    bit done;
    int req_edge, ack_edge;
    if (model_affecting(addr)) begin
      if (addr[15:13] < 4 && addr[12:0] <= 9)
        while (sh_win_end[addr[15:13]] >= 0 && !sh_unresolved[addr[15:13]]) @(posedge reg_clk);
      write_announce(addr, data);
      repeat (lead) @(posedge reg_clk);
    end
    reg_transfer(1, addr, data, unused, done, req_edge, ack_edge);
    reg_writes++;
    if (done) write_complete(addr, data, ack_edge);
    else if (model_affecting(addr)) write_abandoned(addr, data);
    if (addr[15:13] < 4) sh_busy[addr[15:13]] = 1'b0;
    clear_busy_slice = -1;
  endtask

  task automatic reg_rd(input bit [15:0] addr, output bit [31:0] data);
    bit done;
    int req_edge, ack_edge;
    reg_transfer(0, addr, 0, data, done, req_edge, ack_edge);
    reg_reads++;
    if (done) read_check(addr, data, req_edge, ack_edge);
  endtask

  task automatic reg_wr_rd(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] value;
    reg_wr(addr, data);
    reg_rd(addr, value);
  endtask

  function automatic bit [15:0] slice_reg(int s, int idx);
    return {3'(s), 13'(idx)};
  endfunction

  function automatic bit [15:0] top_reg(int idx);
    return {3'd4, 5'd0, 8'(idx)};
  endfunction

  task automatic table_write(int bank, int port, int path, bit [38:0] value);
    int idx;
    idx = {bank[0], port[1:0], path[7:0]};
    reg_wr(top_reg(3), 32'(idx));
    reg_wr(top_reg(5), 32'(value[38:32]));
    reg_wr(top_reg(4), value[31:0]);
  endtask

  function automatic bit [38:0] conn_value(int bank, int port, int path);
    return {7'(rng.next()), rng.next()} ^ {28'd0, bank[0], port[1:0], path[7:0]};
  endfunction

  task automatic table_setup(int paths[$], int banks);
    for (int b = 0; b < banks; b++)
      for (int p = 0; p < 4; p++)
        foreach (paths[i]) table_write(b, p, paths[i], conn_value(b, p, paths[i]));
  endtask

  // RESETS
  task automatic main_reset(int length, real phase);
    @(posedge clk);
    #(phase * period_ns);
    for (int p = 0; p < 4; p++) ready_at_fall[p] = !rst_low && !wait_ready[p];
    online_at_fall = !rst_low && !wait_online;
    scan_reset = scan_mode;
    rst_n = 1'b0;
    rst_low = 1;
    rst_fall_edge = edge_no;
    model_reset_edge = edge_no + 4;
    #(length * period_ns);
    rst_n = 1'b1;
    rst_low = 0;
    rst_rise_edge = edge_no;
    wait_ready = 4'hF;
    wait_online = 1;
  endtask

  task automatic reg_reset(int length, real phase);
    @(posedge reg_clk);
    #(phase * reg_period_ns);
    reg_reset_pulse(length);
  endtask

  task automatic reg_reset_pulse(int length);
    reg_reset_ns(length * reg_period_ns);
  endtask

  task automatic reg_reset_ns(real length_ns);
    reg_rst_n = 1'b0;
    reg_rst_low = 1;
    #(length_ns);
    reg_rst_n = 1'b1;
    reg_rst_low = 0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ready_up();
    int waited;
    waited = 0;
    while (wait_ready != 0 || wait_online) begin
      @(negedge clk);
      if (++waited > 400) begin
        fail("ready outputs never rose after reset");
        return;
      end
    end
  endtask

  // Both resets from time zero, then the first configuration
  task automatic start_up(bit minimal);
    real rst_len, reg_len;
    // At power-up rst_n is held until reg_rst_n has been low for its minimum length,
    // because the register handshake may start from an unknown request
    rst_len = minimal ? 8 * reg_period_ns : 8 * reg_period_ns + 24 * period_ns;
    reg_len = minimal ? 8 * reg_period_ns : 12 * reg_period_ns;
    fork
      begin
        #(rst_len + rng.range(0, 999) * period_ns / 1000.0);
        rst_n = 1'b1;
        rst_low = 0;
        rst_rise_edge = edge_no;
        wait_ready = 4'hF;
        wait_online = 1;
      end
      begin
        #(reg_len + rng.range(0, 999) * reg_period_ns / 1000.0);
        reg_rst_n = 1'b1;
        reg_rst_low = 0;
      end
    join
    wait_ready_up();
  endtask

  // TRAFFIC SETTINGS
  function automatic void traffic(int p, int first, int count, int step, int record_pct, int ack_pct,
                                  int loss_ppm, int rtt_min, int rtt_max, int jitter);
    transport[p].rtt_min = rtt_min;
    transport[p].rtt_max = rtt_max;
    transport[p].use_paths(first, count, step);
    transport[p].record_pct = record_pct;
    transport[p].ack_pct = ack_pct;
    transport[p].loss_ppm = loss_ppm;
    transport[p].jitter = jitter;
    transport[p].enabled = 1;
  endfunction

  function automatic void traffic_off();
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 0;
      transport[p].loss_ppm = 0;
      transport[p].replay_loss_ppm = 0;
      transport[p].overrun_ppm = 0;
      transport[p].outside_ppm = 0;
    end
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < 4; p++) if (!transport[p].idle(edge_no)) return 0;
    return 1;
  endfunction

  // Let everything outstanding finish, then check that nothing is left
  task automatic drain(int limit);
    int waited;
    traffic_off();
    sched_withhold = 0;
    for (int p = 0; p < 4; p++) begin
      transport[p].paths = transport[p].used_paths;
      transport[p].ack_pct = 50;
      transport[p].rto = 2000;
      transport[p].rto_rr = 0;
      transport[p].clock_on = 1;
    end
    waited = 0;
    while (waited < limit) begin
      wait_cycles(32);
      waited += 32;
      if (all_idle() && outstanding_total() == 0 && !loose_any()) break;
    end
    for (int i = 0; i < 20 && outstanding_total() != 0; i++) wait_cycles(32);
    for (int p = 0; p < 4; p++) begin
      int left;
      left = slice_model[p].settle(edge_no);
      if (left != 0) begin
        expect_t x;
        x = slice_model[p].expect_q[0];
        fail($sformatf("port %0d: %0d requests never came, first type %0d path %0d psn %h bitmap %h from edge %0d",
                       p, left, x.req.kind, x.req.path, x.req.psn, x.req.bitmap, x.edge_no));
      end
      if (!transport[p].idle(edge_no)) begin
        fail($sformatf("port %0d: traffic did not drain", p));
        foreach (transport[p].paths[i]) begin
          int q;
          q = transport[p].paths[i];
          if (!transport[p].caught_up(q))
            $display("  path %0d: sent to %h, received to %h, slice base %h recv %h repl %h suspect %b thr %h unset %b",
                     q, transport[p].snd_nxt[q], transport[p].rcv_base[q], slice_model[p].st[q].base,
                     slice_model[p].st[q].recv, slice_model[p].st[q].repl, slice_model[p].st[q].suspect,
                     slice_model[p].st[q].thr, slice_model[p].st[q].unset);
        end
      end
    end
  endtask

  // Counters of every slice, read when quiet
  task automatic check_counters();
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      reg_rd(slice_reg(s, 'h10), value);
      reg_rd(slice_reg(s, 'h11), value);
      reg_rd(slice_reg(s, 'h12), value);
    end
  endtask

  // Every counter of every slice cleared by a write, then read back, when quiet
  task automatic clear_counters();
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      for (int idx = 'h10; idx <= 'h12; idx++) begin
        reg_wr(slice_reg(s, idx), 32'hFFFF_FFFF);
        reg_rd(slice_reg(s, idx), value);
      end
    end
  endtask

  // RUNS
  // SCRIPTED TRAFFIC
  function automatic bit [15:0] stamp(int p, int at);
    return transport[p].stamp_at(at + 1);
  endfunction

  function automatic void script_record(int p, int at, int path, bit [23:0] psn, bit [15:0] stamp_value);
    timed_rec_t x;
    x.at = at;
    x.rec.path = 8'(path);
    x.rec.psn = psn;
    x.rec.stamp = stamp_value;
    transport[p].rec_script.push_back(x);
  endfunction

  function automatic void script_ack(int p, int at, int path, bit [23:0] base_psn, bit [15:0] sack,
                                     bit [15:0] ecn, bit [15:0] stamp_value);
    timed_ack_t x;
    x.at = at;
    x.ack.path = 8'(path);
    x.ack.base_psn = base_psn;
    x.ack.sack = sack;
    x.ack.ecn = ecn;
    x.ack.stamp = stamp_value;
    transport[p].ack_script.push_back(x);
  endfunction

  task automatic wait_scripts(int p, int extra);
    while (transport[p].rec_script.size() != 0 || transport[p].ack_script.size() != 0) wait_cycles(1);
    wait_cycles(extra + 2);
  endtask

  // One record and an ACK that opens the path at the record's PSN + 16, with the low nibble low if given
  task automatic open_path(int p, int path, output bit [23:0] base, input int low = -1);
    bit [23:0] psn;
    int t;
    psn = 24'(rng.next());
    if (low >= 0) psn[3:0] = 4'(low);
    t = edge_no + 2;
    script_record(p, t, path, psn, stamp(p, t));
    script_ack(p, t + 2, path, psn, 16'h0, 16'h0, stamp(p, t + 2));
    wait_scripts(p, 2);
    base = slice_model[p].base_of(path);
    if (slice_model[p].st[path].unset || base != psn + 24'd16)
      fail($sformatf("bench: port %0d path %0d did not open as planned", p, path));
  endtask

  // Start of a scripted case, moved past the next scrub event of the path if that would fall inside it
  function automatic int clear_of_scrub(int p, int path, int start, int span);
    int visit;
    visit = edge_no + 1 + ((path - int'(slice_model[p].scrub_ptr)) & 255);
    if (visit >= start - 3 && visit <= start + span + 3) return visit + 4;
    return start;
  endfunction

  // Directed cases run alone: no ACKs or clock records from the transport
  function automatic void transport_quiet();
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 0;
      transport[p].ack_pct = 0;
      transport[p].clock_on = 0;
    end
  endfunction

  // Sixteen records, then ACKs of one path a fixed gap apart, each adding packets at random
  task automatic ack_series(int p, int path, int gap, int acks);
    bit [23:0] base;
    bit [15:0] got;
    int t;
    base = slice_model[p].base_of(path);
    t = edge_no + 2;
    for (int i = 0; i < 16; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
    t += 18;
    got = '0;
    for (int a = 0; a < acks; a++) begin
      int add;
      add = rng.range(1, 3);
      for (int n = 0; n < add && got != 16'hFFFF; n++) begin
        int k;
        k = rng.range(0, 15);
        while (got[k]) k = (k + 1) % 16;
        got[k] = 1'b1;
      end
      script_ack(p, t, path, base, got, 16'(rng.next()), stamp(p, t));
      t += gap;
    end
    script_ack(p, t, path, base + 24'd16, 16'h0, 16'h0, stamp(p, t));
    wait_scripts(p, 30);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int paths[$];
    int rate;
    bit tables_done;
    start_up(0);
    sched_cap = 64;
    sched_free_min = 1;
    sched_free_max = 4;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 0, 24, 1, 100, 100, 5000, 150, 300, 24);
      transport[p].clock_on = 1;
      transport[p].ecn_pct = 20;
    end
    paths = '{0, 1};
    tables_done = 0;
    fork
      begin
        table_setup(paths, 1);
        tables_done = 1;
      end
    join_none
    wait_cycles(1500);
    measure_start = edge_no;
    measure_end = edge_no + 10000;
    wait_cycles(10000);
    while (!tables_done) wait_cycles(16);
    drain(20000);
    check_counters();
    rate = INF;
    for (int p = 0; p < 4; p++) begin
      if (sr_count[p] < rate) rate = sr_count[p];
      if (ack_count[p] < rate) rate = ack_count[p];
    end
    rate = rate * 1000 / (measure_end - measure_start);
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < 1000) fail($sformatf("events per 1000 cycles %0d, below 1000", rate));
    if (out_kind[1] == 0 || out_kind[2] == 0) fail("workload formed no replay or no probe");
  endtask

  // RUN: LATENCY
  task automatic latency_case(int p, int path, int variant);
    bit [23:0] base;
    int t;
    open_path(p, path, base);
    t = edge_no + 2;
    for (int i = 0; i < 9; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
    t += 12;
    script_ack(p, t, path, base, 16'h01FE, 16'h0, stamp(p, t));
    if (variant == 0) begin
      script_ack(p, t + 1, path, base + 24'd9, 16'h0, 16'h0, stamp(p, t + 1));
      wait_scripts(p, 30);
      t = edge_no + 2;
      for (int i = 0; i < 3; i++) script_record(p, t + i, path, base + 24'(9 + i), stamp(p, t + i));
      t += 6;
      script_ack(p, t, path, base + 24'd9, 16'h0006, 16'h0, stamp(p, t));
      script_ack(p, t + 1, path, base + 24'd12, 16'h0, 16'h0, stamp(p, t + 1));
      wait_scripts(p, 30);
    end else begin
      // The next scrub of the path asks for a probe of the replayed hole
      wait_scripts(p, 270);
      t = edge_no + 2;
      script_ack(p, t, path, base + 24'd9, 16'h0, 16'h0, stamp(p, t));
      wait_scripts(p, 30);
    end
  endtask

  // A first sample with its top bit at bit_index, shown by srtt_log of the replay that the ACK forms
  task automatic first_sample_case(int p, int path, int bit_index);
    bit [23:0] base;
    bit [15:0] origin;
    bit [15:0] sample;
    int t;
    open_path(p, path, base);
    t = clear_of_scrub(p, path, edge_no + 2, 14);
    origin = stamp(p, t);
    sample = (bit_index == 0) ? 16'd1 : 16'((32'h3 << bit_index) >> 1);
    for (int i = 0; i < 5; i++) script_record(p, t + i, path, base + 24'(i), origin);
    script_ack(p, t + 7, path, base, 16'h001E, 16'h0, origin + sample);
    script_ack(p, t + 12, path, base + 24'd16, 16'h0, 16'h0, origin + sample + 16'd5);
    wait_scripts(p, 20);
  endtask

  // A sample of 0xFFFF, first or after a sample of 20, from offset 2 in slot 4. It leaves min_rtt at
  // 0xFFFF only when first, and the sample of 100 after it then starts srtt again.
  task automatic top_sample_case(int p, int path, bit first);
    bit [23:0] base;
    bit [15:0] origin;
    int t;
    open_path(p, path, base, 2);
    t = clear_of_scrub(p, path, edge_no + 2, 24);
    origin = stamp(p, t);
    for (int i = 0; i < 4; i++) script_record(p, t + i, path, base + 24'(i), origin);
    t += 6;
    if (!first) script_ack(p, t, path, base, 16'h0002, 16'h0, origin + 16'd20);
    script_ack(p, t + 5, path, base, 16'h0004, 16'h0, origin - 16'd1);
    script_ack(p, t + 10, path, base, 16'h0008, 16'h0, origin + 16'd100);
    script_ack(p, t + 15, path, base + 24'd16, 16'h0, 16'h0, origin + 16'd110);
    wait_scripts(p, 20);
  endtask

  task automatic run_latency();
    int paths[$];
    int scrubbed;
    start_up(0);
    paths = '{5, 6};
    table_setup(paths, 1);
    strict_latency = 1;
    print_latency = 1;
    for (int p = 0; p < 4; p++) begin
      latency_case(p, 5, 0);
      latency_case(p, 6, 1);
    end
    drain(2000);
    scrubbed = 0;
    for (int p = 0; p < 4; p++) scrubbed += slice_model[p].scrub_matches;
    if (out_kind[1] < 8 || out_kind[2] < 8 || scrubbed < 4)
      fail($sformatf("latency run formed %0d replays, %0d probes, %0d from scrubs", out_kind[1], out_kind[2], scrubbed));

    // Samples at the ends of the stamp range
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 16; b++) first_sample_case(p, 40 + b, b);
      top_sample_case(p, 60, 1);
      top_sample_case(p, 61, 0);
    end
    drain(2000);
  endtask

  // RUN: DISTANCES
  // A replayed record at the edge of an ACK moves the next-send word back for the ACK one edge later,
  // whose sample at offset 5 counts as sent by the high-water offset alone
  task automatic sent_case(int p, int path, int low);
    bit [23:0] base;
    bit [15:0] origin;
    int t;
    open_path(p, path, base, low);
    t = clear_of_scrub(p, path, edge_no + 2, 20);
    origin = stamp(p, t);
    for (int i = 0; i < 6; i++) script_record(p, t + i, path, base + 24'(i), origin + 16'(i));
    t += 8;
    script_ack(p, t, path, base, 16'h0, 16'h0, origin + 16'd40);
    script_record(p, t, path, base, origin + 16'd41);
    script_ack(p, t + 1, path, base, 16'h0020, 16'h0, origin + 16'd60);
    script_ack(p, t + 8, path, base + 24'd16, 16'h0, 16'h0, origin + 16'd70);
    wait_scripts(p, 30);
  endtask

  // An ACK advances the window by 4, and the ACK one edge later acknowledges base + 16, whose record
  // comes at its own edge: no sample may come from the old stamp in that slot
  task automatic wrap_case(int p, int path, int low);
    bit [23:0] base;
    bit [15:0] origin;
    int t;
    open_path(p, path, base, low);
    t = clear_of_scrub(p, path, edge_no + 2, 30);
    origin = stamp(p, t);
    for (int i = 0; i < 16; i++) script_record(p, t + i, path, base + 24'(i), origin + 16'(i));
    t += 17;
    script_ack(p, t, path, base + 24'd4, 16'h0, 16'h0, origin + 16'd30);
    script_ack(p, t + 1, path, base + 24'd4, 16'h1000, 16'h0, origin + 16'd4000);
    script_record(p, t + 1, path, base + 24'd16, origin + 16'd3990);
    script_ack(p, t + 8, path, base + 24'd20, 16'h0, 16'h0, origin + 16'd4010);
    wait_scripts(p, 30);
  endtask

  // An ACK one edge after an ACK that advanced the window by advance still falls in the window, and
  // its hole at offset 0 is replayed
  task automatic advance_case(int p, int path, int advance);
    bit [23:0] base;
    int t;
    open_path(p, path, base);
    t = clear_of_scrub(p, path, edge_no + 2, 30);
    for (int i = 0; i < 16; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
    t += 17;
    script_ack(p, t, path, base + 24'(advance), 16'h0, 16'h0, stamp(p, t));
    script_ack(p, t + 1, path, base + 24'(advance), 16'h0010, 16'h0, stamp(p, t + 1));
    script_ack(p, t + 8, path, base + 24'(advance + 16), 16'h0, 16'h0, stamp(p, t + 8));
    wait_scripts(p, 30);
  endtask

  // An ACK far above the window sets the path unset, and the ACK one edge later only opens it again
  task automatic outside_case(int p, int path);
    bit [23:0] base;
    int t;
    open_path(p, path, base);
    t = clear_of_scrub(p, path, edge_no + 2, 12);
    for (int i = 0; i < 6; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
    t += 7;
    script_ack(p, t, path, base + 24'd40, 16'h0, 16'h0, stamp(p, t));
    script_ack(p, t + 1, path, base, 16'h003E, 16'h0, stamp(p, t + 1));
    wait_scripts(p, 30);
    if (slice_model[p].st[path].unset || slice_model[p].st[path].base != base + 24'd21)
      fail($sformatf("bench: port %0d path %0d did not open again as planned", p, path));
  endtask

  // WINDOW CHECK AT THE 2^23 WRAP
  // The ACK behind an advance of a takes its distances from the advanced base. With x from 2^23 - a
  // up, a distance taken from the old base passes 2^23 and reads as negative. Two kinds: an ACK x
  // above the window, which must set the path unset so that the ACK of offset 15 after it only
  // opens it again, and a record at the first ACK's edge that puts next-send x above, under an ACK
  // in the window, which must count one send overrun.
  int far_overruns[4];
  int far_outsides[4];
  int far_cases = 0;

  task automatic far_counters(int p, int overruns, int outsides, string what);
    bit [31:0] value;
    reg_rd(slice_reg(p, 'h10), value);
    if (int'(value) != far_overruns[p] + overruns)
      fail($sformatf("port %0d: SEND_OVERRUN_COUNT went from %0d to %0d after %s, expected %0d",
                     p, far_overruns[p], value, what, far_overruns[p] + overruns));
    far_overruns[p] = int'(value);
    reg_rd(slice_reg(p, 'h11), value);
    if (int'(value) != far_outsides[p] + outsides)
      fail($sformatf("port %0d: ACK_OUTSIDE_COUNT went from %0d to %0d after %s, expected %0d",
                     p, far_outsides[p], value, what, far_outsides[p] + outsides));
    far_outsides[p] = int'(value);
  endtask

  task automatic far_case(int p, int path, int advance, int above, int distance, bit overrun);
    bit [23:0] base;
    string what;
    int t;
    open_path(p, path, base);
    t = clear_of_scrub(p, path, edge_no + 2, 24 + distance);
    for (int i = 0; i < 16; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
    t += 17;
    script_ack(p, t, path, base + 24'(advance), 16'h0, 16'h0, stamp(p, t));
    if (overrun) begin
      script_record(p, t, path, base + 24'(advance + above - 1), stamp(p, t));
      script_ack(p, t + distance, path, base + 24'(advance), 16'h0, 16'h0, stamp(p, t + distance));
    end else begin
      script_ack(p, t + distance, path, base + 24'(advance + above), 16'h0, 16'h0, stamp(p, t + distance));
      script_ack(p, t + distance + 3, path, base + 24'(advance), 16'h8000, 16'h0, stamp(p, t + distance + 3));
    end
    wait_scripts(p, 30);
    if (overrun) what = $sformatf("path %0d, a record moving next-send %h above", path, above);
    else what = $sformatf("path %0d, an ACK %h above", path, above);
    what = $sformatf("%s a window advanced by %0d, at distance %0d", what, advance, distance);
    far_counters(p, overrun ? 1 : 0, overrun ? 0 : 1, what);
    if (!overrun && (slice_model[p].st[path].unset || slice_model[p].st[path].base != base + 24'd31))
      fail($sformatf("bench: port %0d path %0d did not open again as planned", p, path));
    far_cases++;
  endtask

  task automatic window_wrap_phase();
    int advances[5] = '{1, 5, 8, 12, 16};
    int path;
    bit [31:0] value;
    $display("phase window_wrap from edge %0d", edge_no);
    transport_quiet();
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      reg_rd(slice_reg(p, 'h10), value);
      far_overruns[p] = int'(value);
      reg_rd(slice_reg(p, 'h11), value);
      far_outsides[p] = int'(value);
    end
    for (int p = 0; p < 4; p++) begin
      path = 90;

      // One edge behind the advance, x at both ends of its range
      foreach (advances[i]) begin
        for (int far = 0; far < 2; far++) begin
          int above;
          above = far ? (1 << 23) - 1 : (1 << 23) - advances[i];
          if (far && advances[i] == 1) continue;
          for (int overrun = 0; overrun < 2; overrun++) far_case(p, path++, advances[i], above, 1, overrun);
        end
      end

      // Controls: two edges behind, and behind an ACK that does not advance
      for (int i = 0; i < 2; i++) begin
        int advance;
        advance = i ? 16 : 1;
        for (int far = 0; far < 2; far++) begin
          if (far && advance == 1) continue;
          for (int overrun = 0; overrun < 2; overrun++)
            far_case(p, path++, advance, far ? (1 << 23) - 1 : (1 << 23) - advance, 2, overrun);
        end
      end
      for (int far = 0; far < 2; far++)
        for (int overrun = 0; overrun < 2; overrun++) far_case(p, path++, 0, far ? (1 << 23) - 1 : 17, 1, overrun);
    end
    $display("window_wrap: %0d cases", far_cases);
  endtask

  task automatic run_window_wrap();
    start_up(0);
    window_wrap_phase();
    drain(2000);
  endtask

  task automatic run_distances();
    int paths[$];
    bit [23:0] base;
    bit [23:0] bases[4];
    int t;
    start_up(0);
    paths = '{3, 7};
    table_setup(paths, 1);
    strict_latency = 1;
    print_latency = 1;

    // One path at distances 1 to 5
    open_path(0, 7, base);
    for (int round = 0; round < 2; round++)
      for (int gap = 1; gap <= 5; gap++) ack_series(0, 7, gap, 8);

    // Four paths in turn at full rate
    for (int i = 0; i < 4; i++) open_path(1, 7 + i, bases[i]);
    t = edge_no + 2;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 4; j++) script_record(1, t + 4 * i + j, 7 + j, bases[j] + 24'(i), stamp(1, t + 4 * i + j));
    t += 66;
    begin
      bit [15:0] got[4];
      for (int j = 0; j < 4; j++) got[j] = '0;
      for (int a = 0; a < 48; a++) begin
        int j, k;
        j = a % 4;
        k = rng.range(0, 15);
        if (got[j] != 16'hFFFF) begin
          while (got[j][k]) k = (k + 1) % 16;
          got[j][k] = 1'b1;
        end
        script_ack(1, t + a, 7 + j, bases[j], got[j], 16'(rng.next()), stamp(1, t + a));
      end
      for (int j = 0; j < 4; j++) script_ack(1, t + 48 + j, 7 + j, bases[j] + 24'd16, 16'h0, 16'h0, stamp(1, t + 48 + j));
    end
    wait_scripts(1, 30);

    // Record and ACK of one path at one edge (port 2) and one edge apart (port 3)
    for (int p = 2; p < 4; p++) begin
      bit [15:0] origin;
      open_path(p, 3, base);
      t = edge_no + 2;
      origin = stamp(p, t);
      script_record(p, t, 3, base, origin);
      script_record(p, t + 1, 3, base + 24'd1, origin);
      script_record(p, t + 2, 3, base + 24'd2, origin + 16'd900);
      script_record(p, t + 10, 3, base + 24'd3, origin + 16'd1890);
      script_ack(p, t + 10 + (p - 2), 3, base, 16'h000E, 16'h0, origin + 16'd1900);
      wait_scripts(p, 20);
      t = edge_no + 2;
      script_ack(p, t, 3, base + 24'd4, 16'h0, 16'h0, stamp(p, t));
      wait_scripts(p, 30);
    end
    drain(2000);
    if (out_kind[1] == 0 || out_kind[2] == 0) fail("distances run formed no replay or no probe");

    // Back-to-back ACKs around a record that the first does not see
    for (int p = 0; p < 4; p++) begin
      for (int low = 0; low < 16; low++) begin
        sent_case(p, 32 + low, low);
        wrap_case(p, 48 + low, low);
      end
      for (int advance = 0; advance <= 16; advance++) advance_case(p, 64 + advance, advance);
      outside_case(p, 81);
    end
    drain(2000);
    window_wrap_phase();
    drain(2000);
  endtask

  // A replayed hole seen by the scrub at an age of exactly REPLAY_TIMEOUT, then one tick older
  task automatic timeout_edge(int p, int path);
    bit [23:0] base;
    bit [15:0] origin;
    int t;
    open_path(p, path, base);
    origin = 16'h4000;
    t = edge_no + 2;
    for (int i = 0; i < 8; i++) script_record(p, t + i, path, base + 24'(i), origin);
    script_ack(p, t + 10, path, base, 16'h00FE, 16'h0, origin + 16'd20);
    wait_scripts(p, 270);
    replay_count_port = p;
    replay_count_path = path;
    replay_count = 0;
    for (int extra = 0; extra < 2; extra++) begin
      int visit;
      visit = edge_no + 1 + ((path - int'(slice_model[p].scrub_ptr)) & 255);
      if (visit - edge_no < 8) visit += 256;
      script_record(p, visit - 4, CLOCK_PATH, 24'd0, origin + slice_model[p].regs.replay_timeout + 16'(extra));
      while (edge_no < visit + 20) wait_cycles(1);
    end
    if (replay_count != 1)
      fail($sformatf("port %0d path %0d: %0d replays from scrubs at ages REPLAY_TIMEOUT and one more, expected 1", p, path, replay_count));
    replay_count_port = -1;
    t = edge_no + 2;
    script_ack(p, t, path, base + 24'd16, 16'h0, 16'h0, origin + 16'd40);
    wait_scripts(p, 30);
  endtask

  // With the threshold at 1.0 and a decay of 0.25, the hole left by the first ACK is acknowledged
  // when the threshold is 0.75, which raises it to 2.75. The next ACK leaves two holes of depth 2 and 1,
  // which are probed at that threshold and would be replayed without the raise.
  task automatic raise_case(int p, int path, int low, int gap);
    bit [23:0] base;
    int t;
    open_path(p, path, base, low);
    t = clear_of_scrub(p, path, edge_no + 2, gap + 14);
    for (int i = 0; i < 4; i++) script_record(p, t + i, path, base + 24'(i), stamp(p, t + i));
    t += 6;
    script_ack(p, t, path, base, 16'h0002, 16'h0, stamp(p, t));
    script_ack(p, t + gap, path, base, 16'h0001, 16'h0, stamp(p, t + gap));
    script_ack(p, t + gap + 3, path, base + 24'd2, 16'h0004, 16'h0, stamp(p, t + gap + 3));
    script_ack(p, t + gap + 6, path, base + 24'd18, 16'h0, 16'h0, stamp(p, t + gap + 6));
    wait_scripts(p, 20);
  endtask

  // RUN: LOSSES
  task automatic run_losses();
    int paths[$];
    bit [23:0] base;
    int t, raises, scrub_replays, resends;
    start_up(0);
    paths = '{20, 0};
    table_setup(paths, 1);
    for (int s = 0; s < 4; s++) reg_wr(slice_reg(s, 9), 32'h0100);

    // One loss under back-to-back ACKs gives one replay
    open_path(0, 20, base);
    replay_count_port = 0;
    replay_count_path = 20;
    replay_count = 0;
    t = edge_no + 2;
    for (int i = 0; i < 16; i++) script_record(0, t + i, 20, base + 24'(i), stamp(0, t + i));
    t += 18;
    for (int i = 0; i < 12; i++) script_ack(0, t + i, 20, base, 16'((32'h1 << (i + 3)) - 2), 16'h0, stamp(0, t + i));
    script_ack(0, t + 12, 20, base + 24'd16, 16'h0, 16'h0, stamp(0, t + 12));
    wait_scripts(0, 30);
    if (replay_count != 1) fail($sformatf("one loss under back-to-back ACKs gave %0d replay requests", replay_count));
    replay_count_port = -1;
    timeout_edge(1, 30);

    // Losses, reordering, lost replays and their scrub re-requests. A high start and a fast
    // decay of the threshold let late packets arrive beyond it, which raises it again.
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_reg(s, 5), 32'h20);
      reg_wr(slice_reg(s, 7), 32'h2);
    end
    for (int p = 0; p < 4; p++) begin
      traffic(p, 32 * p, 8, 3, 70, 60, 30000, 30, 80, 100);
      transport[p].replay_loss_ppm = 300000;
      transport[p].clock_on = 1;
    end
    wait_cycles(10000);
    drain(20000);
    check_counters();
    raises = 0;
    scrub_replays = 0;
    resends = 0;
    for (int p = 0; p < 4; p++) begin
      raises += slice_model[p].thr_raises;
      scrub_replays += slice_model[p].scrub_replays;
      resends += transport[p].resends_sent;
    end
    $display("threshold raises %0d, replays re-requested by scrubs %0d, resends %0d", raises, scrub_replays, resends);
    if (raises == 0 || scrub_replays == 0 || resends == 0 || out_kind[2] == 0)
      fail("losses run missed a threshold raise, a scrub re-request, a resend or a probe");

    // Late holes at every base slot, with and without the first ACK still in the loop
    transport_quiet();
    for (int s = 0; s < 4; s++) begin
      reg_wr(slice_reg(s, 3), 32'h0);
      reg_wr(slice_reg(s, 5), 32'h4);
      reg_wr(slice_reg(s, 7), 32'h1);
    end
    wait_cycles(40);
    raises = 0;
    for (int p = 0; p < 4; p++) raises -= slice_model[p].thr_raises;
    for (int p = 0; p < 4; p++)
      for (int low = 0; low < 16; low++)
        for (int gap = 1; gap <= 3; gap += 2) raise_case(p, 160 + low + 8 * (gap - 1), low, gap);
    for (int p = 0; p < 4; p++) raises += slice_model[p].thr_raises;
    if (raises != 128) fail($sformatf("%0d of 128 late holes raised the threshold", raises));
    drain(2000);
  endtask

  // Each port opens the given number of paths, each with a replayed hole at offset 0. With a short
  // REPLAY_TIMEOUT and no ACKs, every scrub event of such a path forms the replay again.
  task automatic scrub_paths(int paths);
    bit [23:0] psn[4][$];
    int t;
    for (int s = 0; s < 4; s++) reg_wr(slice_reg(s, 9), 32'h40);
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 0;
      transport[p].ack_pct = 0;
      transport[p].feedback = 0;
      transport[p].clock_on = 1;
      for (int j = 0; j < paths; j++) psn[p].push_back(24'(rng.next()));
    end
    wait_cycles(40);
    t = edge_no + 2;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < paths; j++) script_record(p, t + j, 128 + j, psn[p][j], stamp(p, t + j));
      for (int j = 0; j < paths; j++)
        script_ack(p, t + paths + 2 + j, 128 + j, psn[p][j], 16'h0, 16'h0, stamp(p, t + paths + 2 + j));
      for (int j = 0; j < paths; j++)
        for (int i = 0; i < 6; i++)
          script_record(p, t + 2 * paths + 4 + 6 * j + i, 128 + j, psn[p][j] + 24'(16 + i),
                        stamp(p, t + 2 * paths + 4 + 6 * j + i));
      for (int j = 0; j < paths; j++)
        script_ack(p, t + 8 * paths + 6 + j, 128 + j, psn[p][j] + 24'd16, 16'h003E, 16'h0, stamp(p, t + 8 * paths + 6 + j));
    end
    for (int p = 0; p < 4; p++) wait_scripts(p, 0);
  endtask

  task automatic scrub_burst(int paths, int cycles);
    int t;
    bit done;
    scrub_paths(paths);
    done = 0;
    fork
      begin
        wait_cycles(cycles);
        done = 1;
      end
      while (!done) reg_wr(top_reg(3), 32'(rng.range(0, 2047)));
    join
    t = edge_no + 2;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < paths; j++) begin
        bit [23:0] base;
        base = slice_model[p].base_of(128 + j);
        script_ack(p, t + j, 128 + j, base + 24'd16, 16'h0, 16'h0, stamp(p, t + j));
      end
      transport[p].feedback = 1;
    end
    for (int p = 0; p < 4; p++) wait_scripts(p, 30);
  endtask

  // Scrub replays faster than the output takes them, then a reset in scan mode while requests leave
  task automatic scan_reset_burst(int paths);
    scrub_paths(paths);
    wait_cycles(rng.range(100, 300));
    while (rq_valid !== 1'b1) wait_cycles(1);
    main_reset(8, rng.range(50, 950) / 1000.0);
    wait_ready_up();
    for (int p = 0; p < 4; p++) transport[p].feedback = 1;
  endtask

  // RUN: CREDITS
  task automatic run_credits();
    int paths[$];
    int drops, scrubbed;
    bit [31:0] value;
    credit_probe = 1;
    sched_cap = 24;
    start_up(0);
    wait_cycles(8);
    credit_probe = 0;
    wait_cycles(40);
    reg_rd(top_reg(6), value);
    if (value != 24) fail($sformatf("CREDITS reads %0d after the scheduler returned 24 slots", value));
    paths = '{0};
    table_setup(paths, 1);

    // Output held back, send and ACK streams at full rate
    sched_withhold = 1;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 0, 64, 1, 100, 100, 350000, 20, 40, 0);
      transport[p].clock_on = 1;
    end
    wait_cycles(1500);
    reg_rd(top_reg(6), value);
    for (int s = 0; s < 4; s++) reg_rd(slice_reg(s, 'h12), value);
    wait_cycles(1500);

    // ACKs stop. A fresh path of each port loses a packet while its slice has no room.
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 0;
      transport[p].ack_pct = 0;
    end
    marker_path = 100;
    begin
      int t;
      t = edge_no + 4;
      for (int p = 0; p < 4; p++) begin
        bit [23:0] psn;
        psn = 24'(rng.next());
        script_record(p, t, marker_path, psn, stamp(p, t));
        script_ack(p, t + 2, marker_path, psn, 16'h0, 16'h0, stamp(p, t + 2));
        for (int i = 0; i < 8; i++) script_record(p, t + 4 + i, marker_path, psn + 24'(16 + i), stamp(p, t + 4 + i));
        script_ack(p, t + 14, marker_path, psn + 24'd16, 16'h00FE, 16'h0, stamp(p, t + 14));
      end
      for (int p = 0; p < 4; p++) wait_scripts(p, 40);
    end

    // Credits back and still no ACK: only scrubs can form those replays again
    sched_withhold = 0;
    wait_cycles(2500);
    for (int p = 0; p < 4; p++)
      if (marker_replays[p] == 0) fail($sformatf("port %0d: no scrub formed the dropped replay again", p));
    for (int p = 0; p < 4; p++) begin
      bit [23:0] base;
      base = slice_model[p].base_of(marker_path);
      script_ack(p, edge_no + 2, marker_path, base + 24'd16, 16'h0, 16'h0, stamp(p, edge_no + 2));
    end
    scrubbed = 0;
    for (int p = 0; p < 4; p++) scrubbed += marker_replays[p];

    // The most credits the top can hold
    set_sched_cap(255);
    wait_cycles(400);
    reg_rd(top_reg(6), value);
    drain(30000);
    check_counters();
    drops = 0;
    for (int p = 0; p < 4; p++) drops += slice_model[p].drops_resolved;
    $display("drops %0d, requests formed by scrubs %0d", drops, scrubbed);
    if (drops == 0 || scrubbed == 0) fail("credits run saw no drop or no scrub request after the credits returned");
    clear_counters();

    // Requests a little faster than the output, with table reads holding the lookup for a cycle now
    // and then, so that the queue's prefetch runs dry with older requests still behind it
    scrub_burst(72, 3000);
    drain(30000);
    check_counters();
    for (int p = 0; p < 4; p++) if (ack_ready_low[p] != 0) fail($sformatf("ack_ready of port %0d fell", p));
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    int paths[$];
    bit [31:0] value;
    bit [31:0] keep;
    int waited;
    start_up(0);

    // Reset values, unmapped addresses
    for (int s = 0; s < 4; s++) begin
      for (int idx = 0; idx <= 'h12; idx++) begin
        if (idx > 'hA && idx < 'h10) continue;
        if ((s == 1 || s == 2) && idx > 2 && idx < 'h10) continue;
        reg_rd(slice_reg(s, idx), value);
      end
    end
    for (int idx = 0; idx <= 7; idx++) reg_rd(top_reg(idx), value);
    reg_rd(top_reg('hFF), value);
    reg_rd(slice_reg(0, 'h00B), value);
    reg_rd(slice_reg(1, 'h013), value);
    reg_rd(slice_reg(2, 'h100), value);
    reg_rd(slice_reg(3, 'h1FFF), value);
    for (int sel = 5; sel < 8; sel++) reg_rd({3'(sel), 13'(rng.next())}, value);

    // Table entries and their read-back
    paths = '{0};
    table_setup(paths, 2);
    for (int i = 0; i < 8; i++) begin
      reg_wr(top_reg(3), 32'({i[2], i[1:0], 8'd0}));
      reg_rd(top_reg(4), value);
      reg_rd(top_reg(5), value);
    end

    // Bank flip with a queue of requests held back
    sched_withhold = 1;
    for (int p = 0; p < 4; p++) traffic(p, 0, 16, 1, 100, 50, 200000, 20, 40, 0);
    waited = 0;
    while (outstanding_total() < 300 && waited < 6000) begin
      wait_cycles(16);
      waited += 16;
    end
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 0;
      transport[p].ack_pct = 0;
    end
    wait_cycles(600);
    merged_marks.push_back(edge_no);
    queue_stable = 1;
    $display("queue held %0d requests at the bank flip", outstanding_total());
    reg_rd(top_reg(1), value);
    reg_rd(top_reg(2), value);
    reg_rd(top_reg(6), value);
    reg_wr(top_reg(0), 32'hF);
    reg_rd(top_reg(0), value);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 100;
      transport[p].ack_pct = 50;
    end
    wait_cycles(150);
    for (int p = 0; p < 4; p++) begin
      transport[p].record_pct = 0;
      transport[p].ack_pct = 0;
    end
    wait_cycles(600);
    merged_marks.push_back(edge_no);
    reg_rd(top_reg(1), value);
    reg_rd(top_reg(2), value);
    sched_withhold = 0;
    queue_stable = 0;
    wait_cycles(1200);
    queue_stable = 1;
    merged_marks.push_back(edge_no);
    reg_rd(top_reg(1), value);
    reg_rd(top_reg(2), value);
    queue_stable = 0;
    reg_wr_rd(top_reg(0), 32'h5);

    // Configuration under traffic: each field, bits above its width, then the value back
    for (int p = 0; p < 4; p++) traffic(p, 0, 16, 1, 80, 70, 20000, 30, 80, 10);
    for (int s = 0; s < 4; s++) begin
      for (int idx = 0; idx <= 9; idx++) begin
        if (s != 0 && idx != s + 2 && idx != 9) continue;
        reg_rd(slice_reg(s, idx), keep);
        reg_wr_rd(slice_reg(s, idx), rng.next());
        reg_wr_rd(slice_reg(s, idx), keep);
      end
      reg_wr_rd(slice_reg(s, 'hA), 32'hFFFF_FFFF);
    end

    // Unmapped writes change nothing
    reg_wr(slice_reg(0, 'h00B), 32'hFFFF_FFFF);
    reg_wr(slice_reg(1, 'h100), 32'hFFFF_FFFF);
    reg_wr(top_reg(7), 32'hFFFF_FFFF);
    reg_rd(slice_reg(0, 'h00B), value);
    reg_rd(slice_reg(1, 'h100), value);
    reg_rd(top_reg(7), value);
    reg_rd(slice_reg(0, 9), value);
    reg_rd(slice_reg(1, 0), value);
    reg_rd(top_reg(0), value);

    // Counters under traffic, and a write that clears them
    for (int p = 0; p < 4; p++) begin
      transport[p].overrun_ppm = 20000;
      transport[p].outside_ppm = 20000;
    end
    wait_cycles(2000);
    for (int s = 0; s < 4; s++) begin
      reg_rd(slice_reg(s, 'h10), value);
      reg_rd(slice_reg(s, 'h11), value);
      reg_wr(slice_reg(s, 'h10 + s % 3), 32'h1234);
      reg_rd(slice_reg(s, 'h10 + s % 3), value);
    end
    for (int p = 0; p < 4; p++) begin
      transport[p].overrun_ppm = 0;
      transport[p].outside_ppm = 0;
    end

    // A table write while its entry is looked up
    for (int i = 0; i < 4; i++) begin
      table_write(0, i, 0, conn_value(0, i, 0));
      reg_rd(top_reg(6), value);
    end
    drain(20000);
    check_counters();
    if (conn_checked == 0) fail("registers run checked no conn value");

    // A slow master keeps reg_req up for 0 to 3 cycles after the acknowledge
    reg_hold_max = 3;
    for (int i = 0; i < 4; i++) begin
      for (int idx = 0; idx <= 6; idx++) reg_rd(top_reg(idx), value);
      reg_wr_rd(top_reg(0), 32'(rng.next()) & 32'hF);
      reg_wr_rd(top_reg(3), 32'(rng.range(0, 2047)));
      reg_rd(slice_reg(i, 5), value);
      reg_wr_rd(slice_reg(i, 8), 32'(rng.range(0, 3)));
    end
    reg_hold_max = 0;
    slow_clock_phase();
  endtask

  // RUN: SLOW MAIN CLOCK
  // The register acknowledge must wait for the clk side at any ratio of the two clocks, so each
  // read after a write must return the written value, never the data of the transfer before.
  task automatic set_clock_period(real period);
    clk_period_ns = period;
    repeat (2) @(posedge clk);
  endtask

  // No ACK is in flight, so the model takes the written value at once and the next write may
  // follow the read back to back, as a plain master's would
  task automatic quiet_wr_rd(bit [15:0] addr, bit [31:0] data);
    bit [31:0] value;
    reg_wr(addr, data, 0);
    if (addr[15:13] < 4) begin
      sh_val[addr[15:13]] = sh_alt[addr[15:13]];
      sh_win_end[addr[15:13]] = -1;
    end
    reg_rd(addr, value);
  endtask

  task automatic slow_clock_phase();
    real periods[4] = '{4.0, 7.0, 12.0, 20.0};
    $display("phase slow_clock from edge %0d", edge_no);
    transport_quiet();
    wait_cycles(40);
    foreach (periods[i]) begin
      int errors;
      set_clock_period(periods[i]);
      errors = bench_errors;
      for (int n = 0; n < 20; n++) begin
        bit [31:0] data;
        data = 32'(rng.range(4, 40));
        if (data == regs_get(sh_val[i % 4], 5)) data++;
        quiet_wr_rd(slice_reg(i % 4, 5), data);
      end
      $display("slow_clock: main clock %.1f ns, %0d errors in 20 THR_INIT writes and reads of slice %0d",
               periods[i], bench_errors - errors, i % 4);
      errors = bench_errors;
      for (int n = 0; n < 20; n++) begin
        bit [31:0] data;
        data = 32'(rng.range(1, 2047));
        if (data == 32'(tbl_addr)) data = data ^ 32'h400;
        quiet_wr_rd(top_reg(3), data);
      end
      $display("slow_clock: main clock %.1f ns, %0d errors in 20 TABLE_ADDR writes and reads", periods[i],
               bench_errors - errors);
    end
    set_clock_period(period_ns);
    wait_cycles(40);
  endtask

  task automatic run_slow_clock();
    start_up(0);
    slow_clock_phase();
  endtask

  // RUN: MAIN RESET ALONE
  // Each port is offered a record of a fresh path from the fall of rst_n until sr_ready rises. The
  // ACK after it must find the path unset, and the next ACK then opens it.
  task automatic decoy_reset();
    localparam int DECOY_PATH = 200;
    bit [23:0] psn[4];
    int t;
    transport_quiet();
    for (int p = 0; p < 4; p++) begin
      psn[p] = 24'(rng.next());
      decoy_data[p*48 +: 48] = {8'(DECOY_PATH), psn[p], 16'(rng.next())};
    end
    decoy_on = 4'hF;
    main_reset(8, rng.range(50, 950) / 1000.0);
    wait_ready_up();
    wait_cycles(2);
    decoy_on = '0;
    t = edge_no + 2;
    for (int p = 0; p < 4; p++) begin
      script_ack(p, t, DECOY_PATH, psn[p] + 24'd16, 16'h0, 16'h0, stamp(p, t));
      for (int i = 0; i < 4; i++) script_record(p, t + 2 + i, DECOY_PATH, psn[p] + 24'(16 + i), stamp(p, t + 2 + i));
      script_ack(p, t + 8, DECOY_PATH, psn[p] + 24'd16, 16'h003E, 16'h0, stamp(p, t + 8));
    end
    for (int p = 0; p < 4; p++) wait_scripts(p, 30);
    for (int p = 0; p < 4; p++)
      if (slice_model[p].st[DECOY_PATH].unset || slice_model[p].st[DECOY_PATH].base != psn[p] + 24'd35)
        fail($sformatf("bench: port %0d path %0d did not open after the decoy as planned", p, DECOY_PATH));
  endtask

  // A read in flight as rst_n falls returns the value before the reset, or the reset value if
  // the transfer is carried out after it. An acknowledge that comes while rst_n is still low
  // was carried out before the reset, so only the value before is allowed then.
  task automatic read_reset_case(bit [15:0] addr, bit [31:0] held, bit [31:0] reset_value, int delay, int length);
    bit [31:0] value;
    bit done;
    int req_edge, ack_edge;
    fork
      reg_transfer(0, addr, 0, value, done, req_edge, ack_edge);
      begin
        wait (reg_req === 1'b1);
        repeat (delay - 1) @(posedge clk);
        main_reset(length, rng.range(50, 950) / 1000.0);
      end
    join
    reg_reads++;
    if (!done)
      fail($sformatf("register %h: read with rst_n falling %0d cycles in did not complete", addr, delay));
    else if (value != held && (value != reset_value || ack_edge < rst_rise_edge))
      fail($sformatf("register %h reads %h with rst_n falling %0d cycles into the read (acknowledged %0d edges after the rise), expected %h%s",
                     addr, value, delay, ack_edge - rst_rise_edge, held,
                     (ack_edge < rst_rise_edge) ? "" : $sformatf(" or %h", reset_value)));
    wait_ready_up();
  endtask

  // SRTT_GAIN of one slice and TABLE_ADDR are first written away from their reset values
  task automatic read_reset_sweep(int first_delay, int last_delay, int step);
    bit [31:0] gain;
    bit [31:0] table_index;
    int s;
    for (int delay = first_delay; delay <= last_delay; delay += step) begin
      s = delay % 4;
      gain = 32'(rng.range(4, 7));
      reg_wr(slice_reg(s, 0), gain);
      read_reset_case(slice_reg(s, 0), gain, 32'd3, delay, (delay % 2) ? 8 : 24);
      table_index = 32'(rng.range(1, 2047));
      reg_wr(top_reg(3), table_index);
      read_reset_case(top_reg(3), table_index, 32'd0, delay, (delay % 2) ? 24 : 8);
    end
  endtask

  // MAIN RESET DURING A REGISTER TRANSFER
  // A master that keeps reg_req high for hold cycles after reg_ack. ack_time is when it saw the
  // acknowledge, or -1 if none came.
  task automatic held_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int hold,
                               output bit [31:0] rdata, output realtime ack_time);
    int waited;
    rdata = '0;
    ack_time = -1;
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 1000) begin
        fail($sformatf("register %h: no reg_ack", addr));
        #0.1;
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    ack_time = $realtime;
    for (int i = 0; i < hold; i++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1 && reg_rdata !== rdata)
        fail($sformatf("register %h: reg_rdata %h, %0d cycles after the acknowledge with reg_req still high, read %h",
                       addr, reg_rdata, i + 1, rdata));
    end
    #0.1;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 1000) begin
        fail($sformatf("register %h: reg_ack stays high", addr));
        return;
      end
    end while (reg_ack !== 1'b0);
    if (write) reg_writes++;
    else reg_reads++;
  endtask

  // A transfer acknowledged before rst_n rose was carried out before the reset took hold, since
  // the clk side does nothing while in reset. Only a later acknowledge allows the other outcome.
  int cut_cases = 0;
  int cut_timing[3];                   // acknowledged before rst_n fell, while low, after it rose
  int cut_landed = 0;                  // writes that read back the new value

  function automatic string ack_timing(realtime ack_time, realtime fall_time, realtime rise_time);
    if (ack_time < fall_time) return $sformatf("%.1f ns before rst_n fell", fall_time - ack_time);
    if (ack_time < rise_time) return "while rst_n was low";
    return $sformatf("%.1f ns after rst_n rose", ack_time - rise_time);
  endfunction

  // Kinds 0 to 3: a slice read, SRTT_GAIN written to 7, a TABLE_ADDR read and a TABLE_ADDR write.
  // The slice read takes ACK_OUTSIDE_COUNT or, at odd delays, THR_INIT written away from its
  // reset value first, where a cleared word would differ from both allowed values.
  task automatic cut_case(int kind, int delay, int hold);
    bit write, early;
    bit [15:0] addr;
    bit [31:0] data, held, reset_value, value, margin, margin_held, margin_reset;
    realtime ack_time, margin_time, fall_time, rise_time, unused;
    string name, timing, action;
    int s;
    s = delay % 4;
    write = kind % 2;
    data = 0;
    case (kind)
      0: if (delay % 2) begin
        name = $sformatf("THR_INIT of slice %0d", s);
        addr = slice_reg(s, 5);
        held = 32'(rng.range(16, 40));
        reg_wr(addr, held, 0);
        reset_value = 32'h0C;
      end else begin
        name = $sformatf("ACK_OUTSIDE_COUNT of slice %0d", s);
        addr = slice_reg(s, 'h11);
        held = counter_of(s, 'h11).lo;
        reset_value = 0;
      end
      1: begin
        name = $sformatf("SRTT_GAIN of slice %0d", s);
        addr = slice_reg(s, 0);
        data = 7;
        held = regs_get(sh_val[s], 0);
        reset_value = 3;
        write_announce(addr, data);
      end
      2: begin
        name = "TABLE_ADDR";
        addr = top_reg(3);
        held = 32'(rng.range(1, 2047));
        reg_wr(addr, held);
        reset_value = 0;
      end
      default: begin
        name = "TABLE_ADDR";
        addr = top_reg(3);
        data = 32'(rng.range(1, 2047));
        held = 32'(tbl_addr);
        reset_value = 0;
      end
    endcase

    // Transfer, then at once a read of PROBE_MARGIN, which must get its own acknowledge and data
    margin_held = regs_get(sh_val[s], 8);
    margin_reset = regs_get(REGS_RESET, 8);
    fall_time = -1;
    rise_time = -1;
    fork
      begin
        held_transfer(write, addr, data, hold, value, ack_time);
        if (kind == 1) sh_busy[s] = 1'b0;
        held_transfer(0, slice_reg(s, 8), 0, 0, margin, margin_time);
      end
      begin
        wait (reg_req === 1'b1);
        repeat (delay - 1) @(posedge clk);
        main_reset(8, rng.range(50, 950) / 1000.0);
      end
      begin
        @(negedge rst_n);
        fall_time = $realtime;
        @(posedge rst_n);
        rise_time = $realtime;
      end
    join
    cut_cases++;
    if (ack_time < 0) return;
    timing = ack_timing(ack_time, fall_time, rise_time);
    if (write) action = $sformatf("write of %s", name);
    else action = $sformatf("read of %s", name);
    early = ack_time < rise_time;
    cut_timing[(ack_time < fall_time) ? 0 : (early ? 1 : 2)]++;
    if (margin_time >= 0 && margin != margin_held && (margin_time < rise_time || margin != margin_reset))
      fail($sformatf("PROBE_MARGIN of slice %0d reads %h in the transfer after a %s acknowledged %s (rst_n falling %0d cycles after reg_req rose, held %0d), expected %h%s",
                     s, margin, action, timing, delay, hold, margin_held,
                     (margin_time < rise_time) ? "" : $sformatf(" or %h", margin_reset)));

    // The value that the transfer read, or that its write left
    if (!write) begin
      if (value != held && (early || value != reset_value))
        fail($sformatf("%s reads %h, acknowledged %s (rst_n falling %0d cycles after reg_req rose, held %0d), expected %h%s",
                       name, value, timing, delay, hold, held, early ? "" : $sformatf(" or %h", reset_value)));
    end else begin
      held_transfer(0, addr, 0, 0, value, unused);
      if (value != reset_value && (early || value != data))
        fail($sformatf("%s reads back %h after a write of %h acknowledged %s (rst_n falling %0d cycles after reg_req rose, held %0d), expected %h%s",
                       name, value, data, timing, delay, hold, reset_value, early ? "" : $sformatf(" or %h", data)));
      if (value == data) cut_landed++;
      if (kind == 1) begin
        sh_val[s] = regs_set(sh_val[s], 0, value);
        sh_alt[s] = sh_val[s];
        sh_unresolved[s] = 0;
        sh_win_end[s] = -1;
      end else if (value == data) begin
        write_complete(addr, data, edge_no);
      end else begin
        tbl_addr = value[10:0];
      end
    end

    // PROBE_MARGIN written and read back. No ACK is in flight, so the model needs no lead.
    margin = 32'(rng.range(2, 15));
    reg_wr(slice_reg(s, 8), margin, 0);
    reg_rd(slice_reg(s, 8), value);
    wait_ready_up();
  endtask

  task automatic reset_transfer_phase();
    int errors;
    $display("phase reset_transfer from edge %0d", edge_no);
    transport_quiet();
    wait_cycles(40);
    errors = bench_errors;
    for (int delay = 1; delay <= 48; delay++)
      for (int kind = 0; kind < 4; kind++) cut_case(kind, delay, (delay + kind) % 3);
    $display("reset_transfer: %0d cases, acknowledged %0d before rst_n fell, %0d while it was low, %0d after it rose; %0d writes read back the new value",
             cut_cases, cut_timing[0], cut_timing[1], cut_timing[2], cut_landed);
    $display("reset_transfer: %0d errors, reg_ack rose with reg_req low %0d times, fell with reg_req high %0d times",
             bench_errors - errors, ack_rise_faults, ack_fall_faults);
  endtask

  task automatic run_reset_transfer();
    start_up(0);
    reset_transfer_phase();
  endtask

  task automatic run_reset_main();
    int paths[$];
    int first_access;
    bit [31:0] value;
    bit [31:0] written;
    start_up(0);
    paths = '{0};
    table_setup(paths, 1);
    sched_free_min = 20;
    sched_free_max = 60;
    for (int p = 0; p < 4; p++) begin
      traffic(p, 16 * p, 16, 1, 90, 80, 20000, 30, 80, 10);
      transport[p].clock_on = 1;
    end
    first_access = 0;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1200);
      for (int p = 0; p < 4; p++) begin
        transport[p].record_pct = 100;
        transport[p].ack_pct = 100;
      end
      wait_cycles(20);
      written = 32'(rng.range(4, 40));
      if (i == 1) begin
        // A write that starts during the reset waits for it to end
        fork
          main_reset(8, rng.range(50, 950) / 1000.0);
          begin
            @(negedge rst_n);
            reg_wr(slice_reg(1, 5), written, 0);
          end
        join
      end else begin
        main_reset(8, rng.range(50, 950) / 1000.0);
        if (i == 2) reg_wr(slice_reg(2, 5), written);
      end
      if (i == 1 || i == 2) begin
        reg_rd(slice_reg(i, 5), value);
        if (value != written) fail($sformatf("THR_INIT of slice %0d reads %h after a write around a reset, wrote %h", i, value, written));
      end
      wait_ready_up();
      for (int p = 0; p < 4; p++) begin
        if (first_access_seen[p]) first_access++;
        transport[p].record_pct = 90;
        transport[p].ack_pct = 80;
      end
    end
    wait_cycles(1500);
    drain(20000);
    check_counters();
    if (first_access < 8) fail($sformatf("only %0d ports took a record and an ACK in the first ready cycle", first_access));

    // A long reset holds a write to slice 0 and a read behind it until the logic runs again
    fork
      main_reset(96, rng.range(50, 950) / 1000.0);
      begin
        @(negedge rst_n);
        reg_wr(slice_reg(0, 8), 32'd3, 0);
        reg_rd(slice_reg(0, 5), value);
      end
    join
    reg_rd(slice_reg(0, 8), value);
    if (value != 3) fail($sformatf("PROBE_MARGIN of slice 0 reads %h after a write held by a long reset, wrote 3", value));
    wait_ready_up();
    decoy_reset();
    read_reset_sweep(10, 30, 1);

    // Scan mode hands rst_n straight to the logic
    scan_mode = 1'b1;
    wait_cycles(20);
    main_reset(8, rng.range(50, 950) / 1000.0);
    wait_ready_up();
    read_reset_sweep(12, 30, 3);
    for (int p = 0; p < 4; p++) begin
      traffic(p, 16 * p, 16, 1, 90, 80, 20000, 30, 80, 10);
      transport[p].clock_on = 1;
    end
    wait_cycles(1500);
    drain(20000);
    check_counters();

    // Scan-mode resets while requests leave
    sched_free_min = 1;
    sched_free_max = 4;
    for (int i = 0; i < 4; i++) scan_reset_burst(72);
    if (scan_resets_busy < 4)
      fail($sformatf("bench: only %0d scan-mode resets came within 4 edges of a request", scan_resets_busy));
    $display("scan-mode resets within 4 edges of a request %0d", scan_resets_busy);
    drain(20000);
    check_counters();
    scan_mode = 1'b0;
    wait_cycles(20);
    reset_transfer_phase();
  endtask

  // RUN: REGISTER RESET AT A SLOW MAIN CLOCK
  // With clk slower than reg_clk, the clk side may still answer an abandoned request after
  // reg_rst_n has risen. The next transfer starts at the first reg_clk edge after the rise, so a
  // late acknowledge of the abandoned one would be taken for it.
  int slow_cases = 0;
  int slow_cut[4];                     // {reg_req, reg_ack} as reg_rst_n fell
  int slow_after_rise = 0;             // transfers made wholly after reg_rst_n rose
  int slow_late_starts = 0;

  // Register cycles from the rise of reg_req to the fall of reg_ack of an undisturbed read
  task automatic transfer_span(bit [15:0] addr, output int cycles);
    bit [31:0] value;
    realtime start;
    fork
      reg_rd(addr, value);
      begin
        wait (reg_req === 1'b1);
        start = $realtime;
        wait (reg_ack === 1'b1);
        wait (reg_ack === 1'b0);
        cycles = int'($ceil(($realtime - start) / reg_period_ns));
      end
    join
  endtask

  function automatic bit [31:0] fresh_value(int lo, int hi, bit [31:0] avoid, bit [31:0] avoid_too);
    bit [31:0] value;
    do value = 32'(rng.range(lo, hi)); while (value == avoid || value == avoid_too);
    return value;
  endfunction

  // Slice writes take effect at once in the model. No ACK is in flight, and the phase writes
  // only THR_INIT, which no scrub event reads.
  function automatic void settle_slices();
    for (int s = 0; s < 4; s++) begin
      if (!sh_unresolved[s] && sh_win_end[s] >= 0) begin
        sh_val[s] = sh_alt[s];
        sh_win_end[s] = -1;
      end
    end
  endfunction

  // Kind bits: 0 the cut transfer writes, 1 it goes to a slice, 2 the next transfer writes, 3 it
  // goes to a slice. A cut write goes to BANK_SELECT or THR_INIT, a cut read to TABLE_ADDR or
  // THR_STEP. The next transfer takes another register, except that a slice write after a cut
  // THR_INIT write goes to THR_INIT again, because the model holds one open write per slice.
  task automatic slow_cut_case(int kind, int cycle, real pulse_ns);
    bit cut_write, cut_slice, next_write, next_slice;
    bit [15:0] cut_addr, next_addr;
    bit [31:0] cut_data, next_data, value;
    bit [1:0] state;
    realtime rise_time;
    real phase;
    int s, errors;
    cut_write = kind[0];
    cut_slice = kind[1];
    next_write = kind[2];
    next_slice = kind[3];
    s = rng.range(0, 3);
    phase = rng.range(50, 950) / 1000.0;
    errors = bench_errors;

    // Registers and data
    cut_data = 0;
    if (cut_slice) begin
      cut_addr = slice_reg(s, cut_write ? 5 : 6);
      if (cut_write) cut_data = fresh_value(4, 40, regs_get(sh_val[s], 5), 0);
    end else begin
      cut_addr = top_reg(cut_write ? 0 : 3);
      if (cut_write) cut_data = 32'(bank_val ^ 4'(rng.range(1, 15)));
    end
    next_data = 0;
    if (next_slice && next_write) begin
      next_addr = slice_reg(s, 5);
      next_data = fresh_value(4, 40, regs_get(sh_val[s], 5), cut_data);
    end else if (next_slice) begin
      next_addr = slice_reg(s, (cut_slice && cut_write) ? 6 : 5);
    end else if (next_write) begin
      next_addr = top_reg(3);
      next_data = fresh_value(1, 2047, 32'(tbl_addr), 0);
    end else begin
      next_addr = top_reg((!cut_slice && cut_write) ? 3 : 0);
    end

    // Random clk phase, then reg_rst_n falls in the given register cycle of the transfer
    #(rng.range(0, 999) * clk_period_ns / 1000.0);
    fork
      begin
        if (cut_write) reg_wr(cut_addr, cut_data, 0);
        else reg_rd(cut_addr, value);
        settle_slices();
      end
      begin
        wait (reg_req === 1'b1);
        if (cycle == 1) begin
          #(phase * reg_period_ns - 0.1);    // reg_req rose 100 ps after the edge
        end else begin
          repeat (cycle - 1) @(posedge reg_clk);
          #(phase * reg_period_ns);
        end
        state = {reg_req === 1'b1, reg_ack === 1'b1};
        slow_cut[state]++;
        reg_reset_ns(pulse_ns);
      end
    join
    rise_time = $realtime;
    slow_cases++;

    // Next transfer, which must raise reg_req at the first reg_clk edge
    fork
      begin
        if (next_write) reg_wr(next_addr, next_data, 0);
        else reg_rd(next_addr, value);
        settle_slices();
      end
      begin
        wait (reg_req === 1'b1);
        if ($realtime - rise_time > reg_period_ns + 0.15) begin
          slow_late_starts++;
          fail($sformatf("register %h: reg_req rose %.3f ns after reg_rst_n rose", next_addr, $realtime - rise_time));
        end
      end
    join

    // A THR_INIT write after a cut one must leave its own value, whether the cut one landed or not
    if (next_slice && next_write && sh_unresolved[s]) begin
      sh_val[s] = sh_alt[s];
      sh_unresolved[s] = 0;
      sh_win_end[s] = -1;
    end

    // Read back what was written
    slow_after_rise++;
    if (next_write) begin
      reg_rd(next_addr, value);
      slow_after_rise++;
    end
    if (cut_write && (cut_slice ? sh_unresolved[s] : bank_unresolved)) begin
      reg_rd(cut_addr, value);
      slow_after_rise++;
    end
    settle_slices();
    if (bench_errors != errors)
      $display("slow_reg_reset: case above: %0s of %h cut in register cycle %0d with reg_req %b reg_ack %b, then %0s of %h",
               cut_write ? "write" : "read", cut_addr, cycle, state[1], state[0], next_write ? "write" : "read", next_addr);
  endtask

  task automatic slow_reg_reset_phase();
    real periods[2] = '{20.0, 50.0};
    $display("phase slow_reg_reset from edge %0d", edge_no);
    transport_quiet();
    wait_cycles(40);
    foreach (periods[i]) begin
      int errors, checked, transfers, rises, falls, top_span, slice_span, last;
      real pulse_ns;
      set_clock_period(periods[i]);
      pulse_ns = 8 * reg_period_ns;
      if (reg_rst_clk_cycles * clk_period_ns > pulse_ns) pulse_ns = reg_rst_clk_cycles * clk_period_ns;

      // The sweep runs a clk cycle past the longest transfer seen
      top_span = 0;
      slice_span = 0;
      for (int n = 0; n < 4; n++) begin
        int span;
        transfer_span(top_reg(3), span);
        if (span > top_span) top_span = span;
        transfer_span(slice_reg(n, 6), span);
        if (span > slice_span) slice_span = span;
      end
      last = (top_span > slice_span) ? top_span : slice_span;
      last += int'($ceil(clk_period_ns / reg_period_ns)) + 1;
      if (last < 48) last = 48;

      errors = bench_errors;
      checked = ack_changes_checked;
      transfers = slow_after_rise;
      rises = ack_rise_faults;
      falls = ack_fall_faults;
      slow_cases = 0;
      slow_late_starts = 0;
      slow_cut = '{default: 0};
      for (int cycle = 1; cycle <= last; cycle++) slow_cut_case((cycle + 5 * i) % 16, cycle, pulse_ns);
      if (ack_changes_checked - checked < 2 * (slow_after_rise - transfers))
        fail($sformatf("slow_reg_reset: the handshake monitor saw %0d reg_ack changes in %0d transfers after the reset",
                       ack_changes_checked - checked, slow_after_rise - transfers));
      $display("slow_reg_reset: main clock %.1f ns, reg_rst_n low %.1f ns, transfers of %0d (top) and %0d (slice) register cycles, %0d cases: cut in flight %0d, acknowledged %0d, with reg_ack to fall %0d, after the transfer %0d",
               periods[i], pulse_ns, top_span, slice_span, slow_cases, slow_cut[2], slow_cut[3], slow_cut[1], slow_cut[0]);
      $display("slow_reg_reset: main clock %.1f ns, %0d errors, %0d late starts, %0d reg_ack changes checked, rose with reg_req low %0d times, fell with reg_req high %0d times",
               periods[i], bench_errors - errors, slow_late_starts, ack_changes_checked - checked, ack_rise_faults - rises,
               ack_fall_faults - falls);
    end
    set_clock_period(period_ns);
    wait_cycles(40);
  endtask

  task automatic run_slow_reg_reset();
    start_up(0);
    slow_reg_reset_phase();
  endtask

  // RUN: REGISTER RESET ALONE
  task automatic run_reset_reg();
    bit [31:0] value;
    bit [15:0] target;
    bit [31:0] data;
    bit rose;
    start_up(0);
    for (int p = 0; p < 4; p++) begin
      traffic(p, 40 * p, 16, 1, 80, 70, 20000, 30, 80, 10);
      transport[p].clock_on = 1;
    end
    wait_cycles(500);
    for (int k = 0; k < 14; k++) begin
      int s;
      s = k % 4;
      case (k % 5)
        0: begin target = slice_reg(s, 5); data = 32'(rng.range(4, 40)); end
        1: begin target = slice_reg(s, 8); data = 32'(rng.range(0, 3)); end
        2: begin target = slice_reg(s, 9); data = 32'(rng.range(256, 8192)); end
        3: begin target = slice_reg(s, 7); data = 32'(rng.range(0, 3)); end
        default: begin target = top_reg(0); data = 32'(rng.next()) & 32'hF; end
      endcase
      fork
        reg_wr(target, data);
        begin
          @(posedge reg_clk);
          while (reg_req !== 1'b1) @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          reg_reset(8, rng.range(50, 950) / 1000.0);
        end
      join
      reg_rd(target, value);
      reg_wr_rd(slice_reg((s + 1) % 4, 6), 32'(rng.range(4, 12)));
      wait_cycles(rng.range(50, 300));
    end

    // Reset in the cycle that raises reg_req, with a master that clears its address as it
    // abandons. The hub must send on the address it took with the request, so a write that
    // lands can reach THR_INIT only, never SRTT_GAIN at index 0.
    reg_clear_on_reset = 1;
    for (int s = 0; s < 4; s++) begin
      target = slice_reg(s, 5);
      data = 32'(rng.range(4, 40));
      if (data[2:0] == regs_get(sh_val[s], 0)) data = data ^ 32'h1;
      fork
        reg_wr(target, data);
        begin
          wait (reg_req === 1'b1);
          #(rng.range(300, 4500) / 1000.0);
          reg_reset_pulse(8);
        end
      join
      reg_rd(target, value);
      reg_rd(slice_reg(s, 0), value);
      wait_cycles(rng.range(50, 300));
    end
    reg_clear_on_reset = 0;
    wait_cycles(1000);
    drain(20000);
    check_counters();
    slow_reg_reset_phase();
  endtask

  // RUN: BOTH RESETS
  task automatic run_reset_both();
    bit [31:0] value;
    bit [31:0] written;
    start_up(1);

    // A request left from the random start must not have landed as a write
    for (int s = 0; s < 4; s++)
      for (int idx = 0; idx <= 9; idx++) reg_rd(slice_reg(s, idx), value);
    for (int idx = 0; idx <= 6; idx++) reg_rd(top_reg(idx), value);
    for (int p = 0; p < 4; p++) begin
      traffic(p, 8 * p, 16, 1, 80, 70, 20000, 30, 80, 10);
      transport[p].clock_on = 1;
    end
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1000);
      written = 32'(rng.range(4, 40));
      case (i)
        0: fork
             main_reset(8, rng.range(50, 950) / 1000.0);
             reg_reset(8, rng.range(50, 950) / 1000.0);
           join
        1: fork
             main_reset(8, rng.range(50, 950) / 1000.0);
             begin
               wait_cycles(4);
               reg_reset(8, rng.range(50, 950) / 1000.0);
             end
           join
        2: fork
             reg_reset(8, rng.range(50, 950) / 1000.0);
             begin
               #(20.0);
               main_reset(8, rng.range(50, 950) / 1000.0);
             end
           join
        default: fork
             reg_wr(slice_reg(3, 5), written);
             begin
               @(posedge reg_clk);
               while (reg_req !== 1'b1) @(posedge reg_clk);
               repeat (2) @(posedge reg_clk);
               main_reset(8, rng.range(50, 950) / 1000.0);
             end
           join
      endcase
      if (i == 3) reg_rd(slice_reg(3, 5), value);
      reg_wr(slice_reg(i, 6), 32'(rng.range(4, 12)));
      reg_rd(slice_reg(i, 6), value);
      wait_ready_up();
    end
    wait_cycles(1500);
    drain(20000);
    check_counters();
  endtask

  // RUN: RANDOM MIX
  task automatic random_config(int s);
    int idx;
    bit [31:0] data;
    idx = rng.range(0, 9);
    case (idx)
      0, 1, 2: data = 32'(rng.range(0, 7));
      3: data = 32'(rng.range(0, 16));
      4: data = 32'(rng.range(16, 63));
      5: data = 32'(rng.range(4, 48));
      6: data = 32'(rng.range(0, 16));
      7: data = 32'(rng.range(0, 4));
      8: data = 32'(rng.range(0, 4));
      default: data = 32'(rng.range(128, 8192));
    endcase
    reg_wr_rd(slice_reg(s, idx), data);
  endtask

  task automatic run_random();
    int paths[$];
    bit [31:0] value;
    bit traffic_done;
    start_up(rng.range(0, 1));
    paths = '{0, 1};
    table_setup(paths, 2);
    traffic_done = 0;
    fork
      begin
        for (int phase = 0; phase < 7; phase++) begin
          for (int p = 0; p < 4; p++) begin
            traffic(p, rng.range(0, 255), rng.range(1, 40), rng.range(1, 7), rng.range(30, 100), rng.range(30, 100),
                    rng.range(0, 60000), rng.range(10, 60), rng.range(60, 250), rng.range(0, 40));
            transport[p].replay_loss_ppm = rng.range(0, 200000);
            transport[p].overrun_ppm = rng.chance(300000) ? 5000 : 0;
            transport[p].outside_ppm = rng.chance(300000) ? 5000 : 0;
            transport[p].ecn_pct = rng.range(0, 100);
            transport[p].clock_on = 1;
            if (rng.chance(300000)) transport[p].add_path(rng.range(0, 1));
          end
          sched_free_min = rng.range(1, 20);
          sched_free_max = sched_free_min + rng.range(0, 80);
          if (rng.chance(400000)) set_sched_cap(rng.range(8, 255));
          sched_withhold = rng.chance(300000);
          wait_cycles(rng.range(900, 1500));
          sched_withhold = 0;
        end
        traffic_done = 1;
      end
      begin
        int op;
        while (!traffic_done) begin
          op = rng.range(0, 99);
          if (op < 40) random_config(rng.range(0, 3));
          else if (op < 55) reg_rd(slice_reg(rng.range(0, 3), rng.range('h10, 'h12)), value);
          else if (op < 60) reg_wr_rd(slice_reg(rng.range(0, 3), rng.range('h10, 'h12)), 0);
          else if (op < 68) reg_wr_rd(top_reg(0), rng.next());
          else if (op < 74) table_write(rng.range(0, 1), rng.range(0, 3), rng.range(0, 1), conn_value(0, 0, 0));
          else if (op < 84) reg_rd(top_reg(rng.range(1, 6)), value);
          else if (op < 88) reg_rd({3'(rng.range(0, 7)), 13'(rng.range(0, 31))}, value);
          else if (op < 91) main_reset(rng.chance(500000) ? 8 : rng.range(9, 40), rng.range(50, 950) / 1000.0);
          else if (op < 93) reg_reset(rng.chance(500000) ? 8 : rng.range(9, 20), rng.range(50, 950) / 1000.0);
          wait_cycles(rng.range(0, 200));
        end
      end
    join
    drain(30000);
    check_counters();
  endtask

  // START
  initial begin
    int unsigned watchdog_cycles;
    real watchdog_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ns = period_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_rst_clk_cycles=%d", reg_rst_clk_cycles));
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    reg_phase_ns = rng.range(0, 4999) / 1000.0;
    credit_hist = new();
    for (int p = 0; p < 4; p++) begin
      slice_model[p] = new(p);
      transport[p] = new(p, 64'(seed) * 64'd131 + 64'(p) * 64'd977 + 64'd5, slice_model[p]);
      last_xfer[p] = -100;
      bank_init[p] = 0;
      first_access_seen[p] = 0;
      sh_val[p] = REGS_RESET;
      sh_alt[p] = REGS_RESET;
      sh_win_end[p] = -1;
      sh_unresolved[p] = 0;
      sh_idx[p] = 0;
      sh_data[p] = 0;
      sr_count[p] = 0;
      ack_count[p] = 0;
      ack_ready_low[p] = 0;
      out_kind[p] = 0;
      marker_replays[p] = 0;
    end
    for (int i = 0; i < 2048; i++) begin
      tbl_known[i] = 0;
      tbl_old_known[i] = 0;
      tbl_learned[i] = 0;
      tbl_win_start[i] = 0;
      tbl_win_end[i] = -1;
      tbl_val[i] = '0;
      tbl_old[i] = '0;
      tbl_learn[i] = '0;
    end
    models_ready = 1;
    watchdog_cycles = 150000;
    watchdog_ns = watchdog_cycles * period_ns;
    // The slow_reg_reset phase runs on clocks of its own and takes about 120 us whatever period_ns is
    if (test_name == "reset_reg" || test_name == "slow_reg_reset") watchdog_ns += 300000.0;
    $display("run %s seed %0d period %.3f ns register clock %.3f ns phase %.3f ns",
             test_name, seed, period_ns, reg_period_ns, reg_phase_ns);
    fork
      // A new period is taken at a falling edge only, so no phase is ever cut short
      begin
        real half_ns;
        forever begin
          half_ns = clk_period_ns / 2.0;
          #(half_ns) clk = 1'b1;
          #(half_ns) clk = 1'b0;
        end
      end
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0d cycles", edge_no));
        finish_run();
      end
      begin
        run_selected();
        finish_run();
      end
    join_none
  end

  task automatic run_selected();
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "losses":     run_losses();
      "distances":  run_distances();
      "credits":    run_credits();
      "registers":  run_registers();
      "reset_main": run_reset_main();
      "reset_transfer": run_reset_transfer();
      "window_wrap": run_window_wrap();
      "slow_clock": run_slow_clock();
      "slow_reg_reset": run_slow_reg_reset();
      "reset_reg":  run_reset_reg();
      "reset_both": run_reset_both();
      "random":     run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    $display("requests: %0d checked exactly, %0d loosely, %0d replays, %0d probes, merge order checked %0d times, conn checked %0d (+%0d learned)",
             out_exact, out_loose, out_kind[1], out_kind[2], merge_checked, conn_checked, conn_learned);
    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d events, %0d requests predicted, %0d drops, %0d records, %0d resends, %0d losses",
               p, slice_model[p].events_seen, slice_model[p].requests_predicted, slice_model[p].drops_resolved,
               transport[p].records_sent, transport[p].resends_sent, transport[p].losses);
    $display("edges %0d, register reads %0d, writes %0d, latency %0d to %0d", edge_no, reg_reads, reg_writes,
             (min_latency == INF) ? 0 : min_latency, max_latency);
    if (print_latency) $display("FIGURE request_latency %0d", max_latency);
    if (bench_errors != 0) $display("BENCH FAIL: %0d errors", bench_errors);
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
