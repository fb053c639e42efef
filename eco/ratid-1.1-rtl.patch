diff -ruN a/rtl/ratid.v b/rtl/ratid.v
--- a/rtl/ratid.v	2026-12-23 18:06:03.073736275 +0000
+++ b/rtl/ratid.v	2026-12-23 18:06:03.087484546 +0000
@@ -57,10 +57,12 @@
   wire       p15_done;
   wire       p15_set;
   wire       p15_flag;
+  wire       p15_floor;
   wire [8:0] p15_bin;
   wire       p30_done;
   wire       p30_set;
   wire       p30_flag;
+  wire       p30_floor;
   wire [8:0] p30_bin;
   wire       nb_done;
   wire       nb_set;
@@ -77,13 +79,13 @@
   wire         cand_done_set;
   wire [31:0]  ctx_header0;
   wire [31:0]  ctx_header1;
-  wire [121:0] ctx_cfg0;
-  wire [121:0] ctx_cfg1;
+  wire [124:0] ctx_cfg0;
+  wire [124:0] ctx_cfg1;
 
   // Configuration
-  wire [121:0] ring_upd;
+  wire [124:0] ring_upd;
   wire         ring_toggle;
-  wire [121:0] cfg;
+  wire [124:0] cfg;
 
   ratid_clocking u_clocking (
     .core_clk         (core_clk),
@@ -152,10 +154,12 @@
     .p15_done  (p15_done),
     .p15_set   (p15_set),
     .p15_flag  (p15_flag),
+    .p15_floor (p15_floor),
     .p15_bin   (p15_bin),
     .p30_done  (p30_done),
     .p30_set   (p30_set),
     .p30_flag  (p30_flag),
+    .p30_floor (p30_floor),
     .p30_bin   (p30_bin)
   );
 
@@ -169,8 +173,8 @@
     .rep_index (rep_index),
     .rep_s0    (rep_s0),
     .rep_set   (rep_set),
-    .ctx_cfg0  (ctx_cfg0),
-    .ctx_cfg1  (ctx_cfg1),
+    .ctx_cfg0  (ctx_cfg0[121:0]),
+    .ctx_cfg1  (ctx_cfg1[121:0]),
     .nb_done   (nb_done),
     .nb_set    (nb_set),
     .nb_fw     (nb_fw),
@@ -186,10 +190,12 @@
     .p15_done      (p15_done),
     .p15_set       (p15_set),
     .p15_flag      (p15_flag),
+    .p15_floor     (p15_floor),
     .p15_bin       (p15_bin),
     .p30_done      (p30_done),
     .p30_set       (p30_set),
     .p30_flag      (p30_flag),
+    .p30_floor     (p30_floor),
     .p30_bin       (p30_bin),
     .nb_done       (nb_done),
     .nb_set        (nb_set),
@@ -200,8 +206,8 @@
     .nb_fbe        (nb_fbe),
     .ctx_header0   (ctx_header0),
     .ctx_header1   (ctx_header1),
-    .ctx_cfg0      (ctx_cfg0),
-    .ctx_cfg1      (ctx_cfg1),
+    .ctx_cfg0      (ctx_cfg0[121:0]),
+    .ctx_cfg1      (ctx_cfg1[121:0]),
     .rec_push      (rec_push),
     .rec_data      (rec_data),
     .cand_done     (cand_done),
diff -ruN a/rtl/ratid_config_copy.v b/rtl/ratid_config_copy.v
--- a/rtl/ratid_config_copy.v	2026-12-23 18:06:03.075873805 +0000
+++ b/rtl/ratid_config_copy.v	2026-12-23 18:06:03.090700649 +0000
@@ -5,15 +5,15 @@
   input          scan_en,
   input          core_rst,
   input          ring_rst_core,
-  input  [121:0] ring_upd,
+  input  [124:0] ring_upd,
   input          ring_toggle,
-  output [121:0] cfg
+  output [124:0] cfg
 );
 
   wire        toggle_sync;
   reg         toggle_seen;
   reg         reset_seen;
-  reg [121:0] cfg_reg;
+  reg [124:0] cfg_reg;
   wire        copy_clk;
 
   // Give the toggle three stages so that a ring reset reaches the core before the toggle clears.
diff -ruN a/rtl/ratid_context.v b/rtl/ratid_context.v
--- a/rtl/ratid_context.v	2026-12-23 18:06:03.076132029 +0000
+++ b/rtl/ratid_context.v	2026-12-23 18:06:03.090966488 +0000
@@ -7,17 +7,17 @@
   input          start,
   input          start_set,
   input  [31:0]  start_header,
-  input  [121:0] cfg,
+  input  [124:0] cfg,
   output [31:0]  ctx_header0,
   output [31:0]  ctx_header1,
