// Register port hub: forwards each four-phase transfer to a slice or the top.
module ldr_reg_hub (
  input  logic         reg_clk,
  input  logic         reg_rst_sync_n,   // for the acknowledge toward the pins
  input  logic         reg_rst_core_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [4:0]   down_req,       // slices 0 to 3, then the top
  output logic         down_write,
  output logic [12:0]  down_addr,
  output logic [31:0]  down_wdata,
  input  logic [4:0]   down_ack,
  input  logic [159:0] down_rdata
);

  logic        req_q;
  logic [2:0]  target_q;
  logic        write_q;
  logic [12:0] addr_q;
  logic [31:0] wdata_q;
  logic [4:0]  down_req_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        target_ack;
  logic [31:0] target_rdata;

  // REQUEST
  // Fields and target are taken once, at the edge that sees the request rise,
  // and stay until the next transfer.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_core_n) begin
      req_q      <= 1'b0;
      target_q   <= '0;
      write_q    <= 1'b0;
      addr_q     <= '0;
      wdata_q    <= '0;
      down_req_q <= '0;
    end else begin
      req_q <= reg_req;
      if (reg_req && !req_q) begin
        target_q <= reg_addr[15:13];
        write_q  <= reg_write;
        addr_q   <= reg_addr[12:0];
        wdata_q  <= reg_wdata;
      end
      for (int t = 0; t < 5; t++) begin
        down_req_q[t] <= req_q && target_q == 3'(t);
      end
    end
  end

  assign down_req   = down_req_q;
  assign down_write = write_q;
  assign down_addr  = addr_q;
  assign down_wdata = wdata_q;

  // ACKNOWLEDGE
  // The acknowledge follows the target's own, so it falls only after the
  // target has closed its handshake. Targets 5 to 7 answer at once with zero.
  always_comb begin
    target_ack   = req_q;
    target_rdata = '0;
    case (target_q)
      3'd0: begin
        target_ack   = down_ack[0];
        target_rdata = down_rdata[0 +: 32];
      end
      3'd1: begin
        target_ack   = down_ack[1];
        target_rdata = down_rdata[32 +: 32];
      end
      3'd2: begin
        target_ack   = down_ack[2];
        target_rdata = down_rdata[64 +: 32];
      end
      3'd3: begin
        target_ack   = down_ack[3];
        target_rdata = down_rdata[96 +: 32];
      end
      3'd4: begin
        target_ack   = down_ack[4];
        target_rdata = down_rdata[128 +: 32];
      end
      default: ;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= target_ack;
      if (target_ack && !ack_q) rdata_q <= target_rdata;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

endmodule
