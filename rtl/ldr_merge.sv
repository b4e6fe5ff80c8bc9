// Round-robin merge of the four slices' requests into the replay queue.
module ldr_merge (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [3:0]   slice_valid,
  input  logic [219:0] slice_data,     // 4 x {type, path, psn, bitmap, srtt_log}
  output logic [3:0]   slice_credit,
  input  logic [3:0]   bank_select,
  input  logic         take_ready,
  output logic         take_valid,
  output logic [57:0]  take_word       // {bank, port, type, path, psn, bitmap, srtt_log}
);

  logic [3:0]  head_valid;
  logic [54:0] head_data [4];
  logic [3:0]  grant;
  logic [1:0]  grant_port;
  logic [1:0]  last_port_q;
  logic [3:0]  credit_q;
  logic [54:0] take_data;

  // PORT BUFFERS
  for (genvar p = 0; p < 4; p++) begin : g_port
    ldr_merge_buffer u_buffer (
      .clk         (clk),
      .rst_core_n  (rst_core_n),
      .scan_en     (scan_en),
      .write_valid (slice_valid[p]),
      .write_data  (slice_data[p*55 +: 55]),
      .read        (grant[p]),
      .head_valid  (head_valid[p]),
      .head_data   (head_data[p])
    );
  end

  // ROUND-ROBIN PICK
  always_comb begin
    logic [1:0] port;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      port = last_port_q + 2'(step);
      if (grant == '0 && head_valid[port] && take_ready) grant[port] = 1'b1;
    end
  end

  assign grant_port = {grant[3] | grant[2], grant[3] | grant[1]};

  always_comb begin
    take_data = '0;
    for (int p = 0; p < 4; p++) begin
      take_data = take_data | (head_data[p] & {55{grant[p]}});
    end
  end

  // The bank is captured here and travels with the request
  assign take_valid = |grant;
  assign take_word  = {bank_select[grant_port], grant_port, take_data};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      last_port_q <= 2'd3;
      credit_q    <= '0;
    end else begin
      if (take_valid) last_port_q <= grant_port;
      credit_q <= grant;
    end
  end

  assign slice_credit = credit_q;

endmodule
