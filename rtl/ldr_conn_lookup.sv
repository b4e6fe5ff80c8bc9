// Connection table read for each request leaving the replay queue.
module ldr_conn_lookup (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [57:0] lookup_word,      // {bank, port, type, path, psn, bitmap, srtt_log}
  input  logic        table_valid,      // register access, takes the port this cycle
  input  logic        table_write,
  input  logic [10:0] table_addr,
  input  logic [38:0] table_write_data,
  output logic        result_valid,
  output logic [56:0] result_request,   // {port, type, path, psn, bitmap, srtt_log}
  output logic [38:0] table_read_data   // valid in the cycle after a read
);

  logic [10:0] lookup_addr;
  logic        request_clk;
  logic        result_valid_q;
  logic [56:0] result_request_q;

  // TABLE PORT
  assign lookup_addr = {lookup_word[57], lookup_word[56:55], lookup_word[52:45]};

  ldr_ram_2048x39 u_table (
    .clk          (clk),
    .enable       (table_valid || lookup_valid),
    .write_enable (table_valid && table_write),
    .addr         (table_valid ? table_addr : lookup_addr),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // REQUEST BESIDE THE READ
  ldr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    result_request_q <= lookup_word[56:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= lookup_valid;
    end
  end

  assign result_valid   = result_valid_q;
  assign result_request = result_request_q;

endmodule
