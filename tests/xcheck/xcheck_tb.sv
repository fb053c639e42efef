// Four-state reset check
// Seen to fail on a copy of the RTL whose result queue head_valid has no reset (res_valid unknown after reset).

`timescale 1ns / 1ps

module xcheck_tb;

  `include "cases.svh"

  localparam int BEATS = 512;
  localparam realtime CORE_PERIOD = 0.9042;
  localparam realtime CAP_PERIOD = 4 * CORE_PERIOD;
  localparam realtime RING_PERIOD = 20.0;
  localparam realtime CORE_RESET_LENGTH = 8 * CAP_PERIOD;
  localparam realtime RING_RESET_LENGTH = 4 * RING_PERIOD;
  localparam realtime RESET_START = 10.37;
  localparam realtime WATCHDOG = 20000.0;

  logic         core_clk = 1'b0;
  logic         cap_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         cap_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic [127:0] cap_data = 'x;
  logic [31:0]  cap_header = 'x;
  logic         cap_valid = 1'bx;
  logic         res_ready = 1'bx;
  logic         ring_din = 1'bx;
  logic         ring_shift = 1'bx;
  logic         ring_update = 1'bx;
  logic [15:0]  scan_in = 'x;
  logic         cap_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         ring_dout;
  logic [15:0]  scan_out;

  // Hold the test pins at functional mode
  // scan_mode and scan_en are static mode pins, and an unknown scan_mode would select an unknown
  // clock at every clock mux, which no legal use of the block does.
  ratid dut (
    .core_clk    (core_clk),
    .cap_clk     (cap_clk),
    .ring_clk    (ring_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .cap_rst_n   (cap_rst_n),
    .ring_rst_n  (ring_rst_n),
    .cap_data    (cap_data),
    .cap_header  (cap_header),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Core and capture clocks, rising edges aligned
  initial begin
    static int phase = 0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      if (phase == 0)
        cap_clk = 1'b1;
      if (phase == 2)
        cap_clk = 1'b0;
      phase = (phase + 1) % 4;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // Ring and scan clocks
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial
    forever #5.0 scan_clk = ~scan_clk;

  // Armed checks and counts
  bit cap_armed = 0;
  bit core_armed = 0;
  bit ring_armed = 0;
  bit in_core_reset = 0;
  bit in_cap_reset = 0;
  int errors = 0;
  int checked_cycles = 0;
  int records = 0;
  int seed = 1;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 10)
      $display("xcheck: at %0.3f ns: %s", $realtime, text);
  endfunction

  // Arm each check at the second rising edge of its clock after the reset pins fall
  // The first edge sets the synchronizer's retiming register, so the synchronized reset is active after
  // it. At the second edge the port registers (cap_ready, the result queue head, the ring) take the
  // reset, which is the edge from which cap_ready is low.
  task automatic arm_after_reset();
    fork
      begin
        repeat (2) @(posedge cap_clk);
        #0.001 cap_armed = 1;
      end
      begin
        repeat (2) @(posedge core_clk);
        #0.001 core_armed = 1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        #0.001 ring_armed = 1;
      end
    join_none
  endtask

  // Check outputs once in every cycle of their clock
  always @(negedge cap_clk) begin
    if (cap_armed) begin
      if ($isunknown(cap_ready))
        report_error($sformatf("cap_ready is %b", cap_ready));
      else if (in_cap_reset && cap_ready)
        report_error("cap_ready high during a reset");
    end
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      checked_cycles++;
      if ($isunknown(res_valid))
        report_error($sformatf("res_valid is %b", res_valid));
      else if (in_core_reset && res_valid)
        report_error("res_valid high during a reset");
      if ($isunknown(scan_out))
        report_error($sformatf("scan_out is %h", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data))
        report_error($sformatf("res_data is %h while res_valid is high", res_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && $isunknown(ring_dout))
      report_error($sformatf("ring_dout is %b", ring_dout));
  end

  // Offer one capture at full rate
  logic [127:0] beat_memory [0:NCAP*BEATS-1];
  logic [31:0]  header_memory [0:NCAP-1];
  bit feeding = 0;
  int beat = 0;

  always @(posedge cap_clk) begin
    if (feeding) begin
      if (cap_valid && cap_ready === 1'b1)
        beat++;
      if (beat < BEATS) begin
        cap_valid <= 1'b1;
        cap_data <= beat_memory[beat];
        cap_header <= (beat == 0) ? header_memory[0] : 'x;
      end else begin
        cap_valid <= 1'b0;
        cap_data <= 'x;
        cap_header <= 'x;
        feeding <= 0;
      end
    end
  end

  // Drive random result backpressure and ring traffic
  always @(posedge core_clk) begin
    if (core_armed && !in_core_reset)
      res_ready <= $urandom % 4 != 0;
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      records++;
      $display("xcheck: record %0d: %h", records, res_data);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed && ring_rst_n === 1'b1) begin
      ring_din <= $urandom;
      ring_shift <= $urandom;
      ring_update <= 1'b0;
    end
  end

  // Reset, then one capture
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/cases/captures.hex", beat_memory);
    $readmemh("tests/cases/headers.hex", header_memory);
    if ($isunknown(beat_memory[0]) || $isunknown(header_memory[0])) begin
      $display("xcheck: FAIL cannot read tests/cases");
      $error("no test case");
      $finish;
    end

    // Assert all three resets for their minimum lengths
    #(RESET_START);
    $display("xcheck: resets asserted at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_core_reset = 1;
    in_cap_reset = 1;
    arm_after_reset();
    fork
      begin
        #(CORE_RESET_LENGTH);
        core_rst_n = 1'b1;
        cap_rst_n = 1'b1;
        in_core_reset = 0;
        in_cap_reset = 0;
        $display("xcheck: core_rst_n and cap_rst_n released at %0.3f ns", $realtime);

        // Start the source, which leaves its own reset with the capture reset
        cap_valid = 1'b0;
        feeding = 1;
        $display("xcheck: offering capture 0 (header %h)", header_memory[0]);
      end
      begin
        #(RING_RESET_LENGTH);
        ring_rst_n = 1'b1;
        $display("xcheck: ring_rst_n released at %0.3f ns", $realtime);
      end
    join

    // Wait for its record and a few cycles more
    fork
      wait (records >= 1);
      #(WATCHDOG);
    join_any
    disable fork;
    repeat (50) @(posedge core_clk);

    if (records < 1)
      report_error($sformatf("no record within %0.0f ns", WATCHDOG));
    if (!cap_armed || !core_armed || !ring_armed)
      report_error("a check was never armed");
    if (errors == 0) begin
      $display("xcheck: PASS %0d core cycles checked, %0d record, %0d beats accepted", checked_cycles, records, beat);
    end else begin
      $display("xcheck: FAIL %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
