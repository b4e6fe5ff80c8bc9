// Match lane: RTT samples and replay ages of the ring slots it serves.
module ldr_match_lane #(
  parameter int LANES = 16,
  parameter int LANE  = 0,
  parameter int SLOTS = (16 - LANE + LANES - 1) / LANES
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  capture,        // an event is in A2
  input  logic [3:0]            step,           // slot group of an ACK
  input  logic [15:0]           stamp,          // ACK stamp, or now for a scrub event
  input  logic [15:0]           timeout,
  input  logic [31:0]           stale_window,   // {first, last} stamp older than timeout, with several slots
  input  logic [SLOTS*16-1:0]   ring_stamp,
  output logic [SLOTS*16-1:0]   sample,
  output logic [SLOTS-1:0]      stale           // with one slot, formed in A3 from the sample register
);

  logic        lane_clk;
  logic [15:0] slot_stamp;
  logic [15:0] difference;

  ldr_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  if (SLOTS == 1) begin : g_one
    assign slot_stamp = ring_stamp;
    assign difference = stamp - slot_stamp;

    // The window is only needed when the lane steps over several slots
    logic unused_window;
    assign unused_window = ^{step, stale_window};

    always_ff @(posedge lane_clk) begin
      sample <= difference;
    end

    // A scrub event's sample is the age of the slot's stamp
    assign stale = sample > timeout;
  end else begin : g_several
    logic [15:0] first;
    logic [15:0] last;
    logic        wraps;
    logic        never;

    // Stale stamps lie in the cyclic range first .. last, empty at the largest timeout
    assign first = stale_window[31:16];
    assign last  = stale_window[15:0];
    assign wraps = first > last;
    assign never = &timeout;

    assign slot_stamp = ring_stamp[16*step +: 16];
    assign difference = stamp - slot_stamp;

    for (genvar c = 0; c < SLOTS; c++) begin : g_slot
      logic [15:0] ring;
      logic        above_first;
      logic        below_last;

      assign ring        = ring_stamp[16*c +: 16];
      assign above_first = ring >= first;
      assign below_last  = ring <= last;

      always_ff @(posedge lane_clk) begin
        if (step == 4'(c)) sample[16*c +: 16] <= difference;
        stale[c] <= ~never & (wraps ? (above_first | below_last) : (above_first & below_last));
      end
    end
  end

endmodule
