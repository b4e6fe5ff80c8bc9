// Behavioural model of the 2048x39 single-port memory, matching its Liberty pins.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] mem [0:2047];

  // A write leaves the read data as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= mem[addr_in];
  end

endmodule
