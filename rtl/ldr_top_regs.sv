// Registers of the top level on the main clock.
module ldr_top_regs (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [12:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic [3:0]  bank_select,
  input  logic        take_valid,
  input  logic        take_bank,
  input  logic        lookup_valid,
  input  logic        lookup_bank,
  input  logic [7:0]  credits,
  output logic        table_valid,
  output logic        table_write,
  output logic [10:0] table_addr,
  output logic [38:0] table_write_data,
  input  logic [38:0] table_read_data
);

  localparam logic [12:0] BANK_SELECT   = 13'h00;
  localparam logic [12:0] BANK0_QUEUED  = 13'h01;
  localparam logic [12:0] BANK1_QUEUED  = 13'h02;
  localparam logic [12:0] TABLE_ADDR    = 13'h03;
  localparam logic [12:0] TABLE_DATA_LO = 13'h04;
  localparam logic [12:0] TABLE_DATA_HI = 13'h05;
  localparam logic [12:0] CREDITS       = 13'h06;

  logic [3:0]  bank_select_q;
  logic [9:0]  bank0_queued_q;
  logic [9:0]  bank1_queued_q;
  logic [10:0] table_addr_q;
  logic [38:0] table_data_q;
  logic        take_q;
  logic        take_bank_q;
  logic        lookup_q;
  logic        lookup_bank_q;
  logic        table_valid_q;
  logic        table_write_q;
  logic        table_capture_q;
  logic        write_strobe;
  logic        config_enable;
  logic        config_clk;

  assign write_strobe = access_valid && access_write;

  // CONFIGURATION REGISTERS
  // The gate opens in reset as well, so that the synchronous reset reaches
  // the gated flops.
  assign config_enable = !rst_core_n || write_strobe || table_capture_q;

  ldr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_core_n) begin
      bank_select_q <= '0;
      table_addr_q  <= '0;
      table_data_q  <= '0;
    end else begin
      if (write_strobe && access_addr == BANK_SELECT) bank_select_q <= access_wdata[3:0];
      if (write_strobe && access_addr == TABLE_ADDR) table_addr_q <= access_wdata[10:0];
      if (write_strobe && access_addr == TABLE_DATA_LO) table_data_q[31:0] <= access_wdata;
      if (write_strobe && access_addr == TABLE_DATA_HI) table_data_q[38:32] <= access_wdata[6:0];
      if (table_capture_q) table_data_q <= table_read_data;
    end
  end

  assign bank_select = bank_select_q;

  // TABLE ACCESS
  // A TABLE_ADDR write reads the entry at the next edge and loads TABLE_DATA
  // one edge later. A TABLE_DATA_LO write stores the entry at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      table_valid_q   <= 1'b0;
      table_write_q   <= 1'b0;
      table_capture_q <= 1'b0;
    end else begin
      table_valid_q   <= write_strobe && (access_addr == TABLE_ADDR || access_addr == TABLE_DATA_LO);
      table_write_q   <= write_strobe && access_addr == TABLE_DATA_LO;
      table_capture_q <= table_valid_q && !table_write_q;
    end
  end

  assign table_valid      = table_valid_q;
  assign table_write      = table_write_q;
  assign table_addr       = table_addr_q;
  assign table_write_data = table_data_q;

  // QUEUED COUNTS
  // Takes and lookups are counted one cycle late, both alike, to keep the
  // lookup strobe off the counters.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      take_q         <= 1'b0;
      take_bank_q    <= 1'b0;
      lookup_q       <= 1'b0;
      lookup_bank_q  <= 1'b0;
      bank0_queued_q <= '0;
      bank1_queued_q <= '0;
    end else begin
      take_q         <= take_valid;
      take_bank_q    <= take_bank;
      lookup_q       <= lookup_valid;
      lookup_bank_q  <= lookup_bank;
      bank0_queued_q <= bank0_queued_q + 10'(take_q && !take_bank_q) - 10'(lookup_q && !lookup_bank_q);
      bank1_queued_q <= bank1_queued_q + 10'(take_q && take_bank_q) - 10'(lookup_q && lookup_bank_q);
    end
  end

  // READ DATA
  always_comb begin
    case (access_addr)
      BANK_SELECT:   access_rdata = {28'd0, bank_select_q};
      BANK0_QUEUED:  access_rdata = {22'd0, bank0_queued_q};
      BANK1_QUEUED:  access_rdata = {22'd0, bank1_queued_q};
      TABLE_ADDR:    access_rdata = {21'd0, table_addr_q};
      TABLE_DATA_LO: access_rdata = table_data_q[31:0];
      TABLE_DATA_HI: access_rdata = {25'd0, table_data_q[38:32]};
      CREDITS:       access_rdata = {24'd0, credits};
      default:       access_rdata = '0;
    endcase
  end

endmodule
