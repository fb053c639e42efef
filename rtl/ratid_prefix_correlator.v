// Prefix correlator

module ratid_prefix_correlator #(
  parameter LANES    = 2,
  parameter BINS     = 274,
  parameter FILES    = 3,
  parameter PRODUCTS = 3072
) (
  input                       core_clk,
  input                       scan_en,
  input                       core_rst,

  input                       rep_valid,
  input      [11:0]           rep_index,
  input      [16*LANES-1:0]   rep_near,
  input      [16*LANES-1:0]   rep_far,
  input                       rep_set,
  input      [28*LANES-1:0]   near_square,
  input                       read_set,
  input                       write_set,

  output     [2*FILES-1:0]    read_enable,
  output     [6:0]            read_row,
  input      [126*FILES-1:0]  read_data,
  output     [2*FILES-1:0]    write_enable,
  output     [6:0]            write_row,
  output     [62:0]           write_data,
  output                      last_write
);

  localparam GROUP     = (LANES == 4) ? 19 : 18;
  localparam FILE_BITS = (FILES > 2) ? 2 : 1;
  localparam LAST_BIN  = (BINS - 1) / FILES;
  localparam FILE_END  = FILES - 1;
  localparam BIN_END   = (BINS - 1) % FILES;
  localparam FINAL     = PRODUCTS - LANES;

  localparam [FILE_BITS-1:0] LAST_FILE   = FILE_END[FILE_BITS-1:0];
  localparam [FILE_BITS-1:0] BIN_FILE    = BIN_END[FILE_BITS-1:0];
  localparam [6:0]           LAST_ROW    = LAST_BIN[6:0];
  localparam [11:0]          INDEX_END   = PRODUCTS;
  localparam [11:0]          FIRST_END   = 4 * BINS;
  localparam [11:0]          FINAL_INDEX = FINAL[11:0];

  // Decode the replay index
  wire in_range   = rep_valid & (rep_index < INDEX_END);
  wire bin_end    = (LANES == 4) ? 1'b1 : rep_index[1];
  wire first_fold = rep_index < FIRST_END;
  wire final_bin  = rep_index == FINAL_INDEX;
  wire advance    = in_range & bin_end;
  wire fetch      = advance & ~first_fold;

  // Clock the sample stage only with a replay sample
  wire sample_clk;

  ratid_clock_gate u_sample_gate (
    .clk         (core_clk),
    .enable      (rep_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (sample_clk)
  );

  // Track the bin of the replay index
  reg [FILE_BITS-1:0] file;
  reg [6:0]           row;

  wire file_wrap = file == LAST_FILE;
  wire last_bin  = (file == BIN_FILE) & (row == LAST_ROW);

  always @(posedge sample_clk) begin
    if (core_rst) begin
      file <= 0;
      row  <= 0;
    end else if (advance) begin
      if (final_bin | last_bin) begin
        file <= 0;
        row  <= 0;
      end else if (file_wrap) begin
        file <= 0;
        row  <= row + 1'b1;
      end else begin
        file <= file + 1'b1;
      end
    end
  end

  // Read the old bin while the last samples are multiplied
  wire [FILES-1:0] fetch_file;

  genvar number;

  generate
    for (number = 0; number < FILES; number = number + 1) begin : g_fetch
      localparam [FILE_BITS-1:0] NUMBER = number;

      assign fetch_file[number] = fetch & (file == NUMBER);
    end
  endgenerate

  assign read_enable = rep_set ? {fetch_file, {FILES{1'b0}}} : {{FILES{1'b0}}, fetch_file};
  assign read_row    = row;

  // Multiply lane samples
  function [15:0] product;
    input signed [7:0] left;
    input signed [7:0] right;
    begin
      product = left * right;
    end
  endfunction

  // Square without bit 1, which is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  function [13:0] square;
    input signed [7:0] value;
    reg [14:0] full;
    begin
      full   = value * value;
      square = {full[14:2], full[0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  reg [16*LANES-1:0] real_a;
  reg [16*LANES-1:0] real_b;
  reg [16*LANES-1:0] imag_a;
  reg [16*LANES-1:0] imag_b;
  reg [28*LANES-1:0] far_square;

  integer lane;

  always @(posedge sample_clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      real_a[16*lane +: 16]        <= product(rep_near[16*lane +: 8], rep_far[16*lane +: 8]);
      real_b[16*lane +: 16]        <= product(rep_near[16*lane+8 +: 8], rep_far[16*lane+8 +: 8]);
      imag_a[16*lane +: 16]        <= product(rep_near[16*lane+8 +: 8], rep_far[16*lane +: 8]);
      imag_b[16*lane +: 16]        <= product(rep_near[16*lane +: 8], rep_far[16*lane+8 +: 8]);
      far_square[28*lane +: 14]    <= square(rep_far[16*lane +: 8]);
      far_square[28*lane+14 +: 14] <= square(rep_far[16*lane+8 +: 8]);
    end
  end

  // Sum the lanes
  function [GROUP-1:0] widen_product;
    input [15:0] value;
    begin
      widen_product = {{(GROUP-16){value[15]}}, value};
    end
  endfunction

  function [GROUP-1:0] widen_square;
    input [13:0] value;
    begin
      widen_square = {{(GROUP-15){1'b0}}, value[13:1], 1'b0, value[0]};
    end
  endfunction

  reg [GROUP-1:0] group_real_next;
  reg [GROUP-1:0] group_imag_next;
  reg [GROUP-1:0] group_energy_next;

  integer term;

  always @* begin
    group_real_next   = 0;
    group_imag_next   = 0;
    group_energy_next = 0;
    for (term = 0; term < LANES; term = term + 1) begin
      group_real_next   = group_real_next + widen_product(real_a[16*term +: 16]) + widen_product(real_b[16*term +: 16]);
      group_imag_next   = group_imag_next + widen_product(imag_a[16*term +: 16]) - widen_product(imag_b[16*term +: 16]);
      group_energy_next = group_energy_next
                          + widen_square(near_square[28*term +: 14]) + widen_square(near_square[28*term+14 +: 14])
                          + widen_square(far_square[28*term +: 14]) + widen_square(far_square[28*term+14 +: 14]);
    end
  end

  // Clock the write stage only when a write follows
  reg  write_pending_1;
  wire write_clk;

  ratid_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_pending_1),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (write_clk)
  );

  // Form the four-sample sums
  reg [18:0] four_real;
  reg [18:0] four_imag;
  reg [18:0] four_energy;

  generate
    if (LANES == 2) begin : g_pair
      reg [17:0] first_real;
      reg [17:0] first_imag;
      reg [17:0] first_energy;

      // Take the first pair on the sample clock
      // The replay sends both samples of a pair on adjacent valid cycles,
      // so the edge that takes the first pair always has rep_valid high.
      always @(posedge sample_clk) begin
        first_real   <= group_real_next;
        first_imag   <= group_imag_next;
        first_energy <= group_energy_next;
      end

      always @(posedge write_clk) begin
        four_real    <= {group_real_next[17], group_real_next} + {first_real[17], first_real};
        four_imag    <= {group_imag_next[17], group_imag_next} + {first_imag[17], first_imag};
        four_energy  <= {1'b0, group_energy_next} + {1'b0, first_energy};
      end
    end else begin : g_quad
      always @(posedge write_clk) begin
        four_real   <= group_real_next;
        four_imag   <= group_imag_next;
        four_energy <= group_energy_next;
      end
    end
  endgenerate

  // Pipe the bin address to the write
  reg                 write_pending_2;
  reg                 fetch_1;
  reg                 final_1;
  reg                 final_2;
  reg [FILE_BITS-1:0] file_1;
  reg [FILE_BITS-1:0] file_2;
  reg [6:0]           row_1;
  reg [6:0]           row_2;

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_pending_1 <= 1'b0;
      write_pending_2 <= 1'b0;
      fetch_1         <= 1'b0;
    end else begin
      write_pending_1 <= advance;
      write_pending_2 <= write_pending_1;
      fetch_1         <= fetch;
    end
  end

  always @(posedge sample_clk) begin
    final_1 <= final_bin;
    file_1  <= file;
    row_1   <= row;
  end

  always @(posedge write_clk) begin
    final_2 <= final_1;
    file_2  <= file_1;
    row_2   <= row_1;
  end

  // Register the old bin, zero on a first fold
  // The write clock runs on every advance, first folds included, so the
  // zero is loaded ahead of the first write of each bin.
  wire [FILES-1:0] old_file;
  wire [FILES-1:0] store_file;

  generate
    for (number = 0; number < FILES; number = number + 1) begin : g_pick
      localparam [FILE_BITS-1:0] NUMBER = number;

      assign old_file[number]   = fetch_1 & (file_1 == NUMBER);
      assign store_file[number] = write_pending_2 & (file_2 == NUMBER);
    end
  endgenerate

  wire [63*FILES-1:0] set_data = read_set ? read_data[126*FILES-1:63*FILES] : read_data[63*FILES-1:0];

  reg [62:0] old_word_next;
  reg [62:0] old_word;

  integer index;

  always @* begin
    old_word_next = 0;
    for (index = 0; index < FILES; index = index + 1) begin
      old_word_next = old_word_next | (set_data[63*index +: 63] & {63{old_file[index]}});
    end
  end

  always @(posedge write_clk) begin
    old_word <= old_word_next;
  end

  // Add and write back
  assign write_enable = write_set ? {store_file, {FILES{1'b0}}} : {{FILES{1'b0}}, store_file};
  assign write_row    = row_2;
  assign write_data   = {old_word[62:42] + {2'd0, four_energy},
                         old_word[41:21] + {{2{four_imag[18]}}, four_imag},
                         old_word[20:0] + {{2{four_real[18]}}, four_real}};

  // Start the scorer with the last write, so that its first read comes one edge later
  assign last_write = write_pending_2 & final_2;

endmodule
