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
    if (bench_errors >= 30) finish_run();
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

  initial begin
    bit [31:0] value;
    int lo, hi;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'd7919 + 64'd3);
    model = new(0);
    transport = new(0, 64'(seed) * 64'd131 + 64'd11, model);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(rng.range(0, 4999) / 1000.0);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(200000 * period_ns);
        fail("watchdog");
        finish_run();
      end
    join_none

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
