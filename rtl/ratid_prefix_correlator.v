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
  // The read follows the sample by one cycle and takes its bank from read_set.
  // verilator lint_off UNUSEDSIGNAL
  input                       rep_set,
  // verilator lint_on UNUSEDSIGNAL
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

  // Sum each pair of lanes
  localparam PAIRS = LANES / 2;

  function [17:0] widen_product;
    input [15:0] value;
    begin
      widen_product = {{2{value[15]}}, value};
    end
  endfunction

  function [17:0] widen_square;
    input [13:0] value;
    begin
      widen_square = {3'd0, value[13:1], 1'b0, value[0]};
    end
  endfunction

  wire [18*PAIRS-1:0] pair_real;
  wire [18*PAIRS-1:0] pair_imag;
  wire [18*PAIRS-1:0] pair_energy;

  genvar number;

  generate
    for (number = 0; number < PAIRS; number = number + 1) begin : g_pair_sum
      assign pair_real[18*number +: 18] =
        widen_product(real_a[32*number +: 16]) + widen_product(real_b[32*number +: 16])
        + widen_product(real_a[32*number+16 +: 16]) + widen_product(real_b[32*number+16 +: 16]);
      assign pair_imag[18*number +: 18] =
        widen_product(imag_a[32*number +: 16]) - widen_product(imag_b[32*number +: 16])
        + widen_product(imag_a[32*number+16 +: 16]) - widen_product(imag_b[32*number+16 +: 16]);
      assign pair_energy[18*number +: 18] =
        widen_square(near_square[56*number +: 14]) + widen_square(near_square[56*number+14 +: 14])
        + widen_square(near_square[56*number+28 +: 14]) + widen_square(near_square[56*number+42 +: 14])
        + widen_square(far_square[56*number +: 14]) + widen_square(far_square[56*number+14 +: 14])
        + widen_square(far_square[56*number+28 +: 14]) + widen_square(far_square[56*number+42 +: 14]);
    end
  endgenerate

  // Clock the pair and sum stages only when a write follows
  reg  write_pending_1;
  reg  write_pending_2;
  wire write_clk;
  wire sum_clk;

  ratid_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_pending_1),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (write_clk)
  );

  ratid_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (write_pending_2),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (sum_clk)
  );

  // Register the two pair sums of a bin
  reg [17:0] low_real;
  reg [17:0] low_imag;
  reg [17:0] low_energy;
  reg [17:0] high_real;
  reg [17:0] high_imag;
  reg [17:0] high_energy;

  generate
    if (LANES == 2) begin : g_pair
      wire first_clk;

      // Take the first pair with the advance edge, so that it holds until the pairs are added
      ratid_clock_gate u_first_gate (
        .clk         (core_clk),
        .enable      (advance),
        .test_enable (scan_en),
        .reset       (core_rst),
        .gated_clk   (first_clk)
      );

      always @(posedge first_clk) begin
        low_real   <= pair_real;
        low_imag   <= pair_imag;
        low_energy <= pair_energy;
      end

      always @(posedge write_clk) begin
        high_real   <= pair_real;
        high_imag   <= pair_imag;
        high_energy <= pair_energy;
      end
    end else begin : g_quad
      always @(posedge write_clk) begin
        low_real    <= pair_real[17:0];
        low_imag    <= pair_imag[17:0];
        low_energy  <= pair_energy[17:0];
        high_real   <= pair_real[18*(PAIRS-1) +: 18];
        high_imag   <= pair_imag[18*(PAIRS-1) +: 18];
        high_energy <= pair_energy[18*(PAIRS-1) +: 18];
      end
    end
  endgenerate

  // Form the four-sample sums
  reg [18:0] four_real;
  reg [18:0] four_imag;
  reg [18:0] four_energy;

  always @(posedge sum_clk) begin
    four_real   <= {low_real[17], low_real} + {high_real[17], high_real};
    four_imag   <= {low_imag[17], low_imag} + {high_imag[17], high_imag};
    four_energy <= {1'b0, low_energy} + {1'b0, high_energy};
  end

  // Pipe the bin address to the read and the write
  reg                 write_pending_3;
  reg                 fetch_1;
  reg                 fetch_2;
  reg                 final_1;
  reg                 final_2;
  reg                 final_3;
  reg [FILE_BITS-1:0] file_1;
  reg [FILE_BITS-1:0] file_2;
  reg [FILE_BITS-1:0] file_3;
  reg [6:0]           row_1;
  reg [6:0]           row_2;
  reg [6:0]           row_3;
  reg                 store_set;

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_pending_1 <= 1'b0;
      write_pending_2 <= 1'b0;
      write_pending_3 <= 1'b0;
      fetch_1         <= 1'b0;
      fetch_2         <= 1'b0;
    end else begin
      write_pending_1 <= advance;
      write_pending_2 <= write_pending_1;
      write_pending_3 <= write_pending_2;
      fetch_1         <= fetch;
      fetch_2         <= fetch_1;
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

  always @(posedge sum_clk) begin
    final_3   <= final_2;
    file_3    <= file_2;
    row_3     <= row_2;
    store_set <= write_set;
  end

  // Read the old bin while the pairs are summed
  // The read comes one cycle after the sample, so read_set selects its bank
  // and write_set, one cycle later again, selects its data.
  wire [FILES-1:0] fetch_file;
  wire [FILES-1:0] old_file;
  wire [FILES-1:0] store_file;

  generate
    for (number = 0; number < FILES; number = number + 1) begin : g_pick
      localparam [FILE_BITS-1:0] NUMBER = number;

      assign fetch_file[number] = fetch_1 & (file_1 == NUMBER);
      assign old_file[number]   = fetch_2 & (file_2 == NUMBER);
      assign store_file[number] = write_pending_3 & (file_3 == NUMBER);
    end
  endgenerate

  assign read_enable = read_set ? {fetch_file, {FILES{1'b0}}} : {{FILES{1'b0}}, fetch_file};
  assign read_row    = row_1;

  // Register the old bin, zero on a first fold
  // The sum clock runs on every advance, first folds included, so the
  // zero is loaded ahead of the first write of each bin.
  wire [63*FILES-1:0] set_data = write_set ? read_data[126*FILES-1:63*FILES] : read_data[63*FILES-1:0];

  reg [62:0] old_word_next;
  reg [62:0] old_word;

  integer index;

  always @* begin
    old_word_next = 0;
    for (index = 0; index < FILES; index = index + 1) begin
      old_word_next = old_word_next | (set_data[63*index +: 63] & {63{old_file[index]}});
    end
  end

  always @(posedge sum_clk) begin
    old_word <= old_word_next;
  end

  // Add and write back
  assign write_enable = store_set ? {store_file, {FILES{1'b0}}} : {{FILES{1'b0}}, store_file};
  assign write_row    = row_3;
  assign write_data   = {old_word[62:42] + {2'd0, four_energy},
                         old_word[41:21] + {{2{four_imag[18]}}, four_imag},
                         old_word[20:0] + {{2{four_real[18]}}, four_real}};

  // Start the scorer with the last write, so that its first read comes one edge later
  assign last_write = write_pending_3 & final_3;

endmodule
