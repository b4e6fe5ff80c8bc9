// Slice of one port: send-time rings, ACK matching, path filters and replay requests.
module ldr_slice
  import ldr_slice_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        sr_valid,
  input  logic [47:0] sr_data,
  output logic        sr_ready,

  input  logic        ack_valid,
  input  logic [79:0] ack_data,
  output logic        ack_ready,

  output logic        rq_valid,
  output logic [54:0] rq_data,
  input  logic        rq_credit,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [12:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STEPS = (16 + LANES - 1) / LANES;

  // RESETS
  logic rst_sync_n;
  logic rst_core_n;
  logic reg_rst_sync_n;
  logic reg_rst_core_n;

  ldr_reset_sync u_main_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n),
    .rst_core_n (rst_core_n)
  );

  ldr_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_sync_n),
    .rst_core_n (reg_rst_core_n)
  );

  // The register domain has no ready output, so its early reset is not used
  logic unused_reg_reset;
  assign unused_reg_reset = reg_rst_sync_n;

  // Scan chains are stitched by the layout flow
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [2:0]  srtt_gain;
  logic [2:0]  rttvar_gain;
  logic [2:0]  ecn_gain;
  logic [5:0]  thr_min;
  logic [5:0]  thr_max;
  logic [5:0]  thr_init;
  logic [5:0]  thr_step;
  logic [5:0]  thr_decay;
  logic [3:0]  probe_margin;
  logic [15:0] replay_timeout;
  logic        a4_send_overrun;
  logic        a4_ack_outside;
  logic        a4_request_drop;

  ldr_reg_bridge #(
    .ADDR_BITS (13)
  ) u_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_core_n (reg_rst_core_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  ldr_reg_port u_reg_port (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .count_send_overrun (a4_send_overrun),
    .count_ack_outside  (a4_ack_outside),
    .count_request_drop (a4_request_drop),
    .srtt_gain          (srtt_gain),
    .rttvar_gain        (rttvar_gain),
    .ecn_gain           (ecn_gain),
    .thr_min            (thr_min),
    .thr_max            (thr_max),
    .thr_init           (thr_init),
    .thr_step           (thr_step),
    .thr_decay          (thr_decay),
    .probe_margin       (probe_margin),
    .replay_timeout     (replay_timeout)
  );

  // INITIALIZATION SWEEP
  logic       sweep_active;
  logic [6:0] sweep_word;
  logic       sweep_done;

  ldr_init_sweep u_sweep (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .sweep_active (sweep_active),
    .sweep_word   (sweep_word),
    .sweep_done   (sweep_done)
  );

  // SEND RECORDS
  logic [3:0]  ring_write_bank;
  logic        ring_write_macro;
  logic [6:0]  ring_write_word;
  logic [63:0] ring_write_data;
  logic [63:0] ring_write_mask;
  logic        next_write_enable;
  logic [6:0]  next_write_word;
  logic [63:0] next_write_data;
  logic [63:0] next_write_mask;
  logic [15:0] now;

  ldr_send_writer u_writer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .rst_core_n        (rst_core_n),
    .sr_valid          (sr_valid),
    .sr_data           (sr_data),
    .sr_ready          (sr_ready),
    .sweep_active      (sweep_active),
    .sweep_word        (sweep_word),
    .sweep_done        (sweep_done),
    .ring_write_bank   (ring_write_bank),
    .ring_write_macro  (ring_write_macro),
    .ring_write_word   (ring_write_word),
    .ring_write_data   (ring_write_data),
    .ring_write_mask   (ring_write_mask),
    .next_write_enable (next_write_enable),
    .next_write_word   (next_write_word),
    .next_write_data   (next_write_data),
    .next_write_mask   (next_write_mask),
    .now               (now)
  );

  // EVENTS, A0 AND A1
  logic        ring_read_enable;
  logic [7:0]  ring_read_path;
  logic        state_read_enable;
  logic [7:0]  state_read_path;
  logic        a1_valid;
  logic        a1_ack;
  logic [7:0]  a1_path;
  logic [3:0]  a1_ring_select;
  logic [23:0] a1_base_psn;
  logic [15:0] a1_sack_slot;
  logic [15:0] a1_stamp;
  logic [4:0]  a1_sack_count;
  logic [4:0]  a1_ecn_count;
  logic [3:0]  a1_step;
  logic        a1_leave;

  ldr_event_input #(
    .LANES (LANES)
  ) u_events (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .rst_core_n        (rst_core_n),
    .sweep_done        (sweep_done),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_ready         (ack_ready),
    .now               (now),
    .ring_read_enable  (ring_read_enable),
    .ring_read_path    (ring_read_path),
    .state_read_enable (state_read_enable),
    .state_read_path   (state_read_path),
    .a1_valid          (a1_valid),
    .a1_ack            (a1_ack),
    .a1_path           (a1_path),
    .a1_ring_select    (a1_ring_select),
    .a1_base_psn       (a1_base_psn),
    .a1_sack_slot      (a1_sack_slot),
    .a1_stamp          (a1_stamp),
    .a1_sack_count     (a1_sack_count),
    .a1_ecn_count      (a1_ecn_count),
    .a1_step           (a1_step),
    .a1_leave          (a1_leave)
  );

  // SEND-TIME RING
  logic [3:0][1:0][63:0] ring_read_data;
  logic [3:0][63:0]      ring_word;
  logic [15:0][15:0]     ring_stamp;

  ldr_regfile_128x64 u_ring_b0_m0 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ~ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[0][0]),
    .write_enable (ring_write_bank[0] & ~ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b0_m1 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[0][1]),
    .write_enable (ring_write_bank[0] & ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b1_m0 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ~ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[1][0]),
    .write_enable (ring_write_bank[1] & ~ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b1_m1 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[1][1]),
    .write_enable (ring_write_bank[1] & ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b2_m0 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ~ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[2][0]),
    .write_enable (ring_write_bank[2] & ~ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b2_m1 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[2][1]),
    .write_enable (ring_write_bank[2] & ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b3_m0 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ~ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[3][0]),
    .write_enable (ring_write_bank[3] & ~ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  ldr_regfile_128x64 u_ring_b3_m1 (
    .clk          (clk),
    .read_enable  (ring_read_enable & ring_read_path[7]),
    .read_addr    (ring_read_path[6:0]),
    .read_data    (ring_read_data[3][1]),
    .write_enable (ring_write_bank[3] & ring_write_macro),
    .write_addr   (ring_write_word),
    .write_data   (ring_write_data),
    .write_mask   (ring_write_mask)
  );

  // Bank b, macro path[7]
  for (genvar b = 0; b < 4; b++) begin : g_ring_select
    assign ring_word[b] = a1_ring_select[b] ? ring_read_data[b][1] : ring_read_data[b][0];
  end

  // Lane s reads its own 16 bits of bank s/4
  for (genvar s = 0; s < 16; s++) begin : g_ring_slot
    assign ring_stamp[s] = ring_word[s / 4][16 * (s % 4) +: 16];
  end

  // NEXT-SEND WORDS
  logic [63:0] next_read_data;

  ldr_regfile_128x64 u_next_send (
    .clk          (clk),
    .read_enable  (ring_read_enable),
    .read_addr    (ring_read_path[7:1]),
    .read_data    (next_read_data),
    .write_enable (next_write_enable),
    .write_addr   (next_write_word),
    .write_data   (next_write_data),
    .write_mask   (next_write_mask)
  );

  // MATCH LANES, A2
  logic [15:0][15:0] lane_sample;
  logic [15:0]       lane_stale;
  logic [31:0]       stale_window;

  if (STEPS > 1) begin : g_stale_window
    assign stale_window = {a1_stamp + 16'd1, a1_stamp - replay_timeout - 16'd1};
  end else begin : g_no_stale_window
    assign stale_window = '0;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int SLOTS = (16 - i + LANES - 1) / LANES;

    logic [SLOTS*16-1:0] stamps;
    logic [SLOTS*16-1:0] samples;
    logic [SLOTS-1:0]    stale;

    for (genvar c = 0; c < SLOTS; c++) begin : g_slot
      assign stamps[16*c +: 16]         = ring_stamp[i + c * LANES];
      assign lane_sample[i + c * LANES] = samples[16*c +: 16];
      assign lane_stale[i + c * LANES]  = stale[c];
    end

    ldr_match_lane #(
      .LANES (LANES),
      .LANE  (i)
    ) u_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .capture      (a1_valid),
      .step         (a1_step),
      .stamp        (a1_stamp),
      .timeout      (replay_timeout),
      .stale_window (stale_window),
      .ring_stamp   (stamps),
      .sample       (samples),
      .stale        (stale)
    );
  end

  // PATH STATE MACROS
  logic [63:0] window_read_m0;
  logic [63:0] window_read_m1;
  logic [63:0] filter_read_m0;
  logic [63:0] filter_read_m1;
  logic        a4_valid;
  logic [7:0]  a4_path;
  window_t     a4_window;
  filter_t     a4_filter;
  logic [5:0]  a4_thr;
  logic [3:0]  a4_reorder;
  logic [15:0] a4_srtt;
  logic [13:0] a4_rttvar;
  logic [15:0] a4_min_rtt;
  logic [7:0]  a4_ecn_frac;
  logic [1:0]  window_write;
  logic [6:0]  window_write_word;
  logic [63:0] window_write_data;

  assign a4_filter = '{thr: a4_thr, reorder: a4_reorder, ecn_frac: a4_ecn_frac,
                       min_rtt: a4_min_rtt, rttvar: a4_rttvar, srtt: a4_srtt};

  // The sweep marks every path unset before the first event
  always_comb begin
    if (sweep_active) begin
      window_write      = 2'b11;
      window_write_word = sweep_word;
      window_write_data = {1'b0, 1'b1, 62'd0};
    end else begin
      window_write      = {a4_valid & a4_path[7], a4_valid & ~a4_path[7]};
      window_write_word = a4_path[6:0];
      window_write_data = {1'b0, a4_window};
    end
  end

  ldr_regfile_128x64 u_window_m0 (
    .clk          (clk),
    .read_enable  (state_read_enable & ~state_read_path[7]),
    .read_addr    (state_read_path[6:0]),
    .read_data    (window_read_m0),
    .write_enable (window_write[0]),
    .write_addr   (window_write_word),
    .write_data   (window_write_data),
    .write_mask   ('1)
  );

  ldr_regfile_128x64 u_window_m1 (
    .clk          (clk),
    .read_enable  (state_read_enable & state_read_path[7]),
    .read_addr    (state_read_path[6:0]),
    .read_data    (window_read_m1),
    .write_enable (window_write[1]),
    .write_addr   (window_write_word),
    .write_data   (window_write_data),
    .write_mask   ('1)
  );

  ldr_regfile_128x64 u_filter_m0 (
    .clk          (clk),
    .read_enable  (state_read_enable & ~state_read_path[7]),
    .read_addr    (state_read_path[6:0]),
    .read_data    (filter_read_m0),
    .write_enable (a4_valid & ~a4_path[7]),
    .write_addr   (a4_path[6:0]),
    .write_data   (a4_filter),
    .write_mask   ('1)
  );

  ldr_regfile_128x64 u_filter_m1 (
    .clk          (clk),
    .read_enable  (state_read_enable & state_read_path[7]),
    .read_addr    (state_read_path[6:0]),
    .read_data    (filter_read_m1),
    .write_enable (a4_valid & a4_path[7]),
    .write_addr   (a4_path[6:0]),
    .write_data   (a4_filter),
    .write_mask   ('1)
  );

  // A2 AND A3 STATE
  logic              a2_valid;
  logic              a2_ack;
  logic              a3_valid;
  logic              a3_ack;
  logic [7:0]        a3_path;
  logic              a3_hit;
  window_t           a3_window;
  filter_t           a3_filter;
  logic              a3_next_valid;
  logic signed [6:0] a3_ack_distance;
  logic signed [6:0] a3_next_distance;
  logic [5:0]        a3_ack_edge;
  logic [5:0]        a3_next_edge;
  logic [23:0]       a3_open_base;
  logic [4:0]        a3_high;
  logic [15:0]       a3_acked;
  logic [15:0]       a3_acked_wrap;
  logic [15:0]       a3_hw_mask;
  logic [15:0]       a3_next_mask;
  logic [15:0]       a3_next_wrap;
  logic [15:0]       a3_deep;
  logic              a3_filter_hit;
  logic [15:0]       a2_early_srtt;
  logic [15:0]       a2_early_min_rtt;
  logic [15:0]       a3_stale;
  logic              loop_opens;

  ldr_state_bypass u_state (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .a1_leave         (a1_leave),
    .a1_ack           (a1_ack),
    .a1_path          (a1_path),
    .a1_base_psn      (a1_base_psn),
    .a1_sack_slot     (a1_sack_slot),
    .window_word_m0   (window_read_m0),
    .window_word_m1   (window_read_m1),
    .filter_word_m0   (filter_read_m0),
    .filter_word_m1   (filter_read_m1),
    .next_word        (next_read_data),
    .lane_stale       (lane_stale),
    .a4_valid         (a4_valid),
    .a4_path          (a4_path),
    .a4_window        (a4_window),
    .a4_filter        (a4_filter),
    .loop_opens       (loop_opens),
    .a2_valid         (a2_valid),
    .a2_ack           (a2_ack),
    .a2_early_srtt    (a2_early_srtt),
    .a2_early_min_rtt (a2_early_min_rtt),
    .a3_valid         (a3_valid),
    .a3_ack           (a3_ack),
    .a3_path          (a3_path),
    .a3_hit           (a3_hit),
    .a3_filter_hit    (a3_filter_hit),
    .a3_window        (a3_window),
    .a3_filter        (a3_filter),
    .a3_next_valid    (a3_next_valid),
    .a3_ack_distance  (a3_ack_distance),
    .a3_next_distance (a3_next_distance),
    .a3_ack_edge      (a3_ack_edge),
    .a3_next_edge     (a3_next_edge),
    .a3_open_base     (a3_open_base),
    .a3_high          (a3_high),
    .a3_acked         (a3_acked),
    .a3_acked_wrap    (a3_acked_wrap),
    .a3_hw_mask       (a3_hw_mask),
    .a3_next_mask     (a3_next_mask),
    .a3_next_wrap     (a3_next_wrap),
    .a3_deep          (a3_deep),
    .a3_stale         (a3_stale)
  );

  // A4 LOOP AND A5 REQUEST
  logic        loop_opening;
  logic        loop_sample;
  logic        loop_ecn;
  logic [15:0] loop_eligible;
  logic [15:0] loop_pick;
  logic        room;
  logic        a4_request;
  logic        a5_request_valid;
  logic [54:0] a5_request;

  ldr_discriminator u_discriminator (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .a3_valid         (a3_valid),
    .a3_ack           (a3_ack),
    .a3_path          (a3_path),
    .a3_hit           (a3_hit),
    .a3_window        (a3_window),
    .a3_thr           (a3_filter.thr),
    .a3_reorder       (a3_filter.reorder),
    .a3_next_valid    (a3_next_valid),
    .a3_ack_distance  (a3_ack_distance),
    .a3_next_distance (a3_next_distance),
    .a3_ack_edge      (a3_ack_edge),
    .a3_next_edge     (a3_next_edge),
    .a3_open_base     (a3_open_base),
    .a3_high          (a3_high),
    .a3_acked         (a3_acked),
    .a3_acked_wrap    (a3_acked_wrap),
    .a3_hw_mask       (a3_hw_mask),
    .a3_next_mask     (a3_next_mask),
    .a3_next_wrap     (a3_next_wrap),
    .a3_deep          (a3_deep),
    .a3_stale         (a3_stale),
    .thr_min          (thr_min),
    .thr_max          (thr_max),
    .thr_init         (thr_init),
    .thr_step         (thr_step),
    .thr_decay        (thr_decay),
    .probe_margin     (probe_margin),
    .room             (room),
    .loop_opens       (loop_opens),
    .loop_opening     (loop_opening),
    .loop_sample      (loop_sample),
    .loop_ecn         (loop_ecn),
    .loop_eligible    (loop_eligible),
    .loop_pick        (loop_pick),
    .a4_valid         (a4_valid),
    .a4_path          (a4_path),
    .a4_window        (a4_window),
    .a4_thr           (a4_thr),
    .a4_reorder       (a4_reorder),
    .a4_request       (a4_request),
    .a4_send_overrun  (a4_send_overrun),
    .a4_ack_outside   (a4_ack_outside),
    .a4_request_drop  (a4_request_drop),
    .a4_srtt          (a4_srtt),
    .a5_request_valid (a5_request_valid),
    .a5_request       (a5_request)
  );

  ldr_filter u_filter (
    .clk           (clk),
    .scan_en       (scan_en),
    .a1_leave      (a1_leave),
    .a1_sack_count (a1_sack_count),
    .a1_ecn_count  (a1_ecn_count),
    .a2_valid      (a2_valid),
    .a2_ack        (a2_ack),
    .lane_sample   (lane_sample),
    .a2_early_srtt    (a2_early_srtt),
    .a2_early_min_rtt (a2_early_min_rtt),
    .a3_hit        (a3_filter_hit),
    .a3_srtt       (a3_filter.srtt),
    .a3_rttvar     (a3_filter.rttvar),
    .a3_min_rtt    (a3_filter.min_rtt),
    .a3_ecn_frac   (a3_filter.ecn_frac),
    .loop_opening  (loop_opening),
    .loop_sample   (loop_sample),
    .loop_ecn      (loop_ecn),
    .loop_eligible (loop_eligible),
    .loop_pick     (loop_pick),
    .srtt_gain     (srtt_gain),
    .rttvar_gain   (rttvar_gain),
    .ecn_gain      (ecn_gain),
    .a4_srtt       (a4_srtt),
    .a4_rttvar     (a4_rttvar),
    .a4_min_rtt    (a4_min_rtt),
    .a4_ecn_frac   (a4_ecn_frac)
  );

  // A6 REQUEST OUTPUT
  ldr_request_fifo u_requests (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .a5_request_valid (a5_request_valid),
    .a5_request       (a5_request),
    .a4_request       (a4_request),
    .room             (room),
    .rq_valid         (rq_valid),
    .rq_data          (rq_data),
    .rq_credit        (rq_credit)
  );

endmodule
