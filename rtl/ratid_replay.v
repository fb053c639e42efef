// Replay control

module ratid_replay #(parameter LANES = 2) (
  input                     core_clk,
  input                     scan_en,
  input                     core_rst,
  input      [1:0]          full,
  input                     write_set,
  input      [1:0]          slots_free,
  input                     cand_done,
  input                     cand_done_set,
  output reg                start,
  output reg                start_soon,
  output reg                read_active,
  output reg                read_set,
  output                    read_issue,
  output     [9:0]          read_word,
  input                     data_valid,
  input                     data_set,
  input      [63:0]         data0,
  input      [63:0]         data1,
  input      [63:0]         data2,
  output reg                rep_valid,
  output     [11:0]         rep_index,
  output reg [16*LANES-1:0] rep_s0,
  output reg [16*LANES-1:0] rep_s1,
  output reg [16*LANES-1:0] rep_s2,
  output reg                rep_set
);

  localparam STEP_BITS = (LANES == 4) ? 2 : 1;
  localparam COUNT_BITS = 12 - STEP_BITS;
  localparam [COUNT_BITS-1:0] SOON_COUNT = (1 << COUNT_BITS) - 1 - 300;

  reg [COUNT_BITS-1:0] read_count;
  reg [COUNT_BITS-1:0] rep_count;
  reg [1:0]            bin_busy;

  // Start the next capture in order
  // The read set resets to 1, so that the first candidate after a reset
  // takes capture set 0 and bin set 0.
  wire next_set = ~read_set;
  wire read_last = read_active & (&read_count);
  wire launch = full[next_set] & (~read_active | read_last) & (slots_free != 2'd0) & ~bin_busy[next_set];

  always @(posedge core_clk) begin
    if (core_rst) begin
      start <= 1'b0;
      read_active <= 1'b0;
      read_set <= 1'b1;
    end else begin
      start <= launch;
      read_active <= launch | read_active & ~read_last;
      if (launch) begin
        read_set <= next_set;
      end
    end
  end

  // Count the reads
  wire read_clk;

  ratid_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (core_rst) begin
      read_count <= {COUNT_BITS{1'b0}};
    end else begin
      read_count <= read_count + 1'b1;
    end
  end

  // Hold each bin set until its decision
  always @(posedge core_clk) begin
    if (core_rst) begin
      bin_busy <= 2'b00;
    end else begin
      if (launch & ~next_set) begin
        bin_busy[0] <= 1'b1;
      end else if (cand_done & ~cand_done_set) begin
        bin_busy[0] <= 1'b0;
      end
      if (launch & next_set) begin
        bin_busy[1] <= 1'b1;
      end else if (cand_done & cand_done_set) begin
        bin_busy[1] <= 1'b0;
      end
    end
  end

  // Release the last beat of the capture in flight
  // Its capture is next in order only while the write set is the next set.
  wire replay_ending = ~read_active | (read_count >= SOON_COUNT);

  always @(posedge core_clk) begin
    if (core_rst) begin
      start_soon <= 1'b0;
    end else begin
      start_soon <= (write_set == next_set) & replay_ending & (slots_free != 2'd0) & ~bin_busy[next_set];
    end
  end

  // Read one word per stream every 4/LANES cycles
  assign read_issue = read_active & ((LANES == 4) | ~read_count[0]);
  assign read_word = read_count[COUNT_BITS-1 -: 10];

  // Follow the read through the banks
  always @(posedge core_clk) begin
    if (core_rst) begin
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= data_valid;
    end
  end

  // Count the replayed samples
  wire index_clk;

  ratid_clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      (rep_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (index_clk)
  );

  always @(posedge index_clk) begin
    if (core_rst) begin
      rep_count <= {COUNT_BITS{1'b0}};
    end else begin
      rep_count <= rep_count + 1'b1;
    end
  end

  assign rep_index = {rep_count, {STEP_BITS{1'b0}}};

  // Register the set and samples only with read data
  // Users read rep_set and the samples only in a rep_valid cycle or in a
  // pipeline stage that follows one, so they can hold between candidates.
  wire sample_clk;

  ratid_clock_gate u_sample_gate (
    .clk         (core_clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    rep_set <= data_set;
  end

  generate
    if (LANES == 4) begin : g_quad
      always @(posedge sample_clk) begin
        rep_s0 <= data0;
        rep_s1 <= data1;
        rep_s2 <= data2;
      end
    end else begin : g_pair
      reg [31:0] upper0;
      reg [31:0] upper1;
      reg [31:0] upper2;

      // Send the upper half of a word one cycle after its lower half
      // A word arrives only when the stream is idle or has just sent an
      // upper half, because every candidate starts at n = 0.
      wire second_half = rep_valid & ~rep_index[1];

      always @(posedge sample_clk) begin
        upper0 <= data0[63:32];
        upper1 <= data1[63:32];
        upper2 <= data2[63:32];
        rep_s0 <= second_half ? upper0 : data0[31:0];
        rep_s1 <= second_half ? upper1 : data1[31:0];
        rep_s2 <= second_half ? upper2 : data2[31:0];
      end
    end
  endgenerate

endmodule
