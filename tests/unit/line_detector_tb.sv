// Unit test of the line detector: power, line and fw against a reference computed here
//
// Each capture streams the 4,096 samples of one candidate, LANES at a time, with random gaps in
// in_valid and, for half the captures, the next capture following without a gap. Samples are drawn
// from the whole 8-bit range or from a chip-rate line (a component at n mod 4) in noise, so that
// every bit of every square that can be 1 toggles and fw takes both values. After each capture the test compares
// power with the sum of all squares, and fw with line_power * 4096 > thr_w * es * es, where
// line_power = |Lre|^2 + |Lim|^2 of the narrowed line sums and es = power[27:12].

module line_detector_tb;

  parameter LANES = 4;
  parameter CAPTURES = 40;

  localparam int LAST_POSITION = 4096 - LANES;

  reg                   core_clk = 1'b0;
  reg                   core_rst = 1'b1;
  reg                   in_valid = 1'b0;
  reg  [11:0]           in_position = 12'd0;
  reg  [16*LANES-1:0]   in_samples = '0;
  reg  [7:0]            thr_w = 8'd0;
  wire [27:0]           power;
  wire                  fw;

  ratid_line_detector #(.LANES(LANES)) dut (
    .core_clk    (core_clk),
    .scan_en     (1'b0),
    .core_rst    (core_rst),
    .in_valid    (in_valid),
    .in_position (in_position),
    .in_samples  (in_samples),
    .thr_w       (thr_w),
    .power       (power),
    .fw          (fw)
  );

  always #5 core_clk = ~core_clk;

  int errors = 0;
  int fw_high = 0;
  int fw_low = 0;
  int bit_seen [0:14];

  // Reference sums of one capture
  longint power_ref;
  longint real_ref;
  longint imag_ref;

  function automatic longint magnitude(longint sum);
    longint narrow;
    longint low;
    narrow = (sum >> 12) & 32'h7fff;
    low = narrow & 32'h3fff;
    return (narrow & 32'h4000) ? ((16384 - low) & 32'h3fff) : low;
  endfunction

  function automatic int draw_sample(int kind, int n, int amplitude);
    int value;
    if (kind == 0) begin
      value = $urandom_range(255) - 128;
    end else begin
      // Noise with a chip-rate line in its energy: more at n mod 4 = 0, less at 3
      value = ($urandom_range(64) + $urandom_range(64) + $urandom_range(64) - 96) / 4;
      case (n % 4)
        0: value = value + amplitude;
        3: value = value + amplitude / 2;
        default: ;
      endcase
    end
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value;
  endfunction

  task automatic send_capture(int capture);
    int kind;
    int amplitude;
    longint line_power;
    longint es;
    longint flip;
    kind = capture % 2;
    amplitude = $urandom_range(100);
    power_ref = 0;
    real_ref = 0;
    imag_ref = 0;
    for (int position = 0; position <= LAST_POSITION; position += LANES) begin
      // A random gap before some beats
      while ($urandom_range(9) < 2) begin
        @(posedge core_clk);
        in_valid <= 1'b0;
        in_samples <= {LANES{16'hdead}};
      end
      @(posedge core_clk);
      in_valid <= 1'b1;
      in_position <= position[11:0];
      for (int lane = 0; lane < LANES; lane++) begin
        int n;
        int i_value;
        int q_value;
        longint energy;
        n = position + lane;
        i_value = draw_sample(kind, n, amplitude);
        q_value = draw_sample(kind, n, amplitude);
        in_samples[16*lane +: 8] <= i_value[7:0];
        in_samples[16*lane+8 +: 8] <= q_value[7:0];
        for (int b = 0; b < 15; b++) begin
          if (((i_value * i_value) >> b) & 1) bit_seen[b]++;
          if (((q_value * q_value) >> b) & 1) bit_seen[b]++;
        end
        energy = i_value * i_value + q_value * q_value;
        power_ref += energy;
        case (n % 4)
          0: real_ref += energy;
          2: real_ref -= energy;
          3: imag_ref += energy;
          1: imag_ref -= energy;
        endcase
      end
    end
    // Set thr_w with the last beat, before the capture's fw is formed; it then stands still until the
    // next capture's last beat. Where the capture's flip point lies inside the field, thr_w is drawn
    // within two steps of it.
    line_power = magnitude(real_ref & 27'h7ffffff) ** 2 + magnitude(imag_ref & 27'h7ffffff) ** 2;
    es = (power_ref >> 12) & 16'hffff;
    flip = (es == 0) ? 256 : (line_power << 12) / (es * es);
    if (flip >= 2 && flip <= 253) thr_w <= flip + $urandom_range(4) - 2;
    else thr_w <= $urandom_range(255);
    @(posedge core_clk);
    in_valid <= 1'b0;
  endtask

  task automatic check_capture(int capture, longint power_sum, longint real_sum, longint imag_sum,
                               logic [7:0] threshold);
    longint expected_power;
    longint line_power;
    longint es;
    longint reference;
    logic   expected_fw;
    expected_power = power_sum & 28'hfffffff;
    line_power = magnitude(real_sum & 27'h7ffffff) ** 2 + magnitude(imag_sum & 27'h7ffffff) ** 2;
    es = (expected_power >> 12) & 16'hffff;
    reference = threshold * es * es;
    expected_fw = (line_power << 12) > reference;
    if (power !== expected_power[27:0]) begin
      $display("unit: FAIL capture %0d power %0d, expected %0d", capture, power, expected_power);
      errors++;
    end
    if (fw !== expected_fw) begin
      $display("unit: FAIL capture %0d fw %b, expected %b (line %0d, reference %0d, thr_w %0d)",
               capture, fw, expected_fw, line_power, reference, threshold);
      errors++;
    end
    if (expected_fw) fw_high++; else fw_low++;
  endtask

  initial begin
    longint power_sum;
    longint real_sum;
    longint imag_sum;
    logic [7:0] threshold;
    repeat (4) @(posedge core_clk);
    core_rst <= 1'b0;
    for (int capture = 0; capture < CAPTURES; capture++) begin
      send_capture(capture);
      power_sum = power_ref;
      real_sum = real_ref;
      imag_sum = imag_ref;
      @(negedge core_clk);
      threshold = thr_w;
      if (capture % 4 < 2 && capture != CAPTURES - 1) begin
        // The next capture follows at once; check while it streams, before its own sums end
        fork
          automatic int number = capture;
          automatic longint power_copy = power_sum;
          automatic longint real_copy = real_sum;
          automatic longint imag_copy = imag_sum;
          automatic logic [7:0] threshold_copy = threshold;
          begin
            repeat (40) @(posedge core_clk);
            check_capture(number, power_copy, real_copy, imag_copy, threshold_copy);
          end
        join_none
      end else begin
        repeat (40) @(posedge core_clk);
        check_capture(capture, power_sum, real_sum, imag_sum, threshold);
      end
    end
    repeat (50) @(posedge core_clk);
    // Bit 1 of a square is always 0
    for (int b = 0; b < 15; b++) begin
      if (b != 1 && bit_seen[b] == 0) begin
        $display("unit: FAIL no sample set bit %0d of its square", b);
        errors++;
      end
    end
    if (fw_high == 0 || fw_low == 0) begin
      $display("unit: FAIL fw took one value only (%0d high, %0d low)", fw_high, fw_low);
      errors++;
    end
    $display("unit: line detector with %0d lanes, %0d captures, fw high in %0d and low in %0d",
             LANES, CAPTURES, fw_high, fw_low);
    if (errors == 0) $display("unit: PASS");
    else $error("unit: FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
