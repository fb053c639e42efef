// Result queue

module ratid_result_queue (
  input         core_clk,
  input         scan_en,
  input         core_rst,
  input         reserve,
  input         push,
  // The decision leaves the sequence bits at zero.
  // verilator lint_off UNUSEDSIGNAL
  input  [63:0] push_record,
  // verilator lint_on UNUSEDSIGNAL
  output [1:0]  slots_free,
  output        res_valid,
  output [63:0] res_data,
  input         res_ready
);

  reg        head_valid;
  reg [63:0] head_record;
  reg        tail_valid;
  reg [63:0] tail_record;
  reg [1:0]  reserved;
  reg [2:0]  sequence_count;
  wire       head_clk;
  wire       tail_clk;

  // Number the pushed record
  wire [63:0] record = {push_record[63:3], sequence_count};

  wire pop = head_valid & res_ready;
  wire head_free = ~head_valid | pop;

  // Head register drives the port
  always @(posedge core_clk) begin
    if (core_rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= tail_valid | push;
  end

  // Leave res_ready out of the enable, because its input delay would leave
  // little time for the gate's latch
  ratid_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (tail_valid | push),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (head_free & tail_valid)
      head_record <= tail_record;
    else if (head_free & push)
      head_record <= record;
  end

  // Tail register holds a second record
  always @(posedge core_clk) begin
    if (core_rst)
      tail_valid <= 1'b0;
    else if (head_free)
      tail_valid <= tail_valid & push;
    else if (push)
      tail_valid <= 1'b1;
  end

  ratid_clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (push),
    .test_enable (scan_en),
    .reset       (core_rst),
    .gated_clk   (tail_clk)
  );

  // Take every pushed record, so that res_ready reaches only the head register
  // A record that goes straight to the head leaves the tail invalid, and its copy here is never read.
  always @(posedge tail_clk) begin
    tail_record <= record;
  end

  // Reserve at start, release at push
  always @(posedge core_clk) begin
    if (core_rst)
      reserved <= 2'd0;
    else if (reserve & ~push)
      reserved <= reserved + 2'd1;
    else if (push & ~reserve)
      reserved <= reserved - 2'd1;
  end

  // Count pushed records
  always @(posedge core_clk) begin
    if (core_rst)
      sequence_count <= 3'd0;
    else if (push)
      sequence_count <= sequence_count + 3'd1;
  end

  assign slots_free = 2'd2 - {1'b0, head_valid} - {1'b0, tail_valid} - reserved;
  assign res_valid = head_valid;
  assign res_data = head_record;

endmodule
