// Shared testbench state

`timescale 1ns / 1ps

package ratid_bench_pkg;

  `include "cases.svh"

  // Case files, relative to the repository root of the build
  localparam string CASE_DIR = "build/ratid-2.0.1/src/tests/cases";

  // Ring layout
  localparam int RING_BITS = 256;
  localparam int CONFIG_BITS = 125;
  localparam int DEPTH_LSB = 122;
  localparam int DEPTH_WIDTH = 3;

  // Reset value of ring_upd, field by field from floor_depth down to thr15
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULTS = {
    3'd3, 10'd50, 8'd110, 8'd10, 8'd20, 8'd100, 8'd100, 8'd100, 8'd100,
    8'd64, 8'd28, 8'd96, 8'd96, 8'd13, 8'd40, 8'd40
  };

  localparam int BEATS = 512;
  localparam int LATENCY_LIMIT = 2400;
  localparam int CONFIG_SETTLE = 40;
  localparam int MAX_OUTSTANDING = 4;
  localparam int MAX_ERRORS = 5;

  // A candidate starts at most START_WINDOW core cycles after its beat 511
  // is taken, with some slack for the crossing, and at least SHORTEST_REPLAY
  // cycles (4,096 samples at four lanes) before its record.
  localparam int START_WINDOW = 330;
  localparam int SHORTEST_REPLAY = 1024;

  // The record reaches the port 1,072 cycles after the start, so a record
  // taken with res_ready high comes at most START_WINDOW + RECORD_AFTER_START
  // cycles after beat 511. This is tighter than LATENCY_LIMIT and holds at
  // any clock ratio.
  localparam int RECORD_AFTER_START = 1072;

  typedef struct packed {
    int          capture;
    logic [31:0] header;
    longint      accept_cycle;
  } expected_t;

  typedef struct packed {
    longint cycle;
    int     config_index;
  } config_event_t;

  // Clock state
  longint core_cycle = 0;
  int     core_phase = 0;
  real    core_period = 0.9042;

  // Outcome
  int  error_count = 0;
  bit  run_over = 0;

  // Scoreboard
  expected_t     expected_queue[$];
  config_event_t config_events[$];

  function automatic void note(string message);
    if (run_over)
      return;
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    if (run_over)
      return;
    error_count++;
    $display("[%0.1f ns] BENCH FAIL %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      run_over = 1;
      $display("BENCH FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  // Pseudo-random numbers, own generator so that every simulator draws the same
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0)
      state = 32'h1234_5679;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(inout int unsigned state, input int unsigned limit);
    int unsigned value;
    value = next_random(state);
    return (limit == 0) ? 0 : value % limit;
  endfunction

  function automatic string case_file(string name);
    return {CASE_DIR, "/", name};
  endfunction

  function automatic int floor_depth_of(logic [RING_BITS-1:0] image);
    return int'(image[DEPTH_LSB +: DEPTH_WIDTH]);
  endfunction

  // Configuration timeline
  function automatic void reset_config_events();
    config_events.delete();
    config_events.push_back('{cycle: longint'(64'h8000_0000_0000_0000), config_index: 0});
  endfunction

  function automatic void add_config_event(int config_index);
    config_events.push_back('{cycle: core_cycle, config_index: config_index});
  endfunction

  function automatic void push_expected(int capture, logic [31:0] header, longint accept_cycle);
    expected_queue.push_back('{capture: capture, header: header, accept_cycle: accept_cycle});
    if (expected_queue.size() > MAX_OUTSTANDING)
      fail($sformatf("%0d captures outstanding, the engine took more than two records and two buffered captures",
                     expected_queue.size()));
  endfunction

endpackage
