// Capture buffer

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
  reg  [1:0]   data_bank;
  wire [63:0]  header_pair;
  wire [511:0] bank_data;

  // Place the beat
  // Words 2b and 2b+1 sit side by side in banks c and c+1 of one row. A
  // one-hot copy of c is kept in a register to select the write data,
  // because that select fans out to every data bit of the banks.
  reg  [3:0] low_bank;
  wire [1:0] write_bank = {write_beat[0], 1'b0} + write_beat[7:6];
  wire [1:0] write_bank_high = write_bank + 2'd1;
  wire [7:0] write_row = write_beat[8:1];
  wire [8:0] write_beat_next = write_beat + 9'd1;
  wire [1:0] next_bank = {write_beat_next[0], 1'b0} + write_beat_next[7:6];

  // Place the s0 word
  // Streams s1 and s2 are 128 and 256 words ahead, one and two banks on.
  wire [1:0] read_bank = read_word[1:0] + read_word[8:7];
  wire       s1_read = read_word[9:7] != 3'b111;
  wire       s2_read = read_word[9:8] != 2'b11;

  // Plan the bank reads one cycle ahead
  reg         active_plan;
  reg         set_plan;
  reg  [3:0]  read_plan;
  reg  [31:0] row_plan;
  reg  [8:0]  beat_plan;
  reg         last_plan;
  reg  [1:0]  bank_plan;
  wire [3:0]  read_enable;
  wire [31:0] read_rows;
  wire [3:0]  write_select;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_map
      localparam [1:0] BANK = m;
      wire [1:0] offset = BANK - read_bank;

      assign read_enable[m] = read_issue & ((offset == 2'd0) | (offset == 2'd1) & s1_read | (offset == 2'd2) & s2_read);
      assign read_rows[8*m +: 8] = {read_word[9:7] + {1'b0, offset}, read_word[6:2]};
      assign write_select[m] = (BANK == write_bank) | (BANK == write_bank_high);
    end
  endgenerate

  always @(posedge core_clk) begin
    if (core_rst) begin
      active_plan <= 1'b0;
      read_plan <= 4'b0000;
      last_plan <= 1'b0;
    end else begin
      active_plan <= read_active;
      read_plan <= read_enable;
      last_plan <= read_issue & (read_word == 10'd1023);
    end
  end

  always @(posedge core_clk) begin
    set_plan <= read_set;
    row_plan <= read_rows;
    beat_plan <= read_word[9:1];
    bank_plan <= read_bank;
  end

  // Admit a write into the set
  // A set that is being replayed takes only words below the one that s0
  // reads now, and a read keeps its bank over a write.
  wire replaying_write_set = active_plan & (set_plan == write_set);
  wire below_replay = write_beat < beat_plan;
  wire set_open = ~full[write_set] | replaying_write_set & below_replay;
  wire bank_clash = replaying_write_set & |(read_plan & write_select);

  assign pop = head_valid & set_open & ~bank_clash;

  wire last_write = pop & (write_beat == 9'd511);

  // Step the write pointer
  always @(posedge core_clk) begin
    if (capture_rst_core) begin
      write_beat <= 9'd0;
      low_bank <= 4'b0001;
    end else if (pop) begin
      write_beat <= write_beat_next;
      low_bank <= 4'b0001 << next_bank;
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

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        wire reading = (set_plan == SET) & read_plan[b];
        wire writing = pop & (write_set == SET) & write_select[b];

        ratid_capture_bank u_bank (
          .clk     (core_clk),
          .ce_in   (reading | writing),
          .we_in   (writing),
          .addr_in (reading ? row_plan[8*b +: 8] : write_row),
          .wd_in   (low_bank[b] ? head[63:0] : head[127:64]),
          .rd_out  (bank_data[256*s + 64*b +: 64])
        );
      end
    end
  endgenerate

  assign replay_header = read_set ? header_pair[63:32] : header_pair[31:0];

  // Route read data to the streams
  always @(posedge core_clk) begin
    if (core_rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= active_plan;
    end
  end

  always @(posedge core_clk) begin
    data_set <= set_plan;
    data_bank <= bank_plan;
  end

  wire [255:0] set_data = data_set ? bank_data[511:256] : bank_data[255:0];
  wire [1:0]   data_bank1 = data_bank + 2'd1;
  wire [1:0]   data_bank2 = data_bank + 2'd2;

  assign data0 = set_data[{data_bank, 6'd0} +: 64];
  assign data1 = set_data[{data_bank1, 6'd0} +: 64];
  assign data2 = set_data[{data_bank2, 6'd0} +: 64];

endmodule
