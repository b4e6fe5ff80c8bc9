// Request output register and the credit count toward the scheduler.
module ldr_request_out (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        issue,              // a request enters the table read
  input  logic        result_valid,
  input  logic [56:0] result_request,     // {port, type, path, psn, bitmap, srtt_log}
  input  logic [38:0] result_conn,
  output logic        credit_available,
  output logic [7:0]  credits,
  output logic        rq_valid,
  output logic [95:0] rq_data,
  input  logic        rq_credit,
  output logic        rq_online
);

  logic        online_q;
  logic        online_seen_q;
  logic        credit_q;
  logic [7:0]  credits_q;
  logic [7:0]  spare_q;
  logic        spare_nonzero_q;
  logic        out_valid_q;
  logic [95:0] out_data_q;
  logic        out_clk;
  logic        credit_add;
  logic [7:0]  spare_added;

  // ONLINE
  // rq_online and rq_valid fall with the synchronized reset itself, two edges
  // after the pin, while the logic behind them runs for one edge more.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      online_q <= 1'b0;
    end else begin
      online_q <= 1'b1;
    end
  end

  assign rq_online = online_q && rst_sync_n;

  // The scheduler may return credits only after it has sampled rq_online high,
  // so a pulse taken at the first edge that shows it high is not counted.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      online_seen_q <= 1'b0;
    end else begin
      online_seen_q <= rq_online;
    end
  end

  // CREDITS
  // A credit is registered at the pin and counted one edge later. credits_q
  // holds every credit, up to 255, and spare_q leaves out the requests in the
  // table read and in the output register.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= rq_credit && online_seen_q;
    end
  end

  // The issue strobe is late, so both outcomes are prepared and it selects.
  assign credit_add  = credit_q && (credits_q != 8'd255 || out_valid_q);
  assign spare_added = spare_q + 8'(credit_add);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credits_q       <= '0;
      spare_q         <= '0;
      spare_nonzero_q <= 1'b0;
    end else begin
      credits_q       <= credits_q + 8'(credit_add) - 8'(out_valid_q);
      spare_q         <= issue ? spare_added - 8'd1 : spare_added;
      spare_nonzero_q <= issue ? spare_added != 8'd1 : spare_added != 8'd0;
    end
  end

  assign credit_available = spare_nonzero_q;
  assign credits          = credits_q;

  // OUTPUT REGISTER
  ldr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= {result_conn, result_request[56:55], result_request[4:0], result_request[54:5]};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= result_valid;
    end
  end

  assign rq_valid = out_valid_q && rq_online;
  assign rq_data  = out_data_q;

endmodule
