// Replay queue: 512 requests in two interleaved single-port banks.
module ldr_replay_queue (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        take_valid,
  input  logic [57:0] take_word,
  output logic        take_ready,
  input  logic        pop_ready,
  output logic        pop_valid,
  output logic [57:0] pop_word
);

  // Order of the stages, oldest first: prefetch, read in flight, banks, skid
  // buffer, input register. Every request in them counts in total_q.
  localparam int unsigned DEPTH = 512;

  logic        in_valid_q;
  logic [57:0] in_word_q;
  logic [57:0] skid_head_q;
  logic [57:0] skid_tail_q;
  logic [1:0]  skid_count_q;
  logic        skid_select_q;      // skid_count_q != 0, for the data select alone
  logic [9:0]  write_index_q;
  logic [9:0]  read_index_q;
  logic        read_pending_q;
  logic        read_bank_q;
  logic [57:0] prefetch_head_q;
  logic [57:0] prefetch_tail_q;
  logic [1:0]  prefetch_count_q;
  logic        prefetch_select_q;  // prefetch_count_q != 0, for the data select alone
  logic [9:0]  total_q;
  logic        full_q;

  logic        banks_empty_q;
  logic        banks_single;
  logic        middle_empty;
  logic        bypass_ready;
  logic        head_valid;
  logic        prefetch_pop;
  logic        bypass;
  logic [1:0]  prefetch_left;
  logic        in_to_head;
  logic        in_to_prefetch;
  logic        want_read;
  logic        want_write;
  logic [57:0] write_word;
  logic        conflict;
  logic        write_first;
  logic        do_read;
  logic        do_write;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_base;
  logic        prefetch_push;
  logic [57:0] prefetch_word;
  logic [63:0] bank_read_data [2];
  logic [57:0] read_word;
  logic [9:0]  total_next;
  logic        in_clk;
  logic [1:0]  skid_load;
  logic [1:0]  skid_clk;
  logic [1:0]  prefetch_load;
  logic [1:0]  prefetch_clk;

  // HEAD
  assign middle_empty = !read_pending_q && banks_empty_q && skid_count_q == 2'd0;
  assign bypass_ready = prefetch_count_q == 2'd0 && middle_empty && in_valid_q;
  assign head_valid   = prefetch_count_q != 2'd0 || bypass_ready;

  assign pop_valid = head_valid && pop_ready;
  assign pop_word  = prefetch_select_q ? prefetch_head_q : in_word_q;

  assign prefetch_pop  = pop_valid && prefetch_count_q != 2'd0;
  assign bypass        = pop_valid && prefetch_count_q == 2'd0;
  assign prefetch_left = prefetch_count_q - 2'(prefetch_pop);

  // INPUT REGISTER DRAIN
  // The input register empties in every cycle: to the output, straight into
  // the prefetch when nothing older is behind it, to a bank, or to the skid.
  // The choice between the head and the banks is made without the pop, which
  // keeps the pop off the bank write path.
  assign in_to_head     = in_valid_q && middle_empty && prefetch_count_q != 2'd2;
  assign in_to_prefetch = in_to_head && !bypass;

  // BANK ACCESS
  // A read and a write that meet on one bank go one at a time. The read wins
  // unless the skid is full, which keeps the skid at two entries.
  assign want_read  = !banks_empty_q && (prefetch_left + 2'(read_pending_q)) <= 2'd1;
  assign want_write = skid_count_q != 2'd0 || (in_valid_q && !in_to_head);
  assign write_word = skid_select_q ? skid_head_q : in_word_q;

  assign conflict    = want_read && want_write && read_index_q[0] == write_index_q[0];
  assign write_first = skid_count_q == 2'd2;
  assign do_read     = want_read && !(conflict && write_first);
  assign do_write    = want_write && !(conflict && !write_first);

  assign banks_single = (write_index_q - read_index_q) == 10'd1;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic [7:0] bank_addr;

    assign bank_read  = do_read && read_index_q[0] == 1'(b);
    assign bank_write = do_write && write_index_q[0] == 1'(b);
    assign bank_addr  = bank_write ? write_index_q[8:1] : read_index_q[8:1];

    ldr_ram_256x64 u_ram (
      .clk          (clk),
      .enable       (bank_read || bank_write),
      .write_enable (bank_write),
      .addr         (bank_addr),
      .write_data   ({6'd0, write_word}),
      .read_data    (bank_read_data[b])
    );
  end

  assign read_word = bank_read_data[read_bank_q][57:0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_index_q  <= '0;
      read_index_q   <= '0;
      read_pending_q <= 1'b0;
      read_bank_q    <= 1'b0;
      banks_empty_q  <= 1'b1;
    end else begin
      if (do_write) write_index_q <= write_index_q + 10'd1;
      if (do_read) read_index_q <= read_index_q + 10'd1;
      read_pending_q <= do_read;
      read_bank_q    <= read_index_q[0];
      banks_empty_q  <= !do_write && (banks_empty_q || (banks_single && do_read));
    end
  end

  // INPUT REGISTER
  ldr_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word_q <= take_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= take_valid;
    end
  end

  // SKID BUFFER
  assign skid_pop  = do_write && skid_count_q != 2'd0;
  assign skid_push = in_valid_q && !in_to_head && !(do_write && skid_count_q == 2'd0);
  assign skid_base = skid_count_q - 2'(skid_pop);

  assign skid_load[0] = skid_pop || (skid_push && skid_base == 2'd0);
  assign skid_load[1] = skid_push && skid_base == 2'd1;

  for (genvar e = 0; e < 2; e++) begin : g_skid_gate
    ldr_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_head_q <= skid_push && skid_base == 2'd0 ? in_word_q : skid_tail_q;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_tail_q <= in_word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      skid_count_q  <= '0;
      skid_select_q <= 1'b0;
    end else begin
      skid_count_q  <= skid_base + 2'(skid_push);
      skid_select_q <= skid_base != 2'd0 || skid_push;
    end
  end

  // PREFETCH
  assign prefetch_push = read_pending_q || in_to_prefetch;
  assign prefetch_word = read_pending_q ? read_word : in_word_q;

  assign prefetch_load[0] = prefetch_pop || (prefetch_push && prefetch_left == 2'd0);
  assign prefetch_load[1] = prefetch_push && prefetch_left == 2'd1;

  for (genvar e = 0; e < 2; e++) begin : g_prefetch_gate
    ldr_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_load[e]),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clk[e])
    );
  end

  always_ff @(posedge prefetch_clk[0]) begin
    prefetch_head_q <= prefetch_push && prefetch_left == 2'd0 ? prefetch_word : prefetch_tail_q;
  end

  always_ff @(posedge prefetch_clk[1]) begin
    prefetch_tail_q <= prefetch_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      prefetch_count_q  <= '0;
      prefetch_select_q <= 1'b0;
    end else begin
      prefetch_count_q  <= prefetch_left + 2'(prefetch_push);
      prefetch_select_q <= prefetch_left != 2'd0 || prefetch_push;
    end
  end

  // OCCUPANCY
  // No take is offered while full, so the flag needs only the count before
  // the edge and the late pop.
  assign total_next = total_q + 10'(take_valid) - 10'(pop_valid);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      total_q <= '0;
      full_q  <= 1'b0;
    end else begin
      total_q <= total_next;
      full_q  <= !pop_valid && (full_q || (take_valid && total_q == 10'(DEPTH - 1)));
    end
  end

  assign take_ready = !full_q;

endmodule
