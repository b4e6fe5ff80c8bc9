`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT ldr_slice
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 16
`endif
`ifndef SCAN_CYCLES
`define SCAN_CYCLES 256
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam real PERIOD_NS = 10.0;

  // Both clocks come from one shift clock, as on the tester
  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (shift_clk),
    .reg_clk   (shift_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE
  // One word a chain from the netlist trace: length above bit 0, inversion in bit 0
  logic [31:0] chain_word [CHAINS];
  int unsigned length [CHAINS];
  bit          inverts [CHAINS];
  bit          pattern [CHAINS][CYCLES];
  string       table_file;
  int          errors;
  int          reported;

  initial begin

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SHIFT ERROR: no +chains=FILE");
    end
    $readmemh(table_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain])) $fatal(1, "SHIFT ERROR: chain %0d missing in %s", chain, table_file);
      length[chain]  = chain_word[chain] >> 1;
      inverts[chain] = chain_word[chain][0];
    end

    // Random bits, so that no other shift length can match
    void'($urandom(1));
    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom_range(1);

    // SHIFT
    // Inputs change at the falling edge and outputs are read just before the rising one.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 2);
      shift_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (length[chain] == 0) continue;
        if (cycle < length[chain]) begin
          // The start state has not left the chain yet
          if (scan_out[chain] !== 1'bx) begin
            errors++;
            if (reported++ < 20)
              $display("SHIFT ERROR: chain %0d shows %b after %0d edges, before its length %0d",
                       chain, scan_out[chain], cycle, length[chain]);
          end
        end else begin
          expected = pattern[chain][cycle - length[chain]] ^ inverts[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (reported++ < 20)
              $display("SHIFT ERROR: chain %0d shows %b after %0d edges, %b expected", chain,
                       scan_out[chain], cycle, expected);
          end
        end
      end
      #1.0;
      shift_clk = 1'b1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        errors++;
        $display("SHIFT ERROR: chain %0d has no length", chain);
      end
    end
    $display("SHIFT DONE %0d chains, %0d errors", CHAINS, errors);
    if (errors) $error("shift errors");
    $finish;
  end

endmodule
