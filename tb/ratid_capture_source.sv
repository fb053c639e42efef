// Capture source

`timescale 1ns / 1ps

module ratid_capture_source
  import ratid_bench_pkg::*;
(
  input  logic         cap_clk,
  input  logic         core_rst_n,
  input  logic         cap_rst_n,
  input  logic         cap_ready,
  output logic [127:0] cap_data,
  output logic [31:0]  cap_header,
  output logic         cap_valid
);

  logic [127:0] beat_memory [0:NCAP*BEATS-1];
  logic [31:0]  header_memory [0:NCAP-1];

  // Controls
  int          plan[$];
  bit          auto_feed = 0;
  int          feed_list[$];
  int          next_auto = 0;
  int          gap_percent = 0;
  bit          random_mode = 0;
  bit          require_ready = 0;
  int unsigned random_state = 32'h0000_0001;

  // Position and counts
  int current = -1;
  int beat = 0;
  bit in_flight = 0;
  bit discard = 0;
  bit started = 0;
  int captures_done = 0;
  int captures_dropped = 0;
  int captures_interrupted = 0;

  // Reset tracking
  bit reset_ever = 0;
  bit armed = 0;
  bit reset_seen = 0;
  int reset_edges = 0;
  bit awaiting_ready = 0;
  int edges_since_release = 0;
  int blocked_cycles = 0;

  initial begin
    $readmemh(case_file("captures.hex"), beat_memory);
    $readmemh(case_file("headers.hex"), header_memory);
    cap_valid = 1'b0;
    cap_data = '0;
    cap_header = '0;
  end

  function automatic logic [127:0] noise();
    return {next_random(random_state), next_random(random_state),
            next_random(random_state), next_random(random_state)};
  endfunction

  function automatic bit idle();
    return current < 0 && plan.size() == 0 && !auto_feed;
  endfunction

  // Offer the next beat, or a gap
  function automatic void offer_next();
    logic [127:0] filler;
    filler = noise();
    if (current < 0) begin
      if (plan.size() > 0) begin
        current = plan.pop_front();
      end else if (auto_feed) begin
        current = (feed_list.size() > 0) ? feed_list[next_auto % feed_list.size()] : next_auto % NCAP;
        next_auto++;
      end
      beat = 0;
    end
    if (current >= 0 && !(gap_percent > 0 && random_below(random_state, 100) < gap_percent)) begin
      cap_valid <= 1'b1;
      cap_data <= beat_memory[current * BEATS + beat];
      cap_header <= (beat == 0) ? header_memory[current] : filler[31:0];
    end else begin
      cap_valid <= 1'b0;
      cap_data <= filler;
      cap_header <= filler[63:32];
    end
  endfunction

  always @(posedge cap_clk) begin
    bit in_reset;
    bit taken;

    // Count every handshake as a transfer. A beat taken in the cycles before
    // a reset reaches the ingest belongs to the capture in flight.
    in_reset = !cap_rst_n || !core_rst_n;
    taken = cap_valid && cap_ready === 1'b1;
    reset_edges = in_reset ? reset_edges + 1 : 0;

    // Check cap_ready around resets
    if (armed && reset_edges > 3 && cap_ready !== 1'b0)
      fail("cap_ready high three cap_clk edges after a reset pin fell");
    if (armed && !in_reset && !reset_seen && $isunknown(cap_ready))
      fail("cap_ready unknown");

    if (in_reset) begin
      reset_ever = 1;
      awaiting_ready = 1;
      edges_since_release = 0;
    end else if (awaiting_ready) begin
      edges_since_release++;
      if (cap_ready === 1'b1) begin
        awaiting_ready = 0;
      end else if (edges_since_release >= 5) begin
        awaiting_ready = 0;
        fail("cap_ready still low four cap_clk cycles after the reset release");
      end
    end
    if (reset_ever && !in_reset)
      armed = 1;

    // Restart with the capture reset
    if (!cap_rst_n) begin
      if (in_flight) begin
        captures_interrupted++;
        note($sformatf("source: capture %0d interrupted at beat %0d by cap_rst_n", current, beat));
        current = -1;
      end
      in_flight = 0;
      discard = 0;
      beat = 0;
      blocked_cycles = 0;
      cap_valid <= 1'b0;
      cap_data <= noise();
      cap_header <= '0;
    end else if (random_mode) begin
      logic [127:0] filler;
      filler = noise();
      cap_valid <= filler[127];
      cap_data <= noise();
      cap_header <= filler[31:0];
    end else begin
      // Mark the capture in flight as lost to the core reset
      if (!core_rst_n && in_flight && !discard) begin
        discard = 1;
        note($sformatf("source: capture %0d at beat %0d will be dropped after core_rst_n", current, beat));
      end

      // Count the accepted beat
      if (taken) begin
        started = 1;
        if (beat == 0)
          in_flight = 1;
        if (beat == BEATS - 1) begin
          captures_done++;
          if (discard) begin
            captures_dropped++;
            note($sformatf("source: capture %0d sent, no record expected", current));
          end else begin
            push_expected(current, header_memory[current], core_cycle);
          end
          current = -1;
          in_flight = 0;
          discard = 0;
          beat = 0;
        end else begin
          beat++;
        end
      end

      // Hold the steady-state port
      if (require_ready && started && !idle() && cap_ready !== 1'b1)
        fail($sformatf("cap_ready low at beat %0d of capture %0d in steady state", beat, current));

      // Watch for a port that never takes the beat
      blocked_cycles = (cap_valid && !taken) ? blocked_cycles + 1 : 0;
      if (blocked_cycles == 6000)
        fail($sformatf("beat %0d of capture %0d not taken for 6000 cap_clk cycles", beat, current));

      if (!(cap_valid && !taken))
        offer_next();
    end

    reset_seen = in_reset;
  end

endmodule
