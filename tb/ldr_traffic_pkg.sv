`timescale 1ns/1ps

package ldr_traffic_pkg;

  import ldr_ref_pkg::*;

  // XORSHIFT GENERATOR
  // The bench keeps its own generator so that both simulators draw the same traffic.
  class ldr_rand;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int lo, int hi);
      bit [31:0] v;
      v = next();
      if (hi <= lo) return lo;
      return lo + int'(v % 32'(hi - lo + 1));
    endfunction

    function bit chance(int ppm);
      bit [31:0] v;
      v = next();
      return int'(v % 32'd1000000) < ppm;
    endfunction
  endclass

  typedef struct packed {
    int   at;
    rec_t rec;
  } timed_rec_t;

  typedef struct packed {
    int   at;
    ack_t ack;
  } timed_ack_t;

  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int CLOCK_PATH = 255;     // never ACKed, so it stays unset

  // ONE PORT OF THE TRANSPORT
  // Sends packets on its active paths, loses some, delivers the rest after the path's
  // round trip and reports what arrived in ACKs, as a receiver would.
  class ldr_transport;
    int port;
    ldr_rand rng;
    ldr_slice_model model;

    // knobs
    bit [7:0] paths[$];
    bit [7:0] used_paths[$];
    bit used[256];
    int record_pct;
    int ack_pct;
    int loss_ppm;
    int replay_loss_ppm;
    int jitter;
    int rtt_min;
    int rtt_max;
    int ecn_pct;
    int overrun_ppm;
    int outside_ppm;
    bit feedback;
    bit enabled;
    bit clock_on;                      // records on the clock path keep the slice's time moving
    int rto;                           // resend a lost packet after this many cycles, 0 for never
    int rto_rr;
    int last_resend[256];
    int stamp_offset;

    // path state
    bit [23:0] snd_nxt[256];
    bit [23:0] rcv_base[256];
    int deliver_at[256][32];
    bit ecn_mark[256][32];
    int rtt[256];
    int record_rr;
    int ack_rr;
    bit [31:0] resend_q[$];            // {path, psn}

    // scripted traffic
    timed_rec_t rec_script[$];
    timed_ack_t ack_script[$];

    // offers, held until taken
    bit rec_valid;
    rec_t rec_offer;
    bit rec_resend;
    bit ack_valid;
    ack_t ack_offer;

    // statistics
    int records_sent;
    int resends_sent;
    int acks_sent;
    int losses;

    function new(int port_number, bit [63:0] seed, ldr_slice_model slice_model);
      port = port_number;
      rng = new(seed);
      model = slice_model;
      record_pct = 0;
      ack_pct = 0;
      loss_ppm = 0;
      replay_loss_ppm = 0;
      jitter = 0;
      rtt_min = 20;
      rtt_max = 40;
      ecn_pct = 10;
      overrun_ppm = 0;
      outside_ppm = 0;
      feedback = 1;
      enabled = 0;
      clock_on = 0;
      rto = 0;
      rto_rr = 0;
      stamp_offset = rng.range(0, 65535);
      record_rr = 0;
      ack_rr = 0;
      rec_valid = 0;
      ack_valid = 0;
      for (int p = 0; p < 256; p++) begin
        snd_nxt[p] = 24'(rng.next());
        rcv_base[p] = snd_nxt[p];
        rtt[p] = 30;
        used[p] = 0;
        last_resend[p] = 0;
        for (int i = 0; i < 32; i++) begin
          deliver_at[p][i] = NEVER;
          ecn_mark[p][i] = 0;
        end
      end
    endfunction

    function bit [15:0] stamp_at(int cycle);
      return 16'(cycle + stamp_offset);
    endfunction

    function void use_paths(int first, int count, int step = 1);
      paths.delete();
      for (int i = 0; i < count; i++) add_path((first + i * step) & 255);
      record_rr = 0;
      ack_rr = 0;
    endfunction

    function void add_path(int p);
      if (p == CLOCK_PATH) return;
      paths.push_back(8'(p));
      rtt[p] = rng.range(rtt_min, rtt_max);
      if (!used[p]) begin
        used[p] = 1;
        used_paths.push_back(8'(p));
      end
    endfunction

    function bit delivered(int p, bit [23:0] psn, int cycle);
      return deliver_at[p][psn[4:0]] <= cycle;
    endfunction

    function bit [23:0] ns_of(int p);
      return model.ns_valid[p] ? model.ns[p] : snd_nxt[p];
    endfunction

    function int in_flight(int p);
      return signed24(snd_nxt[p] - rcv_base[p]);
    endfunction

    // Room for a new packet: the slice window and the local delivery table
    function bit window_open(int p);
      if (in_flight(p) >= 30) return 0;
      if (model.is_open(p) && signed24(snd_nxt[p] + 24'd1 - model.base_of(p)) > 16) return 0;
      return 1;
    endfunction

    // The slice already knows all that the receiver holds
    function bit caught_up(int p);
      if (rcv_base[p] != snd_nxt[p]) return 0;
      return !model.is_open(p) || signed24(model.base_of(p) - rcv_base[p]) >= 0;
    endfunction

    // Receiver state at this cycle
    function void advance(int p, int cycle);
      while (rcv_base[p] != snd_nxt[p]) begin
        bit gone;
        gone = model.is_open(p) && signed24(model.base_of(p) - rcv_base[p]) > 0;
        if (!delivered(p, rcv_base[p], cycle) && !gone) break;
        deliver_at[p][rcv_base[p][4:0]] = NEVER;
        rcv_base[p] = rcv_base[p] + 24'd1;
      end
    endfunction

    function void make_record(int cycle);
      rec_valid = 0;
      if (rec_script.size() != 0) begin
        if (rec_script[0].at <= cycle) begin
          rec_offer = rec_script[0].rec;
          rec_resend = 0;
          rec_valid = 1;
          void'(rec_script.pop_front());
        end
        return;
      end
      if (!enabled) return;
      while (resend_q.size() != 0) begin
        bit [31:0] item;
        int p;
        bit [23:0] psn;
        item = resend_q.pop_front();
        p = int'(item[31:24]);
        psn = item[23:0];
        if (signed24(psn - rcv_base[p]) < 0 || signed24(psn - snd_nxt[p]) >= 0) continue;
        if (delivered(p, psn, cycle)) continue;
        rec_offer.path = 8'(p);
        rec_offer.psn = psn;
        rec_offer.stamp = stamp_at(cycle + 1);
        rec_resend = 1;
        rec_valid = 1;
        return;
      end
      if (rto > 0 && paths.size() != 0) begin
        int p;
        p = paths[rto_rr];
        rto_rr = (rto_rr + 1) % paths.size();
        if (rcv_base[p] != snd_nxt[p] && deliver_at[p][rcv_base[p][4:0]] == NEVER && cycle - last_resend[p] > rto) begin
          last_resend[p] = cycle;
          rec_offer.path = 8'(p);
          rec_offer.psn = rcv_base[p];
          rec_offer.stamp = stamp_at(cycle + 1);
          rec_resend = 1;
          rec_valid = 1;
          return;
        end
      end
      if (paths.size() == 0 || rng.range(0, 99) >= record_pct) begin
        if (clock_on) begin
          rec_offer.path = 8'(CLOCK_PATH);
          rec_offer.psn = snd_nxt[CLOCK_PATH];
          rec_offer.stamp = stamp_at(cycle + 1);
          rec_resend = 0;
          rec_valid = 1;
        end
        return;
      end
      for (int tries = 0; tries < paths.size(); tries++) begin
        int p;
        p = paths[record_rr];
        record_rr = (record_rr + 1) % paths.size();
        if (!window_open(p) && !(overrun_ppm != 0 && rng.chance(overrun_ppm) && in_flight(p) < 30)) continue;
        rec_offer.path = 8'(p);
        rec_offer.psn = snd_nxt[p];
        rec_offer.stamp = stamp_at(cycle + 1);
        rec_resend = 0;
        rec_valid = 1;
        return;
      end
    endfunction

    function void record_taken(int cycle);
      int p;
      int slot;
      p = rec_offer.path;
      slot = rec_offer.psn[4:0];
      rec_valid = 0;
      if (!enabled) return;
      if (rec_resend) begin
        resends_sent++;
        if (!rng.chance(replay_loss_ppm)) begin
          int when;
          when = cycle + rtt[p];
          if (when < deliver_at[p][slot]) deliver_at[p][slot] = when;
        end
        return;
      end
      if (rec_offer.psn != snd_nxt[p]) return;
      if (p == CLOCK_PATH) begin
        snd_nxt[p] = snd_nxt[p] + 24'd1;
        return;
      end
      records_sent++;
      snd_nxt[p] = snd_nxt[p] + 24'd1;
      ecn_mark[p][slot] = rng.range(0, 99) < ecn_pct;
      if (rng.chance(loss_ppm)) begin
        deliver_at[p][slot] = NEVER;
        losses++;
      end else begin
        deliver_at[p][slot] = cycle + rtt[p] + rng.range(0, jitter);
      end
    endfunction

    function void make_ack(int cycle);
      ack_valid = 0;
      if (ack_script.size() != 0) begin
        if (ack_script[0].at <= cycle) begin
          ack_offer = ack_script[0].ack;
          ack_valid = 1;
          void'(ack_script.pop_front());
        end
        return;
      end
      if (!enabled) return;

      // A path whose state a register write left unknown is closed by an ACK far ahead
      if (model.tainted_paths != 0) begin
        for (int p = 0; p < 256; p++) begin
          if (model.taint[p] && model.is_open(p) && signed24(ns_of(p) - model.base_of(p)) <= 16) begin
            ack_offer = '0;
            ack_offer.path = 8'(p);
            ack_offer.base_psn = model.base_of(p) + 24'd100;
            ack_offer.stamp = stamp_at(cycle + 1);
            ack_valid = 1;
            return;
          end
        end
      end

      if (paths.size() == 0 || rng.range(0, 99) >= ack_pct) return;
      for (int tries = 0; tries < paths.size(); tries++) begin
        int p;
        p = paths[ack_rr];
        ack_rr = (ack_rr + 1) % paths.size();
        advance(p, cycle);
        if (caught_up(p) && tries + 1 < paths.size()) continue;
        ack_offer.path = 8'(p);
        ack_offer.base_psn = rcv_base[p];
        ack_offer.sack = '0;
        ack_offer.ecn = 16'(rng.next()) & 16'(rng.next());
        for (int i = 0; i < 16; i++) begin
          bit [23:0] psn;
          psn = rcv_base[p] + 24'(i);
          if (signed24(psn - snd_nxt[p]) < 0 && delivered(p, psn, cycle)) begin
            ack_offer.sack[i] = 1'b1;
            ack_offer.ecn[i] = ecn_mark[p][psn[4:0]];
          end
        end
        ack_offer.stamp = stamp_at(cycle + 1);

        if (outside_ppm != 0 && model.is_open(p) && rng.chance(outside_ppm)) begin
          int d;
          d = signed24(snd_nxt[p] - model.base_of(p));
          if (rng.range(0, 1) == 0) ack_offer.base_psn = model.base_of(p) - 24'(rng.range(16, 400));
          else if (d <= 16) ack_offer.base_psn = model.base_of(p) + 24'(rng.range(17, 400));
        end
        ack_valid = 1;
        return;
      end
    endfunction

    function void ack_taken(int cycle);
      ack_valid = 0;
      acks_sent++;
    endfunction

    // The scheduler resends what a replay names, and the missing packets of a probe
    function void replay_request(req_t r);
      if (!enabled || !feedback) return;
      for (int i = 0; i < 16; i++) begin
        if (r.bitmap[i]) resend_q.push_back({r.path, r.psn + 24'(i)});
      end
    endfunction

    // Nothing outstanding on any active path
    function bit idle(int cycle);
      if (resend_q.size() != 0 || rec_script.size() != 0 || ack_script.size() != 0) return 0;
      foreach (paths[i]) begin
        int p;
        p = paths[i];
        advance(p, cycle);
        if (!caught_up(p)) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
