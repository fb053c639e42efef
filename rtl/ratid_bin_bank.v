// Bin memory bank

module ratid_bin_bank (
  input         clk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({64{1'b1}})
  );

endmodule
