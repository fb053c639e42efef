// Capture path

module ratid_capture #(parameter LANES = 2) (
  input                  cap_clk,
  input                  core_clk,
  input                  scan_en,
  input                  cap_rst,
  input                  core_rst_cap,
  input                  capture_rst_cap,
  input                  capture_rst_core,
  input                  core_rst,
  input  [127:0]         cap_data,
  input  [31:0]          cap_header,
  input                  cap_valid,
  output                 cap_ready,
  input  [1:0]           slots_free,
  input                  cand_done,
  input                  cand_done_set,
  output                 start,
  output                 start_set,
  output [31:0]          start_header,
  output                 rep_valid,
  output [11:0]          rep_index,
  output [16*LANES-1:0]  rep_s0,
  output [16*LANES-1:0]  rep_s1,
  output [16*LANES-1:0]  rep_s2,
  output                 rep_set
);

  wire         fifo_push;
  wire         fifo_room;
  wire         fifo_pop;
  wire         head_valid;
  wire [127:0] head;
  wire [31:0]  ingest_header;
  wire         start_soon;
  wire [1:0]   full;
  wire         write_set;
  wire         read_active;
  wire         read_issue;
  wire         read_set;
  wire [9:0]   read_word;
  wire         data_valid;
  wire         data_set;
  wire [63:0]  data0;
  wire [63:0]  data1;
  wire [63:0]  data2;

  ratid_ingest u_ingest (
    .cap_clk         (cap_clk),
    .scan_en         (scan_en),
    .cap_rst         (cap_rst),
    .core_rst_cap    (core_rst_cap),
    .capture_rst_cap (capture_rst_cap),
    .cap_header      (cap_header),
    .cap_valid       (cap_valid),
    .cap_ready       (cap_ready),
    .start_soon      (start_soon),
    .fifo_room       (fifo_room),
    .fifo_push       (fifo_push),
    .header          (ingest_header)
  );

  ratid_cross_fifo u_fifo (
    .cap_clk          (cap_clk),
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .capture_rst_cap  (capture_rst_cap),
    .capture_rst_core (capture_rst_core),
    .push             (fifo_push),
    .push_data        (cap_data),
    .room             (fifo_room),
    .pop              (fifo_pop),
    .head_valid       (head_valid),
    .head             (head)
  );

  ratid_capture_buffer u_buffer (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .capture_rst_core (capture_rst_core),
    .head_valid       (head_valid),
    .head             (head),
    .pop              (fifo_pop),
    .ingest_header    (ingest_header),
    .full             (full),
    .write_set        (write_set),
    .read_active      (read_active),
    .read_issue       (read_issue),
    .read_set         (read_set),
    .read_word        (read_word),
    .replay_header    (start_header),
    .data_valid       (data_valid),
    .data_set         (data_set),
    .data0            (data0),
    .data1            (data1),
    .data2            (data2)
  );

  ratid_replay #(.LANES(LANES)) u_replay (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .full          (full),
    .write_set     (write_set),
    .slots_free    (slots_free),
    .cand_done     (cand_done),
    .cand_done_set (cand_done_set),
    .start         (start),
    .start_soon    (start_soon),
    .read_active   (read_active),
    .read_set      (read_set),
    .read_issue    (read_issue),
    .read_word     (read_word),
    .data_valid    (data_valid),
    .data_set      (data_set),
    .data0         (data0),
    .data1         (data1),
    .data2         (data2),
    .rep_valid     (rep_valid),
    .rep_index     (rep_index),
    .rep_s0        (rep_s0),
    .rep_s1        (rep_s1),
    .rep_s2        (rep_s2),
    .rep_set       (rep_set)
  );

  // Name the candidate by its capture set
  assign start_set = read_set;

endmodule