-  output [121:0] ctx_cfg0,
-  output [121:0] ctx_cfg1
+  output [124:0] ctx_cfg0,
+  output [124:0] ctx_cfg1
 );
 
   reg [31:0]  header0;
   reg [31:0]  header1;
-  reg [121:0] cfg0;
-  reg [121:0] cfg1;
+  reg [124:0] cfg0;
+  reg [124:0] cfg1;
   wire        context0_clk;
   wire        context1_clk;
 
diff -ruN a/rtl/ratid_decision.v b/rtl/ratid_decision.v
--- a/rtl/ratid_decision.v	2026-12-23 18:06:03.076646304 +0000
+++ b/rtl/ratid_decision.v	2026-12-23 18:06:03.092622053 +0000
@@ -6,10 +6,12 @@
   input          p15_done,
   input          p15_set,
   input          p15_flag,
+  input          p15_floor,
   input  [8:0]   p15_bin,
   input          p30_done,
   input          p30_set,
   input          p30_flag,
+  input          p30_floor,
   input  [8:0]   p30_bin,
   input          nb_done,
   input          nb_set,
@@ -37,6 +39,8 @@
   reg [1:0]  have_nb;
   reg [1:0]  flag15;
   reg [1:0]  flag30;
+  reg [1:0]  floor15;
+  reg [1:0]  floor30;
   reg [8:0]  bin15_0;
   reg [8:0]  bin15_1;
   reg [8:0]  bin30_0;
@@ -52,6 +56,7 @@
   wire [1:0] pending = have15 | have30 | have_nb;
   wire [1:0] complete = have15 & have30 & have_nb;
   wire       decide = complete[older];
+  wire [1:0] floor_both = floor15 & floor30;
   wire [1:0] decided = {decide & older, decide & ~older};
 
   always @(posedge core_clk) begin
@@ -69,6 +74,7 @@
   always @(posedge core_clk) begin
     if (p15_done) begin
       flag15[p15_set] <= p15_flag;
+      floor15[p15_set] <= p15_floor;
       if (p15_set)
         bin15_1 <= p15_bin;
       else
@@ -79,6 +85,7 @@
   always @(posedge core_clk) begin
     if (p30_done) begin
       flag30[p30_set] <= p30_flag;
+      floor30[p30_set] <= p30_floor;
       if (p30_set)
         bin30_1 <= p30_bin;
       else
@@ -127,8 +134,8 @@
     if (decide) begin
       held_set <= older;
       weights <= older ? ctx_cfg1[111:56] : ctx_cfg0[111:56];
-      f15 <= flag15[older];
-      f30 <= flag30[older];
+      f15 <= flag15[older] & floor_both[older];
+      f30 <= flag30[older] & floor_both[older];
       outcome <= older ? nb_flags1 : nb_flags0;
     end
   end
@@ -221,7 +228,10 @@
                      : (push_code == 3'd4) ? push_bin30
                      : 9'd0;
 
-  assign rec_data = {header, push_code, offset, push_score, flag15[push_set], flag30[push_set], push_outcome, 3'b000};
+  wire        push_f15 = flag15[push_set] & floor_both[push_set];
+  wire        push_f30 = flag30[push_set] & floor_both[push_set];
+
+  assign rec_data = {header, push_code, offset, push_score, push_f15, push_f30, push_outcome, 3'b000};
   assign rec_push = push;
   assign cand_done = push;
   assign cand_done_set = push_set;
diff -ruN a/rtl/ratid_prefix.v b/rtl/ratid_prefix.v
--- a/rtl/ratid_prefix.v	2026-12-23 18:06:03.078163560 +0000
+++ b/rtl/ratid_prefix.v	2026-12-23 18:06:03.094108882 +0000
@@ -13,16 +13,18 @@
   input  [16*LANES-1:0]  rep_s2,
   input                  rep_set,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  [121:0]         ctx_cfg0,
-  input  [121:0]         ctx_cfg1,
+  input  [124:0]         ctx_cfg0,
+  input  [124:0]         ctx_cfg1,
   /* verilator lint_on UNUSEDSIGNAL */
   output                 p15_done,
   output                 p15_set,
   output                 p15_flag,
+  output                 p15_floor,
   output [8:0]           p15_bin,
   output                 p30_done,
   output                 p30_set,
   output                 p30_flag,
+  output                 p30_floor,
   output [8:0]           p30_bin
 );
 
@@ -164,12 +166,15 @@
     .start_set   (set_2),
     .threshold_x (ctx_cfg0[7:0]),
     .threshold_y (ctx_cfg1[7:0]),
+    .depth_x     (ctx_cfg0[124:122]),
+    .depth_y     (ctx_cfg1[124:122]),
     .read_enable (score15_read_enable),
     .read_row    (score15_read_row),
     .read_data   (read15_data),
     .done        (p15_done),
     .set         (p15_set),
     .flag        (p15_flag),
+    .floor       (p15_floor),
     .peak_bin    (p15_bin)
   );
 
@@ -185,12 +190,15 @@
     .start_set   (set_2),
     .threshold_x (ctx_cfg0[15:8]),
     .threshold_y (ctx_cfg1[15:8]),
+    .depth_x     (ctx_cfg0[124:122]),
+    .depth_y     (ctx_cfg1[124:122]),
     .read_enable (score30_read_enable),
     .read_row    (score30_read_row),
     .read_data   (read30_data),
     .done        (p30_done),
     .set         (p30_set),
     .flag        (p30_flag),
+    .floor       (p30_floor),
     .peak_bin    (p30_bin)
   );
 
