// Four-phase register handshake from reg_clk to one access strobe on clk.
module ldr_reg_bridge #(
  parameter int ADDR_BITS = 13
) (
  input  logic                 reg_clk,
  input  logic                 reg_rst_core_n,   // reg_clk domain, synchronous
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 clk,
  input  logic                 rst_core_n,       // clk domain, synchronous
  output logic                 access_valid,     // one cycle per transfer
  output logic                 access_write,
  output logic [ADDR_BITS-1:0] access_addr,
  output logic [31:0]          access_wdata,
  input  logic [31:0]          access_rdata      // sampled with access_valid
);

  // REGISTER CLOCK SIDE
  logic                 req_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [31:0]          wdata_q;
  logic                 ack_sync;
  logic                 ack_q;
  logic [31:0]          rdata_q;
  logic                 req_sync;
  logic                 busy_q;
  logic                 ack_clk_q;
  logic [31:0]          rdata_hold_q;

  // Request fields are held from the edge that raises req_q
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_core_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      if (reg_req && !req_q) begin
        write_q <= reg_write;
        addr_q  <= reg_addr;
        wdata_q <= reg_wdata;
      end
    end
  end

  ldr_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_core_n),
    .data_in  (ack_clk_q),
    .data_out (ack_sync)
  );

  // The acknowledge rises with the clk side's under a request and falls only after the clk side
  // has seen the request fall, so neither clock has to be the faster. An acknowledge still high
  // from before reg_rst_n is not taken for the next request: only a rise counts.
  logic ack_seen_q;
  logic ack_rise;

  assign ack_rise = ack_sync & ~ack_seen_q & req_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_core_n) begin
      ack_seen_q <= 1'b1;
      ack_q      <= 1'b0;
      rdata_q    <= '0;
    end else begin
      ack_seen_q <= ack_sync;
      ack_q      <= ack_rise | (ack_q & ack_sync);
      if (ack_rise) rdata_q <= rdata_hold_q;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // MAIN CLOCK SIDE
  // The handshake's state is returned by the request, not by rst_n. A reset under a held
  // request would otherwise drop the acknowledge and repeat the transfer after it. The request
  // is low while reg_rst_n is, so the state is known once both clocks have run through the
  // power-up reset.
  ldr_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  assign access_valid = req_sync & ~busy_q & rst_core_n;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      busy_q <= 1'b0;
    end else if (access_valid) begin
      busy_q <= 1'b1;
    end
    ack_clk_q <= busy_q & req_sync;
  end

  // Read data has no reset, so that a read done before rst_n keeps its word.
  always_ff @(posedge clk) begin
    if (access_valid) rdata_hold_q <= access_rdata;
  end

endmodule
