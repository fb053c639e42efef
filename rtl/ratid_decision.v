// Decision and record

module ratid_decision (
  input          core_clk,
  input          scan_en,
  input          core_rst,
  input          p15_done,
  input          p15_set,
  input          p15_flag,
  input          p15_floor,
  input  [8:0]   p15_bin,
  input          p30_done,
  input          p30_set,
  input          p30_flag,
  input          p30_floor,
  input  [8:0]   p30_bin,
  input          nb_done,
  input          nb_set,
  input          nb_fw,
  input          nb_fnb,
  input          nb_fcm,
  input          nb_ffc,
  input          nb_fbe,
  input  [31:0]  ctx_header0,
  input  [31:0]  ctx_header1,
  // The decision reads only the weights and min_score.
  // verilator lint_off UNUSEDSIGNAL
  input  [121:0] ctx_cfg0,
  input  [121:0] ctx_cfg1,
  // verilator lint_on UNUSEDSIGNAL
  output         rec_push,
  output [63:0]  rec_data,
  output         cand_done,
  output         cand_done_set
);

  // Collect the results of each set
  reg [1:0]  have15;
  reg [1:0]  have30;
  reg [1:0]  have_nb;
  reg [1:0]  flag15;
  reg [1:0]  flag30;
  reg [1:0]  floor15;
  reg [1:0]  floor30;
  reg [8:0]  bin15_0;
  reg [8:0]  bin15_1;
  reg [8:0]  bin30_0;
  reg [8:0]  bin30_1;
  reg [4:0]  nb_flags0;
  reg [4:0]  nb_flags1;
  reg        older;

  wire [1:0] arrive15 = {p15_done & p15_set, p15_done & ~p15_set};
  wire [1:0] arrive30 = {p30_done & p30_set, p30_done & ~p30_set};
  wire [1:0] arrive_nb = {nb_done & nb_set, nb_done & ~nb_set};
  wire [1:0] arrive = arrive15 | arrive30 | arrive_nb;
  wire [1:0] pending = have15 | have30 | have_nb;
  wire [1:0] complete = have15 & have30 & have_nb;
  wire       decide = complete[older];
  wire [1:0] floor_both = floor15 & floor30;
  wire [1:0] decided = {decide & older, decide & ~older};

  always @(posedge core_clk) begin
    if (core_rst) begin
      have15 <= 2'b00;
      have30 <= 2'b00;
      have_nb <= 2'b00;
    end else begin
      have15 <= (have15 & ~decided) | arrive15;
      have30 <= (have30 & ~decided) | arrive30;
      have_nb <= (have_nb & ~decided) | arrive_nb;
    end
  end

  always @(posedge core_clk) begin
    if (p15_done) begin
      flag15[p15_set] <= p15_flag;
      floor15[p15_set] <= p15_floor;
      if (p15_set)
        bin15_1 <= p15_bin;
      else
        bin15_0 <= p15_bin;
    end
  end

  always @(posedge core_clk) begin
    if (p30_done) begin
      flag30[p30_set] <= p30_flag;
      floor30[p30_set] <= p30_floor;
      if (p30_set)
        bin30_1 <= p30_bin;
      else
        bin30_0 <= p30_bin;
    end
  end

  wire nb_clk;

  ratid_clock_gate u_nb_gate (
    .clk         (core_clk),
    .enable      (nb_done),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (nb_clk)
  );

  always @(posedge nb_clk) begin
    if (nb_set)
      nb_flags1 <= {nb_fw, nb_fnb, nb_fcm, nb_ffc, nb_fbe};
    else
      nb_flags0 <= {nb_fw, nb_fnb, nb_fcm, nb_ffc, nb_fbe};
  end

  // Follow the candidate order. Sets take turns, and a set that receives
  // results while the other one has none pending is the older one.
  always @(posedge core_clk) begin
    if (core_rst)
      older <= 1'b0;
    else if (decide)
      older <= ~older;
    else if (~pending[older] & ~arrive[older] & (pending[~older] | arrive[~older]))
      older <= ~older;
  end

  // Hold the outcomes and weights of the older set for one cycle, because
  // the set select fans out to every weight bit
  reg          held_valid;
  reg          held_set;
  reg  [55:0]  weights;
  reg          f15;
  reg          f30;
  reg  [4:0]   outcome;
  wire         held_clk;

  always @(posedge core_clk) begin
    if (core_rst)
      held_valid <= 1'b0;
    else
      held_valid <= decide;
  end

  ratid_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (decide),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (held_clk)
  );

  // Keep the decide condition, which repeats the enable of the gate,
  // because the floor mutant patches match these lines
  always @(posedge held_clk) begin
    if (decide) begin
      held_set <= older;
      weights <= older ? ctx_cfg1[111:56] : ctx_cfg0[111:56];
      f15 <= flag15[older] & floor_both[older];
      f30 <= flag30[older] & floor_both[older];
      outcome <= older ? nb_flags1 : nb_flags0;
    end
  end

  wire [7:0]   w15 = weights[7:0];
  wire [7:0]   w30 = weights[15:8];
  wire [7:0]   w_wcdma = weights[23:16];
  wire [7:0]   w_gsm = weights[31:24];
  wire [7:0]   w_fcch = weights[39:32];
  wire [7:0]   w_burst = weights[47:40];
  wire [7:0]   w_nbiot = weights[55:48];

  wire         fw = outcome[4];
  wire         fnb = outcome[3];
  wire         fcm = outcome[2];
  wire         ffc = outcome[1];
  wire         fbe = outcome[0];

  // Score GSM and NB-IoT, which exclude each other and the rest
  wire [9:0]   gsm_score = {2'd0, w_gsm} + (ffc ? {2'd0, w_fcch} : 10'd0) + (fbe ? {2'd0, w_burst} : 10'd0);
  wire [9:0]   nbiot_score = {2'd0, w_nbiot} + (f15 ? {2'd0, w15} : 10'd0);

  // Rank WCDMA against 15 kHz, keeping the lower code on a tie
  wire         take15 = f15 & (~fw | (w15 > w_wcdma));
  wire [7:0]   wide_score_first = take15 ? w15 : w_wcdma;
  wire         wide_any_first = fw | f15;

  // Register the sums and the first rank
  // The two sums and the 30 kHz compare do not fit one cycle at 1,228.8 MHz.
  reg          rank_valid;
  reg          rank_set;
  reg  [9:0]   rank_gsm;
  reg  [9:0]   rank_nbiot;
  reg          rank_take15;
  reg  [7:0]   rank_first;
  reg          rank_any_first;
  reg          rank_f30;
  reg  [7:0]   rank_w30;
  reg          rank_fnb;
  reg          rank_fcm;
  wire         rank_clk;

  always @(posedge core_clk) begin
    if (core_rst)
      rank_valid <= 1'b0;
    else
      rank_valid <= held_valid;
  end

  ratid_clock_gate u_rank_gate (
    .clk         (core_clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (rank_clk)
  );

  always @(posedge rank_clk) begin
    rank_set <= held_set;
    rank_gsm <= gsm_score;
    rank_nbiot <= nbiot_score;
    rank_take15 <= take15;
    rank_first <= wide_score_first;
    rank_any_first <= wide_any_first;
    rank_f30 <= f30;
    rank_w30 <= w30;
    rank_fnb <= fnb;
    rank_fcm <= fcm;
  end

  // Rank 30 kHz against the first choice
  wire         take30 = rank_f30 & (~rank_any_first | (rank_w30 > rank_first));
  wire [2:0]   wide_code = take30 ? 3'd4 : (rank_take15 ? 3'd3 : 3'd2);
  wire [7:0]   wide_score = take30 ? rank_w30 : rank_first;

  reg          best_valid;
  reg          best_any;
  reg          best_set;
  reg  [2:0]   best_code;
  reg  [9:0]   best_score;
  wire         best_clk;

  always @(posedge core_clk) begin
    if (core_rst)
      best_valid <= 1'b0;
    else
      best_valid <= rank_valid;
  end

  ratid_clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (rank_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (best_clk)
  );

  always @(posedge best_clk) begin
    best_set <= rank_set;
    best_any <= rank_fnb | rank_any_first | rank_f30;
    best_code <= rank_fnb ? (rank_fcm ? 3'd1 : 3'd5) : wide_code;
    best_score <= rank_fnb ? (rank_fcm ? rank_gsm : rank_nbiot) : {2'd0, wide_score};
  end

  // Apply min_score
  wire [9:0]   min_score = best_set ? ctx_cfg1[121:112] : ctx_cfg0[121:112];
  wire         accept = best_any & (best_score >= min_score);

  reg          push;
  reg          push_set;
  reg  [2:0]   push_code;
  reg  [9:0]   push_score;
  wire         push_clk;

  always @(posedge core_clk) begin
    if (core_rst)
      push <= 1'b0;
    else
      push <= best_valid;
  end

  ratid_clock_gate u_push_gate (
    .clk         (core_clk),
    .enable      (best_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (push_clk)
  );

  always @(posedge push_clk) begin
    if (core_rst)
      push_set <= 1'b0;
    else
      push_set <= best_set;
  end

  always @(posedge push_clk) begin
    push_code <= accept ? best_code : 3'd0;
    push_score <= accept ? best_score : 10'd0;
  end

  // Build the record from the held results of the pushed set
  wire [31:0] header = push_set ? ctx_header1 : ctx_header0;
  wire [4:0]  push_outcome = push_set ? nb_flags1 : nb_flags0;
  wire [8:0]  push_bin15 = push_set ? bin15_1 : bin15_0;
  wire [8:0]  push_bin30 = push_set ? bin30_1 : bin30_0;
  wire [8:0]  offset = ((push_code == 3'd3) | (push_code == 3'd5)) ? push_bin15
                     : (push_code == 3'd4) ? push_bin30
                     : 9'd0;

  wire        push_f15 = flag15[push_set] & floor_both[push_set];
  wire        push_f30 = flag30[push_set] & floor_both[push_set];

  assign rec_data = {header, push_code, offset, push_score, push_f15, push_f30, push_outcome, 3'b000};
  assign rec_push = push;
  assign cand_done = push;
  assign cand_done_set = push_set;

endmodule
