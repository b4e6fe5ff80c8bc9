// Slice registers on clk: gains, thresholds, replay timeout and error counters.
module ldr_reg_port (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [12:0] access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,     // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,

  input  logic        count_send_overrun,
  input  logic        count_ack_outside,
  input  logic        count_request_drop,

  output logic [2:0]  srtt_gain,
  output logic [2:0]  rttvar_gain,
  output logic [2:0]  ecn_gain,
  output logic [5:0]  thr_min,
  output logic [5:0]  thr_max,
  output logic [5:0]  thr_init,
  output logic [5:0]  thr_step,
  output logic [5:0]  thr_decay,
  output logic [3:0]  probe_margin,
  output logic [15:0] replay_timeout
);

  localparam logic [12:0] SRTT_GAIN          = 13'h000;
  localparam logic [12:0] RTTVAR_GAIN        = 13'h001;
  localparam logic [12:0] ECN_GAIN           = 13'h002;
  localparam logic [12:0] THR_MIN            = 13'h003;
  localparam logic [12:0] THR_MAX            = 13'h004;
  localparam logic [12:0] THR_INIT           = 13'h005;
  localparam logic [12:0] THR_STEP           = 13'h006;
  localparam logic [12:0] THR_DECAY          = 13'h007;
  localparam logic [12:0] PROBE_MARGIN       = 13'h008;
  localparam logic [12:0] REPLAY_TIMEOUT     = 13'h009;
  localparam logic [12:0] SEND_OVERRUN_COUNT = 13'h010;
  localparam logic [12:0] ACK_OUTSIDE_COUNT  = 13'h011;
  localparam logic [12:0] REQUEST_DROP_COUNT = 13'h012;

  logic write;
  logic config_clk;

  assign write = access_valid & access_write;

  // SETTINGS
  // The gate stays open in reset so the reset values load
  ldr_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_core_n) begin
      srtt_gain      <= 3'd3;
      rttvar_gain    <= 3'd2;
      ecn_gain       <= 3'd4;
      thr_min        <= 6'h08;
      thr_max        <= 6'h30;
      thr_init       <= 6'h0C;
      thr_step       <= 6'h08;
      thr_decay      <= 6'h01;
      probe_margin   <= 4'd1;
      replay_timeout <= 16'h1000;
    end else begin
      if (access_addr == SRTT_GAIN)      srtt_gain      <= access_wdata[2:0];
      if (access_addr == RTTVAR_GAIN)    rttvar_gain    <= access_wdata[2:0];
      if (access_addr == ECN_GAIN)       ecn_gain       <= access_wdata[2:0];
      if (access_addr == THR_MIN)        thr_min        <= access_wdata[5:0];
      if (access_addr == THR_MAX)        thr_max        <= access_wdata[5:0];
      if (access_addr == THR_INIT)       thr_init       <= access_wdata[5:0];
      if (access_addr == THR_STEP)       thr_step       <= access_wdata[5:0];
      if (access_addr == THR_DECAY)      thr_decay      <= access_wdata[5:0];
      if (access_addr == PROBE_MARGIN)   probe_margin   <= access_wdata[3:0];
      if (access_addr == REPLAY_TIMEOUT) replay_timeout <= access_wdata[15:0];
    end
  end

  // ERROR COUNTERS
  // A write clears a counter and wins over a count at the same edge
  logic [15:0] send_overrun_q;
  logic [15:0] ack_outside_q;
  logic [15:0] request_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      send_overrun_q <= '0;
      ack_outside_q  <= '0;
      request_drop_q <= '0;
    end else begin
      if (write && access_addr == SEND_OVERRUN_COUNT) send_overrun_q <= '0;
      else if (count_send_overrun && !(&send_overrun_q)) send_overrun_q <= send_overrun_q + 16'd1;

      if (write && access_addr == ACK_OUTSIDE_COUNT) ack_outside_q <= '0;
      else if (count_ack_outside && !(&ack_outside_q)) ack_outside_q <= ack_outside_q + 16'd1;

      if (write && access_addr == REQUEST_DROP_COUNT) request_drop_q <= '0;
      else if (count_request_drop && !(&request_drop_q)) request_drop_q <= request_drop_q + 16'd1;
    end
  end

  // READ DATA
  // ECN_LIMIT (0x00A) is reserved and reads 0 like any unused index
  always_comb begin
    case (access_addr)
      SRTT_GAIN:          access_rdata = {29'd0, srtt_gain};
      RTTVAR_GAIN:        access_rdata = {29'd0, rttvar_gain};
      ECN_GAIN:           access_rdata = {29'd0, ecn_gain};
      THR_MIN:            access_rdata = {26'd0, thr_min};
      THR_MAX:            access_rdata = {26'd0, thr_max};
      THR_INIT:           access_rdata = {26'd0, thr_init};
      THR_STEP:           access_rdata = {26'd0, thr_step};
      THR_DECAY:          access_rdata = {26'd0, thr_decay};
      PROBE_MARGIN:       access_rdata = {28'd0, probe_margin};
      REPLAY_TIMEOUT:     access_rdata = {16'd0, replay_timeout};
      SEND_OVERRUN_COUNT: access_rdata = {16'd0, send_overrun_q};
      ACK_OUTSIDE_COUNT:  access_rdata = {16'd0, ack_outside_q};
      REQUEST_DROP_COUNT: access_rdata = {16'd0, request_drop_q};
      default:            access_rdata = '0;
    endcase
  end

endmodule
