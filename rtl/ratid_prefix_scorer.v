// Prefix scorer

module ratid_prefix_scorer #(
  parameter BINS   = 274,
  parameter WINDOW = 18,
  parameter FILES  = 3
) (
  input                       core_clk,
  input                       scan_en,
  input                       core_rst,

  input                       start,
  input                       start_set,
  input      [7:0]            threshold_x,
  input      [7:0]            threshold_y,
  input      [2:0]            depth_x,
  input      [2:0]            depth_y,

  output     [2*FILES-1:0]    read_enable,
  output     [7*FILES-1:0]    read_row,
  input      [126*FILES-1:0]  read_data,

  output reg                  done,
  output reg                  set,
  output reg                  flag,
  output reg                  floor,
  output reg [8:0]            peak_bin
);

  // Read the leaving bin one step ahead where it would share a file with the
  // entering bin. Where only the wrapped windows would collide, leave one
  // entering slot empty after the last bin, so that the leaving reads run one
  // step ahead from there on.
  localparam AHEAD       = (WINDOW % FILES == 0) ? 1 : 0;
  localparam GAP         = (AHEAD == 0 && (BINS - WINDOW) % FILES == 0) ? 1 : 0;
  localparam FILE_BITS   = (FILES > 2) ? 2 : 1;
  localparam LAST_BIN    = (BINS - 1) / FILES;
  localparam FILE_END    = FILES - 1;
  localparam BIN_END     = (BINS - 1) % FILES;

  localparam [8:0]           LAST_SLOT   = BINS + WINDOW - 2 + GAP;
  localparam [8:0]           LEAVE_FIRST = WINDOW - AHEAD;
  localparam [8:0]           LEAVE_LAST  = WINDOW - AHEAD + BINS - 2;
  localparam [8:0]           WRAP_SLOT   = BINS;
  localparam [8:0]           FULL_SLOT   = WINDOW - 1;
  localparam [FILE_BITS-1:0] LAST_FILE   = FILE_END[FILE_BITS-1:0];
  localparam [FILE_BITS-1:0] BIN_FILE    = BIN_END[FILE_BITS-1:0];
  localparam [6:0]           LAST_ROW    = LAST_BIN[6:0];

  // Gate the datapath clock outside a scoring run
  reg  active;
  wire gated_clk;

  ratid_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (start | active),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (gated_clk)
  );

  // Decode the read slot
  reg                 running;
  reg [8:0]           slot;
  reg [FILE_BITS-1:0] enter_file;
  reg [6:0]           enter_row;
  reg [FILE_BITS-1:0] leave_file;
  reg [6:0]           leave_row;
  wire                step_clk;

  wire enter_valid  = running & ~(GAP == 1 && slot == WRAP_SLOT);
  wire leave_valid  = running & (slot >= LEAVE_FIRST) & (slot <= LEAVE_LAST);
  wire window_valid = enter_valid & (slot >= FULL_SLOT);
  wire enter_wrap   = (enter_file == BIN_FILE) & (enter_row == LAST_ROW);

  // Step the slot and both bin streams
  ratid_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (start | running),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (step_clk)
  );

  always @(posedge step_clk) begin
    if (core_rst) begin
      running    <= 1'b0;
      set        <= 1'b0;
      slot       <= 0;
      enter_file <= 0;
      enter_row  <= 0;
      leave_file <= 0;
      leave_row  <= 0;
    end else if (start) begin
      running    <= 1'b1;
      set        <= start_set;
      slot       <= 0;
      enter_file <= 0;
      enter_row  <= 0;
      leave_file <= 0;
      leave_row  <= 0;
    end else begin
      slot <= slot + 1'b1;
      if (slot == LAST_SLOT) begin
        running <= 1'b0;
      end
      if (enter_valid) begin
        if (enter_wrap) begin
          enter_file <= 0;
          enter_row  <= 0;
        end else if (enter_file == LAST_FILE) begin
          enter_file <= 0;
          enter_row  <= enter_row + 1'b1;
        end else begin
          enter_file <= enter_file + 1'b1;
        end
      end
      if (leave_valid) begin
        if (leave_file == LAST_FILE) begin
          leave_file <= 0;
          leave_row  <= leave_row + 1'b1;
        end else begin
          leave_file <= leave_file + 1'b1;
        end
      end
    end
  end

  // Drive the read ports of this set
  wire [FILES-1:0] enter_read;
  wire [FILES-1:0] leave_read;
  wire [FILES-1:0] file_read = enter_read | leave_read;

  genvar number;

  generate
    for (number = 0; number < FILES; number = number + 1) begin : g_read
      localparam [FILE_BITS-1:0] NUMBER = number;

      assign enter_read[number]      = enter_valid & (enter_file == NUMBER);
      assign leave_read[number]      = leave_valid & (leave_file == NUMBER);
      assign read_row[7*number +: 7] = enter_read[number] ? enter_row : leave_row;
    end
  endgenerate

  assign read_enable = set ? {file_read, {FILES{1'b0}}} : {{FILES{1'b0}}, file_read};

  // Remember which file answers each stream
  reg [FILES-1:0] enter_pick;
  reg [FILES-1:0] leave_pick;
  reg             read_window;

  always @(posedge core_clk) begin
    if (core_rst) begin
      enter_pick  <= 0;
      leave_pick  <= 0;
      read_window <= 1'b0;
    end else begin
      enter_pick  <= enter_read;
      leave_pick  <= leave_read;
      read_window <= window_valid;
    end
  end

  // Register both bins, zero where no read was made
  wire [63*FILES-1:0] set_data = set ? read_data[126*FILES-1:63*FILES] : read_data[63*FILES-1:0];

  reg [62:0] enter_word_next;
  reg [62:0] leave_word_next;

  integer index;

  always @* begin
    enter_word_next = 0;
    leave_word_next = 0;
    for (index = 0; index < FILES; index = index + 1) begin
      enter_word_next = enter_word_next | (set_data[63*index +: 63] & {63{enter_pick[index]}});
      leave_word_next = leave_word_next | (set_data[63*index +: 63] & {63{leave_pick[index]}});
    end
  end

  reg [62:0] enter_word;
  reg [62:0] leave_word;
  reg        word_window;

  always @(posedge gated_clk) begin
    enter_word <= enter_word_next;
    leave_word <= leave_word_next;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      word_window <= 1'b0;
    end else begin
      word_window <= read_window;
    end
  end

  // Subtract the leaving bin from this window only while both streams are aligned
  wire word_aligned;

  generate
    if (AHEAD == 0) begin : g_aligned
      reg read_aligned;
      reg word_aligned_q;

      always @(posedge core_clk) begin
        if (core_rst) begin
          read_aligned   <= 1'b0;
          word_aligned_q <= 1'b0;
        end else begin
          read_aligned   <= slot < WRAP_SLOT;
          word_aligned_q <= read_aligned;
        end
      end

      assign word_aligned = word_aligned_q;
    end else begin : g_ahead
      assign word_aligned = 1'b0;
    end
  endgenerate

  // Slide the window
  reg  [23:0] sum_real;
  reg  [23:0] sum_imag;
  reg  [23:0] sum_energy;

  wire [23:0] enter_real   = {{3{enter_word[20]}}, enter_word[20:0]};
  wire [23:0] enter_imag   = {{3{enter_word[41]}}, enter_word[41:21]};
  wire [23:0] enter_energy = {3'd0, enter_word[62:42]};
  wire [23:0] leave_real   = {{3{leave_word[20]}}, leave_word[20:0]};
  wire [23:0] leave_imag   = {{3{leave_word[41]}}, leave_word[41:21]};
  wire [23:0] leave_energy = {3'd0, leave_word[62:42]};

  wire [15:0] joined_real;
  wire [15:0] joined_imag;
  wire [15:0] joined_energy;
  wire [7:0]  unused_joined_real;
  wire [7:0]  unused_joined_imag;
  wire [7:0]  unused_joined_energy;

  assign {joined_real, unused_joined_real}     = sum_real + enter_real;
  assign {joined_imag, unused_joined_imag}     = sum_imag + enter_imag;
  assign {joined_energy, unused_joined_energy} = sum_energy + enter_energy;

  wire [23:0] moved_real   = sum_real + enter_real - leave_real;
  wire [23:0] moved_imag   = sum_imag + enter_imag - leave_imag;
  wire [23:0] moved_energy = sum_energy + enter_energy - leave_energy;

  // Narrow the window sums to 16 bits
  reg [15:0] narrow_real;
  reg [15:0] narrow_imag;
  reg [15:0] narrow_energy;

  always @(posedge gated_clk) begin
    if (start) begin
      sum_real   <= 0;
      sum_imag   <= 0;
      sum_energy <= 0;
    end else begin
      sum_real   <= moved_real;
      sum_imag   <= moved_imag;
      sum_energy <= moved_energy;
    end
    narrow_real   <= word_aligned ? moved_real[23:8] : joined_real;
    narrow_imag   <= word_aligned ? moved_imag[23:8] : joined_imag;
    narrow_energy <= word_aligned ? moved_energy[23:8] : joined_energy;
  end

  // Split each square into byte products
  wire signed [7:0] real_high   = narrow_real[15:8];
  wire signed [8:0] real_low    = {1'b0, narrow_real[7:0]};
  wire signed [7:0] imag_high   = narrow_imag[15:8];
  wire signed [8:0] imag_low    = {1'b0, narrow_imag[7:0]};
  wire        [7:0] energy_high = narrow_energy[15:8];
  wire        [7:0] energy_low  = narrow_energy[7:0];

  // Drop bit 1 of each square, which is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  function [13:0] pack15;
    input [14:0] value;
    begin
      pack15 = {value[14:2], value[0]};
    end
  endfunction

  function [14:0] pack16;
    input [15:0] value;
    begin
      pack16 = {value[15:2], value[0]};
    end
  endfunction

  function [30:0] pack32;
    input [31:0] value;
    begin
      pack32 = {value[31:2], value[0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  reg [13:0] real_hh;
  reg [15:0] real_hl;
  reg [14:0] real_ll;
  reg [13:0] imag_hh;
  reg [15:0] imag_hl;
  reg [14:0] imag_ll;
  reg [14:0] energy_hh;
  reg [15:0] energy_hl;
  reg [14:0] energy_ll;

  always @(posedge gated_clk) begin
    real_hh   <= pack15(real_high * real_high);
    real_hl   <= real_high * real_low;
    real_ll   <= pack16(narrow_real[7:0] * narrow_real[7:0]);
    imag_hh   <= pack15(imag_high * imag_high);
    imag_hl   <= imag_high * imag_low;
    imag_ll   <= pack16(narrow_imag[7:0] * narrow_imag[7:0]);
    energy_hh <= pack16(energy_high * energy_high);
    energy_hl <= energy_high * energy_low;
    energy_ll <= pack16(energy_low * energy_low);
  end

  // Sum the byte products into P and E2
  wire [15:0] square_high = {1'b0, real_hh[13:1], 1'b0, real_hh[0]} + {1'b0, imag_hh[13:1], 1'b0, imag_hh[0]};
  wire [22:0] cross_sum   = {{7{real_hl[15]}}, real_hl} + {{7{imag_hl[15]}}, imag_hl};
  wire [31:0] power_next  = {square_high, 16'd0} + {cross_sum, 9'd0}
                            + {16'd0, real_ll[14:1], 1'b0, real_ll[0]} + {16'd0, imag_ll[14:1], 1'b0, imag_ll[0]};
  wire [31:0] energy_next = {energy_hh[14:1], 1'b0, energy_hh[0], 16'd0} + {7'd0, energy_hl, 9'd0}
                            + {16'd0, energy_ll[14:1], 1'b0, energy_ll[0]};

  reg [31:0] power_sum;
  reg [30:0] energy_packed;

  always @(posedge gated_clk) begin
    power_sum     <= power_next;
    energy_packed <= pack32(energy_next);
  end

  wire [31:0] energy_square = {energy_packed[30:1], 1'b0, energy_packed[0]};

  // Hold the threshold and floor depth of the set from the start, off the multiplier path
  reg [7:0] threshold;
  reg [2:0] depth;

  always @(posedge gated_clk) begin
    if (start) begin
      threshold <= start_set ? threshold_y : threshold_x;
      depth     <= start_set ? depth_y : depth_x;
    end
  end

  // Multiply E2 by the threshold a byte at a time
  // An 8 x 16 product and its sum do not fit a cycle at 1,228.8 MHz, so the byte products are
  // registered, and P waits beside them.
  reg [15:0] product_0;
  reg [15:0] product_1;
  reg [15:0] product_2;
  reg [15:0] product_3;
  reg [31:0] power;

  always @(posedge gated_clk) begin
    product_0 <= threshold * energy_square[7:0];
    product_1 <= threshold * energy_square[15:8];
    product_2 <= threshold * energy_square[23:16];
    product_3 <= threshold * energy_square[31:24];
    power     <= power_sum;
  end

  // Scale E2 by the threshold in two halves
  wire [13:0] scaled_low_next;
  wire [9:0]  unused_scaled_low;

  assign {scaled_low_next, unused_scaled_low} = {product_1, 8'd0} + {8'd0, product_0};

  reg [23:0] scaled_high;
  reg [13:0] scaled_low;
  reg [31:0] power_delayed;
  reg [38:0] power_shifted;

  always @(posedge gated_clk) begin
    scaled_high   <= {product_3, 8'd0} + {8'd0, product_2};
    scaled_low    <= scaled_low_next;
    power_delayed <= power;
    power_shifted <= {7'd0, power} << depth;
  end

  // Subtract the scaled energy, which is (high << 6) + (low >> 10) exactly
  reg [32:0] score;

  always @(posedge gated_clk) begin
    score <= {1'b0, power_delayed} - {3'd0, scaled_high, 6'd0} - {19'd0, scaled_low};
  end

  // Compare the shifted power with the same scaled energy, beside the score
  reg below;

  always @(posedge gated_clk) begin
    below <= power_shifted < ({9'd0, scaled_high, 6'd0} + {25'd0, scaled_low});
  end

  // Pipe the window strobe
  reg narrow_valid;
  reg byte_valid;
  reg sum_valid;
  reg product_valid;
  reg scaled_valid;
  reg score_valid;

  always @(posedge core_clk) begin
    if (core_rst) begin
      narrow_valid  <= 1'b0;
      byte_valid    <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid  <= 1'b0;
      score_valid   <= 1'b0;
    end else begin
      narrow_valid  <= word_window;
      byte_valid    <= narrow_valid;
      sum_valid     <= byte_valid;
      product_valid <= sum_valid;
      scaled_valid  <= product_valid;
      score_valid   <= scaled_valid;
    end
  end

  // Keep the peak, the earliest bin on a tie
  reg  [32:0] peak;
  reg  [8:0]  window_count;

  wire first_window = window_count == 0;
  wire last_window  = window_count == BINS - 1;
  wire better       = first_window | ($signed(score) > $signed(peak));
  wire positive     = ~score[32] & (|score[31:0]);

  always @(posedge gated_clk) begin
    if (score_valid & better) begin
      peak <= score;
    end
  end

  always @(posedge gated_clk) begin
    if (core_rst) begin
      flag     <= 1'b0;
      floor    <= 1'b0;
      peak_bin <= 0;
    end else if (score_valid) begin
      flag <= positive | (flag & ~first_window);
      floor <= below | (floor & ~first_window);
      if (better) begin
        peak_bin <= window_count;
      end
    end
  end

  // Count windows and end the run
  wire count_clk;

  ratid_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (start | score_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (core_rst) begin
      active       <= 1'b0;
      window_count <= 0;
    end else if (start) begin
      active       <= 1'b1;
      window_count <= 0;
    end else begin
      window_count <= window_count + 1'b1;
      if (last_window) begin
        active <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      done <= 1'b0;
    end else begin
      done <= score_valid & last_window;
    end
  end

endmodule
