// Narrowband path

module ratid_narrowband #(
  parameter LANES = 2
) (
  input                  core_clk,
  input                  scan_en,
  input                  core_rst,
  input                  rep_valid,
  // The low bits of rep_index stay zero with several lanes.
  // verilator lint_off UNUSEDSIGNAL
  input  [11:0]          rep_index,
  // verilator lint_on UNUSEDSIGNAL
  input  [16*LANES-1:0]  rep_s0,
  input                  rep_set,
  // Only the narrowband thresholds are read from the contexts.
  // verilator lint_off UNUSEDSIGNAL
  input  [121:0]         ctx_cfg0,
  input  [121:0]         ctx_cfg1,
  // verilator lint_on UNUSEDSIGNAL
  output                 nb_done,
  output                 nb_set,
  output                 nb_fw,
  output                 nb_fnb,
  output                 nb_fcm,
  output                 nb_ffc,
  output                 nb_fbe
);

  localparam LANE_BITS = (LANES == 4) ? 2 : 1;

  // Register the replay stream
  reg                   in_valid;
  reg [11:LANE_BITS]    in_index;
  reg [16*LANES-1:0]    in_samples;
  reg                   in_set;

  always @(posedge core_clk) begin
    if (core_rst)
      in_valid <= 1'b0;
    else
      in_valid <= rep_valid;
  end

  wire stream_clk;

  ratid_clock_gate u_stream_gate (
    .clk         (core_clk),
    .enable      (rep_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (stream_clk)
  );

  always @(posedge stream_clk) begin
    in_index <= rep_index[11:LANE_BITS];
    in_samples <= rep_s0;
    in_set <= rep_set;
  end

  wire [11:0] in_position = {in_index, {LANE_BITS{1'b0}}};

  // Latch the set of the capture that ends, and take its thresholds
  reg end_set;

  always @(posedge core_clk) begin
    if (core_rst)
      end_set <= 1'b0;
    else if (in_valid & (&in_index))
      end_set <= in_set;
  end

  wire [39:0] thresholds = end_set ? ctx_cfg1[55:16] : ctx_cfg0[55:16];

  // Filter and test the decimated stream
  wire        decimated_valid;
  wire [8:0]  decimated_index;
  wire [10:0] decimated_i;
  wire [10:0] decimated_q;
  wire [27:0] power;

  ratid_decimator #(
    .LANES (LANES)
  ) u_decimator (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .in_valid    (in_valid),
    .in_position (in_position),
    .in_samples  (in_samples),
    .out_valid   (decimated_valid),
    .out_index   (decimated_index),
    .out_i       (decimated_i),
    .out_q       (decimated_q)
  );

  // The line detector ends a few cycles before the tests, so its fw and
  // Pw are settled when the tests need them
  ratid_line_detector #(
    .LANES (LANES)
  ) u_line_detector (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .in_valid    (in_valid),
    .in_position (in_position),
    .in_samples  (in_samples),
    .thr_w       (thresholds[7:0]),
    .power       (power),
    .fw          (nb_fw)
  );

  ratid_narrowband_tests u_tests (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .in_valid    (decimated_valid),
    .in_index    (decimated_index),
    .in_i        (decimated_i),
    .in_q        (decimated_q),
    .power       (power),
    .thr_nb      (thresholds[15:8]),
    .thr_cm      (thresholds[23:16]),
    .thr_fc      (thresholds[31:24]),
    .thr_be      (thresholds[39:32]),
    .done        (nb_done),
    .fnb         (nb_fnb),
    .fcm         (nb_fcm),
    .ffc         (nb_ffc),
    .fbe         (nb_fbe)
  );

  assign nb_set = end_set;

endmodule
