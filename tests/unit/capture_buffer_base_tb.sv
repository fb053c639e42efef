// Capture buffer unit test of 3.0

module capture_buffer_base_tb;

  parameter int LANES = 4;

  capture_buffer_tb #(.LANES(LANES), .WIDE(1'b0)) bench ();

endmodule
