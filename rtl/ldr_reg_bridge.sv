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

  // Read data is taken once, while the clk side holds it
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_core_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= ack_sync & req_q;
      if (ack_sync && req_q && !ack_q) rdata_q <= rdata_hold_q;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // MAIN CLOCK SIDE
  ldr_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  assign access_valid = req_sync & ~busy_q;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      busy_q    <= 1'b0;
      ack_clk_q <= 1'b0;
    end else begin
      if (access_valid) begin
        busy_q <= 1'b1;
      end else if (!req_sync) begin
        busy_q <= 1'b0;
      end
      ack_clk_q <= busy_q & req_sync;
    end
  end

  // Read data has no reset. The register side may still be taking it when rst_n
  // clears the acknowledge, and would then read a cleared word.
  always_ff @(posedge clk) begin
    if (access_valid) rdata_hold_q <= access_rdata;
  end

endmodule
