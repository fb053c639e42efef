// Scan clock select

module ratid_clock_mux (
  input  clk,
  input  scan_clk,
  input  scan_mode,
  output muxed_clk
);

  assign muxed_clk = scan_mode ? scan_clk : clk;

endmodule
