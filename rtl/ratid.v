// RAT identification engine

module ratid #(
  parameter LANES = 4
) (
  input          core_clk,
  input          cap_clk,
  input          ring_clk,
  input          scan_clk,
  input          core_rst_n,
  input          cap_rst_n,
  input          ring_rst_n,
  input  [127:0] cap_data,
  input  [31:0]  cap_header,
  input          cap_valid,
  output         cap_ready,
  output [63:0]  res_data,
  output         res_valid,
  input          res_ready,
  input          ring_din,
  input          ring_shift,
  input          ring_update,
  output         ring_dout,
  input          scan_mode,
  input          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0]  scan_out
);

  // Clocks and resets
  wire core_clk_m;
  wire cap_clk_m;
  wire ring_clk_m;
  wire core_rst;
  wire cap_rst;
  wire core_rst_cap;
  wire capture_rst_cap;
  wire capture_rst_core;
  wire ring_rst;
  wire ring_rst_core;

  // Replay stream and candidate start
  wire [1:0]           slots_free;
  wire                 start;
  wire                 start_set;
  wire [31:0]          start_header;
  wire                 rep_valid;
  wire [11:0]          rep_index;
  wire [16*LANES-1:0]  rep_s0;
  wire [16*LANES-1:0]  rep_s1;
  wire [16*LANES-1:0]  rep_s2;
  wire                 rep_set;

  // Test outcomes
  wire       p15_done;
  wire       p15_set;
  wire       p15_flag;
  wire       p15_floor;
  wire [8:0] p15_bin;
  wire       p30_done;
  wire       p30_set;
  wire       p30_flag;
  wire       p30_floor;
  wire [8:0] p30_bin;
  wire       nb_done;
  wire       nb_set;
  wire       nb_fw;
  wire       nb_fnb;
  wire       nb_fcm;
  wire       nb_ffc;
  wire       nb_fbe;

  // Records and contexts
  wire         rec_push;
  wire [63:0]  rec_data;
  wire         cand_done;
  wire         cand_done_set;
  wire [31:0]  ctx_header0;
  wire [31:0]  ctx_header1;
  wire [124:0] ctx_cfg0;
  wire [124:0] ctx_cfg1;

  // Configuration
  wire [124:0] ring_upd;
  wire         ring_toggle;
  wire [124:0] cfg;

  ratid_clocking u_clocking (
    .core_clk         (core_clk),
    .cap_clk          (cap_clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .cap_rst_n        (cap_rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_clk_m       (core_clk_m),
    .cap_clk_m        (cap_clk_m),
    .ring_clk_m       (ring_clk_m),
    .core_rst         (core_rst),
    .cap_rst          (cap_rst),
    .core_rst_cap     (core_rst_cap),
    .capture_rst_cap  (capture_rst_cap),
    .capture_rst_core (capture_rst_core),
    .ring_rst         (ring_rst),
    .ring_rst_core    (ring_rst_core)
  );

  ratid_capture #(
    .LANES (LANES)
  ) u_capture (
    .cap_clk          (cap_clk_m),
    .core_clk         (core_clk_m),
    .scan_en          (scan_en),
    .cap_rst          (cap_rst),
    .core_rst_cap     (core_rst_cap),
    .capture_rst_cap  (capture_rst_cap),
    .capture_rst_core (capture_rst_core),
    .core_rst         (core_rst),
    .cap_data         (cap_data),
    .cap_header       (cap_header),
    .cap_valid        (cap_valid),
    .cap_ready        (cap_ready),
    .slots_free       (slots_free),
    .cand_done        (cand_done),
    .cand_done_set    (cand_done_set),
    .start            (start),
    .start_set        (start_set),
    .start_header     (start_header),
    .rep_valid        (rep_valid),
    .rep_index        (rep_index),
    .rep_s0           (rep_s0),
    .rep_s1           (rep_s1),
    .rep_s2           (rep_s2),
    .rep_set          (rep_set)
  );

  ratid_prefix #(
    .LANES (LANES)
  ) u_prefix (
    .core_clk  (core_clk_m),
    .scan_en   (scan_en),
    .core_rst  (core_rst),
    .rep_valid (rep_valid),
    .rep_index (rep_index),
    .rep_s0    (rep_s0),
    .rep_s1    (rep_s1),
    .rep_s2    (rep_s2),
    .rep_set   (rep_set),
    .ctx_cfg0  (ctx_cfg0),
    .ctx_cfg1  (ctx_cfg1),
    .p15_done  (p15_done),
    .p15_set   (p15_set),
    .p15_flag  (p15_flag),
    .p15_floor (p15_floor),
    .p15_bin   (p15_bin),
    .p30_done  (p30_done),
    .p30_set   (p30_set),
    .p30_flag  (p30_flag),
    .p30_floor (p30_floor),
    .p30_bin   (p30_bin)
  );

  ratid_narrowband #(
    .LANES (LANES)
  ) u_narrowband (
    .core_clk  (core_clk_m),
    .scan_en   (scan_en),
    .core_rst  (core_rst),
    .rep_valid (rep_valid),
    .rep_index (rep_index),
    .rep_s0    (rep_s0),
    .rep_set   (rep_set),
    .ctx_cfg0  (ctx_cfg0[121:0]),
    .ctx_cfg1  (ctx_cfg1[121:0]),
    .nb_done   (nb_done),
    .nb_set    (nb_set),
    .nb_fw     (nb_fw),
    .nb_fnb    (nb_fnb),
    .nb_fcm    (nb_fcm),
    .nb_ffc    (nb_ffc),
    .nb_fbe    (nb_fbe)
  );

  ratid_decision u_decision (
    .core_clk      (core_clk_m),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .p15_done      (p15_done),
    .p15_set       (p15_set),
    .p15_flag      (p15_flag),
    .p15_floor     (p15_floor),
    .p15_bin       (p15_bin),
    .p30_done      (p30_done),
    .p30_set       (p30_set),
    .p30_flag      (p30_flag),
    .p30_floor     (p30_floor),
    .p30_bin       (p30_bin),
    .nb_done       (nb_done),
    .nb_set        (nb_set),
    .nb_fw         (nb_fw),
    .nb_fnb        (nb_fnb),
    .nb_fcm        (nb_fcm),
    .nb_ffc        (nb_ffc),
    .nb_fbe        (nb_fbe),
    .ctx_header0   (ctx_header0),
    .ctx_header1   (ctx_header1),
    .ctx_cfg0      (ctx_cfg0[121:0]),
    .ctx_cfg1      (ctx_cfg1[121:0]),
    .rec_push      (rec_push),
    .rec_data      (rec_data),
    .cand_done     (cand_done),
    .cand_done_set (cand_done_set)
  );

  ratid_result_queue u_result_queue (
    .core_clk    (core_clk_m),
    .scan_en     (scan_en),
    .core_rst    (core_rst),
    .reserve     (start),
    .push        (rec_push),
    .push_record (rec_data),
    .slots_free  (slots_free),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  ratid_context u_context (
    .core_clk     (core_clk_m),
    .scan_en      (scan_en),
    .core_rst     (core_rst),
    .start        (start),
    .start_set    (start_set),
    .start_header (start_header),
    .cfg          (cfg),
    .ctx_header0  (ctx_header0),
    .ctx_header1  (ctx_header1),
    .ctx_cfg0     (ctx_cfg0),
    .ctx_cfg1     (ctx_cfg1)
  );

  ratid_ring u_ring (
    .ring_clk    (ring_clk_m),
    .scan_en     (scan_en),
    .ring_rst    (ring_rst),
    .ring_din    (ring_din),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_dout   (ring_dout),
    .ring_upd    (ring_upd),
    .ring_toggle (ring_toggle)
  );

  ratid_config_copy u_config_copy (
    .core_clk      (core_clk_m),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .ring_rst_core (ring_rst_core),
    .ring_upd      (ring_upd),
    .ring_toggle   (ring_toggle),
    .cfg           (cfg)
  );

  // Tie off the scan outputs until the layout stitches the chains
  assign scan_out = 16'd0;

endmodule
