// Narrowband tests

module ratid_narrowband_tests (
  input             core_clk,
  input             scan_en,
  input             core_rst,
  input             in_valid,
  input  [8:0]      in_index,
  input  [10:0]     in_i,
  input  [10:0]     in_q,
  input  [27:0]     power,
  input  [7:0]      thr_nb,
  input  [7:0]      thr_cm,
  input  [7:0]      thr_fc,
  input  [7:0]      thr_be,
  output reg        done,
  output reg        fnb,
  output reg        fcm,
  output reg        ffc,
  output reg        fbe
);

  // Sequence each output over two cycles, squares first, lag products next
  reg valid1;
  reg valid2;
  reg valid3;

  always @(posedge core_clk) begin
    if (core_rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Clock the registers of each stage
  wire valid1_clk;
  wire product_clk;
  wire combined_clk;
  wire valid2_clk;
  wire valid3_clk;

  ratid_clock_gate u_valid1_gate (
    .clk         (core_clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (valid1_clk)
  );

  ratid_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (in_valid | valid1),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (product_clk)
  );

  ratid_clock_gate u_combined_gate (
    .clk         (core_clk),
    .enable      (valid1 | valid2),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (combined_clk)
  );

  ratid_clock_gate u_valid2_gate (
    .clk         (core_clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (valid2_clk)
  );

  ratid_clock_gate u_valid3_gate (
    .clk         (core_clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (valid3_clk)
  );

  // Mark window and capture boundaries
  reg first_output;
  reg window_start;
  reg window_end;
  reg first_window;
  reg last_output;

  always @(posedge valid1_clk) begin
    first_output <= (in_index == 9'd0);
    window_start <= (in_index[4:0] == 5'd0);
    window_end <= (in_index[4:0] == 5'd31);
    first_window <= (in_index[8:5] == 4'd0);
    last_output <= (in_index == 9'd511);
  end

  // Keep dI[m-1] and -dQ[m-1] for the lag products
  reg signed [10:0] previous_i;
  reg signed [10:0] previous_q_negated;

  always @(posedge valid1_clk) begin
    previous_i <= in_i;
    previous_q_negated <= 11'sd0 - in_q;
  end

  // Split each 11 x 11 product at bit 5 of its right operand
  wire signed [10:0] left_a = valid1 ? in_q : in_i;
  wire signed [10:0] right_a = valid1 ? previous_i : in_i;
  wire signed [10:0] left_b = valid1 ? in_i : in_q;
  wire signed [10:0] right_b = valid1 ? previous_q_negated : in_q;

  reg signed [15:0] high_a;
  reg signed [15:0] low_a;
  reg signed [15:0] high_b;
  reg signed [15:0] low_b;

  always @(posedge product_clk) begin
    high_a <= left_a * $signed(right_a[10:5]);
    low_a <= left_a * $signed({1'b0, right_a[4:0]});
    high_b <= left_b * $signed(right_b[10:5]);
    low_b <= left_b * $signed({1'b0, right_b[4:0]});
  end

  // Add the partial products: dI^2 + dQ^2, then the AQ term
  wire [20:0] product_a = {high_a, 5'd0} + {{5{low_a[15]}}, low_a};
  wire [20:0] product_b = {high_b, 5'd0} + {{5{low_b[15]}}, low_b};
  reg  [20:0] combined;

  always @(posedge combined_clk) begin
    combined <= product_a + product_b;
  end

  // Accumulate U2, W[k] and AQ, and split u*u into bytes
  wire [15:0] u = combined[19:4];
  reg  [25:0] u2_sum;
  reg  [20:0] w_sum;
  reg  [15:0] high_square;
  reg  [15:0] cross_product;
  reg  [15:0] low_square;

  always @(posedge valid2_clk) begin
    u2_sum <= (first_output ? 26'd0 : u2_sum) + {10'd0, u};
    w_sum <= window_start ? {5'd0, u} : w_sum + {5'd0, u};
    high_square <= u[15:8] * u[15:8];
    cross_product <= u[15:8] * u[7:0];
    low_square <= u[7:0] * u[7:0];
  end

  // Carry between the halves of AQ one output later, and resolve the last carry when the sums are kept
  reg [15:0] aq_low;
  reg [14:0] aq_high;

  always @(posedge valid3_clk) begin
    aq_low <= first_output ? 16'd0 : {1'b0, aq_low[14:0]} + {1'b0, combined[14:0]};
    aq_high <= first_output ? 15'd0 : aq_high + {{9{combined[20]}}, combined[20:15]} + {14'd0, aq_low[15]};
  end

  // Accumulate U4
  reg [40:0] u4_sum;

  always @(posedge valid3_clk) begin
    u4_sum <= (first_output ? 41'd0 : u4_sum)
            + {9'd0, high_square, 16'd0}
            + {16'd0, cross_product, 9'd0}
            + {25'd0, low_square};
  end

  // Track Wmax and Wmin at each window end
  reg [20:0] w_max;
  reg [20:0] w_min;
  wire       window_clk;

  ratid_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (valid3 & window_end),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (window_clk)
  );

  always @(posedge window_clk) begin
    if (first_window | (w_sum > w_max))
      w_max <= w_sum;
    if (first_window | (w_sum < w_min))
      w_min <= w_sum;
  end

  // Keep the sums of the finished capture, since the next capture's
  // outputs follow within two cycles
  reg sums_done;

  always @(posedge core_clk) begin
    if (core_rst)
      sums_done <= 1'b0;
    else
      sums_done <= valid3 & last_output;
  end

  wire              keep_clk;
  reg  [25:0]       u2_kept;
  reg  [25:0]       aq_kept;
  reg  [31:0]       b_kept;

  ratid_clock_gate u_keep_gate (
    .clk         (core_clk),
    .enable      (sums_done),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (keep_clk)
  );

  always @(posedge keep_clk) begin
    u2_kept <= u2_sum;
    aq_kept <= {aq_high + {14'd0, aq_low[15]}, aq_low[14:4]};
    b_kept <= u4_sum[40:9];
  end

  // Step through the threshold products
  reg       running;
  reg [4:0] step;

  always @(posedge core_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      step <= 5'd0;
    end else if (sums_done) begin
      running <= 1'b1;
      step <= 5'd0;
    end else if (running) begin
      running <= (step != 5'd16);
      step <= step + 5'd1;
    end
  end

  // Register the controls of each step. A product digit is formed one cycle
  // after its control and added one cycle later, so that no adder has three
  // inputs. Steps 4 and 5 leave a gap for thr_cm * a to settle before it
  // becomes the operand of the second product.
  wire [1:0]  test = step[3:2];
  wire [7:0]  test_threshold = (test == 2'd0) ? thr_nb : (test == 2'd1) ? thr_fc : thr_be;
  wire [16:0] a = u2_kept[25:9];
  wire [31:0] a_digits = {1'b0, a, 14'd0};
  wire [3:0]  a_index = step[3:0] - 4'd6;
  wire [1:0]  a_digit = a_digits[31 - 2*a_index -: 2];
  wire [1:0]  cm_digit = thr_cm[7 - 2*step[1:0] -: 2];

  reg        test_update;
  reg        test_restart;
  reg [1:0]  test_select;
  reg [1:0]  test_digit;
  reg        fnb_compare;
  reg        ffc_compare;
  reg        fbe_compare;
  reg        modulus_update;
  reg        modulus_restart;
  reg        modulus_first;
  reg [1:0]  modulus_digit;
  reg        scale_load;
  reg        fcm_compare;
  wire       control_clk;

  always @(posedge core_clk) begin
    if (core_rst) begin
      test_update <= 1'b0;
      fnb_compare <= 1'b0;
      ffc_compare <= 1'b0;
      fbe_compare <= 1'b0;
      modulus_update <= 1'b0;
      scale_load <= 1'b0;
      fcm_compare <= 1'b0;
    end else begin
      test_update <= running & (step < 5'd12);
      fnb_compare <= running & (step == 5'd5);
      ffc_compare <= running & (step == 5'd9);
      fbe_compare <= running & (step == 5'd13);
      modulus_update <= running & ((step < 5'd4) | ((step > 5'd5) & (step < 5'd15)));
      scale_load <= running & (step == 5'd5);
      fcm_compare <= running & (step == 5'd16);
    end
  end

  ratid_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (running),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    test_restart <= (step[1:0] == 2'd0);
    test_select <= test;
    test_digit <= test_threshold[7 - 2*step[1:0] -: 2];
    modulus_restart <= (step == 5'd0) | (step == 5'd6);
    modulus_first <= (step < 5'd4);
    modulus_digit <= (step < 5'd4) ? cm_digit : a_digit;
  end

  // Form each digit's partial product. It is loaded only in the cycle
  // before an add, and holds a stale value otherwise.
  wire [27:0] test_operand = (test_select == 2'd0) ? power : (test_select == 2'd1) ? {2'd0, u2_kept} : {7'd0, w_min};
  reg  [29:0] test_partial;
  reg         test_add;
  reg         test_clear;
  wire        test_partial_clk;

  ratid_clock_gate u_test_partial_gate (
    .clk         (core_clk),
    .enable      (test_update),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (test_partial_clk)
  );

  always @(posedge test_partial_clk) begin
    test_partial <= (test_digit[1] ? {1'b0, test_operand, 1'b0} : 30'd0)
                  + (test_digit[0] ? {2'd0, test_operand} : 30'd0);
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      test_add <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_add <= test_update;
      test_clear <= test_update & test_restart;
    end
  end

  // Multiply thr_nb * Pw, thr_fc * U2 and thr_be * Wmin in turn
  reg  [35:0] test_product;
  wire        test_product_clk;

  ratid_clock_gate u_test_product_gate (
    .clk         (core_clk),
    .enable      (test_add),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (test_product_clk)
  );

  always @(posedge test_product_clk) begin
    test_product <= (test_clear ? 36'd0 : test_product << 2) + {6'd0, test_partial};
  end

  // Compare each finished product with its left-hand side
  wire [35:0] aq_left = aq_kept[25] ? 36'd0 : {3'd0, aq_kept[24:0], 8'd0};
  wire [35:0] test_left = ffc_compare ? aq_left : fbe_compare ? {11'd0, w_max, 4'd0} : {u2_kept, 10'd0};
  wire        test_above = test_left > test_product;

  always @(posedge core_clk) begin
    if (fnb_compare)
      fnb <= test_above;
  end

  always @(posedge core_clk) begin
    if (ffc_compare)
      ffc <= test_above;
  end

  always @(posedge core_clk) begin
    if (fbe_compare)
      fbe <= test_above;
  end

  // Form thr_cm * a, then multiply by a again
  reg  [24:0] scaled_a;
  reg  [41:0] modulus_product;
  reg  [26:0] modulus_partial;
  reg         modulus_add;
  reg         modulus_clear;
  wire        modulus_partial_clk;
  wire        modulus_product_clk;
  wire        scaled_a_clk;
  wire [24:0] modulus_operand = modulus_first ? {8'd0, a} : scaled_a;

  ratid_clock_gate u_modulus_partial_gate (
    .clk         (core_clk),
    .enable      (modulus_update),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (modulus_partial_clk)
  );

  always @(posedge modulus_partial_clk) begin
    modulus_partial <= (modulus_digit[1] ? {1'b0, modulus_operand, 1'b0} : 27'd0)
                     + (modulus_digit[0] ? {2'd0, modulus_operand} : 27'd0);
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      modulus_add <= 1'b0;
      modulus_clear <= 1'b0;
    end else begin
      modulus_add <= modulus_update;
      modulus_clear <= modulus_update & modulus_restart;
    end
  end

  ratid_clock_gate u_modulus_product_gate (
    .clk         (core_clk),
    .enable      (modulus_add),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (modulus_product_clk)
  );

  always @(posedge modulus_product_clk) begin
    modulus_product <= (modulus_clear ? 42'd0 : modulus_product << 2) + {15'd0, modulus_partial};
  end

  // Keep thr_cm * a for the second product
  ratid_clock_gate u_scaled_a_gate (
    .clk         (core_clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (scaled_a_clk)
  );

  always @(posedge scaled_a_clk) begin
    scaled_a <= modulus_product[24:0];
  end

  // Compare b with thr_cm * a^2 and finish
  always @(posedge core_clk) begin
    if (fcm_compare)
      fcm <= {4'd0, b_kept, 6'd0} < modulus_product;
  end

  always @(posedge core_clk) begin
    if (core_rst)
      done <= 1'b0;
    else
      done <= fcm_compare;
  end

endmodule
