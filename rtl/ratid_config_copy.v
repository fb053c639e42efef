// Configuration copy

module ratid_config_copy (
  input          core_clk,
  input          scan_en,
  input          core_rst,
  input          ring_rst_core,
  input  [124:0] ring_upd,
  input          ring_toggle,
  output [124:0] cfg
);

  wire        toggle_sync;
  reg         toggle_seen;
  reg         reset_seen;
  reg [124:0] cfg_reg;
  wire        copy_clk;

  // Give the toggle three stages so that a ring reset reaches the core before the toggle clears.
  ratid_bit_sync #(
    .STAGES (3)
  ) u_toggle_sync (
    .clk (core_clk),
    .d   (ring_toggle),
    .q   (toggle_sync)
  );

  // Track the toggle and the end of either reset
  always @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
    reset_seen <= core_rst | ring_rst_core;
  end

  // Copy on a toggle edge or once after a reset, never during the ring reset
  wire copy = ~ring_rst_core & (reset_seen | (toggle_sync ^ toggle_seen));

  // The gate also opens during core_rst, which loads ring_upd as the reset value.
  ratid_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (copy),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (copy_clk)
  );

  // Take ring_upd without a synchronizer. It changes only at the ring_clk edge that flips the
  // toggle, so it has been stable for at least two core cycles when the copy is made.
  always @(posedge copy_clk) begin
    cfg_reg <= ring_upd;
  end

  assign cfg = cfg_reg;

endmodule
