// Result checker

`timescale 1ns / 1ps

module ratid_result_checker
  import ratid_bench_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] res_data,
  input  logic        res_valid,
  output logic        res_ready
);

  logic [63:0] expected_memory [0:NCFG*NCAP];

  // Controls
  int          stall_percent = 0;
  int          stall_limit = 200;
  bit          hold_low = 0;
  bit          random_mode = 0;
  int unsigned random_state = 32'h0000_0003;

  // Counts and figures
  int     records = 0;
  int     records_since_reset = 0;
  int     records_lost = 0;
  int     sequence_count = 0;
  longint first_record_cycle = 0;
  longint last_record_cycle = 0;
  longint latency_max = 0;
  int     latencies_checked = 0;
  int     config_floor = 0;
  bit     valid_while_stalled = 0;

  // Handshake history
  bit          armed = 0;
  bit          in_reset = 0;
  int          reset_edges = 0;
  bit          previous_valid = 0;
  bit          previous_ready = 0;
  bit          previous_transfer = 0;
  logic [63:0] previous_data = '0;
  longint      offer_cycle = 0;
  longint      ready_low_cycle = 0;
  int          burst_left = 0;
  bit          burst_low = 0;
  int          idle_cycles = 0;

  // Fill before reading, so that a short or long file shows in either simulator
  initial begin
    for (int c = 0; c <= NCFG * NCAP; c++)
      expected_memory[c] = '1;
    $readmemh(case_file("expected.hex"), expected_memory);
    res_ready = 1'b0;
  end

  // Check the case files against each other
  initial begin
    #1;
    for (int c = 0; c < NCFG * NCAP; c++)
      if ($isunknown(expected_memory[c]) || expected_memory[c][2:0] != 3'd0)
        fail($sformatf("expected.hex line %0d is missing or carries sequence bits", c));
    if (expected_memory[NCFG * NCAP] !== '1)
      fail($sformatf("expected.hex holds more than %0d records, cases.svh is from other cases", NCFG * NCAP));
  end

  function automatic string describe(logic [63:0] record);
    return $sformatf("%h (code %0d offset %0d score %0d flags %b seq %0d)", record,
                     record[31:29], record[28:20], record[19:10], record[9:3], record[2:0]);
  endfunction

  // Match the record against every configuration that can be in force
  function automatic string check_config(expected_t entry, logic [63:0] record, longint offer);
    longint earliest;
    longint latest;
    int     matched;
    int     possible_count;
    string  candidates;

    earliest = entry.accept_cycle;
    latest = offer - longint'(SHORTEST_REPLAY);
    if (latest > earliest + longint'(START_WINDOW))
      latest = earliest + longint'(START_WINDOW);
    if (latest < earliest)
      latest = earliest;
    matched = -1;
    possible_count = 0;
    candidates = "";
    for (int i = config_floor; i < config_events.size(); i++) begin
      logic [63:0] expected;
      if (config_events[i].cycle <= latest + 1 &&
          (i + 1 == config_events.size() ||
           earliest < config_events[i + 1].cycle + longint'(CONFIG_SETTLE + 2))) begin
        expected = expected_memory[config_events[i].config_index * NCAP + entry.capture];
        candidates = {candidates, $sformatf(" config %0d %h", config_events[i].config_index, expected)};
        possible_count++;
        if (matched < 0 && expected[63:3] == record[63:3])
          matched = i;
      end
    end
    if (matched < 0) begin
      fail($sformatf("record %0d for capture %0d is %s, allowed:%s", records, entry.capture,
                     describe(record), candidates));
      return "no configuration";
    end
    config_floor = matched;
    if (possible_count > 1)
      return $sformatf("config %0d, start near a load, allowed:%s", config_events[matched].config_index, candidates);
    return $sformatf("config %0d", config_events[matched].config_index);
  endfunction

  function automatic void take_record(logic [63:0] record);
    expected_t entry;
    string     outcome;

    records++;
    records_since_reset++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("record %s with no capture outstanding", describe(record)));
      return;
    end
    entry = expected_queue.pop_front();
    if (record[63:32] != entry.header)
      fail($sformatf("record header %h, capture %0d has header %h", record[63:32], entry.capture, entry.header));
    if (record[2:0] != sequence_count[2:0])
      fail($sformatf("record sequence %0d, expected %0d", record[2:0], sequence_count[2:0]));
    sequence_count++;
    outcome = check_config(entry, record, offer_cycle);
    if (records == 1)
      first_record_cycle = offer_cycle;
    last_record_cycle = offer_cycle;
    note($sformatf("record %0d: capture %0d %s, latency %0d, %s", records, entry.capture, describe(record),
                   offer_cycle - entry.accept_cycle, outcome));
  endfunction

  // Choose res_ready for the next cycle
  function automatic logic next_ready();
    if (random_mode)
      return 1'(next_random(random_state));
    if (hold_low)
      return 1'b0;
    if (stall_percent == 0)
      return 1'b1;
    if (burst_left == 0) begin
      burst_low = random_below(random_state, 100) < stall_percent;
      burst_left = 1 + random_below(random_state, burst_low ? stall_limit : 10 * stall_limit);
    end
    burst_left--;
    return !burst_low;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // Drop what the reset clears
      if (!in_reset) begin
        if (expected_queue.size() > 0)
          note($sformatf("checker: %0d records lost to core_rst_n", expected_queue.size()));
        records_lost += expected_queue.size();
        expected_queue.delete();
        sequence_count = 0;
        records_since_reset = 0;
        in_reset = 1;
        reset_edges = 0;
      end
      reset_edges++;

      // Give res_valid two edges to fall, one for the synchronizer's extra
      // register and one for the synchronous reset it drives.
      if (armed && reset_edges >= 3 && res_valid !== 1'b0)
        fail("res_valid high during core_rst_n");
      previous_valid = 0;
      previous_transfer = 0;
      ready_low_cycle = core_cycle;
      idle_cycles = 0;
    end else begin
      if (in_reset)
        armed = 1;
      in_reset = 0;

      if (armed && $isunknown(res_valid))
        fail("res_valid unknown");
      if (res_ready !== 1'b1)
        ready_low_cycle = core_cycle;

      // Hold while stalled
      if (armed && previous_valid && !previous_ready) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the record was taken");
        else if (res_data !== previous_data)
          fail($sformatf("res_data changed from %h to %h while res_ready was low", previous_data, res_data));
      end

      if (armed && res_valid === 1'b1) begin
        if ($isunknown(res_data))
          fail($sformatf("res_data unknown: %h", res_data));

        // Time a newly offered record from the edge that raised res_valid
        if (!previous_valid || previous_transfer) begin
          offer_cycle = core_cycle - 1;
          if (res_ready !== 1'b1)
            valid_while_stalled = 1;
          if (expected_queue.size() > 0) begin
            longint latency;
            latency = offer_cycle - expected_queue[0].accept_cycle;
            if (ready_low_cycle < expected_queue[0].accept_cycle) begin
              latencies_checked++;
              if (latency > latency_max)
                latency_max = latency;
              if (latency > longint'(START_WINDOW + RECORD_AFTER_START))
                fail($sformatf("latency %0d cycles for capture %0d with res_ready high, a start later than %0d cycles after beat 511",
                               latency, expected_queue[0].capture, START_WINDOW));
            end
          end
        end

        if (res_ready === 1'b1)
          take_record(res_data);
      end

      // Watch for a record that never comes
      idle_cycles = (expected_queue.size() > 0 && res_valid !== 1'b1) ? idle_cycles + 1 : 0;
      if (idle_cycles == 12000)
        fail($sformatf("no record for 12000 cycles with %0d outstanding", expected_queue.size()));

      previous_valid = armed && res_valid === 1'b1;
      previous_ready = res_ready === 1'b1;
      previous_transfer = previous_valid && previous_ready;
      previous_data = res_data;
    end

    res_ready <= next_ready();
  end

endmodule
