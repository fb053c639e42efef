// Capture buffer of wide memories

module ratid_capture_buffer (
  input             core_clk,
  input             scan_en,
  input             core_rst,
  input             capture_rst_core,

  // Write side
  input             head_valid,
  input     [127:0] head,
  output            pop,
  input      [31:0] ingest_header,
  output reg [1:0]  full,
  output reg        write_set,

  // Read side
  input             read_active,
  input             read_issue,
  input             read_set,
  input       [9:0] read_word,
  output     [31:0] replay_header,
  output reg        data_valid,
  output reg        data_set,
  output     [63:0] data0,
  output     [63:0] data1,
  output     [63:0] data2
);

  reg  [8:0]   write_beat;
  wire [63:0]  header_pair;
  wire [511:0] bank_data;

  // Place the beat
  // Word W lies in bank W[0] ^ W[6], row W[8:1]. Streams s1 and s2 are 64
  // and 128 words ahead of s0, so s1 always reads the other bank and s2
  // always reads s0's bank.
  wire       write_bank = write_beat[0] ^ write_beat[6];
  wire [7:0] write_row = write_beat[8:1];

  // Take the even word of each pair
  wire [8:0] pair = read_word[9:1];
  wire       pair_issue = read_issue & ~read_word[0];
  wire       s1_read = read_word[9:7] != 3'b111;
  wire       s2_read = read_word[9:8] != 2'b11;

  // Register the pair (stage A)
  // s2 is read on the edge after stage A, s0 and s1 together on the edge
  // after stage B, so no edge asks one bank twice.
  reg        a_valid;
  reg        a_set;
  reg        a_bank;
  reg        a_s1;
  reg        a_s2;
  reg  [7:0] a_row0;
  reg  [7:0] a_row1;
  reg  [7:0] a_row2;

  always @(posedge core_clk) begin
    if (core_rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= pair_issue;
    end
  end

  always @(posedge core_clk) begin
    a_set <= read_set;
    a_bank <= pair[0] ^ pair[6];
    a_s1 <= s1_read;
    a_s2 <= s2_read;
    a_row0 <= pair[8:1];
    a_row1 <= {pair[8:6] + 3'd1, pair[5:1]};
    a_row2 <= {pair[8:7] + 2'd1, pair[6:1]};
  end

  // Hold the pair for two cycles (stage B)
  reg        b_valid;
  reg        c_valid;
  reg        d_valid;
  reg        b_set;
  reg        b_bank;
  reg        b_s1;
  reg  [7:0] b_row0;
  reg  [7:0] b_row1;

  always @(posedge core_clk) begin
    if (core_rst) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always @(posedge core_clk) begin
    if (a_valid) begin
      b_set <= a_set;
      b_bank <= a_bank;
      b_s1 <= a_s1;
      b_row0 <= a_row0;
      b_row1 <= a_row1;
    end
  end

  // Find the reads of the coming edge
  wire [3:0] read_s2;
  wire [3:0] read_s0;
  wire [3:0] read_s1;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_map
      localparam [1:0] INDEX = m;
      localparam [0:0] SET = INDEX[1];
      localparam [0:0] BANK = INDEX[0];

      assign read_s2[m] = a_valid & a_s2 & (a_set == SET) & (a_bank == BANK);
      assign read_s0[m] = b_valid & (b_set == SET) & (b_bank == BANK);
      assign read_s1[m] = b_valid & b_s1 & (b_set == SET) & (b_bank != BANK);
    end
  endgenerate

  wire [3:0] reading = read_s2 | read_s0 | read_s1;

  // Plan state of the replay
  reg        active_plan;
  reg        set_plan;
  reg  [8:0] beat_plan;
  reg        last_plan;

  always @(posedge core_clk) begin
    if (core_rst) begin
      active_plan <= 1'b0;
      last_plan <= 1'b0;
    end else begin
      active_plan <= read_active;
      last_plan <= read_issue & (read_word == 10'd1023);
    end
  end

  always @(posedge core_clk) begin
    set_plan <= read_set;
    beat_plan <= pair;
  end

  // Admit a write into the set
  // A set that is being replayed takes only words below the pair that s0
  // reads now, and a read keeps its bank over a write on the same edge.
  wire replaying_write_set = active_plan & (set_plan == write_set);
  wire below_replay = write_beat < beat_plan;
  wire set_open = ~full[write_set] | replaying_write_set & below_replay;
  wire [1:0] write_set_reads = write_set ? reading[3:2] : reading[1:0];
  wire bank_clash = write_set_reads[write_bank];

  assign pop = head_valid & set_open & ~bank_clash;

  wire last_write = pop & (write_beat == 9'd511);

  // Step the write pointer
  always @(posedge core_clk) begin
    if (capture_rst_core) begin
      write_beat <= 9'd0;
    end else if (pop) begin
      write_beat <= write_beat + 9'd1;
    end
  end

  // Track complete captures
  always @(posedge core_clk) begin
    if (core_rst) begin
      full <= 2'b00;
      write_set <= 1'b0;
    end else begin
      if (last_write) begin
        write_set <= ~write_set;
      end
      if (last_write & ~write_set) begin
        full[0] <= 1'b1;
      end else if (last_plan & ~set_plan) begin
        full[0] <= 1'b0;
      end
      if (last_write & write_set) begin
        full[1] <= 1'b1;
      end else if (last_plan & set_plan) begin
        full[1] <= 1'b0;
      end
    end
  end

  // Drive the banks
  genvar s;
  genvar b;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_set
      localparam [0:0] SET = s;
      wire header_clk;
      reg [31:0] header;

      // Keep the header with the set
      ratid_clock_gate u_header_gate (
        .clk         (core_clk),
        .enable      (pop & (write_beat == 9'd0) & (write_set == SET)),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (header_clk)
      );

      always @(posedge header_clk) begin
        header <= ingest_header;
      end

      assign header_pair[32*s +: 32] = header;

      for (b = 0; b < 2; b = b + 1) begin : g_bank
        localparam [0:0] BANK = b;
        localparam integer INDEX = 2 * s + b;
        wire writing = pop & (write_set == SET) & (write_bank == BANK);
        wire [7:0] read_row = read_s2[INDEX] ? a_row2 : read_s0[INDEX] ? b_row0 : b_row1;

        ratid_capture_bank u_bank (
          .clk     (core_clk),
          .ce_in   (reading[INDEX] | writing),
          .we_in   (writing),
          .addr_in (reading[INDEX] ? read_row : write_row),
          .wd_in   (head),
          .rd_out  (bank_data[128*INDEX +: 128])
        );
      end
    end
  endgenerate

  assign replay_header = read_set ? header_pair[63:32] : header_pair[31:0];

  // Select the pair's banks
  // Stage B holds the pair while s2's word is taken (cycle t+2) and while
  // s0 and s1 come out of the memories (cycle t+3).
  wire [255:0] pair_data = b_set ? bank_data[511:256] : bank_data[255:0];
  wire [127:0] x_data = b_bank ? pair_data[255:128] : pair_data[127:0];
  wire [127:0] y_data = b_bank ? pair_data[127:0] : pair_data[255:128];

  // Keep s2's word and the upper halves of s0 and s1
  wire       s2_clk;
  wire       upper_clk;
  reg [127:0] s2_word;
  reg [63:0]  s0_upper;
  reg [63:0]  s1_upper;

  ratid_clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (s2_clk)
  );

  ratid_clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (upper_clk)
  );

  always @(posedge s2_clk) begin
    s2_word <= x_data;
  end

  always @(posedge upper_clk) begin
    s0_upper <= x_data[127:64];
    s1_upper <= y_data[127:64];
  end

  // Follow the read to the streams
  reg active_mid;
  reg set_mid;

  always @(posedge core_clk) begin
    if (core_rst) begin
      active_mid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      active_mid <= active_plan;
      data_valid <= active_mid;
    end
  end

  always @(posedge core_clk) begin
    set_mid <= set_plan;
    data_set <= set_mid;
  end

  assign data0 = d_valid ? s0_upper : x_data[63:0];
  assign data1 = d_valid ? s1_upper : y_data[63:0];
  assign data2 = d_valid ? s2_word[127:64] : s2_word[63:0];

endmodule
