// Capture ingest

module ratid_ingest (
  input             cap_clk,
  input             scan_en,
  input             cap_rst,
  input             core_rst_cap,
  input             capture_rst_cap,
  input      [31:0] cap_header,
  input             cap_valid,
  output reg        cap_ready,
  input             start_soon,
  input             fifo_room,
  output            fifo_push,
  output reg [31:0] header
);

  reg  [8:0] beat_count;
  reg        discard;
  wire       header_clk;

  wire       accept = cap_valid & cap_ready;
  wire [8:0] beat_count_next = beat_count + {8'd0, accept};
  wire       last_beat_next = beat_count_next == 9'd511;
  wire       in_reset = cap_rst | core_rst_cap | capture_rst_cap;

  // Drop the rest of a capture cut by a core reset
  wire discard_next = (core_rst_cap | discard) & (beat_count_next != 9'd0);

  assign fifo_push = accept & ~discard;

  // Count beats and track the discard
  always @(posedge cap_clk) begin
    if (cap_rst) begin
      beat_count <= 9'd0;
      discard <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discard <= discard_next;
    end
  end

  // Offer the next beat
  // Beat 511 waits for start_soon, so that a late start after a long
  // result stall slows the port instead of delaying every later record.
  always @(posedge cap_clk) begin
    cap_ready <= ~in_reset & (discard_next | fifo_room & (~last_beat_next | start_soon));
  end

  // Take the header from beat 0
  ratid_clock_gate u_header_gate (
    .clk         (cap_clk),
    .enable      (accept & (beat_count == 9'd0)),
    .test_enable (scan_en),
    .reset       (cap_rst),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    if (cap_rst) begin
      header <= 32'd0;
    end else begin
      header <= cap_header;
    end
  end

endmodule
