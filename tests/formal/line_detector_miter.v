// Mutant 97 miter of the line detector

module line_detector_miter #(
  parameter LANES = 4
) (
  input                  core_clk,
  input                  scan_en,
  input                  core_rst,
  input                  in_valid,
  input  [11:0]          in_position,
  input  [16*LANES-1:0]  in_samples,
  input  [7:0]           thr_w,
  output reg [27:0]      power,
  output reg             fw
);

  // Every clock gate of the RTL stands here as an enable that opens on the
  // gate's enable, a core reset or scan_en

  localparam [11:0] LAST_POSITION = (LANES == 4) ? 12'd4092 : 12'd4094;

  // Square both components of every lane
  reg                    square_valid;
  reg                    square_first;
  reg                    square_last;
  reg  [15*LANES-1:0]    square_i;
  reg  [15*LANES-1:0]    square_q;

  always @(posedge core_clk) begin
    if (core_rst)
      square_valid <= 1'b0;
    else
      square_valid <= in_valid;
  end

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : square
      wire signed [7:0] sample_i = in_samples[16*lane +: 8];
      wire signed [7:0] sample_q = in_samples[16*lane+8 +: 8];
      wire [14:0] product_i = sample_i * sample_i;
      wire [14:0] product_q = sample_q * sample_q;

      always @(posedge core_clk) if (in_valid | core_rst | scan_en) begin
        square_i[15*lane +: 15] <= product_i;
        square_q[15*lane +: 15] <= product_q;
      end
    end
  endgenerate

  always @(posedge core_clk) if (in_valid | core_rst | scan_en) begin
    square_first <= (in_position == 12'd0);
    square_last <= (in_position == LAST_POSITION);
  end

  // Accumulate Pw, Lre and Lim. A negative energy enters as the complement
  // of both squares plus two, which keeps each sum a single adder tree.
  reg [27:0] power_sum;
  reg [26:0] real_sum;
  reg [26:0] imag_sum;
  reg        sums_done;

  wire [27:0] power_base = square_first ? 28'd0 : power_sum;
  wire [26:0] real_base = square_first ? 27'd0 : real_sum;
  wire [26:0] imag_base = square_first ? 27'd0 : imag_sum;

  generate
    if (LANES == 2) begin : two_lanes
      reg square_half;

      // Track whether lane 0 sits at n mod 4 = 2
      always @(posedge core_clk) if (in_valid | core_rst | scan_en) begin
        square_half <= in_position[1];
      end

      wire [26:0] real_flip = {27{square_half}};
      wire [26:0] imag_flip = {27{~square_half}};

      always @(posedge core_clk) if (square_valid | core_rst | scan_en) begin
        power_sum <= power_base
                   + {13'd0, square_i[14:0]} + {13'd0, square_q[14:0]}
                   + {13'd0, square_i[29:15]} + {13'd0, square_q[29:15]};
        real_sum <= real_base
                  + ({12'd0, square_i[14:0]} ^ real_flip) + ({12'd0, square_q[14:0]} ^ real_flip)
                  + {25'd0, square_half, 1'b0};
        imag_sum <= imag_base
                  + ({12'd0, square_i[29:15]} ^ imag_flip) + ({12'd0, square_q[29:15]} ^ imag_flip)
                  + {25'd0, ~square_half, 1'b0};
      end
    end else begin : four_lanes
      always @(posedge core_clk) if (square_valid | core_rst | scan_en) begin
        power_sum <= power_base
                   + {13'd0, square_i[14:0]} + {13'd0, square_q[14:0]}
                   + {13'd0, square_i[29:15]} + {13'd0, square_q[29:15]}
                   + {13'd0, square_i[44:30]} + {13'd0, square_q[44:30]}
                   + {13'd0, square_i[59:45]} + {13'd0, square_q[59:45]};
        real_sum <= real_base
                  + {12'd0, square_i[14:0]} + {12'd0, square_q[14:0]}
                  + ~{12'd0, square_i[44:30]} + ~{12'd0, square_q[44:30]}
                  + 27'd2;
        imag_sum <= imag_base
                  + {12'd0, square_i[59:45]} + {12'd0, square_q[59:45]}
                  + ~{12'd0, square_i[29:15]} + ~{12'd0, square_q[29:15]}
                  + 27'd2;
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (core_rst)
      sums_done <= 1'b0;
    else
      sums_done <= square_valid & square_last;
  end

  // Keep the sums of the finished capture, since the next one may already
  // be adding into the accumulators
  wire [14:0]       line_real = real_sum[26:12];
  wire [14:0]       line_imag = imag_sum[26:12];
  reg  [13:0]       real_magnitude;
  reg  [13:0]       imag_magnitude;

  always @(posedge core_clk) if (sums_done | core_rst | scan_en) begin
    power <= power_sum;
    real_magnitude <= line_real[14] ? 14'd0 - line_real[13:0] : line_real[13:0];
    imag_magnitude <= line_imag[14] ? 14'd0 - line_imag[13:0] : line_imag[13:0];
  end

  // Step through the products of fw
  reg        running;
  reg [3:0]  step;

  always @(posedge core_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      step <= 4'd0;
    end else if (sums_done) begin
      running <= 1'b1;
      step <= 4'd0;
    end else if (running) begin
      running <= (step != 4'd15);
      step <= step + 4'd1;
    end
  end

  // Register the controls of each step. A digit's partial product is formed
  // one cycle after its control and added one cycle later, so that no adder
  // has more than two inputs. Steps 4 and 5 leave a gap for thr_w * es to
  // settle before it becomes the operand of the second product.
  wire [15:0] es = power[27:12];
  wire [15:0] real_digits = {real_magnitude, 2'b00};
  wire [15:0] imag_digits = {imag_magnitude, 2'b00};
  wire [2:0]  es_index = step[2:0] - 3'd6;
  wire [1:0]  thr_digit = thr_w[7 - 2*step[1:0] -: 2];
  wire [1:0]  es_digit = es[15 - 2*es_index -: 2];

  reg        sum_update;
  reg        sum_restart;
  reg [1:0]  real_digit;
  reg [1:0]  imag_digit;
  reg        reference_update;
  reg        reference_restart;
  reg        reference_first;
  reg        reference_copy;
  reg [1:0]  reference_digit;
  reg        compare;

  always @(posedge core_clk) begin
    if (core_rst) begin
      sum_update <= 1'b0;
      reference_update <= 1'b0;
      reference_copy <= 1'b0;
      compare <= 1'b0;
    end else begin
      sum_update <= running & (step < 4'd7);
      reference_update <= running & ((step < 4'd4) | ((step > 4'd5) & (step < 4'd14)));
      reference_copy <= running & (step == 4'd5);
      compare <= running & (step == 4'd15);
    end
  end

  always @(posedge core_clk) if (running | core_rst | scan_en) begin
    sum_restart <= (step == 4'd0);
    real_digit <= real_digits[15 - 2*step[2:0] -: 2];
    imag_digit <= imag_digits[15 - 2*step[2:0] -: 2];
    reference_restart <= (step == 4'd0) | (step == 4'd6);
    reference_first <= (step < 4'd4);
    reference_digit <= (step < 4'd4) ? thr_digit : es_digit;
  end

  // Form the partial products of each digit. They are loaded only in the
  // cycle before an add, and hold stale values otherwise.
  reg [16:0] line_partial;
  reg        line_add;
  reg        line_clear;

  always @(posedge core_clk) if (sum_update | core_rst | scan_en) begin
    line_partial <= (real_digit[1] ? {2'd0, real_magnitude, 1'b0} : 17'd0)
                  + (real_digit[0] ? {3'd0, real_magnitude} : 17'd0)
                  + (imag_digit[1] ? {2'd0, imag_magnitude, 1'b0} : 17'd0)
                  + (imag_digit[0] ? {3'd0, imag_magnitude} : 17'd0);
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      line_add <= 1'b0;
      line_clear <= 1'b0;
    end else begin
      line_add <= sum_update;
      line_clear <= sum_update & sum_restart;
    end
  end

  // Form lr*lr + li*li two bits of each magnitude at a time
  reg [28:0] line_power;

  always @(posedge core_clk) if (line_add | core_rst | scan_en) begin
    line_power <= (line_clear ? 29'd0 : line_power << 2) + {12'd0, line_partial};
  end

  // Form thr_w*es, then multiply by es again
  reg  [23:0] scaled_es;
  reg  [39:0] reference;
  reg  [25:0] reference_partial;
  reg         reference_add;
  reg         reference_clear;
  wire [23:0] reference_operand = reference_first ? {8'd0, es} : scaled_es;

  always @(posedge core_clk) if (reference_update | core_rst | scan_en) begin
    reference_partial <= (reference_digit[1] ? {1'b0, reference_operand, 1'b0} : 26'd0)
                       + (reference_digit[0] ? {2'd0, reference_operand} : 26'd0);
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      reference_add <= 1'b0;
      reference_clear <= 1'b0;
    end else begin
      reference_add <= reference_update;
      reference_clear <= reference_update & reference_restart;
    end
  end

  always @(posedge core_clk) if (reference_add | core_rst | scan_en) begin
    reference <= (reference_clear ? 40'd0 : reference << 2) + {14'd0, reference_partial};
  end

  always @(posedge core_clk) if (reference_copy | core_rst | scan_en) begin
    scaled_es <= reference[23:0];
  end

  // Compare the line with thr_w * es^2
  always @(posedge core_clk) begin
    if (compare)
      fw <= {line_power, 12'd0} > {1'b0, reference};
  end

  // Copy the reference path for mutant 97. Every other register is shared
  // with the design. The copy reads its design twin in the first cycle, so
  // both start from the same free state without an assumption.
  reg         first_cycle = 1'b1;
  reg         mutant_reference_update_reg;
  reg         mutant_reference_add_reg;
  reg         mutant_reference_clear_reg;
  reg  [25:0] mutant_reference_partial_reg;
  reg  [39:0] mutant_reference_reg;
  reg  [23:0] mutant_scaled_es_reg;
  reg         mutant_fw_reg;

  wire        mutant_reference_update = first_cycle ? reference_update : mutant_reference_update_reg;
  wire        mutant_reference_add = first_cycle ? reference_add : mutant_reference_add_reg;
  wire        mutant_reference_clear = first_cycle ? reference_clear : mutant_reference_clear_reg;
  wire [25:0] mutant_reference_partial = first_cycle ? reference_partial : mutant_reference_partial_reg;
  wire [39:0] mutant_reference = first_cycle ? reference : mutant_reference_reg;
  wire [23:0] mutant_scaled_es = first_cycle ? scaled_es : mutant_scaled_es_reg;
  wire        mutant_fw = first_cycle ? fw : mutant_fw_reg;
  wire [23:0] mutant_operand = reference_first ? {8'd0, es} : mutant_scaled_es;

  always @(posedge core_clk)
    first_cycle <= 1'b0;

  // Enable the update in steps 14 and 15 as well. The negative variant
  // drops step 13 instead, which changes fw, so the proof must fail on it.
`ifdef NEGATIVE
  wire mutant_window = (step > 4'd5) & (step < 4'd13);
`else
  wire mutant_window = (step > 4'd5);
`endif

  always @(posedge core_clk) begin
    if (core_rst)
      mutant_reference_update_reg <= 1'b0;
    else
      mutant_reference_update_reg <= running & ((step < 4'd4) | mutant_window);
  end

  // Form, add and copy as in the design, on the enables of its clock gates
  always @(posedge core_clk)
    mutant_reference_partial_reg <= (mutant_reference_update | core_rst | scan_en)
                                  ? (reference_digit[1] ? {1'b0, mutant_operand, 1'b0} : 26'd0)
                                    + (reference_digit[0] ? {2'd0, mutant_operand} : 26'd0)
                                  : mutant_reference_partial;

  always @(posedge core_clk) begin
    if (core_rst) begin
      mutant_reference_add_reg <= 1'b0;
      mutant_reference_clear_reg <= 1'b0;
    end else begin
      mutant_reference_add_reg <= mutant_reference_update;
      mutant_reference_clear_reg <= mutant_reference_update & reference_restart;
    end
  end

  always @(posedge core_clk)
    mutant_reference_reg <= (mutant_reference_add | core_rst | scan_en)
                          ? (mutant_reference_clear ? 40'd0 : mutant_reference << 2) + {14'd0, mutant_reference_partial}
                          : mutant_reference;

  always @(posedge core_clk)
    mutant_scaled_es_reg <= (reference_copy | core_rst | scan_en) ? mutant_reference[23:0] : mutant_scaled_es;

  always @(posedge core_clk)
    mutant_fw_reg <= compare ? ({line_power, 12'd0} > {1'b0, mutant_reference}) : mutant_fw;

  // Hold scan_en low as in functional mode. Its pulses open every gate at
  // once and can carry a spoiled reference through scaled_es into the next
  // compare.
  always @(*)
    assume (~scan_en);

  // Mark the reference stale from an extra write to the next clearing write.
  // The load that a reset forces on both copies counts as extra when their
  // partial products differ.
  reg stale = 1'b0;

  always @(posedge core_clk) begin
    if (reference_add & reference_clear)
      stale <= 1'b0;
    else if (mutant_reference_add & ~reference_add)
      stale <= 1'b1;
    else if ((core_rst | scan_en) & (mutant_reference_partial != reference_partial))
      stale <= 1'b1;
  end

  // Mark scaled_es stale when a reset loads it from a stale reference
  reg scaled_stale = 1'b0;

  always @(posedge core_clk) begin
    if (reference_copy | core_rst | scan_en)
      scaled_stale <= (mutant_reference[23:0] != reference[23:0]);
  end

  // Check the control: the mutant adds writes but no clearing ones, nothing
  // reads the reference while it is stale, and no added partial product is
  // formed from a stale scaled_es
  always @(*) begin
    assert (~reference_add | mutant_reference_add);
    assert (mutant_reference_clear == reference_clear);
    assert (~stale | ~(compare | reference_copy | (reference_add & ~reference_clear)));
    assert (~scaled_stale | ~(reference_update & ~reference_first));
  end

`ifdef DATA
  // Check the data wherever it is not stale, the partial product in every
  // add cycle, and fw always
  always @(*) begin
    assert (stale | (mutant_reference == reference));
    assert (scaled_stale | (mutant_scaled_es == scaled_es));
    assert (~reference_add | (mutant_reference_partial == reference_partial));
    assert (mutant_fw == fw);
  end
`endif

  // Show that the two copies diverge, and in the negative variant that
  // fw differs as well
  always @(*)
    cover (mutant_reference != reference);

`ifdef NEGATIVE
  always @(*)
    cover (mutant_fw != fw);
`endif

endmodule
