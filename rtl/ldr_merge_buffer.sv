// Eight-entry request buffer of one port in front of the merge.
module ldr_merge_buffer (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [54:0] write_data,
  input  logic        read,
  output logic        head_valid,
  output logic [54:0] head_data
);

  logic [7:0]  write_onehot_q;
  logic [7:0]  read_onehot_q;
  logic [7:0]  entry_valid_q;
  logic [7:0]  entry_load;
  logic [54:0] entry_data [8];

  // ENTRY STORAGE
  // The free entry at the write pointer is loaded in every cycle, so that the
  // late valid from the spine stays off the clock gate enable.
  assign entry_load = write_onehot_q & ~entry_valid_q;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [54:0] data_q;

    ldr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_data[i] = data_q;
  end

  // HEAD
  always_comb begin
    head_data = '0;
    for (int i = 0; i < 8; i++) begin
      head_data = head_data | (entry_data[i] & {55{read_onehot_q[i]}});
    end
  end

  assign head_valid = |(entry_valid_q & read_onehot_q);

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_onehot_q <= 8'b0000_0001;
      read_onehot_q  <= 8'b0000_0001;
      entry_valid_q  <= '0;
    end else begin
      if (write_valid) write_onehot_q <= {write_onehot_q[6:0], write_onehot_q[7]};
      if (read) read_onehot_q <= {read_onehot_q[6:0], read_onehot_q[7]};
      entry_valid_q <= (entry_valid_q & ~({8{read}} & read_onehot_q)) | ({8{write_valid}} & write_onehot_q);
    end
  end

endmodule
