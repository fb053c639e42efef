// Clocks and resets

module ratid_clocking (
  input  core_clk,
  input  cap_clk,
  input  ring_clk,
  input  scan_clk,
  input  scan_mode,
  input  core_rst_n,
  input  cap_rst_n,
  input  ring_rst_n,
  output core_clk_m,
  output cap_clk_m,
  output ring_clk_m,
  output core_rst,
  output cap_rst,
  output core_rst_cap,
  output capture_rst_cap,
  output capture_rst_core,
  output ring_rst,
  output ring_rst_core
);

  // Clock muxes
  ratid_clock_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .muxed_clk (core_clk_m)
  );

  ratid_clock_mux u_cap_clk_mux (
    .clk       (cap_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .muxed_clk (cap_clk_m)
  );

  ratid_clock_mux u_ring_clk_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .muxed_clk (ring_clk_m)
  );

  // Combine the pins that reset the capture path
  wire capture_rst_n = core_rst_n & cap_rst_n;

  // Core domain resets
  ratid_reset_sync u_core_rst_sync (
    .clk       (core_clk_m),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  ratid_reset_sync u_capture_rst_core_sync (
    .clk       (core_clk_m),
    .rst_n     (capture_rst_n),
    .scan_mode (scan_mode),
    .rst       (capture_rst_core)
  );

  ratid_reset_sync u_ring_rst_core_sync (
    .clk       (core_clk_m),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst_core)
  );

  // Capture domain resets
  ratid_reset_sync u_cap_rst_sync (
    .clk       (cap_clk_m),
    .rst_n     (cap_rst_n),
    .scan_mode (scan_mode),
    .rst       (cap_rst)
  );

  ratid_reset_sync u_core_rst_cap_sync (
    .clk       (cap_clk_m),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_cap)
  );

  ratid_reset_sync u_capture_rst_cap_sync (
    .clk       (cap_clk_m),
    .rst_n     (capture_rst_n),
    .scan_mode (scan_mode),
    .rst       (capture_rst_cap)
  );

  // Ring domain reset
  ratid_reset_sync u_ring_rst_sync (
    .clk       (ring_clk_m),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

endmodule
