`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 0.952;
  localparam real REG_CLK_NS = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 600;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_NS / 2) reg_clk = ~reg_clk;
  end

  // DUT PORTS
  logic [3:0]   sr_valid = '0;
  logic [191:0] sr_data = '0;
  wire  [3:0]   sr_ready;
  logic [3:0]   ack_valid = '0;
  logic [319:0] ack_data = '0;
  wire  [3:0]   ack_ready;
  wire          rq_valid;
  wire  [95:0]  rq_data;
  logic         rq_credit = 1'b0;
  wire          rq_online;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [67:0]  scan_out;

  ldr_top dut (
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
    .rq_online (rq_online),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (68'd0),
    .scan_out  (scan_out)
  );

  // CONTROL OUTPUTS AT EVERY EDGE
  // Checked at the edges of both clocks from the first edge after both resets have risen. The
  // slices' request valids and register acknowledges are checked as well, because the top's
  // merge and hub take an unknown valid as low and would hide it.
  bit          out_of_reset;
  int unsigned edges_checked;
  int unsigned unknowns;
  int unsigned requests;

  wire [3:0] slice_rq_valid = dut.slice_rq_valid;
  wire [3:0] slice_reg_ack  = dut.down_ack[3:0];

  task automatic check_controls(string clock_name);
    if (!out_of_reset) return;
    edges_checked++;
    if ($isunknown({sr_ready, ack_ready, rq_valid, rq_online, reg_ack, slice_rq_valid, slice_reg_ack})) begin
      unknowns++;
      if (unknowns <= 20)
        $display("XPROP ERROR: at %0t (%s edge) sr_ready %b ack_ready %b rq_valid %b rq_online %b reg_ack %b slices %b %b",
                 $realtime, clock_name, sr_ready, ack_ready, rq_valid, rq_online, reg_ack, slice_rq_valid,
                 slice_reg_ack);
    end
  endtask

  always @(posedge clk) begin
    check_controls("clk");
    if (out_of_reset && rq_valid === 1'b1) requests++;
  end

  always @(posedge reg_clk) check_controls("reg_clk");

  // REGISTER MASTER
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    for (int cycle = 0; reg_ack !== 1'b1; cycle++) begin
      if (cycle > 400) $fatal(1, "XPROP ERROR: no reg_ack for address %h", address);
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    for (int cycle = 0; reg_ack !== 1'b0; cycle++) begin
      if (cycle > 400) $fatal(1, "XPROP ERROR: reg_ack stays high for address %h", address);
      @(negedge reg_clk);
    end
  endtask

  // TRAFFIC
  // Records of one path, then an ACK that opens it, then a window with a hole at its base
  // that is deep enough for a replay.
  task automatic offer_record(int port, logic [7:0] path, logic [23:0] psn, logic [15:0] stamp);
    @(negedge clk);
    sr_valid[port] = 1'b1;
    sr_data[port*48 +: 48] = {path, psn, stamp};
    do @(posedge clk); while (sr_ready[port] !== 1'b1);
    #0.1;
    sr_valid[port] = 1'b0;
  endtask

  task automatic offer_ack(int port, logic [7:0] path, logic [23:0] base_psn, logic [15:0] sack,
                           logic [15:0] stamp);
    @(negedge clk);
    ack_valid[port] = 1'b1;
    ack_data[port*80 +: 80] = {path, base_psn, sack, 16'h0000, stamp};
    do @(posedge clk); while (ack_ready[port] !== 1'b1);
    #0.1;
    ack_valid[port] = 1'b0;
  endtask

  task automatic port_traffic(int port);
    logic [7:0]  path = 8'(16 + port);
    logic [15:0] stamp = 16'd100;
    for (int psn = 100; psn < 116; psn++) offer_record(port, path, 24'(psn), stamp++);
    offer_ack(port, path, 24'd100, 16'h0000, stamp);
    for (int psn = 131; psn < 147; psn++) offer_record(port, path, 24'(psn), stamp++);
    repeat (4) @(posedge clk);
    offer_ack(port, path, 24'd131, 16'h01FE, stamp + 16'd40);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets at their minimum length, in the power-up order
    // rst_n stays low until reg_rst_n has been low for its minimum length. Released earlier, the
    // clk domain takes the register domain's unknown request as a write to any setting.
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    out_of_reset = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
      begin
        // Free slots of the scheduler, once it has seen rq_online high
        while (rq_online !== 1'b1) @(posedge clk);
        @(negedge clk);
        rq_credit = 1'b1;
        repeat (32) @(negedge clk);
        rq_credit = 1'b0;
      end
      begin
        register_access(1'b1, 16'h0005, 32'h0000_000C);
        register_access(1'b0, 16'h2001, 32'h0);
        register_access(1'b0, 16'h8006, 32'h0);
        register_access(1'b1, 16'h8000, 32'h0000_0005);
      end
    join

    repeat (TRAFFIC_CYCLES) @(posedge clk);
    $display("XPROP DONE %0d edges checked, %0d unknown, %0d requests seen", edges_checked, unknowns,
             requests);
    if (unknowns) $error("unknown control outputs");
    $finish;
  end

  // A hung handshake ends the run as a failure
  initial begin
    #50000;
    $fatal(1, "XPROP ERROR: the run did not finish");
  end

endmodule
