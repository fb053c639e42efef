// Decimating filter

module ratid_decimator #(
  parameter LANES = 2
) (
  input                  core_clk,
  input                  scan_en,
  input                  core_rst,
  input                  in_valid,
  input  [11:0]          in_position,
  input  [16*LANES-1:0]  in_samples,
  output                 out_valid,
  output reg [8:0]       out_index,
  output reg [10:0]      out_i,
  output reg [10:0]      out_q
);

  localparam [2:0] BLOCK_LAST = (LANES == 4) ? 3'd4 : 3'd6;

  // Shift the samples of each block of eight in
  reg [127:0] fill;
  wire        fill_clk;

  ratid_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill <= {in_samples, fill[127:16*LANES]};
  end

  wire block_end = in_valid & (in_position[2:0] == BLOCK_LAST);
  wire block_first = (in_position[11:3] == 9'd0);

  // Output m takes part p of block m-p, with h[8p+7-k] on sample k. Parts 3
  // and 2 are parts 0 and 1 of the reversed block, so each block runs
  // through the same two sums twice, straight as it completes and reversed
  // from the full shift register one cycle later. The pending sums are
  // added one cycle after each pass.
  reg fold;
  reg fold_add;
  reg fold_first;

  always @(posedge core_clk) begin
    if (core_rst) begin
      fold <= 1'b0;
      fold_add <= 1'b0;
    end else begin
      fold <= block_end;
      fold_add <= fold;
    end
  end

  // Clock the block, tap and fold registers
  wire block_clk;
  wire tap_clk;
  wire fold_clk;
  wire fold_add_clk;

  ratid_clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (block_clk)
  );

  ratid_clock_gate u_tap_gate (
    .clk         (core_clk),
    .enable      (block_end | fold),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (tap_clk)
  );

  ratid_clock_gate u_fold_gate (
    .clk         (core_clk),
    .enable      (fold),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (fold_clk)
  );

  ratid_clock_gate u_fold_add_gate (
    .clk         (core_clk),
    .enable      (fold_add),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (fold_add_clk)
  );

  always @(posedge block_clk) begin
    fold_first <= block_first;
  end

  wire [127:0] straight = {in_samples, fill[127:16*LANES]};
  wire [21:0]  scaled;

  genvar component;
  genvar position;

  generate
    for (component = 0; component < 2; component = component + 1) begin : part
      wire signed [19:0] x [0:7];

      for (position = 0; position < 8; position = position + 1) begin : sample
        wire [7:0] value = fold ? fill[16*(7-position)+8*component +: 8] : straight[16*position+8*component +: 8];

        assign x[position] = {{12{value[7]}}, value};
      end

      // Weight by h[7-k] and h[15-k]. The sums are formed at full width and
      // cut to the range that their taps allow.
      // verilator lint_off UNUSEDSIGNAL
      wire signed [19:0] near_taps =
        - (x[0] <<< 2)
        - (x[1] <<< 3) + x[1]
        - (x[2] <<< 3)
        - (x[3] <<< 3) + (x[3] <<< 1)
        - (x[4] <<< 2)
        - (x[5] <<< 1)
        - x[6];

      wire signed [19:0] far_taps =
        (x[0] <<< 7) - (x[0] <<< 1)
        + (x[1] <<< 7) - (x[1] <<< 3) - (x[1] <<< 1)
        + (x[2] <<< 7) - (x[2] <<< 5) + (x[2] <<< 3) - (x[2] <<< 1)
        + (x[3] <<< 6) + (x[3] <<< 4) + x[3]
        + (x[4] <<< 6) - (x[4] <<< 3) + (x[4] <<< 1)
        + (x[5] <<< 5) + (x[5] <<< 2)
        + (x[6] <<< 4) + (x[6] <<< 1)
        + (x[7] <<< 2) + x[7];
      // verilator lint_on UNUSEDSIGNAL

      // Register the tap sums of each pass
      reg signed [13:0] near_tap;
      reg signed [17:0] far_tap;

      always @(posedge tap_clk) begin
        near_tap <= near_taps[13:0];
        far_tap <= far_taps[17:0];
      end

      // Hold the sums of later outputs
      reg signed [18:0] pending1;
      reg signed [17:0] pending2;
      reg signed [13:0] pending3;

      // Add the pending sums, which restart at every capture because samples
      // before the first one count as zero
      wire signed [19:0] near_carry = fold_first ? 20'sd0 : {pending1[18], pending1};
      wire signed [19:0] far_carry = fold_first ? 20'sd0
                                   : fold_add ? {{6{pending3[13]}}, pending3}
                                   : {{2{pending2[17]}}, pending2};

      // verilator lint_off UNUSEDSIGNAL
      wire signed [19:0] near_sum = {{6{near_tap[13]}}, near_tap} + near_carry;
      wire signed [19:0] far_sum = {{2{far_tap[17]}}, far_tap} + far_carry;
      // verilator lint_on UNUSEDSIGNAL

      assign scaled[11*component +: 11] = near_sum[18:8];

      always @(posedge fold_clk) begin
        pending1 <= far_sum[18:0];
      end

      always @(posedge fold_add_clk) begin
        pending2 <= far_sum[17:0];
        pending3 <= near_tap;
      end
    end
  endgenerate

  // Scale by 1/256 and emit one output per block
  // Blocks follow in order from the first of each capture, so the output
  // index is counted rather than carried down the pipeline.
  assign out_valid = fold_add;

  always @(posedge fold_clk) begin
    out_index <= fold_first ? 9'd0 : out_index + 9'd1;
    out_i <= scaled[10:0];
    out_q <= scaled[21:11];
  end

endmodule
