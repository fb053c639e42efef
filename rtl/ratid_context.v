// Candidate contexts

module ratid_context (
  input          core_clk,
  input          scan_en,
  input          core_rst,
  input          start,
  input          start_set,
  input  [31:0]  start_header,
  input  [124:0] cfg,
  output [31:0]  ctx_header0,
  output [31:0]  ctx_header1,
  output [124:0] ctx_cfg0,
  output [124:0] ctx_cfg1
);

  reg [31:0]  header0;
  reg [31:0]  header1;
  reg [124:0] cfg0;
  reg [124:0] cfg1;
  wire        context0_clk;
  wire        context1_clk;

  // Context 0
  ratid_clock_gate u_context0_gate (
    .clk         (core_clk),
    .enable      (start & ~start_set),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (context0_clk)
  );

  always @(posedge context0_clk) begin
    header0 <= start_header;
    cfg0 <= cfg;
  end

  // Context 1
  ratid_clock_gate u_context1_gate (
    .clk         (core_clk),
    .enable      (start & start_set),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (context1_clk)
  );

  always @(posedge context1_clk) begin
    header1 <= start_header;
    cfg1 <= cfg;
  end

  assign ctx_header0 = header0;
  assign ctx_header1 = header1;
  assign ctx_cfg0 = cfg0;
  assign ctx_cfg1 = cfg1;

endmodule