diff -ruN a/rtl/ratid_prefix_scorer.v b/rtl/ratid_prefix_scorer.v
--- a/rtl/ratid_prefix_scorer.v	2026-12-23 18:06:03.078574862 +0000
+++ b/rtl/ratid_prefix_scorer.v	2026-12-23 18:06:03.095280220 +0000
@@ -13,6 +13,8 @@
   input                       start_set,
   input      [7:0]            threshold_x,
   input      [7:0]            threshold_y,
+  input      [2:0]            depth_x,
+  input      [2:0]            depth_y,
 
   output     [2*FILES-1:0]    read_enable,
   output     [7*FILES-1:0]    read_row,
@@ -21,6 +23,7 @@
   output reg                  done,
   output reg                  set,
   output reg                  flag,
+  output reg                  floor,
   output reg [8:0]            peak_bin
 );
 
@@ -327,12 +330,14 @@
 
   wire [31:0] energy_square = {energy_packed[30:1], 1'b0, energy_packed[0]};
 
-  // Hold the threshold of the set from the start, off the multiplier path
+  // Hold the threshold and floor depth of the set from the start, off the multiplier path
   reg [7:0] threshold;
+  reg [2:0] depth;
 
   always @(posedge gated_clk) begin
     if (start) begin
       threshold <= start_set ? threshold_y : threshold_x;
+      depth     <= start_set ? depth_y : depth_x;
     end
   end
 
@@ -345,11 +350,13 @@
   reg [23:0] scaled_high;
   reg [13:0] scaled_low;
   reg [31:0] power_delayed;
+  reg [38:0] power_shifted;
 
   always @(posedge gated_clk) begin
     scaled_high   <= threshold * energy_square[31:16];
     scaled_low    <= scaled_low_next;
     power_delayed <= power;
+    power_shifted <= {7'd0, power} << depth;
   end
 
   // Subtract the scaled energy, which is (high << 6) + (low >> 10) exactly
@@ -359,6 +366,13 @@
     score <= {1'b0, power_delayed} - {3'd0, scaled_high, 6'd0} - {19'd0, scaled_low};
   end
 
+  // Compare the shifted power with the same scaled energy, beside the score
+  reg below;
+
+  always @(posedge gated_clk) begin
+    below <= power_shifted < ({9'd0, scaled_high, 6'd0} + {25'd0, scaled_low});
+  end
+
   // Pipe the window strobe
   reg narrow_valid;
   reg byte_valid;
@@ -400,9 +414,11 @@
   always @(posedge gated_clk) begin
     if (core_rst) begin
       flag     <= 1'b0;
+      floor    <= 1'b0;
       peak_bin <= 0;
     end else if (score_valid) begin
       flag <= positive | (flag & ~first_window);
+      floor <= below | (floor & ~first_window);
       if (better) begin
         peak_bin <= window_count;
       end
diff -ruN a/rtl/ratid_ring.v b/rtl/ratid_ring.v
--- a/rtl/ratid_ring.v	2026-12-23 18:06:03.079318938 +0000
+++ b/rtl/ratid_ring.v	2026-12-23 18:06:03.096485210 +0000
@@ -8,12 +8,13 @@
   input          ring_shift,
   input          ring_update,
   output         ring_dout,
-  output [121:0] ring_upd,
+  output [124:0] ring_upd,
   output         ring_toggle
 );
 
-  // Default configuration, min_score down to thr15
-  localparam [121:0] DEFAULTS = {
+  // Default configuration, floor_depth down to thr15
+  localparam [124:0] DEFAULTS = {
+    3'd3,
     10'd50,
     8'd110,
     8'd10,
@@ -32,7 +33,7 @@
   };
 
   reg [255:0] ring_sr;
-  reg [121:0] update_reg;
+  reg [124:0] update_reg;
   reg         toggle;
   wire        update_clk;
 
@@ -57,7 +58,7 @@
     if (ring_rst)
       update_reg <= DEFAULTS;
     else
-      update_reg <= ring_sr[121:0];
+      update_reg <= ring_sr[124:0];
   end
 
   // Update toggle
