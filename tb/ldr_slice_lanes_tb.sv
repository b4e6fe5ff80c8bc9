`timescale 1ns/1ps

module ldr_slice_lanes_tb #(
  parameter int LANES = 8
);

  import ldr_ref_pkg::*;
  import ldr_traffic_pkg::*;

  localparam int GROUPS = (16 + LANES - 1) / LANES;

  real period_ns = 0.952;
  real reg_period_ns = 5.003;
  int seed = 1;
  string test = "";
  bit reg_reset_test = 0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic        sr_valid = 1'b0;
  logic [47:0] sr_data = '0;
  logic        sr_ready;
  logic        ack_valid = 1'b0;
  logic [79:0] ack_data = '0;
  logic        ack_ready;
  logic        rq_valid;
  logic [54:0] rq_data;
  logic        rq_credit = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [12:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  ldr_slice #(.LANES(LANES)) dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .sr_valid  (sr_valid),
    .sr_data   (sr_data),
    .sr_ready  (sr_ready),
    .ack_valid (ack_valid),
    .ack_data  (ack_data),
    .ack_ready (ack_ready),
    .rq_valid  (rq_valid),
    .rq_data   (rq_data),
    .rq_credit (rq_credit),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  ldr_slice_model model;
  ldr_transport transport;
  ldr_rand rng;
  int edge_no = 0;
  bit running = 0;
  bit ready_seen = 0;
  int last_ack_edge = -100;
  int credits = 8;
  int credit_return_at[$];
  int acks_taken = 0;
  int requests_seen = 0;
  int max_latency = 0;

  // MAIN CLOCK EDGE
  always @(posedge clk) begin
    bit sval, aval, srdy, ardy, out_valid;
    bit [54:0] out_data;
    edge_no = edge_no + 1;
    sval = sr_valid;
    aval = ack_valid;
    srdy = sr_ready;
    ardy = ack_ready;
    out_valid = rq_valid;
    out_data = rq_data;
    if (running) begin
      if ($isunknown({sr_ready, ack_ready, rq_valid}))
        fail($sformatf("edge %0d: unknown control output", edge_no));
      if (!ready_seen && srdy && ardy) ready_seen = 1;

      // Lane groups hold ack_ready low after each ACK
      if (!ready_seen) begin
        if (edge_no > 200) fail("slice not ready 140 cycles after reset");
      end else if (edge_no - last_ack_edge < GROUPS) begin
        if (ardy) fail($sformatf("edge %0d: ack_ready high %0d cycles after an ACK, %0d lane groups", edge_no, edge_no - last_ack_edge, GROUPS));
      end else if (!ardy) begin
        fail($sformatf("edge %0d: ack_ready low %0d cycles after the last ACK", edge_no, edge_no - last_ack_edge));
      end
      if (ready_seen && !srdy) fail($sformatf("edge %0d: sr_ready low", edge_no));

      if (aval && ardy) begin
        model.ack_event(edge_no, ack_t'(ack_data));
        last_ack_edge = edge_no;
        acks_taken++;
      end else if (ardy) begin
        model.scrub_event(edge_no);
      end
      if (sval && srdy) model.record(rec_t'(sr_data));
      if (sval && srdy) transport.record_taken(edge_no);
      if (aval && ardy) transport.ack_taken(edge_no);

      // Requests against the model and the merge credits
      if (out_valid) begin
        req_t r;
        int event_edge;
        r = req_t'(out_data);
        if (credits <= 0) fail($sformatf("edge %0d: request without a credit", edge_no));
        credits--;
        credit_return_at.push_back(edge_no + rng.range(1, 6));
        requests_seen++;
        if (model.match(r, edge_no, event_edge) != 0)
          fail($sformatf("edge %0d: request type %0d path %0d psn %h bitmap %h srtt_log %0d not expected",
                         edge_no, r.kind, r.path, r.psn, r.bitmap, r.srtt_log));
        else if (edge_no - event_edge < (model.last_from_scrub ? 7 : 6 + GROUPS))
          fail($sformatf("edge %0d: request %0d cycles after its event, below %0d", edge_no, edge_no - event_edge,
                         model.last_from_scrub ? 7 : 6 + GROUPS));
        else if (edge_no - event_edge > max_latency)
          max_latency = edge_no - event_edge;
        transport.replay_request(r);
      end
      rq_credit <= 1'b0;
      if (credit_return_at.size() != 0 && credit_return_at[0] <= edge_no) begin
        void'(credit_return_at.pop_front());
        credits++;
        rq_credit <= 1'b1;
      end

      if (!transport.rec_valid) transport.make_record(edge_no);
      if (!transport.ack_valid) transport.make_ack(edge_no);
      sr_valid <= transport.rec_valid;
      sr_data <= transport.rec_offer;
      ack_valid <= transport.ack_valid;
      ack_data <= transport.ack_offer;
    end
    if (bench_errors >= 30 && !reg_reset_test) finish_run();
  end

  task automatic reg_read(input bit [12:0] addr, output bit [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= addr;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic finish_run();
    $display("lanes %0d: %0d ACKs, %0d requests, %0d predicted, %0d drops, latency up to %0d",
             LANES, acks_taken, requests_seen, model.requests_predicted, model.drops_resolved, max_latency);
    if (bench_errors != 0) $display("BENCH FAIL: %0d errors", bench_errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // REGISTER RESET RUN
  int reg_rst_clk_cycles = 4;
  real pulse_ns;                       // reg_rst_n low time of the sweep
  int kind_errors[string];
  bit [31:0] shadow[int];              // value each register must read
  int transfers = 0;
  int longest = 0;                     // reg_clk cycles from reg_req rising to reg_ack seen low
  int sweep_cycles = 0;
  int cases = 0;
  int failed_cases = 0;
  int failed_at[2][int];               // failed cases by cycle of the fall, for cut reads and writes
  string failed_first[$];

  function automatic string direction(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic void fail_as(string kind, string msg);
    if (kind_errors.exists(kind)) kind_errors[kind]++;
    else kind_errors[kind] = 1;
    fail(msg);
  endfunction

  // PORT MONITOR
  bit reg_released = 0;
  int reg_resets = 0;
  bit sample_valid = 0;
  bit last_req = 0;
  bit last_ack = 0;
  bit [31:0] last_rdata = '0;
  int last_resets = 0;
  bit ack_owned = 0;                   // reg_ack rose for the request now high
  bit orphan_flagged = 0;
  int request_acks = 0;

  always @(negedge reg_rst_n) reg_resets++;

  // Sampled at the falling edge, because at the rising edge the master's own updates of that
  // edge may already be visible.
  always @(negedge reg_clk) if (reg_reset_test) begin
    if (reg_rst_n === 1'b1) reg_released = 1;
    if (reg_released && $isunknown(reg_ack))
      fail_as("unknown reg_ack", $sformatf("%0.1f ns: reg_ack unknown", $realtime));

    // Suspended across reg_rst_n
    if (reg_rst_n !== 1'b1 || !sample_valid || reg_resets != last_resets) begin
      ack_owned = 0;
      orphan_flagged = 0;
      request_acks = 0;
    end else begin
      if (reg_req && !last_req) request_acks = 0;
      if (reg_ack && !last_ack) begin
        if (!(last_req && reg_req)) begin
          fail_as("reg_ack rose with reg_req low", $sformatf("%0.1f ns: reg_ack rose with reg_req low", $realtime));
          orphan_flagged = 1;
        end else begin
          ack_owned = 1;
          request_acks++;
          if (request_acks > 1)
            fail_as("second reg_ack for one request", $sformatf("%0.1f ns: second reg_ack for one request", $realtime));
        end
      end else if (!reg_ack && last_ack) begin
        if (last_req || reg_req)
          fail_as("reg_ack fell with reg_req high", $sformatf("%0.1f ns: reg_ack fell with reg_req high", $realtime));
        ack_owned = 0;
        orphan_flagged = 0;
      end else if (reg_ack && last_req && reg_req && reg_rdata !== last_rdata) begin
        fail_as("reg_rdata changed under reg_ack",
                $sformatf("%0.1f ns: reg_rdata changed from %h to %h under reg_ack", $realtime, last_rdata, reg_rdata));
      end
    end

    // Acknowledge left from before the reset
    if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && !ack_owned && !orphan_flagged) begin
      fail_as("reg_ack with no request of its own",
              $sformatf("%0.1f ns: reg_ack high with no request of its own", $realtime));
      orphan_flagged = 1;
    end

    sample_valid = (reg_rst_n === 1'b1);
    last_req = reg_req;
    last_ack = reg_ack;
    last_rdata = reg_rdata;
    last_resets = reg_resets;
  end

  // MASTER
  task automatic reg_transfer(input bit write, input bit [12:0] addr, input bit [31:0] wdata, input int hold,
                              output bit [31:0] rdata, output bit done);
    int cycles, waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    transfers++;
    cycles = 0;
    rdata = '0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    done = (reg_ack === 1'b1);
    if (!done) fail_as("timeout", $sformatf("%0.1f ns: no reg_ack within 2000 cycles for a %s of %03h", $realtime,
                       direction(write), addr));
    else begin
      rdata = reg_rdata;
      repeat (hold) begin
        @(posedge reg_clk);
        cycles++;
      end
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      waited++;
    end while (reg_ack !== 1'b0 && waited < 2000);
    if (reg_ack !== 1'b0) begin
      fail_as("timeout", $sformatf("%0.1f ns: reg_ack still high 2000 cycles after reg_req fell", $realtime));
      done = 0;
    end
    if (done && cycles > longest) longest = cycles;
  endtask

  task automatic reg_check(input bit [12:0] addr, input string kind, input string what);
    bit [31:0] value;
    bit done;
    reg_transfer(1'b0, addr, '0, rng.range(0, 3), value, done);
    if (done && value != shadow[addr])
      fail_as(kind, $sformatf("%s: %03h reads %h, expected %h", what, addr, value, shadow[addr]));
  endtask

  task automatic reg_set(input bit [12:0] addr, input bit [31:0] data, input string what);
    bit [31:0] value;
    bit done;
    reg_transfer(1'b1, addr, data, rng.range(0, 3), value, done);
    if (addr < 'h10) shadow[addr] = data;
    reg_check(addr, "write not done", what);
  endtask

  // Every register holds a value of its own, so that data returned for another transfer shows.
  // The ranges by field width do not overlap.
  function automatic bit [31:0] fresh_value(bit [12:0] addr, bit [31:0] avoid);
    int lo, hi;
    bit [31:0] value;
    bit clash;
    case (addr)
      0, 1, 2: begin lo = 1; hi = 7; end
      8: begin lo = 8; hi = 15; end
      9: begin lo = 64; hi = 65535; end
      default: begin lo = 16; hi = 63; end
    endcase
    do begin
      value = 32'(rng.range(lo, hi));
      clash = (value == avoid);
      foreach (shadow[index]) if (shadow[index] == value) clash = 1;
    end while (clash);
    return value;
  endfunction

  function automatic string owner_of(bit [31:0] value);
    foreach (shadow[index]) if (index < 'h10 && shadow[index] == value) return $sformatf(" (the value of %03h)", index);
    return "";
  endfunction

  task automatic check_all(input string what);
    foreach (shadow[index]) reg_check(13'(index), "register changed by reg_rst_n", what);
  endtask

  task automatic write_all_settings();
    for (int index = 0; index < 10; index++) reg_set(13'(index), fresh_value(13'(index), 0), "setup");
  endtask

  task automatic reset_pulse(input int edges, input real phase_ns, input real length_ns);
    repeat (edges) @(posedge reg_clk);
    #(phase_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Transfer abandoned at reg_rst_n
  task automatic abandoned_transfer(input bit write, input bit [12:0] addr, input bit [31:0] wdata, input int hold,
                                    input int cycle, output bit acked, output bit [31:0] rdata);
    int held, state;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    transfers++;
    fork
      reset_pulse(cycle - 1, rng.range(50, 950) * reg_period_ns / 1000.0, pulse_ns);
    join_none
    acked = 0;
    rdata = '0;
    held = 0;
    state = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req <= 1'b0;
        break;
      end
      case (state)
        0: if (reg_ack === 1'b1) begin
          acked = 1;
          rdata = reg_rdata;
          state = 1;
        end
        1: if (held < hold) held++;
        default: ;
      endcase
      if (state == 1 && held == hold) begin
        reg_req <= 1'b0;
        state = 2;
      end
    end
  endtask

  // Long reset and fresh settings after a failed case
  task automatic recover();
    real length_ns;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    #(20 * reg_period_ns + 20 * period_ns);
    length_ns = 16 * reg_period_ns > 16 * period_ns ? 16 * reg_period_ns : 16 * period_ns;
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
    #(4 * reg_period_ns + 4 * period_ns);
    write_all_settings();
  endtask

  task automatic reset_case(input int cycle, input bit cut_write, input bit [12:0] cut_addr, input bit next_write,
                            input bit [12:0] next_addr);
    int errors_before;
    bit [31:0] cut_old, cut_new, next_new, value;
    bit acked, done;
    string what;
    #(rng.range(0, 999) * period_ns / 1000.0);
    errors_before = bench_errors;
    what = $sformatf("cycle %0d, %s %03h cut, then %s %03h", cycle, direction(cut_write), cut_addr,
                     direction(next_write), next_addr);
    cut_old = shadow[cut_addr];
    cut_new = cut_addr < 'h10 ? fresh_value(cut_addr, 0) : rng.next();
    next_new = fresh_value(next_addr, cut_new);

    abandoned_transfer(cut_write, cut_addr, cut_new, rng.range(0, 3), cycle, acked, value);
    if (acked && !cut_write && value != cut_old)
      fail_as("read before the reset returned wrong data",
              $sformatf("%s: %03h reads %h before the reset, expected %h", what, cut_addr, value, cut_old));

    // Next transfer at the first reg_clk edge after the reset
    wait (reg_rst_n === 1'b1);
    reg_transfer(next_write, next_addr, next_new, rng.range(0, 3), value, done);
    if (!next_write && done && value != shadow[next_addr])
      fail_as("read returned wrong data", $sformatf("%s: %03h reads %h after the reset, expected %h%s", what, next_addr,
              value, shadow[next_addr], owner_of(value)));

    // A gap before the next transfer lets a late acknowledge show with reg_req low
    if (rng.range(0, 1) == 1) repeat (rng.range(1, longest)) @(posedge reg_clk);
    if (next_write) begin
      shadow[next_addr] = next_new;
      reg_check(next_addr, "write acknowledged but not done", what);
    end

    // Either value after a cut write
    if (cut_write) begin
      reg_transfer(1'b0, cut_addr, '0, rng.range(0, 3), value, done);
      if (done && cut_addr >= 'h10 && value != 0)
        fail_as("cut write left a third value", $sformatf("%s: counter %03h reads %h", what, cut_addr, value));
      else if (done && cut_addr < 'h10 && value != cut_old && value != cut_new)
        fail_as("cut write left a third value", $sformatf("%s: %03h reads %h, expected %h or %h", what, cut_addr, value,
                cut_old, cut_new));
      if (cut_addr < 'h10) reg_set(cut_addr, fresh_value(cut_addr, 0), what);
    end
    if (bench_errors == errors_before) check_all(what);

    cases++;
    if (bench_errors != errors_before) begin
      failed_cases++;
      if (failed_at[cut_write].exists(cycle)) failed_at[cut_write][cycle]++;
      else failed_at[cut_write][cycle] = 1;
      if (failed_first.size() < 8) failed_first.push_back(what);
      recover();
    end
  endtask

  task automatic reg_reset_run();
    int rst_edge, index;
    bit [12:0] targets[13] = '{'h000, 'h001, 'h002, 'h003, 'h004, 'h005, 'h006, 'h007, 'h008, 'h009,
                               'h010, 'h011, 'h012};
    bit [12:0] cut_addr, next_addr;
    real limit_ns;
    void'($value$plusargs("reg_rst_clk_cycles=%d", reg_rst_clk_cycles));
    pulse_ns = 8 * reg_period_ns > reg_rst_clk_cycles * period_ns ? 8 * reg_period_ns : reg_rst_clk_cycles * period_ns;

    // Power-up order as in the traffic run
    #(24 * period_ns);
    repeat (5) @(negedge clk);
    running = 1;
    rst_n = 1'b1;
    rst_edge = edge_no;
    #(20 * period_ns);
    reg_rst_n = 1'b1;
    while (!(sr_ready === 1'b1 && ack_ready === 1'b1) && edge_no - rst_edge <= 140) @(negedge clk);
    if (edge_no - rst_edge > 140) fail_as("slice not ready", "slice not ready 140 cycles after rst_n rose");

    // Distinct settings, and the longest transfer for the sweep
    for (int addr = 0; addr < 10; addr++) shadow[addr] = '0;
    for (int addr = 'h10; addr <= 'h12; addr++) shadow[addr] = '0;
    write_all_settings();
    check_all("setup");
    sweep_cycles = longest + 6 > 48 ? longest + 6 : 48;
    limit_ns = 4.0 * sweep_cycles * (40.0 * (longest + 8) * reg_period_ns + 4.0 * pulse_ns) + 100000.0;
    $display("reg_reset: seed %0d, clk %0.3f ns, reg_clk %0.3f ns, reg_rst_n low %0.3f ns", seed, period_ns,
             reg_period_ns, pulse_ns);
    $display("reg_reset: reg_rst_n low for the longer of 8 reg_clk and %0d clk cycles", reg_rst_clk_cycles);
    $display("reg_reset: longest transfer %0d reg_clk cycles, reg_rst_n falls in cycles 1 to %0d", longest,
             sweep_cycles);
    fork
      begin
        #(limit_ns);
        fail_as("watchdog", "watchdog");
        finish_reg_reset();
      end
    join_none

    // SWEEP
    for (int cycle = 1; cycle <= sweep_cycles; cycle++) begin
      for (int pair = 0; pair < 4; pair++) begin
        index = 4 * cycle + pair;
        cut_addr = targets[(index * 5) % 13];
        next_addr = 13'((index * 3 + 1) % 10);
        if (next_addr == cut_addr) next_addr = 13'((next_addr + 1) % 10);
        reset_case(cycle, pair[0], cut_addr, pair[1], next_addr);
      end
    end
    check_all("end of sweep");
  endtask

  task automatic finish_reg_reset();
    string list;
    int counted;
    $display("reg_reset: %0d cases, %0d transfers, %0d cases failed", cases, transfers, failed_cases);
    counted = 0;
    foreach (kind_errors[kind]) begin
      $display("reg_reset: %0d x %s", kind_errors[kind], kind);
      counted += kind_errors[kind];
    end
    if (bench_errors > counted) $display("reg_reset: %0d x clk side", bench_errors - counted);
    for (int write = 0; write < 2; write++)
      if (failed_at[write].size() != 0) begin
        list = "";
        foreach (failed_at[write][cycle]) begin
          list = {list, $sformatf(" %0d", cycle)};
          if (failed_at[write][cycle] > 1) list = {list, $sformatf("(x%0d)", failed_at[write][cycle])};
        end
        $display("reg_reset: cut %ss failed at cycles%s", direction(write[0]), list);
      end
    foreach (failed_first[index]) $display("reg_reset: failed case %s", failed_first[index]);
    if (bench_errors != 0) $display("BENCH FAIL: %0d errors", bench_errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    bit [31:0] value;
    int lo, hi;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("test=%s", test));
    reg_reset_test = (test == "reg_reset");
    rng = new(64'(seed) * 64'd7919 + 64'd3);
    model = new(0);
    transport = new(0, 64'(seed) * 64'd131 + 64'd11, model);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(rng.range(0, 4999) / 1000.0);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      if (!reg_reset_test) begin
        #(200000 * period_ns);
        fail("watchdog");
        finish_run();
      end
    join_none

    if (reg_reset_test) begin
      reg_reset_run();
      finish_reg_reset();
    end else if (test != "") begin
      fail($sformatf("no run named %s", test));
      finish_run();
    end

    // Reset, then the sweep
    #(24 * period_ns);
    repeat (5) @(negedge clk);
    running = 1;
    rst_n = 1'b1;
    #(20 * period_ns);
    reg_rst_n = 1'b1;
    repeat (200) @(negedge clk);

    // Full-rate ACKs, then a mix with idle cycles for scrubs
    transport.rtt_min = 20;
    transport.rtt_max = 60;
    transport.use_paths(0, 12, 7);
    transport.record_pct = 100;
    transport.ack_pct = 100;
    transport.loss_ppm = 30000;
    transport.jitter = 30;
    transport.clock_on = 1;
    transport.enabled = 1;
    repeat (6000) @(negedge clk);
    transport.ack_pct = 40;
    transport.replay_loss_ppm = 200000;
    repeat (6000) @(negedge clk);

    // Drain, then the counters
    transport.record_pct = 0;
    transport.loss_ppm = 0;
    transport.replay_loss_ppm = 0;
    transport.ack_pct = 50;
    transport.rto = 2000;
    transport.paths = transport.used_paths;
    repeat (20) begin
      repeat (500) @(negedge clk);
      if (transport.idle(edge_no) && model.expect_q.size() == 0) break;
    end
    if (model.settle(edge_no) != 0) fail("requests never came");
    if (!transport.idle(edge_no)) fail("traffic did not drain");
    for (int idx = 'h10; idx <= 'h12; idx++) begin
      ldr_counter c;
      reg_read(13'(idx), value);
      c = (idx == 'h10) ? model.overrun_count : (idx == 'h11) ? model.outside_count : model.drop_count;
      c.bounds(edge_no - 200, edge_no, lo, hi);
      if (int'(value) < lo || int'(value) > hi) fail($sformatf("counter %h reads %0d, expected %0d to %0d", idx, value, lo, hi));
    end
    if (model.kind_count[1] == 0 || model.kind_count[2] == 0) fail("no replay or no probe was formed");
    finish_run();
  end

endmodule
