`timescale 1ns/1ps

package ldr_ref_pkg;

  // TYPES
  typedef struct packed {
    bit        unset;
    bit [23:0] base;
    bit [15:0] recv;
    bit [15:0] repl;
    bit [4:0]  hw;
    bit        suspect;
    bit [15:0] srtt;
    bit [13:0] rttvar;
    bit [15:0] min_rtt;
    bit [7:0]  ecn_frac;
    bit [3:0]  reorder;
    bit [5:0]  thr;
  } path_t;

  typedef struct packed {
    bit [2:0]  srtt_gain;
    bit [2:0]  rttvar_gain;
    bit [2:0]  ecn_gain;
    bit [5:0]  thr_min;
    bit [5:0]  thr_max;
    bit [5:0]  thr_init;
    bit [5:0]  thr_step;
    bit [5:0]  thr_decay;
    bit [3:0]  probe_margin;
    bit [15:0] replay_timeout;
  } regs_t;

  typedef struct packed {
    bit [7:0]  path;
    bit [23:0] base_psn;
    bit [15:0] sack;
    bit [15:0] ecn;
    bit [15:0] stamp;
  } ack_t;

  typedef struct packed {
    bit [7:0]  path;
    bit [23:0] psn;
    bit [15:0] stamp;
  } rec_t;

  // Same order as the slice's rq_data
  typedef struct packed {
    bit [1:0]  kind;
    bit [7:0]  path;
    bit [23:0] psn;
    bit [15:0] bitmap;
    bit [4:0]  srtt_log;
  } req_t;

  typedef struct packed {
    path_t next;                       // request sent
    path_t next_drop;                  // request dropped for room
    bit    has_req;
    req_t  req;
    bit    overrun;
    bit    outside;
    bit    stale;                      // read a ring slot not written since reset
  } step_t;

  typedef struct packed {
    int        seq;
    int        edge_no;
    bit        is_ack;
    bit [7:0]  path;
    ack_t      ack;
    bit        ns_valid;
    bit [23:0] ns;
    bit [255:0] ring;
    bit [15:0] fresh;
    bit [15:0] now;
    regs_t     regs;
    regs_t     regs_alt;
    bit        window;
    int        outstanding;
    path_t     pre;
  } event_t;

  typedef struct packed {
    int   seq;
    int   edge_no;
    int   outstanding;
    bit   from_scrub;
    req_t req;
  } expect_t;

  localparam bit [1:0] REQ_REPLAY = 2'd1;
  localparam bit [1:0] REQ_PROBE  = 2'd2;

  localparam regs_t REGS_RESET = '{
    srtt_gain: 3'd3, rttvar_gain: 3'd2, ecn_gain: 3'd4,
    thr_min: 6'h08, thr_max: 6'h30, thr_init: 6'h0C, thr_step: 6'h08, thr_decay: 6'h01,
    probe_margin: 4'd1, replay_timeout: 16'h1000
  };

  // A request can only be dropped when the slice's merge credits and FIFO are used up
  localparam int DROP_MIN_OUTSTANDING = 8;

  // ERROR REPORTING
  int unsigned bench_errors = 0;

  function automatic void fail(string msg);
    bench_errors++;
    if (bench_errors <= 20) $display("BENCH FAIL: %s", msg);
  endfunction

  // HELPERS
  function automatic int signed24(bit [23:0] x);
    return x[23] ? int'(x) - (1 << 24) : int'(x);
  endfunction

  function automatic int top_bit(bit [15:0] x);
    for (int i = 15; i >= 0; i--) if (x[i]) return i;
    return -1;
  endfunction

  function automatic bit [5:0] thr_clamp(int x, regs_t r);
    int y;
    y = x;
    if (y < int'(r.thr_min)) y = int'(r.thr_min);
    if (y > int'(r.thr_max)) y = int'(r.thr_max);
    return y[5:0];
  endfunction

  function automatic bit [15:0] ring_slot(bit [255:0] ring, int slot);
    return ring[slot*16 +: 16];
  endfunction

  function automatic path_t open_state(bit [23:0] ns, regs_t r);
    path_t n;
    n = '0;
    n.base = ns + 24'd15;
    n.min_rtt = 16'hFFFF;
    n.thr = r.thr_init;
    return n;
  endfunction

  function automatic int sent_offset(path_t p, bit ns_valid, bit [23:0] ns, output bit overrun);
    int d;
    overrun = 0;
    if (!ns_valid) return int'(p.hw);
    d = signed24(ns - p.base);
    if (d >= 0 && d <= 16) return (d > int'(p.hw)) ? d : int'(p.hw);
    if (d > 16) begin
      overrun = 1;
      return 16;
    end
    return int'(p.hw);
  endfunction

  // STEP 9, SHARED BY ACKS AND SCRUBS
  function automatic void decide(inout step_t o, input path_t n, input bit [7:0] path,
                                 input int t, input regs_t r, input bit [15:0] repl_eff);
    int h;
    bit [15:0] lost;
    bit [15:0] rmask;
    bit [15:0] below;
    h = top_bit(n.recv) + 1;
    lost = '0;
    for (int k = 0; k < h; k++) begin
      if (!n.recv[k] && (h - 1 - k) > t) lost[k] = 1'b1;
    end
    rmask = lost & ~repl_eff;
    below = (h >= 16) ? 16'hFFFF : ((16'd1 << h) - 16'd1);
    o.next = n;
    o.next_drop = n;
    o.has_req = 0;
    o.req = '0;
    o.req.path = path;
    o.req.psn = n.base;
    o.req.srtt_log = (n.srtt == 0) ? 5'd0 : 5'(top_bit(n.srtt));
    if (rmask != 0) begin
      o.has_req = 1;
      o.req.kind = REQ_REPLAY;
      o.req.bitmap = rmask;
      o.next.repl = n.repl | rmask;
    end else if (h > 0 && !n.suspect && (h - 1 + int'(r.probe_margin) >= t)) begin
      o.has_req = 1;
      o.req.kind = REQ_PROBE;
      o.req.bitmap = ~n.recv & below;
      o.next.suspect = 1'b1;
    end
    if (h == 0) begin
      o.next.suspect = 1'b0;
      o.next_drop.suspect = 1'b0;
    end
  endfunction

  // ACK, STEPS 1 TO 9
  function automatic step_t ack_step(path_t p, ack_t a, bit ns_valid, bit [23:0] ns,
                                     bit [255:0] ring, bit [15:0] fresh, regs_t r);
    step_t o;
    path_t n;
    int hw_pre, delta, ack_hi, adv, h_old, reorder_depth, t, hw_next;
    bit [15:0] acked, fresh_mask, rm, sample, sample_last, sample_min;
    bit have_sample, overrun;
    o = '0;
    o.next = p;
    o.next_drop = p;

    // Opening ACK
    if (p.unset) begin
      if (ns_valid) begin
        o.next = open_state(ns, r);
        o.next_drop = o.next;
      end
      return o;
    end

    // 1 sent offset
    hw_pre = sent_offset(p, ns_valid, ns, overrun);
    o.overrun = overrun;

    // 2 window check
    delta = signed24(a.base_psn - p.base);
    if (delta > 16) begin
      o.outside = 1;
      o.next.unset = 1'b1;
      o.next_drop = o.next;
      return o;
    end
    if (delta < -15) begin
      o.outside = 1;
      return o;
    end

    // 3 acknowledged offsets
    acked = '0;
    for (int k = 0; k < 16; k++) begin
      if (k < delta) acked[k] = 1'b1;
      else if (k - delta >= 0 && k - delta <= 15 && a.sack[k - delta]) acked[k] = 1'b1;
    end
    ack_hi = top_bit(acked) + 1;
    fresh_mask = acked & ~p.recv;

    // 4 samples
    have_sample = 0;
    sample_last = '0;
    sample_min = 16'hFFFF;
    for (int k = 0; k < 16; k++) begin
      if (fresh_mask[k] && !p.repl[k] && k < hw_pre) begin
        int slot;
        slot = (int'(p.base[3:0]) + k) & 15;
        if (!fresh[slot]) o.stale = 1;
        sample = a.stamp - ring_slot(ring, slot);
        if (sample < sample_min) sample_min = sample;
        sample_last = sample;
        have_sample = 1;
      end
    end

    // 5 reordering
    reorder_depth = 0;
    h_old = top_bit(p.recv);
    for (int k = 0; k < 16; k++) begin
      if (fresh_mask[k] && !p.repl[k] && k < h_old && h_old - k > reorder_depth) reorder_depth = h_old - k;
    end

    // 6 window advance
    rm = p.recv | acked;
    adv = 0;
    while (adv < 16 && rm[adv]) adv++;
    n = p;
    n.base = p.base + 24'(adv);
    n.recv = (adv >= 16) ? 16'h0 : (rm >> adv);
    n.repl = (adv >= 16) ? 16'h0 : (p.repl >> adv);
    hw_next = ((hw_pre > ack_hi) ? hw_pre : ack_hi) - adv;
    n.hw = (hw_next < 0) ? 5'd0 : 5'(hw_next);

    // 7 filter
    if (have_sample) begin
      n.min_rtt = (sample_min < p.min_rtt) ? sample_min : p.min_rtt;
      if (p.min_rtt == 16'hFFFF) begin
        n.srtt = sample_last;
        n.rttvar = ((sample_last >> 1) > 16'h3FFF) ? 14'h3FFF : 14'(sample_last >> 1);
      end else begin
        int e, mag;
        e = int'(sample_last) - int'(p.srtt);
        mag = (e < 0) ? -e : e;
        if (mag > 'h3FFF) mag = 'h3FFF;
        n.srtt = 16'(int'(p.srtt) + (e >>> r.srtt_gain));
        n.rttvar = 14'(int'(p.rttvar) + ((mag - int'(p.rttvar)) >>> r.rttvar_gain));
      end
    end
    if (a.sack != 0) begin
      int total, marked, frac;
      total = $countones(a.sack);
      marked = $countones(a.sack & a.ecn);
      frac = (256 * marked) / total;
      if (frac > 255) frac = 255;
      n.ecn_frac = 8'(int'(p.ecn_frac) + ((frac - int'(p.ecn_frac)) >>> r.ecn_gain));
    end
    if (reorder_depth > 0) n.reorder = 4'(reorder_depth);

    // 8 threshold
    t = int'(p.thr[5:2]);
    if (reorder_depth > t) begin
      n.thr = thr_clamp(int'(p.thr) + int'(r.thr_step), r);
    end else if (fresh_mask != 0) begin
      int lowered;
      lowered = int'(p.thr) - int'(r.thr_decay);
      if (lowered < 0) lowered = 0;
      n.thr = thr_clamp(lowered, r);
    end

    // 9 loss and probe decision
    decide(o, n, a.path, t, r, n.repl);
    o.overrun = overrun;
    return o;
  endfunction

  // SCRUB EVENT, STEPS 1 AND 9
  // The scrub keeps the raised high-water offset, as step 6 would with no advance.
  function automatic step_t scrub_step(path_t p, bit [7:0] path, bit ns_valid, bit [23:0] ns,
                                       bit [255:0] ring, bit [15:0] fresh, bit [15:0] now, regs_t r);
    step_t o;
    path_t n;
    bit [15:0] repl_eff, aged;
    bit overrun;
    int t, h;
    o = '0;
    o.next = p;
    o.next_drop = p;
    if (p.unset) return o;
    n = p;
    n.hw = 5'(sent_offset(p, ns_valid, ns, overrun));
    t = int'(p.thr[5:2]);
    repl_eff = p.repl;
    aged = '0;
    for (int k = 0; k < 16; k++) begin
      if (p.repl[k]) begin
        int slot;
        bit [15:0] age;
        slot = (int'(p.base[3:0]) + k) & 15;
        age = now - ring_slot(ring, slot);
        if (age > r.replay_timeout) begin
          repl_eff[k] = 1'b0;
          if (!fresh[slot]) aged[k] = 1'b1;
        end
      end
    end
    decide(o, n, path, t, r, repl_eff);
    if (o.has_req && o.req.kind == REQ_REPLAY && (o.req.bitmap & aged) != 0) o.stale = 1;
    return o;
  endfunction

  function automatic step_t run_event(event_t e, path_t pre, regs_t r);
    if (e.is_ack) return ack_step(pre, e.ack, e.ns_valid, e.ns, e.ring, e.fresh, r);
    return scrub_step(pre, e.path, e.ns_valid, e.ns, e.ring, e.fresh, e.now, r);
  endfunction

  // SATURATING COUNTER WITH AN UNCERTAIN CLEAR
  // lo is the count if a pending clear landed late, hi if it landed early.
  class ldr_counter;
    int lo;
    int hi;
    bit clearing;
    int hist_cycle[$];
    int hist_lo[$];
    int hist_hi[$];

    function new();
      reset(0);
    endfunction

    function void note(int cycle);
      if (hist_cycle.size() != 0 && hist_cycle[$] == cycle) begin
        hist_lo[$] = lo;
        hist_hi[$] = hi;
      end else begin
        hist_cycle.push_back(cycle);
        hist_lo.push_back(lo);
        hist_hi.push_back(hi);
      end
      while (hist_cycle.size() > 2 && hist_cycle[1] < cycle - 4000) begin
        void'(hist_cycle.pop_front());
        void'(hist_lo.pop_front());
        void'(hist_hi.pop_front());
      end
    endfunction

    function void reset(int cycle);
      lo = 0;
      hi = 0;
      clearing = 0;
      hist_cycle.delete();
      hist_lo.delete();
      hist_hi.delete();
      note(cycle);
    endfunction

    function void count(int cycle, bit certain = 1);
      if (hi < 16'hFFFF) hi++;
      if (certain && !clearing && lo < 16'hFFFF) lo++;
      note(cycle);
    endfunction

    // A drop found only later, its event already counted in hi
    function void count_low(int cycle);
      if (lo < hi) lo++;
      note(cycle);
    endfunction

    function void clear_start(int cycle);
      lo = 0;
      hi = 0;
      clearing = 1;
      note(cycle);
    endfunction

    function void clear_end(int cycle);
      clearing = 0;
    endfunction

    function void set(int cycle, int value);
      if (lo == value && hi == value) return;
      lo = value;
      hi = value;
      note(cycle);
    endfunction

    // Bounds over the values in force from cycle_a to cycle_b
    function void bounds(int cycle_a, int cycle_b, output int min_value, output int max_value);
      int start;
      start = 0;
      for (int i = 0; i < hist_cycle.size(); i++) if (hist_cycle[i] <= cycle_a) start = i;
      min_value = hist_lo[start];
      max_value = hist_hi[start];
      for (int i = start; i < hist_cycle.size(); i++) begin
        if (hist_cycle[i] > cycle_b) break;
        if (hist_lo[i] < min_value) min_value = hist_lo[i];
        if (hist_hi[i] > max_value) max_value = hist_hi[i];
      end
    endfunction
  endclass

  // SLICE MODEL
  // Predictions assume that no request is dropped. When the output shows that one
  // was, its path is replayed from the event log with that request dropped.
  class ldr_slice_model;
    int port;
    path_t st[256];
    bit ns_valid[256];
    bit [23:0] ns[256];
    bit [255:0] ring[256];
    bit [15:0] fresh[256];
    bit [15:0] now;
    bit [7:0] scrub_ptr;
    regs_t regs;
    regs_t regs_alt;
    bit window;
    int seq;
    expect_t expect_q[$];
    event_t log_q[$];
    bit taint[256];
    int loose_until[256];
    int tainted_paths;
    int loose_last;                    // last cycle at which a loose request may appear
    ldr_counter overrun_count;
    ldr_counter outside_count;
    ldr_counter drop_count;
    int drops_resolved;
    int events_seen;
    int requests_predicted;
    bit live_pred;                     // a prediction was made at the last event
    int live_pred_edge;
    bit resimulated;                   // a drop changed the predictions
    int kind_count[4];
    int thr_raises;
    int scrub_matches;                 // requests formed by scrub events, seen at the output
    bit last_from_scrub;
    int scrub_replays;
    int reopens;

    function new(int port_number);
      port = port_number;
      overrun_count = new();
      outside_count = new();
      drop_count = new();
      for (int p = 0; p < 256; p++) begin
        ring[p] = '0;
        fresh[p] = '0;
        loose_until[p] = -1;
      end
      reset(0);
    endfunction

    // rst_n: paths unset, next-send words invalid, ring kept but stale
    function void reset(int cycle);
      for (int p = 0; p < 256; p++) begin
        st[p] = '0;
        st[p].unset = 1'b1;
        ns_valid[p] = 0;
        ns[p] = '0;
        fresh[p] = '0;
        taint[p] = 0;
      end
      tainted_paths = 0;
      loose_last = -1;
      for (int p = 0; p < 256; p++) loose_until[p] = -1;
      now = '0;
      scrub_ptr = '0;
      regs = REGS_RESET;
      regs_alt = REGS_RESET;
      window = 0;
      expect_q.delete();
      log_q.delete();
      overrun_count.reset(cycle);
      outside_count.reset(cycle);
      drop_count.reset(cycle);
      live_pred = 0;
      resimulated = 0;
    endfunction

    function bit is_open(int path);
      return !st[path].unset;
    endfunction

    function bit [23:0] base_of(int path);
      return st[path].base;
    endfunction

    function void record(rec_t r);
      int slot;
      slot = int'(r.psn[3:0]);
      ring[r.path][slot*16 +: 16] = r.stamp;
      fresh[r.path][slot] = 1'b1;
      ns[r.path] = r.psn + 24'd1;
      ns_valid[r.path] = 1'b1;
      now = r.stamp;
    endfunction

    function void set_taint(int path, int cycle);
      if (!taint[path]) tainted_paths++;
      taint[path] = 1;
      loose_until[path] = 32'h7FFF_FFFF;
      loose_last = 32'h7FFF_FFFF;
    endfunction

    function void clear_taint(int path, int cycle);
      if (taint[path]) tainted_paths--;
      taint[path] = 0;
      loose_until[path] = cycle + 1000;
      if (tainted_paths == 0) begin
        loose_last = -1;
        for (int p = 0; p < 256; p++) if (loose_until[p] > loose_last) loose_last = loose_until[p];
      end
    endfunction

    function bit loose_possible(int cycle);
      return tainted_paths != 0 || loose_last >= cycle;
    endfunction

    function void insert_expect(expect_t x);
      int i;
      i = expect_q.size();
      while (i > 0 && expect_q[i-1].seq > x.seq) i--;
      expect_q.insert(i, x);
    endfunction

    // One event through the steps, with the register window and taint rules
    function step_t apply(event_t e, path_t pre, int cycle);
      step_t o;
      step_t o_alt;
      o = run_event(e, pre, e.regs);
      if (e.window && !taint[e.path]) begin
        o_alt = run_event(e, pre, e.regs_alt);
        if (o_alt != o) set_taint(e.path, cycle);
      end
      if (o.stale && !taint[e.path])
        fail($sformatf("model: port %0d path %0d read a ring slot from before reset (seq %0d)", port, e.path, e.seq));
      return o;
    endfunction

    function void do_event(event_t e, int cycle);
      step_t o;
      bit was_unset;
      e.seq = seq++;
      e.pre = st[e.path];
      e.ns_valid = ns_valid[e.path];
      e.ns = ns[e.path];
      e.ring = ring[e.path];
      e.fresh = fresh[e.path];
      e.now = now;
      e.regs = regs;
      e.regs_alt = regs_alt;
      e.window = window;
      e.outstanding = expect_q.size();
      events_seen++;
      live_pred = 0;
      was_unset = st[e.path].unset;
      o = apply(e, st[e.path], cycle);
      if (o.overrun) overrun_count.count(cycle, !(o.outside));
      if (o.outside) outside_count.count(cycle);
      if (e.outstanding >= DROP_MIN_OUTSTANDING && !was_unset) drop_count.count(cycle, 0);
      st[e.path] = o.next;
      if (e.is_ack && !was_unset && !o.next.unset && o.next.thr > e.pre.thr && o.next.reorder != 0) thr_raises++;
      if (was_unset && !o.next.unset) reopens++;
      if (o.next.unset && !was_unset && taint[e.path]) clear_taint(e.path, cycle);
      if (o.has_req && !taint[e.path]) begin
        begin
          expect_t x;
          x.seq = e.seq;
          x.edge_no = e.edge_no;
          x.outstanding = e.outstanding;
          x.from_scrub = !e.is_ack;
          x.req = o.req;
          expect_q.push_back(x);
          requests_predicted++;
          kind_count[o.req.kind]++;
          live_pred = 1;
          live_pred_edge = e.edge_no;
        end
      end
      log_q.push_back(e);
      while (log_q.size() != 0 && (expect_q.size() == 0 || log_q[0].seq < expect_q[0].seq)) void'(log_q.pop_front());
    endfunction

    function void ack_event(int cycle, ack_t a);
      event_t e;
      e = '0;
      e.edge_no = cycle;
      e.is_ack = 1;
      e.path = a.path;
      e.ack = a;
      do_event(e, cycle);
    endfunction

    function void scrub_event(int cycle);
      event_t e;
      e = '0;
      e.edge_no = cycle;
      e.is_ack = 0;
      e.path = scrub_ptr;
      scrub_ptr++;
      do_event(e, cycle);
    endfunction

    // The head request was dropped: replay its path from the log
    function void drop_head(int cycle);
      expect_t head;
      int first, path;
      path_t s;
      step_t o;
      head = expect_q.pop_front();
      first = head.seq - log_q[0].seq;
      if (first < 0 || first >= log_q.size() || log_q[first].seq != head.seq) begin
        fail($sformatf("model: port %0d lost the log of event %0d", port, head.seq));
        return;
      end
      drops_resolved++;
      drop_count.count_low(cycle);
      resimulated = 1;
      path = log_q[first].path;
      for (int i = expect_q.size() - 1; i >= 0; i--) begin
        if (expect_q[i].req.path == path && expect_q[i].seq > head.seq) expect_q.delete(i);
      end
      o = apply(log_q[first], log_q[first].pre, cycle);
      s = o.next_drop;
      for (int i = first + 1; i < log_q.size(); i++) begin
        if (log_q[i].path != path) continue;
        log_q[i].pre = s;
        o = apply(log_q[i], s, cycle);
        s = o.next;
        if (o.has_req && !taint[path]) begin
          expect_t x;
          x.seq = log_q[i].seq;
          x.edge_no = log_q[i].edge_no;
          x.outstanding = log_q[i].outstanding;
          x.from_scrub = !log_q[i].is_ack;
          x.req = o.req;
          insert_expect(x);
        end
      end
      st[path] = s;
      while (log_q.size() != 0 && (expect_q.size() == 0 || log_q[0].seq < expect_q[0].seq)) void'(log_q.pop_front());
    endfunction

    // Match one request seen at the output: 0 exact, 1 loose (tainted path), 2 no match
    function int match(req_t r, int cycle, output int event_edge);
      event_edge = -1;
      forever begin
        if (expect_q.size() != 0 && expect_q[0].req == r) begin
          event_edge = expect_q[0].edge_no;
          last_from_scrub = expect_q[0].from_scrub;
          if (expect_q[0].from_scrub) begin
            scrub_matches++;
            if (r.kind == REQ_REPLAY) scrub_replays++;
          end
          void'(expect_q.pop_front());
          while (log_q.size() != 0 && (expect_q.size() == 0 || log_q[0].seq < expect_q[0].seq)) void'(log_q.pop_front());
          return 0;
        end
        if (taint[r.path] || loose_until[r.path] >= cycle) return 1;
        if (expect_q.size() != 0 && expect_q[0].outstanding >= DROP_MIN_OUTSTANDING) begin
          drop_head(cycle);
          continue;
        end
        return 2;
      end
    endfunction

    // At the end of a quiet period every prediction left must have been dropped
    function int settle(int cycle);
      while (expect_q.size() != 0 && expect_q[0].outstanding >= DROP_MIN_OUTSTANDING) drop_head(cycle);
      return expect_q.size();
    endfunction
  endclass

endpackage
