// Top level: four slices, request merge, replay queue and connection table.
module ldr_top (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic [3:0]   sr_valid,
  input  logic [191:0] sr_data,
  output logic [3:0]   sr_ready,
  input  logic [3:0]   ack_valid,
  input  logic [319:0] ack_data,
  output logic [3:0]   ack_ready,
  output logic         rq_valid,
  output logic [95:0]  rq_data,
  input  logic         rq_credit,
  output logic         rq_online,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic rst_core_n;
  logic reg_rst_sync_n;
  logic reg_rst_core_n;

  ldr_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n),
    .rst_core_n (rst_core_n)
  );

  ldr_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_sync_n),
    .rst_core_n (reg_rst_core_n)
  );

  // SLICES
  logic [3:0]   slice_rq_valid;
  logic [219:0] slice_rq_data;
  logic [3:0]   slice_rq_credit;
  logic [4:0]   down_req;
  logic         down_write;
  logic [12:0]  down_addr;
  logic [31:0]  down_wdata;
  logic [4:0]   down_ack;
  logic [159:0] down_rdata;

  ldr_slice u_slice0 (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .sr_valid  (sr_valid[0]),
    .sr_data   (sr_data[0 +: 48]),
    .sr_ready  (sr_ready[0]),
    .ack_valid (ack_valid[0]),
    .ack_data  (ack_data[0 +: 80]),
    .ack_ready (ack_ready[0]),
    .rq_valid  (slice_rq_valid[0]),
    .rq_data   (slice_rq_data[0 +: 55]),
    .rq_credit (slice_rq_credit[0]),
    .reg_req   (down_req[0]),
    .reg_write (down_write),
    .reg_addr  (down_addr),
    .reg_wdata (down_wdata),
    .reg_ack   (down_ack[0]),
    .reg_rdata (down_rdata[0 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[0 +: 16]),
    .scan_out  (scan_out[0 +: 16])
  );

  ldr_slice u_slice1 (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .sr_valid  (sr_valid[1]),
    .sr_data   (sr_data[48 +: 48]),
    .sr_ready  (sr_ready[1]),
    .ack_valid (ack_valid[1]),
    .ack_data  (ack_data[80 +: 80]),
    .ack_ready (ack_ready[1]),
    .rq_valid  (slice_rq_valid[1]),
    .rq_data   (slice_rq_data[55 +: 55]),
    .rq_credit (slice_rq_credit[1]),
    .reg_req   (down_req[1]),
    .reg_write (down_write),
    .reg_addr  (down_addr),
    .reg_wdata (down_wdata),
    .reg_ack   (down_ack[1]),
    .reg_rdata (down_rdata[32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[16 +: 16]),
    .scan_out  (scan_out[16 +: 16])
  );

  ldr_slice u_slice2 (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .sr_valid  (sr_valid[2]),
    .sr_data   (sr_data[96 +: 48]),
    .sr_ready  (sr_ready[2]),
    .ack_valid (ack_valid[2]),
    .ack_data  (ack_data[160 +: 80]),
    .ack_ready (ack_ready[2]),
    .rq_valid  (slice_rq_valid[2]),
    .rq_data   (slice_rq_data[110 +: 55]),
    .rq_credit (slice_rq_credit[2]),
    .reg_req   (down_req[2]),
    .reg_write (down_write),
    .reg_addr  (down_addr),
    .reg_wdata (down_wdata),
    .reg_ack   (down_ack[2]),
    .reg_rdata (down_rdata[64 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[32 +: 16]),
    .scan_out  (scan_out[32 +: 16])
  );

  ldr_slice u_slice3 (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .sr_valid  (sr_valid[3]),
    .sr_data   (sr_data[144 +: 48]),
    .sr_ready  (sr_ready[3]),
    .ack_valid (ack_valid[3]),
    .ack_data  (ack_data[240 +: 80]),
    .ack_ready (ack_ready[3]),
    .rq_valid  (slice_rq_valid[3]),
    .rq_data   (slice_rq_data[165 +: 55]),
    .rq_credit (slice_rq_credit[3]),
    .reg_req   (down_req[3]),
    .reg_write (down_write),
    .reg_addr  (down_addr),
    .reg_wdata (down_wdata),
    .reg_ack   (down_ack[3]),
    .reg_rdata (down_rdata[96 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[48 +: 16]),
    .scan_out  (scan_out[48 +: 16])
  );

  // The top's own chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in  = ^scan_in[67:64];
  assign scan_out[67:64] = '0;

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  ldr_reg_hub u_reg_hub (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_rst_core_n (reg_rst_core_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .down_req       (down_req),
    .down_write     (down_write),
    .down_addr      (down_addr),
    .down_wdata     (down_wdata),
    .down_ack       (down_ack),
    .down_rdata     (down_rdata)
  );

  ldr_reg_bridge #(
    .ADDR_BITS (13)
  ) u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_core_n (reg_rst_core_n),
    .reg_req        (down_req[4]),
    .reg_write      (down_write),
    .reg_addr       (down_addr),
    .reg_wdata      (down_wdata),
    .reg_ack        (down_ack[4]),
    .reg_rdata      (down_rdata[128 +: 32]),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // REQUEST PATH
  logic [3:0]  bank_select;
  logic        take_ready;
  logic        take_valid;
  logic [57:0] take_word;
  logic        pop_ready;
  logic        pop_valid;
  logic [57:0] pop_word;
  logic        table_valid;
  logic        table_write;
  logic [10:0] table_addr;
  logic [38:0] table_write_data;
  logic [38:0] table_read_data;
  logic        result_valid;
  logic [56:0] result_request;
  logic        credit_available;
  logic [7:0]  credits;

  ldr_merge u_merge (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .slice_valid  (slice_rq_valid),
    .slice_data   (slice_rq_data),
    .slice_credit (slice_rq_credit),
    .bank_select  (bank_select),
    .take_ready   (take_ready),
    .take_valid   (take_valid),
    .take_word    (take_word)
  );

  ldr_replay_queue u_queue (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .take_valid (take_valid),
    .take_word  (take_word),
    .take_ready (take_ready),
    .pop_ready  (pop_ready),
    .pop_valid  (pop_valid),
    .pop_word   (pop_word)
  );

  // A register access to the table holds the lookup for one cycle
  assign pop_ready = credit_available && !table_valid;

  ldr_conn_lookup u_lookup (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .lookup_valid     (pop_valid),
    .lookup_word      (pop_word),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_write_data (table_write_data),
    .result_valid     (result_valid),
    .result_request   (result_request),
    .table_read_data  (table_read_data)
  );

  ldr_request_out u_request_out (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .issue            (pop_valid),
    .result_valid     (result_valid),
    .result_request   (result_request),
    .result_conn      (table_read_data),
    .credit_available (credit_available),
    .credits          (credits),
    .rq_valid         (rq_valid),
    .rq_data          (rq_data),
    .rq_credit        (rq_credit),
    .rq_online        (rq_online)
  );

  // TOP REGISTERS
  ldr_top_regs u_regs (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .bank_select      (bank_select),
    .take_valid       (take_valid),
    .take_bank        (take_word[57]),
    .lookup_valid     (pop_valid),
    .lookup_bank      (pop_word[57]),
    .credits          (credits),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data)
  );

endmodule
