// Configuration ring

module ratid_ring (
  input          ring_clk,
  input          scan_en,
  input          ring_rst,
  input          ring_din,
  input          ring_shift,
  input          ring_update,
  output         ring_dout,
  output [124:0] ring_upd,
  output         ring_toggle
);

  // Default configuration, floor_depth down to thr15
  localparam [124:0] DEFAULTS = {
    3'd3,
    10'd50,
    8'd110,
    8'd10,
    8'd20,
    8'd100,
    8'd100,
    8'd100,
    8'd100,
    8'd64,
    8'd28,
    8'd96,
    8'd96,
    8'd13,
    8'd40,
    8'd40
  };

  reg [255:0] ring_sr;
  reg [124:0] update_reg;
  reg         toggle;
  wire        update_clk;

  // Shift register
  always @(posedge ring_clk) begin
    if (ring_rst)
      ring_sr <= 256'd0;
    else if (ring_shift)
      ring_sr <= {ring_din, ring_sr[255:1]};
  end

  // Update register
  ratid_clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (ring_update),
    .test_enable (scan_en),
    .reset       (ring_rst),
    .gated_clk   (update_clk)
  );

  always @(posedge update_clk) begin
    if (ring_rst)
      update_reg <= DEFAULTS;
    else
      update_reg <= ring_sr[124:0];
  end

  // Update toggle
  always @(posedge ring_clk) begin
    if (ring_rst)
      toggle <= 1'b0;
    else if (ring_update)
      toggle <= ~toggle;
  end

  assign ring_dout = ring_sr[0];
  assign ring_upd = update_reg;
  assign ring_toggle = toggle;

endmodule
