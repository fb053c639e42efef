// Capture buffer unit test

module capture_buffer_tb;

  parameter int LANES = 4;
  parameter int PHASE_CYCLES = 20000;

  // 3.0's buffer with WIDE at 0, as capture_buffer_base_tb sets it
  parameter bit WIDE = 1'b1;

  localparam int WORDS = 512;
  localparam int FIFO_DEPTH = 4;
  localparam int LATENCY = WIDE ? 3 : 2;

  localparam int ARRIVE_BURST = 0;
  localparam int ARRIVE_PORT = 1;
  localparam int ARRIVE_RANDOM = 2;

  logic         core_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         capture_rst_core = 1'b1;
  wire          head_valid;
  logic [127:0] head = '0;
  wire          pop;
  logic [31:0]  ingest_header = '0;
  wire  [1:0]   full;
  wire          write_set;
  logic         read_active = 1'b0;
  wire          read_issue;
  logic         read_set = 1'b1;
  wire  [9:0]   read_word;
  wire  [31:0]  replay_header;
  wire          data_valid;
  wire          data_set;
  wire  [63:0]  data0;
  wire  [63:0]  data1;
  wire  [63:0]  data2;

  ratid_capture_buffer dut (
    .core_clk         (core_clk),
    .scan_en          (1'b0),
    .core_rst         (core_rst),
    .capture_rst_core (capture_rst_core),
    .head_valid       (head_valid),
    .head             (head),
    .pop              (pop),
    .ingest_header    (ingest_header),
    .full             (full),
    .write_set        (write_set),
    .read_active      (read_active),
    .read_issue       (read_issue),
    .read_set         (read_set),
    .read_word        (read_word),
    .replay_header    (replay_header),
    .data_valid       (data_valid),
    .data_set         (data_set),
    .data0            (data0),
    .data1            (data1),
    .data2            (data2)
  );

  always #5 core_clk = ~core_clk;

  int unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Set the traffic of the running phase
  int arrival_mode = ARRIVE_BURST;
  bit passes_back_to_back = 1'b1;

  // Count the cases met
  int beats = 0;
  int passes = 0;
  int passes_back = 0;
  int words_checked = 0;
  int headers_checked = 0;
  int clashes_s2 = 0;
  int clashes_s0_s1 = 0;
  int replay_writes = 0;
  int resets_in_capture = 0;
  int resets_in_pass = 0;
  int resets_in_replayed = 0;
  int pair_resets_mid [0:4] = '{default: 0};
  int pair_resets_last [0:4] = '{default: 0};
  int pair_reset_cycles [0:4] = '{default: 0};
  int pair_resets_replayed = 0;
  int unknown_s1 = 0;
  int unknown_s2 = 0;

  // Stop at the first mismatch
  task automatic fail(string stream, int word, logic [127:0] expected, logic [127:0] got);
    $display("unit: FAIL cycle %0d stream %s word %0d expected %0h got %0h", cycle, stream, word, expected, got);
    $fatal(1, "capture buffer mismatch");
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Find the bank of a 128-bit word within its set
  function automatic logic bank_of(logic [8:0] word);
    return word[0] ^ word[6];
  endfunction

  // Find the bank of a 64-bit word in 3.0's buffer
  function automatic logic [1:0] narrow_bank(logic [9:0] word);
    return word[1:0] + word[8:7];
  endfunction

  // Model the crossing FIFO ahead of the buffer
  // The FIFO drops head_valid while the capture reset is high and empties, as the design's does.
  logic [127:0] fifo [$];
  int           fifo_count = 0;
  int           burst_left = 0;
  int           burst_gap = 0;

  assign head_valid = (fifo_count != 0) && !capture_rst_core;

  function automatic bit arrival();
    case (arrival_mode)
      ARRIVE_BURST: begin
        if (burst_gap > 0) begin
          burst_gap--;
          return 1'b0;
        end
        if (burst_left == 0) begin
          burst_left = $urandom_range(600, 1);
          burst_gap = ($urandom_range(3) == 0) ? 0 : $urandom_range(120, 1);
        end
        burst_left--;
        return 1'b1;
      end
      ARRIVE_PORT: return cycle % 4 == 0;
      default: begin
        if (burst_gap > 0) begin
          burst_gap--;
          return 1'b0;
        end
        if ($urandom_range(499) == 0) burst_gap = $urandom_range(200, 20);
        return $urandom_range(1) == 1;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit arrive;
    arrive = arrival();
    if (capture_rst_core) begin
      fifo.delete();
    end else begin
      if (pop && fifo.size() != 0) void'(fifo.pop_front());
      if (arrive && fifo.size() < FIFO_DEPTH) fifo.push_back(random_beat());
    end
    fifo_count <= fifo.size();
    head <= (fifo.size() != 0) ? fifo[0] : random_beat();
    if ($urandom_range(3) == 0) ingest_header <= $urandom;
  end

  // Replay as the engine does
  // A pass starts only on full[next set], and the gap after it is drawn when it starts.
  localparam int STEP_BITS = (LANES == 4) ? 2 : 1;
  localparam int COUNT_BITS = 12 - STEP_BITS;

  logic [COUNT_BITS-1:0] read_count = '0;
  int                    pass_gap = 0;

  assign read_issue = read_active && (LANES == 4 || !read_count[0]);
  assign read_word = read_count[COUNT_BITS-1 -: 10];

  function automatic int draw_gap();
    if (passes_back_to_back) return ($urandom_range(15) == 0) ? $urandom_range(60, 1) : 0;
    case ($urandom_range(3))
      0: return 0;
      1: return $urandom_range(3000, 1500);
      default: return $urandom_range(400, 1);
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit last;
    bit launch;
    if (core_rst) begin
      read_active <= 1'b0;
      read_set <= 1'b1;
      read_count <= '0;
      pass_gap = 0;
    end else begin
      last = read_active && (&read_count);
      launch = full[!read_set] && (!read_active || last) && pass_gap == 0;
      if (launch) pass_gap = draw_gap();
      else if (!read_active && pass_gap > 0) pass_gap--;
      read_active <= launch || (read_active && !last);
      if (launch) read_set <= !read_set;
      if (read_active) read_count <= read_count + 1'b1;
    end
  end

  // Check the issue pattern of a four-lane replay
  // The buffer reads a pair's banks on the even word alone, so the odd word must follow at once and
  // every pass must start at an even word.
  logic       issue_before = 1'b0;
  logic [9:0] word_before = '0;
  logic       set_before = 1'b0;

  always @(posedge core_clk) begin
    issue_before <= read_issue;
    word_before <= read_word;
    set_before <= read_set;
  end

  task automatic fail_issue(int at, int word, string expected, logic issue, logic [9:0] got);
    $display("unit: FAIL cycle %0d stream issue word %0d expected %s got read_issue %0b read_word %0d", at, word,
             expected, issue, got);
    $fatal(1, "replay issue pattern broken");
  endtask

  assert property (@(posedge core_clk) disable iff (core_rst)
    issue_before && !word_before[0] |-> read_issue && read_word == word_before + 10'd1 && read_set == set_before)
  else fail_issue($sampled(cycle), $sampled(word_before) + 1, "the odd word of the pair", $sampled(read_issue),
                  $sampled(read_word));

  assert property (@(posedge core_clk) disable iff (core_rst)
    read_issue && (!issue_before || read_set != set_before) |-> !read_word[0])
  else fail_issue($sampled(cycle), $sampled(read_word), "a pass to start at an even word", $sampled(read_issue),
                  $sampled(read_word));

  // Keep the reference of the buffer
  logic [127:0] capture [0:1][0:WORDS-1];
  logic [127:0] image [0:1][0:WORDS-1];
  logic [8:0]   beat_ref = '0;
  logic         set_ref = 1'b0;
  logic [1:0]   full_ref = 2'b00;
  logic [31:0]  header_ref [0:1];
  logic [1:0]   header_known = 2'b00;
  bit           checking = 1'b0;

  // Remember the issues of the last four cycles, index 1 the latest
  logic         issued [1:4];
  logic         issued_set [1:4];
  logic [9:0]   issued_word [1:4];

  initial begin
    for (int age = 1; age <= 4; age++) begin
      issued[age] = 1'b0;
      issued_set[age] = 1'b0;
      issued_word[age] = '0;
    end
  end

  // Check the streams LATENCY cycles after the issue
  task automatic check_stream(string stream, int word, logic [63:0] got);
    logic [8:0]   row;
    logic [127:0] beat;
    logic [63:0]  expected;
    row = word[9:1];
    beat = image[issued_set[LATENCY]][row];
    expected = word[0] ? beat[127:64] : beat[63:0];
    if (got !== expected) fail(stream, word, expected, got);
    words_checked++;
  endtask

  task automatic check_data();
    int word;
    if (data_valid !== issued[LATENCY]) fail("data_valid", issued_word[LATENCY], issued[LATENCY], data_valid);
    if (!issued[LATENCY]) return;
    word = issued_word[LATENCY];
    if (data_set !== issued_set[LATENCY]) fail("data_set", word, issued_set[LATENCY], data_set);
    check_stream("s0", word, data0);
    if (word < 896) check_stream("s1", word + 128, data1);
    if (word < 768) check_stream("s2", word + 256, data2);

    // Count the unknown words of streams that have ended, which the memories may leave
    if (word >= 896 && $isunknown(data1)) unknown_s1++;
    if (word >= 768 && $isunknown(data2)) unknown_s2++;
  endtask

  // Check the flags and the header
  task automatic check_state();
    if (full !== full_ref) fail("full", beat_ref, full_ref, full);
    if (write_set !== set_ref) fail("write_set", beat_ref, set_ref, write_set);
    if (header_known[read_set]) begin
      if (replay_header !== header_ref[read_set]) begin
        fail("replay_header", read_set, header_ref[read_set], replay_header);
      end
      headers_checked++;
    end
  endtask

  // Admit a write as the buffer must
  // A full set takes a beat only while it is replayed and only below the pair of the last issue, and
  // every read of the coming edge keeps its bank: s2 from the issue one cycle back, s0 and s1 from
  // the issue two cycles back, each on even words only. 3.0's buffer reads for every issue on the
  // coming edge and refuses a write whose two banks meet any of the three reads.
  task automatic check_pop();
    bit         open;
    bit         clash_s2;
    bit         clash_s0_s1;
    bit         expected;
    bit         bank;
    bit         read_bank;
    logic [8:0] pair;
    logic [9:0] word;
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] s0_bank;
    logic [1:0] s1_bank;
    logic [1:0] s2_bank;
    open = !full_ref[set_ref] || issued[1] && issued_set[1] == set_ref && beat_ref < issued_word[1][9:1];

    if (WIDE) begin
      bank = bank_of(beat_ref);
      pair = issued_word[1][9:1];
      clash_s2 = issued[1] && !issued_word[1][0] && issued_set[1] == set_ref && pair < 384
                 && bank_of(pair) == bank;

      pair = issued_word[2][9:1];
      read_bank = bank_of(pair);
      clash_s0_s1 = issued[2] && !issued_word[2][0] && issued_set[2] == set_ref
                    && (read_bank == bank || pair < 448 && read_bank != bank);
    end else begin
      low = narrow_bank({beat_ref, 1'b0});
      high = narrow_bank({beat_ref, 1'b1});
      word = issued_word[1];
      s0_bank = narrow_bank(word);
      s1_bank = s0_bank + 2'd1;
      s2_bank = s0_bank + 2'd2;
      clash_s0_s1 = issued[1] && issued_set[1] == set_ref
                    && (s0_bank inside {low, high} || word < 896 && s1_bank inside {low, high});
      clash_s2 = issued[1] && issued_set[1] == set_ref && word < 768 && s2_bank inside {low, high};
    end

    expected = head_valid && open && !clash_s2 && !clash_s0_s1;
    if (pop !== expected) begin
      $display("write into set %0d at beat %0d: set %s, clash with the s2 read %0b, with s0 or s1 %0b", set_ref,
               beat_ref, open ? "open" : "closed", clash_s2, clash_s0_s1);
      fail("pop", beat_ref, expected, pop);
    end

    if (head_valid && open && clash_s2) clashes_s2++;
    if (head_valid && open && clash_s0_s1) clashes_s0_s1++;
    if (pop && full_ref[set_ref]) replay_writes++;
  endtask

  always @(posedge core_clk) begin
    bit filled;

    // Count the cycles of a pair that each capture reset covers
    if (capture_rst_core && !core_rst) begin
      if (read_issue && !read_word[0]) pair_reset_cycles[0]++;
      for (int age = 1; age <= 4; age++) begin
        if (issued[age] && !issued_word[age][0]) pair_reset_cycles[age]++;
      end
    end

    if (core_rst) begin
      checking = 1'b0;
      full_ref = 2'b00;
      set_ref = 1'b0;
      header_known = 2'b00;
    end else begin
      if (checking) begin
        check_data();
        check_state();
        check_pop();
      end
      checking = 1'b1;

      // Copy the set at the first issue of its pass
      if (read_issue && read_word == 10'd0) begin
        for (int row = 0; row < WORDS; row++) image[read_set][row] = capture[read_set][row];
        passes++;
        if (issued[1]) passes_back++;
      end

      // Write the beat
      filled = 1'b0;
      if (pop) begin
        capture[set_ref][beat_ref] = head;
        if (beat_ref == 9'd0) begin
          header_ref[set_ref] = ingest_header;
          header_known[set_ref] = 1'b1;
        end
        if (beat_ref == 9'd511) begin
          full_ref[set_ref] = 1'b1;
          filled = 1'b1;
        end
        beats++;
      end

      // Free the set one cycle after its last issue
      if (issued[1] && issued_word[1] == 10'd1023 && !(filled && set_ref == issued_set[1])) begin
        full_ref[issued_set[1]] = 1'b0;
      end

      if (filled) set_ref = !set_ref;
    end

    // Restart the capture in flight
    if (capture_rst_core) beat_ref = '0;
    else if (pop && !core_rst) beat_ref = beat_ref + 9'd1;

    for (int age = 4; age > 1; age--) begin
      issued[age] = issued[age - 1];
      issued_set[age] = issued_set[age - 1];
      issued_word[age] = issued_word[age - 1];
    end
    issued[1] = read_issue && !core_rst;
    issued_set[1] = read_set;
    issued_word[1] = read_word;
  end

  // Reset the capture at a chosen point
  // A reset in a pass waits first for a capture into the replayed set. Either kind gives up after a
  // while, so that a case that never comes shows in the counts at the end.
  function automatic bit reset_point(bit in_pass, int wait_cycles);
    if (!in_pass) return !read_active && beat_ref inside {[16:496]};
    return read_active && read_word inside {[64:960]} && beat_ref != 9'd0
           && (set_ref == read_set || wait_cycles > 2000);
  endfunction

  task automatic capture_reset(bit in_pass);
    int wait_cycles;
    wait_cycles = 0;
    do begin
      @(negedge core_clk);
      wait_cycles++;
    end while (wait_cycles < 4000 && !reset_point(in_pass, wait_cycles));
    if (read_active) resets_in_pass++;
    else if (beat_ref != 9'd0) resets_in_capture++;
    if (read_active && full_ref[set_ref] && set_ref == read_set) resets_in_replayed++;
    capture_rst_core = 1'b1;
    repeat ($urandom_range(3, 1)) @(negedge core_clk);
    capture_rst_core = 1'b0;
  endtask

  // Reset the capture in one cycle of a read pair
  // The pair is taken at its even issue t, in mid-pass or as the last pair of a pass, preferably while
  // the replayed set is written, and the reset is high in cycle t+offset alone.
  task automatic pair_reset(int offset, bit last_pair);
    int wait_cycles;
    bit found;
    wait_cycles = 0;
    do begin
      @(negedge core_clk);
      wait_cycles++;
      found = read_issue && (last_pair ? read_word == 10'd1022 : read_word inside {[64:960]} && !read_word[0])
              && beat_ref != 9'd0 && (set_ref == read_set || wait_cycles > 2000);
    end while (wait_cycles < 4000 && !found);
    repeat (offset) @(negedge core_clk);
    if (found && read_active && full_ref[set_ref] && set_ref == read_set) pair_resets_replayed++;
    capture_rst_core = 1'b1;
    @(negedge core_clk);
    capture_rst_core = 1'b0;
    if (found && last_pair) pair_resets_last[offset]++;
    else if (found) pair_resets_mid[offset]++;
  endtask

  task automatic report(string phase);
    $display("unit: %s, to cycle %0d: %0d beats, %0d passes, %0d words, %0d clashes", phase, cycle, beats,
             passes, words_checked, clashes_s2 + clashes_s0_s1);
  endtask

  task automatic run_phase(string phase, int mode, bit back_to_back, int resets, bit in_pass);
    int stop;
    @(negedge core_clk);
    arrival_mode = mode;
    passes_back_to_back = back_to_back;
    stop = cycle + PHASE_CYCLES;
    for (int count = 0; count < resets; count++) begin
      repeat ($urandom_range(PHASE_CYCLES / (2 * resets), PHASE_CYCLES / (4 * resets))) @(negedge core_clk);
      capture_reset(in_pass);
    end
    while (cycle < stop) @(negedge core_clk);
    report(phase);
  endtask

  task automatic run_pair_resets(string phase, int rounds);
    @(negedge core_clk);
    arrival_mode = ARRIVE_BURST;
    passes_back_to_back = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        repeat ($urandom_range(300, 20)) @(negedge core_clk);
        pair_reset(offset, round % 3 == 2);
      end
    end
    report(phase);
  endtask

  function automatic bit every_offset(int counts [0:4]);
    foreach (counts[offset]) if (counts[offset] == 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string pair_counts(int counts [0:4]);
    return $sformatf("%0d %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3], counts[4]);
  endfunction

  initial begin
    string summary;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    capture_rst_core = 1'b0;

    run_phase("bursts at one beat a cycle, passes back to back", ARRIVE_BURST, 1'b1, 0, 1'b0);
    run_phase("one beat every four cycles, passes back to back", ARRIVE_PORT, 1'b1, 0, 1'b0);
    run_phase("random beats, gaps between passes", ARRIVE_RANDOM, 1'b0, 0, 1'b0);
    run_phase("bursts, capture resets in passes", ARRIVE_BURST, 1'b1, 4, 1'b1);
    run_phase("one beat every four cycles, capture resets between passes", ARRIVE_PORT, 1'b0, 4, 1'b0);
    run_pair_resets("bursts, capture resets in each cycle of a pair", 9);
    run_phase("one beat every four cycles, after the resets in pairs", ARRIVE_PORT, 1'b1, 0, 1'b0);
    repeat (8) @(negedge core_clk);

    // Report the resets in each cycle t to t+4 of a pair
    $display("unit: capture resets in cycles t to t+4 of a pair: placed in mid-pass %s, at the last pair %s, cycles seen %s",
             pair_counts(pair_resets_mid), pair_counts(pair_resets_last), pair_counts(pair_reset_cycles));
    $display("unit: %0d of the resets in pairs while the replayed set was written", pair_resets_replayed);
    $display("unit: unknown words after the end of their stream: s1 %0d, s2 %0d", unknown_s1, unknown_s2);

    summary = {$sformatf("%0d cycles, %0d beats, %0d passes (%0d back to back), %0d words, %0d headers, ",
                         cycle, beats, passes, passes_back, words_checked, headers_checked),
               $sformatf("%0d clashes with s2 and %0d with s0 or s1, %0d writes into a replayed set, ",
                         clashes_s2, clashes_s0_s1, replay_writes),
               $sformatf("capture resets %0d in a capture and %0d in a pass (%0d of them in the replayed set)",
                         resets_in_capture, resets_in_pass, resets_in_replayed)};

    // Require every case to have been reached
    if (passes < 12 || passes_back == 0 || clashes_s2 == 0 || clashes_s0_s1 == 0 || replay_writes == 0
        || resets_in_capture < 2 || resets_in_pass < 2 || resets_in_replayed == 0 || headers_checked == 0
        || !every_offset(pair_resets_mid) || !every_offset(pair_resets_last)) begin
      $display("unit: FAIL cases not reached: %s", summary);
      $fatal(1, "capture buffer cases not reached");
    end

    $display("unit: PASS %s", summary);
    $finish;
  end

endmodule
