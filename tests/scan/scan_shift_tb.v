// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_BITS = 65536;

  reg          core_clk = 1'b0;
  reg          cap_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          scan_clk = 1'b0;
  reg  [127:0] cap_data;
  reg  [31:0]  cap_header;
  reg          cap_valid;
  reg          res_ready;
  reg          ring_din;
  reg          ring_shift;
  reg          ring_update;
  reg  [15:0]  scan_in = 16'd0;
  wire         cap_ready;
  wire [63:0]  res_data;
  wire         res_valid;
  wire         ring_dout;
  wire [15:0]  scan_out;

  ratid dut (
    .core_clk    (core_clk),
    .cap_clk     (cap_clk),
    .ring_clk    (ring_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .cap_rst_n   (1'b1),
    .ring_rst_n  (1'b1),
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
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Functional clocks, deselected by the clock muxes
  initial begin
    forever begin
      #0.4521 core_clk = 1'b1;
      #0.4521 core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #0.4521 cap_clk = 1'b1;
      #1.8084 cap_clk = 1'b0;
      #1.3563;
    end
  end

  initial begin
    #3.7;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // Scan clock, rising at 5 ns
  initial
    forever #5.0 scan_clk = ~scan_clk;

  // Chain description and stimulus state
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg [0:MAX_BITS-1] sent [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer longest;
  integer bits;
  integer failed_chains;
  integer seed;
  reg expected;
  integer value_length;
  integer value_parity;
  reg [8*16:1] length_format;
  reg [8*16:1] parity_format;

  // Step a chain's pseudo-random source
  function [31:0] lfsr_next(input [31:0] state);
    lfsr_next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task randomize_inputs;
    begin
      cap_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
      cap_header = $random(seed);
      {cap_valid, res_ready, ring_din, ring_shift, ring_update} = $random(seed);
    end
  endtask

  initial begin
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    randomize_inputs;

    // Read each chain's length and parity
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(length_format, "length%0d=%%d", chain);
      $sformat(parity_format, "parity%0d=%%d", chain);
      if (!$value$plusargs(length_format, value_length) || !$value$plusargs(parity_format, value_parity)) begin
        $display("scan-sim: FAIL no length or parity given for chain %0d", chain);
        $finish;
      end
      length[chain] = value_length;
      parity[chain] = value_parity;
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      compared[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9e37_79b9) ^ (chain + 1);
    end
    bits = 2 * longest;
    if (longest < 1 || bits > MAX_BITS) begin
      $display("scan-sim: FAIL longest chain of %0d flops is out of range", longest);
      $finish;
    end
    $display("scan-sim: shifting %0d bits into each of %0d chains, longest %0d flops", bits, CHAINS, longest);

    // Apply the first bit before the first rising edge
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end

    // Compare and drive at each falling edge
    // After k rising edges a chain of length L shows the bit sent before edge k - L.
    for (cycle = 1; cycle < bits + longest; cycle = cycle + 1) begin
      @(negedge scan_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle - length[chain] < bits) begin
          expected = sent[chain][cycle - length[chain]] ^ parity[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("scan-sim: chain %0d bit %0d: scan_out %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        lfsr[chain] = lfsr_next(lfsr[chain]);
        if (cycle < bits)
          sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      randomize_inputs;
      if (cycle % 256 == 0)
        $display("scan-sim: cycle %0d of %0d", cycle, bits + longest - 1);
    end

    // Report each chain
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0 || compared[chain] != bits)
        failed_chains = failed_chains + 1;
      $display("scan-sim: chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches, %s", chain,
               length[chain], parity[chain] ? "inverting" : "true", compared[chain], mismatches[chain],
               (mismatches[chain] == 0 && compared[chain] == bits) ? "pass" : "FAIL");
    end
    if (failed_chains == 0)
      $display("scan-sim: PASS %0d chains, %0d bits each", CHAINS, bits);
    else
      $display("scan-sim: FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
