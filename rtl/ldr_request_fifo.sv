// Request FIFO, credit counter and output register toward the top's merge buffer.
module ldr_request_fifo (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        a5_request_valid,
  input  logic [54:0] a5_request,
  input  logic        a4_request,
  output logic        room,              // one more request fits behind those in flight

  output logic        rq_valid,
  output logic [54:0] rq_data,
  input  logic        rq_credit
);

  localparam int DEPTH = 8;

  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  count_q;
  logic [3:0]  credits_q;
  logic        valid_q;
  logic [54:0] data_q;
  logic        fifo_clk;
  logic [54:0] entry_q [DEPTH];
  logic        empty;
  logic        send;
  logic        push;
  logic        pop;

  // ROOM
  // Counted against the requests in A4 and A5, which reach the FIFO in the next two cycles
  assign room = (count_q + 4'(a5_request_valid) + 4'(a4_request)) < 4'(DEPTH);

  // OUTPUT AND CREDITS
  // An empty FIFO passes the A5 request straight to the output register
  assign empty = count_q == 4'd0;
  assign send  = (credits_q != 4'd0) & (~empty | a5_request_valid);
  assign push  = a5_request_valid & ~(send & empty);
  assign pop   = send & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_q   <= 1'b0;
      credits_q <= 4'd8;
      head_q    <= '0;
      tail_q    <= '0;
      count_q   <= '0;
    end else begin
      valid_q   <= send;
      credits_q <= credits_q - 4'(send) + 4'(rq_credit);
      if (push) tail_q <= tail_q + 3'd1;
      if (pop)  head_q <= head_q + 3'd1;
      count_q   <= count_q + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (send) data_q <= empty ? a5_request : entry_q[head_q];
  end

  assign rq_valid = valid_q;
  assign rq_data  = data_q;

  // STORAGE
  ldr_clock_gate u_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    entry_q[tail_q] <= a5_request;
  end

endmodule
