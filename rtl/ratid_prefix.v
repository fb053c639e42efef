// Prefix correlators, bin memories and scorers

module ratid_prefix #(
  parameter LANES = 2
) (
  input                  core_clk,
  input                  scan_en,
  input                  core_rst,
  input                  rep_valid,
  input  [11:0]          rep_index,
  input  [16*LANES-1:0]  rep_s0,
  input  [16*LANES-1:0]  rep_s1,
  input  [16*LANES-1:0]  rep_s2,
  input                  rep_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [124:0]         ctx_cfg0,
  input  [124:0]         ctx_cfg1,
  /* verilator lint_on UNUSEDSIGNAL */
  output                 p15_done,
  output                 p15_set,
  output                 p15_flag,
  output                 p15_floor,
  output [8:0]           p15_bin,
  output                 p30_done,
  output                 p30_set,
  output                 p30_flag,
  output                 p30_floor,
  output [8:0]           p30_bin
);

  // Square the s0 samples once for both correlators, less the bit 1 that is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  function [13:0] square;
    input signed [7:0] value;
    reg [14:0] full;
    begin
      full   = value * value;
      square = {full[14:2], full[0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire               sample_clk;
  reg [28*LANES-1:0] near_square;

  integer lane;

  ratid_clock_gate u_sample_gate (
    .clk         (core_clk),
    .enable      (rep_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      near_square[28*lane +: 14]    <= square(rep_s0[16*lane +: 8]);
      near_square[28*lane+14 +: 14] <= square(rep_s0[16*lane+8 +: 8]);
    end
  end

  // Pipe the set to the bin reads and writes
  reg set_1;
  reg set_2;

  always @(posedge core_clk) begin
    set_1 <= rep_set;
    set_2 <= set_1;
  end

  // Correlators
  wire [5:0]   corr15_read_enable;
  wire [6:0]   corr15_read_row;
  wire [5:0]   corr15_write_enable;
  wire [6:0]   corr15_write_row;
  wire [62:0]  corr15_write_data;
  wire         last_write15;
  wire [377:0] read15_data;

  wire [3:0]   corr30_read_enable;
  wire [6:0]   corr30_read_row;
  wire [3:0]   corr30_write_enable;
  wire [6:0]   corr30_write_row;
  wire [62:0]  corr30_write_data;
  wire         last_write30;
  wire [251:0] read30_data;

  ratid_prefix_correlator #(
    .LANES    (LANES),
    .BINS     (274),
    .FILES    (3),
    .PRODUCTS (3072)
  ) u_correlator15 (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .core_rst     (core_rst),
    .rep_valid    (rep_valid),
    .rep_index    (rep_index),
    .rep_near     (rep_s0),
    .rep_far      (rep_s2),
    .rep_set      (rep_set),
    .near_square  (near_square),
    .read_set     (set_1),
    .write_set    (set_2),
    .read_enable  (corr15_read_enable),
    .read_row     (corr15_read_row),
    .read_data    (read15_data),
    .write_enable (corr15_write_enable),
    .write_row    (corr15_write_row),
    .write_data   (corr15_write_data),
    .last_write   (last_write15)
  );

  ratid_prefix_correlator #(
    .LANES    (LANES),
    .BINS     (137),
    .FILES    (2),
    .PRODUCTS (3584)
  ) u_correlator30 (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .core_rst     (core_rst),
    .rep_valid    (rep_valid),
    .rep_index    (rep_index),
    .rep_near     (rep_s0),
    .rep_far      (rep_s1),
    .rep_set      (rep_set),
    .near_square  (near_square),
    .read_set     (set_1),
    .write_set    (set_2),
    .read_enable  (corr30_read_enable),
    .read_row     (corr30_read_row),
    .read_data    (read30_data),
    .write_enable (corr30_write_enable),
    .write_row    (corr30_write_row),
    .write_data   (corr30_write_data),
    .last_write   (last_write30)
  );

  // Bin memories
  wire [5:0]  score15_read_enable;
  wire [20:0] score15_read_row;
  wire [3:0]  score30_read_enable;
  wire [13:0] score30_read_row;

  ratid_bin_memory u_bin_memory (
    .clk                 (core_clk),
    .corr15_read_enable  (corr15_read_enable),
    .corr15_read_row     (corr15_read_row),
    .corr15_write_enable (corr15_write_enable),
    .corr15_write_row    (corr15_write_row),
    .corr15_write_data   (corr15_write_data),
    .score15_read_enable (score15_read_enable),
    .score15_read_row    (score15_read_row),
    .read15_data         (read15_data),
    .corr30_read_enable  (corr30_read_enable),
    .corr30_read_row     (corr30_read_row),
    .corr30_write_enable (corr30_write_enable),
    .corr30_write_row    (corr30_write_row),
    .corr30_write_data   (corr30_write_data),
    .score30_read_enable (score30_read_enable),
    .score30_read_row    (score30_read_row),
    .read30_data         (read30_data)
  );

  // Scorers
  ratid_prefix_scorer #(
    .BINS   (274),
    .WINDOW (18),
    .FILES  (3)
  ) u_scorer15 (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .start       (last_write15),
    .start_set   (set_2),
    .threshold_x (ctx_cfg0[7:0]),
    .threshold_y (ctx_cfg1[7:0]),
    .depth_x     (ctx_cfg0[124:122]),
    .depth_y     (ctx_cfg1[124:122]),
    .read_enable (score15_read_enable),
    .read_row    (score15_read_row),
    .read_data   (read15_data),
    .done        (p15_done),
    .set         (p15_set),
    .flag        (p15_flag),
    .floor       (p15_floor),
    .peak_bin    (p15_bin)
  );

  ratid_prefix_scorer #(
    .BINS   (137),
    .WINDOW (9),
    .FILES  (2)
  ) u_scorer30 (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .start       (last_write30),
    .start_set   (set_2),
    .threshold_x (ctx_cfg0[15:8]),
    .threshold_y (ctx_cfg1[15:8]),
    .depth_x     (ctx_cfg0[124:122]),
    .depth_y     (ctx_cfg1[124:122]),
    .read_enable (score30_read_enable),
    .read_row    (score30_read_row),
    .read_data   (read30_data),
    .done        (p30_done),
    .set         (p30_set),
    .flag        (p30_flag),
    .floor       (p30_floor),
    .peak_bin    (p30_bin)
  );

endmodule
