// Capture crossing FIFO

module ratid_cross_fifo (
  input          cap_clk,
  input          core_clk,
  input          scan_en,
  input          capture_rst_cap,
  input          capture_rst_core,
  input          push,
  input  [127:0] push_data,
  output         room,
  input          pop,
  output         head_valid,
  output [127:0] head
);

  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  wire [511:0] entries;

  // The core and capture clocks share aligned edges and every path between
  // them is timed at one core period, so both pointers cross as plain
  // binary without synchronizers.
  wire [2:0] write_pointer_next = write_pointer + {2'd0, push};
  wire [2:0] fill_next = write_pointer_next - read_pointer;

  // Leave room for one more beat at the next capture edge
  assign room = fill_next != 3'd4;

  // Advance the write side
  always @(posedge cap_clk) begin
    if (capture_rst_cap) begin
      write_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Store beats behind one clock gate per entry
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire        entry_clk;
      reg [127:0] data;

      ratid_clock_gate u_gate (
        .clk         (cap_clk),
        .enable      (push & (write_pointer[1:0] == e)),
        .test_enable (scan_en),
        .reset       (capture_rst_cap),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entries[128*e +: 128] = data;
    end
  endgenerate

  // Present the oldest beat
  // The write side can enter reset up to one capture cycle after the read
  // side, so the read side shows no beat while it is held in reset.
  assign head_valid = (write_pointer != read_pointer) & ~capture_rst_core;
  assign head = entries[{read_pointer[1:0], 7'd0} +: 128];

  // Advance the read side
  always @(posedge core_clk) begin
    if (capture_rst_core) begin
      read_pointer <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

endmodule
