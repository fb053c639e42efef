// Reset synchronizer

module ratid_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst
);

  reg [1:0] release_n;
  reg       rst_q;

  // Assert at once, release through two stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_n <= 2'b00;
    else
      release_n <= {release_n[0], 1'b1};
  end

  // Retime for the whole domain
  always @(posedge clk) begin
    rst_q <= ~release_n[1];
  end

  // Hold inactive in scan shift
  assign rst = rst_q & ~scan_mode;

endmodule
