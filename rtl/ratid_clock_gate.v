// Clock gate

module ratid_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  input  reset,
  output gated_clk
);

  // Open the gate during reset so the registers behind it see the reset
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
