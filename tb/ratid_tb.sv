// RAT identification engine testbench

`timescale 1ns / 1ps

module ratid_tb;

  import ratid_bench_pkg::*;

  logic         core_clk = 1'b0;
  logic         cap_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cap_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [127:0] cap_data;
  logic [31:0]  cap_header;
  logic         cap_valid;
  logic         cap_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_ready;
  logic         ring_din;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_dout;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Clock pins, all taken from the core clock in scan clocking
  localparam real SCAN_PERIOD = 10.0;

  logic scan_clocking = 1'b0;
  wire  core_clk_pin = scan_clocking ? 1'b0 : core_clk;
  wire  cap_clk_pin = scan_clocking ? 1'b0 : cap_clk;
  wire  ring_clk_pin = scan_clocking ? 1'b0 : ring_clk;
  wire  scan_clk_pin = scan_clocking ? core_clk : scan_clk;
  wire  ring_side_clk = scan_clocking ? core_clk : ring_clk;

  string       test_name = "workload";
  int          seed = 1;
  real         watchdog_ns = 100000.0;
  int unsigned plan_state = 32'h0000_0004;
  int          ring_min_cycles = 89;

  ratid dut (
    .core_clk    (core_clk_pin),
    .cap_clk     (cap_clk_pin),
    .ring_clk    (ring_clk_pin),
    .scan_clk    (scan_clk_pin),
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ratid_capture_source source (
    .cap_clk    (cap_clk),
    .core_rst_n (core_rst_n),
    .cap_rst_n  (cap_rst_n),
    .cap_ready  (cap_ready),
    .cap_data   (cap_data),
    .cap_header (cap_header),
    .cap_valid  (cap_valid)
  );

  ratid_ring_driver ring (
    .ring_clk    (ring_side_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_dout   (ring_dout),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update)
  );

  ratid_result_checker results (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready)
  );

  // Core and capture clocks
  // In scan clocking the capture clock follows every core edge, so that the
  // source and the engine share the one scan_clk.
  initial begin
    real period;
    real high;

    period = 0.9042;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    period = core_period;
    high = $rtoi(period * 500.0) / 1000.0;
    forever begin
      if (scan_clocking) begin
        period = SCAN_PERIOD;
        high = SCAN_PERIOD / 2.0;
      end
      #(period - high);
      core_cycle++;
      core_phase = scan_clocking ? 0 : int'((core_cycle - 1) % 4);
      core_clk = 1'b1;
      if (core_phase == 0)
        cap_clk = 1'b1;
      if (core_phase == 2)
        cap_clk = 1'b0;
      #(high);
      core_clk = 1'b0;
      if (scan_clocking)
        cap_clk = 1'b0;
    end
  end

  // Ring clock on its own phase
  initial begin
    #7.319;
    forever begin
      ring_clk = 1'b1;
      #10.0;
      ring_clk = 1'b0;
      #10.0;
    end
  end

  // Scan clock
  initial
    forever #5.0 scan_clk = ~scan_clk;

  // Watchdog, stretched for a slower core_clk
  initial begin
    real scale;
    #1.0;
    scale = (core_period > 0.9042) ? core_period / 0.9042 : 1.0;
    while ($realtime < watchdog_ns * scale)
      #100.0;
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns * scale));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_phase(int phase);
    do
      @(posedge core_clk);
    while (core_phase != phase);
    #(0.3 * core_period);
  endtask

  task automatic wait_beat(int beat);
    do
      @(posedge cap_clk);
    while (!(source.in_flight && !source.discard && source.beat == beat));
  endtask

  task automatic wait_captures(int count);
    while (source.captures_done < count)
      @(posedge cap_clk);
  endtask

  task automatic wait_records(int count);
    while (results.records < count)
      @(posedge core_clk);
  endtask

  task automatic wait_ring_idle();
    while (ring.busy())
      @(posedge ring_clk);
  endtask

  // Feed only captures whose records tell the configurations apart
  task automatic feed_telling_captures();
    source.feed_list.delete();
    for (int c = 0; c < NCAP; c++) begin
      bit differs;
      differs = 0;
      for (int k = 1; k < NCFG; k++)
        if (results.expected_memory[k * NCAP + c] != results.expected_memory[c])
          differs = 1;
      if (differs)
        source.feed_list.push_back(c);
    end
  endtask

  // Pick a capture whose records differ between two configurations
  // Successive calls with a growing rotation go round all such captures.
  function automatic int telling_capture(int first, int second, int rotation);
    int found[$];
    for (int c = 0; c < NCAP; c++)
      if (results.expected_memory[first * NCAP + c] != results.expected_memory[second * NCAP + c])
        found.push_back(c);
    if (found.size() == 0)
      return -1;
    return found[rotation % found.size()];
  endfunction

  // Find the configuration that changes floor_depth alone to the deepest or the shallowest floor
  function automatic int depth_config(bit deepest);
    int found;
    found = -1;
    for (int k = 1; k < EDGE_CONFIG; k++)
      if (ring.image_memory[k][DEPTH_LSB-1:0] == ring.image_memory[0][DEPTH_LSB-1:0] &&
          (found < 0 || (floor_depth_of(ring.image_memory[k]) > floor_depth_of(ring.image_memory[found])) == deepest))
        found = k;
    return found;
  endfunction

  // Assert one reset in a chosen core cycle of the capture cycle
  task automatic pulse_reset(string name, int phase, int cycles);
    wait_phase(phase);
    note($sformatf("%s asserted in core cycle %0d of the capture cycle, source at capture %0d beat %0d",
                   name, phase, source.current, source.beat));
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "cap_rst_n":  cap_rst_n = 1'b0;
      default:      ring_rst_n = 1'b0;
    endcase
    wait_core(cycles);
    #(0.3 * core_period);
    case (name)
      "core_rst_n": core_rst_n = 1'b1;
      "cap_rst_n":  cap_rst_n = 1'b1;
      default: begin
        ring_rst_n = 1'b1;
        add_config_event(0);
      end
    endcase
    note($sformatf("%s released in core cycle %0d", name, core_phase));
  endtask

  // Reset all three at once
  task automatic reset_all(int phase, int cycles);
    wait_phase(phase);
    note("all resets asserted");
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    source.random_mode = 0;
    ring.random_mode = 0;
    results.random_mode = 0;
    expected_queue.delete();
    reset_config_events();
    wait_core(cycles);
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    note("core_rst_n and cap_rst_n released");
    wait_core(ring_min_cycles - cycles);
    #(0.3 * core_period);
    ring_rst_n = 1'b1;
    add_config_event(0);
    note("ring_rst_n released");
  endtask

  // Drain, summarize and end the run
  task automatic finish_run();
    longint limit;
    longint rate;

    // Stop the traffic
    source.auto_feed = 0;
    while (!source.idle())
      @(posedge cap_clk);
    ring.auto_loads = 0;
    wait_ring_idle();

    // Collect the last records
    results.stall_percent = 0;
    results.hold_low = 0;
    limit = core_cycle + 12000;
    while (expected_queue.size() > 0 && core_cycle < limit)
      @(posedge core_clk);
    if (expected_queue.size() > 0)
      fail($sformatf("%0d records missing, next for capture %0d", expected_queue.size(), expected_queue[0].capture));

    // Leave time for a record too many
    wait_core(LATENCY_LIMIT / 4);

    note($sformatf("%s: %0d captures sent, %0d dropped, %0d interrupted, %0d records checked, %0d lost to resets",
                   test_name, source.captures_done, source.captures_dropped, source.captures_interrupted,
                   results.records, results.records_lost));
    note($sformatf("%s: %0d configuration loads, %0d abandoned, %0d latencies checked, largest %0d cycles",
                   test_name, ring.loads_done, ring.loads_aborted, results.latencies_checked, results.latency_max));

    // Report the workload figures
    if (test_name == "workload") begin
      if (results.records < 10)
        fail($sformatf("only %0d records", results.records));
      else begin
        rate = longint'(results.records - 1) * longint'(1105920000) /
               (results.last_record_cycle - results.first_record_cycle);
        $display("FIGURE candidates_per_second %0d", rate);
        $display("FIGURE latency_cycles %0d", results.latency_max);
        if (rate < 540000)
          fail($sformatf("%0d candidates per second, below 540000", rate));
        if (results.latencies_checked < results.records)
          fail("a workload record was not timed");
      end
    end

    run_over = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    watchdog_ns = 40000.0;
    source.require_ready = 1;
    for (int i = 0; i < 12; i++)
      source.plan.push_back(i % NCAP);
  endtask

  task automatic run_stalls();
    int order[NCAP];

    watchdog_ns = 20000.0 + 2800.0 * NCAP;
    for (int i = 0; i < NCAP; i++)
      order[i] = i;
    for (int i = NCAP - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(plan_state, i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < NCAP; i++)
      source.plan.push_back(order[i]);
    source.gap_percent = 15;
    results.stall_percent = 30;
    results.stall_limit = 400;
    ring.auto_loads = 1;
    ring.auto_gap_limit = 150;
  endtask

  task automatic run_config();
    int depth_configs[$];
    int chain[$];
    bit walked [NCFG][NCFG];
    int current;
    int rotation;
    int deepest;
    int sent;

    watchdog_ns = 20000.0 + 13000.0 * EDGE_CONFIG;
    feed_telling_captures();
    source.auto_feed = 1;

    // Load back to back with the update on the next image's first shift
    ring.overlap = 1;
    for (int k = 1; k < EDGE_CONFIG; k++)
      ring.requests.push_back(k);
    wait_ring_idle();

    // Load with random pauses, in the opposite order
    ring.overlap = 0;
    for (int k = EDGE_CONFIG - 2; k >= 0; k--) begin
      wait_core(random_below(plan_state, 2048));
      ring.requests.push_back(k);
      wait_ring_idle();
    end
    wait_core(2600);

    // Find the configurations that change floor_depth alone
    for (int k = 1; k < EDGE_CONFIG; k++)
      if (ring.image_memory[k][DEPTH_LSB-1:0] == ring.image_memory[0][DEPTH_LSB-1:0] &&
          floor_depth_of(ring.image_memory[k]) != floor_depth_of(ring.image_memory[0])) begin
        depth_configs.push_back(k);
        note($sformatf("configuration %0d changes floor_depth alone, to %0d", k, floor_depth_of(ring.image_memory[k])));
      end
    if (depth_configs.size() == 0) begin
      fail("no configuration changes floor_depth alone");
      return;
    end

    // Walk every pair of depths that some capture tells apart
    // The walk takes the nearest unwalked successor in a fixed cyclic order,
    // which for up to three depths covers every ordered pair.
    depth_configs.push_front(0);
    chain.push_back(0);
    current = 0;
    for (int step = 0; step < 4 * depth_configs.size(); step++) begin
      int next;
      next = -1;
      for (int distance = 1; distance < depth_configs.size() && next < 0; distance++) begin
        int candidate;
        candidate = (current + distance) % depth_configs.size();
        if (!walked[current][candidate] &&
            telling_capture(depth_configs[current], depth_configs[candidate], 0) >= 0)
          next = candidate;
      end
      if (next < 0)
        break;
      walked[current][next] = 1;
      chain.push_back(next);
      current = next;
    end
    if (chain.size() < 3)
      fail($sformatf("only %0d steps between floor depths have a capture that tells them apart", chain.size() - 1));

    // Step through the walk. Each depth is loaded between candidates and
    // shown by a capture that tells it from the depth before, so a candidate
    // that used the other set's snapshot fails. The steps alternate between
    // the two sets. Then the next depth is shifted in and updated 600 cycles
    // after beat 511 of a capture that tells the two apart, while that
    // candidate runs on its own snapshot.
    watchdog_ns = $realtime + 10000.0 + 15000.0 * chain.size();
    source.auto_feed = 0;
    while (!source.idle())
      @(posedge cap_clk);
    rotation = 0;
    ring.requests.push_back(depth_configs[chain[1]]);
    wait_ring_idle();
    for (int i = 1; i < chain.size(); i++) begin
      int previous;
      int present;
      int following;
      int capture;
      int done;
      longint accepted;

      // Capture after a load between candidates
      previous = depth_configs[chain[i - 1]];
      present = depth_configs[chain[i]];
      capture = telling_capture(previous, present, rotation++);
      note($sformatf("depth step %0d: capture %0d under configuration %0d after configuration %0d",
                     i, capture, present, previous));
      done = source.captures_done;
      source.plan.push_back(capture);
      wait_captures(done + 1);
      if (i + 1 == chain.size())
        break;

      // Send one more capture in every other step to swap the sets
      if (i % 2 == 1) begin
        done = source.captures_done;
        source.plan.push_back(telling_capture(previous, present, rotation++));
        wait_captures(done + 1);
      end

      // Capture with a load in the middle of its candidate
      following = depth_configs[chain[i + 1]];
      ring.hold_update = 1;
      ring.requests.push_back(following);
      while (!ring.shifted_in())
        @(posedge ring_clk);
      capture = telling_capture(present, following, rotation++);
      done = source.captures_done;
      source.plan.push_back(capture);
      wait_captures(done + 1);
      accepted = (expected_queue.size() > 0) ? expected_queue[$].accept_cycle : core_cycle;
      wait_core(600);
      ring.hold_update = 0;
      wait_ring_idle();
      note($sformatf("depth step %0d: capture %0d under configuration %0d, configuration %0d updated %0d cycles after its beat 511",
                     i, capture, present, following, core_cycle - accepted));
    end

    // Send every capture at the deepest floor
    // The largest shift of P shows a datapath too narrow for it, which no
    // telling capture needs to reveal.
    deepest = depth_configs[1];
    foreach (depth_configs[i])
      if (floor_depth_of(ring.image_memory[depth_configs[i]]) > floor_depth_of(ring.image_memory[deepest]))
        deepest = depth_configs[i];
    watchdog_ns = $realtime + 20000.0 + 2500.0 * NCAP;
    ring.requests.push_back(deepest);
    wait_ring_idle();
    note($sformatf("every capture under configuration %0d, floor_depth %0d", deepest,
                   floor_depth_of(ring.image_memory[deepest])));
    sent = source.captures_done;
    for (int c = 0; c < NCAP; c++)
      source.plan.push_back(c);
    wait_captures(sent + NCAP);
    wait_core(2600);
  endtask

  task automatic run_core_reset();
    int mark;

    watchdog_ns = 70000.0;
    feed_telling_captures();
    source.auto_feed = 1;

    // Mid-capture after one load
    ring.requests.push_back(1);
    wait_ring_idle();
    wait_core(100);
    wait_beat(200);
    pulse_reset("core_rst_n", 1, 32);
    while (results.records_since_reset < 1)
      @(posedge core_clk);

    // Mid-capture after two loads
    ring.requests.push_back(2);
    ring.requests.push_back(3);
    wait_ring_idle();
    wait_core(100);
    wait_beat(200);
    pulse_reset("core_rst_n", 2, 32);
    while (results.records_since_reset < 1)
      @(posedge core_clk);

    // During a held result handshake
    results.hold_low = 1;
    while (res_valid !== 1'b1)
      @(posedge core_clk);
    wait_core(5);
    mark = results.records_lost;
    pulse_reset("core_rst_n", 3, 32);
    if (results.records_lost == mark)
      fail("no record was held when core_rst_n was asserted");
    wait_core(8);
    results.hold_low = 0;
    while (results.records_since_reset < 2)
      @(posedge core_clk);
  endtask

  task automatic run_cap_reset();
    watchdog_ns = 50000.0;
    source.auto_feed = 1;

    // Mid-capture after an odd and an even count
    wait_captures(1);
    wait_beat(200);
    pulse_reset("cap_rst_n", 0, 32);
    wait_captures(2);
    wait_beat(200);
    pulse_reset("cap_rst_n", 2, 32);

    // While a completed capture waits for the replay ahead
    wait_captures(source.captures_done + 1);
    note($sformatf("capture complete, %0d outstanding", expected_queue.size()));
    pulse_reset("cap_rst_n", 3, 32);
    wait_captures(source.captures_done + 2);
  endtask

  task automatic run_ring_reset();
    watchdog_ns = 60000.0;
    feed_telling_captures();
    source.auto_feed = 1;

    // Short reset after one load
    ring.requests.push_back(1);
    wait_ring_idle();
    wait_core(2600);
    pulse_reset("ring_rst_n", 0, ring_min_cycles);

    // Long reset after two loads, captures continuing
    ring.overlap = 1;
    ring.requests.push_back(2);
    ring.requests.push_back(3);
    wait_ring_idle();
    wait_core(2600);
    pulse_reset("ring_rst_n", 2, int'(5000.0 / core_period));

    // Short reset during a shift
    ring.requests.push_back(1);
    while (!(ring.shifting && ring.position >= 100))
      @(posedge ring_clk);
    pulse_reset("ring_rst_n", 1, ring_min_cycles);
    wait_core(4400);
  endtask

  task automatic run_all_resets();
    int settle;

    watchdog_ns = 40000.0;

    // Random inputs from an unknown start
    source.random_mode = 1;
    ring.random_mode = 1;
    results.random_mode = 1;
    settle = 300 + random_below(plan_state, 1500);
    note($sformatf("random inputs for %0d core cycles", settle));
    wait_core(settle);
    reset_all(random_below(plan_state, 4), 32);

    // Normal traffic
    for (int i = 0; i < 4; i++)
      source.plan.push_back(random_below(plan_state, NCAP));
    source.gap_percent = 10;
    results.stall_percent = 10;
    ring.requests.push_back(1 + random_below(plan_state, NCFG - 1));
  endtask

  task automatic run_backpressure();
    int done;

    watchdog_ns = 50000.0;
    source.auto_feed = 1;
    wait_records(2);

    // Long stall at full source rate
    note("res_ready held low");
    results.hold_low = 1;
    results.valid_while_stalled = 0;
    wait_core(6500);
    if (!results.valid_while_stalled)
      fail("res_valid did not rise while res_ready was low");
    if (!(cap_valid && source.blocked_cycles > 100))
      fail("the capture port did not stop during the stall");
    results.hold_low = 0;
    note("res_ready high again");

    done = source.captures_done;
    wait_captures(done + 5);
  endtask

  task automatic run_phases();
    watchdog_ns = 60000.0;
    feed_telling_captures();
    source.auto_feed = 1;
    ring.requests.push_back(4);
    wait_records(1);
    for (int phase = 0; phase < 4; phase++) begin
      int done;

      // Core reset, then a whole capture
      wait_beat(200);
      done = source.captures_done;
      pulse_reset("core_rst_n", phase, 33);
      wait_captures(done + 2);

      // Capture reset, then a whole capture and a ring reset
      wait_beat(200);
      done = source.captures_done;
      pulse_reset("cap_rst_n", phase, 33);
      wait_core(100);
      pulse_reset("ring_rst_n", phase, ring_min_cycles);
      wait_captures(done + 1);
    end
  endtask

  task automatic run_edges();
    watchdog_ns = 150000.0;

    // Each edge capture under both of its configurations
    for (int i = 0; i < NEDGE; i++) begin
      for (int side = 0; side < 2; side++) begin
        int done;

        ring.requests.push_back(EDGE_CONFIG + 2 * i + side);
        wait_ring_idle();
        done = source.captures_done;
        note($sformatf("edge capture %0d under configuration %0d", EDGE_CAPTURE[i], EDGE_CONFIG + 2 * i + side));
        source.plan.push_back(EDGE_CAPTURE[i]);
        wait_captures(done + 1);
      end
    end
  endtask

  task automatic run_scan_clock();
    int deep;
    int shallow;

    watchdog_ns = 600000.0;

    // Stop the functional clocks while every clock is low, then select scan_clk
    wait_core(40);
    do
      @(negedge core_clk);
    while (core_phase != 3);
    scan_clocking = 1'b1;
    #(0.1 * core_period);
    scan_mode = 1'b1;
    note("scan_mode high, every domain clocked by scan_clk");

    // Send each edge capture three times under its first configuration
    source.gap_percent = 20;
    results.stall_percent = 20;
    results.stall_limit = 100;
    for (int i = 0; i < NEDGE; i++) begin
      int done;

      ring.requests.push_back(EDGE_CONFIG + 2 * i);
      wait_ring_idle();
      done = results.records;
      note($sformatf("three copies of edge capture %0d under configuration %0d", EDGE_CAPTURE[i], EDGE_CONFIG + 2 * i));
      repeat (3)
        source.plan.push_back(EDGE_CAPTURE[i]);
      wait_records(done + 3);
    end

    // Change floor_depth between two candidates that overlap
    // At 1:1 the next candidate starts while the scorers still run on the one
    // before, so each capture that tells the deepest floor from the shallowest
    // is sent twice, and the shallow depth is updated between the two starts.
    deep = depth_config(1);
    shallow = depth_config(0);
    if (deep < 0 || shallow == deep) begin
      fail("no two configurations change floor_depth alone");
      return;
    end
    for (int c = 0; c < NCAP; c++) begin
      int done;
      int sent;

      if (results.expected_memory[deep * NCAP + c] == results.expected_memory[shallow * NCAP + c])
        continue;
      watchdog_ns = $realtime + 60000.0;
      ring.requests.push_back(deep);
      wait_ring_idle();
      done = results.records;
      sent = source.captures_done;
      repeat (2)
        source.plan.push_back(c);
      ring.hold_update = 1;
      ring.requests.push_back(shallow);
      while (!ring.shifted_in())
        @(posedge ring_clk);
      wait_captures(sent + 1);
      wait_core(600);
      ring.hold_update = 0;
      wait_ring_idle();
      note($sformatf("two copies of capture %0d, configuration %0d updated 600 cycles after the first beat 511, after %0d",
                     c, shallow, deep));
      wait_records(done + 2);
    end
  endtask

  // Test selection
  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    plan_state = 32'h9E37_79B9 ^ seed;
    source.random_state = 32'h0000_1000 + seed;
    ring.random_state = 32'h0002_0000 + seed;
    results.random_state = 32'h0030_0000 + seed;
    reset_config_events();
    #0.1;
    ring_min_cycles = int'($ceil(80.0 / core_period)) + 1;
    note($sformatf("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period));

    // Reset everything, except for the run that starts from random inputs
    if (test_name != "all_resets") begin
      #1.2;
      core_rst_n = 1'b0;
      cap_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      wait_core(ring_min_cycles + 8);
      #(0.3 * core_period);
      core_rst_n = 1'b1;
      cap_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      note("reset released");
    end

    case (test_name)
      "workload":     run_workload();
      "stalls":       run_stalls();
      "config":       run_config();
      "core_reset":   run_core_reset();
      "cap_reset":    run_cap_reset();
      "ring_reset":   run_ring_reset();
      "all_resets":   run_all_resets();
      "backpressure": run_backpressure();
      "phases":       run_phases();
      "edges":        run_edges();
      "scan_clock":   run_scan_clock();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL unknown test");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
