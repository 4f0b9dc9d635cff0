diff -ruN a/rtl/pwlc.sv b/rtl/pwlc.sv
--- a/rtl/pwlc.sv
+++ b/rtl/pwlc.sv
@@ -85,6 +85,7 @@
   // interpolators
   logic [55:0] y;
   logic [3:0]  y_valid;
+  logic [3:0]  y_raw;
 
   // updater to banks
   logic [3:0]  upd_req;
@@ -100,6 +101,7 @@
   // ring control and table handshake
   logic        cal_en;
   logic        tbl_en;
+  logic        raw;
   logic [3:0]  mu_shift;
   logic [3:0]  kp_shift;
   logic [31:0] freq;
@@ -223,8 +225,10 @@
     .fs       (fs[F*0 +: F]),
     .x        (x[0 +: 12]),
     .valid    (index_valid[0]),
+    .raw      (raw),
     .y        (y[0 +: 14]),
-    .y_valid  (y_valid[0])
+    .y_valid  (y_valid[0]),
+    .y_raw    (y_raw[0])
   );
 
   // phase 1
@@ -317,8 +321,10 @@
     .fs       (fs[F*1 +: F]),
     .x        (x[12 +: 12]),
     .valid    (index_valid[1]),
+    .raw      (raw),
     .y        (y[14 +: 14]),
-    .y_valid  (y_valid[1])
+    .y_valid  (y_valid[1]),
+    .y_raw    (y_raw[1])
   );
 
   // phase 2
@@ -411,8 +417,10 @@
     .fs       (fs[F*2 +: F]),
     .x        (x[24 +: 12]),
     .valid    (index_valid[2]),
+    .raw      (raw),
     .y        (y[28 +: 14]),
-    .y_valid  (y_valid[2])
+    .y_valid  (y_valid[2]),
+    .y_raw    (y_raw[2])
   );
 
   // phase 3
@@ -505,8 +513,10 @@
     .fs       (fs[F*3 +: F]),
     .x        (x[36 +: 12]),
     .valid    (index_valid[3]),
+    .raw      (raw),
     .y        (y[42 +: 14]),
-    .y_valid  (y_valid[3])
+    .y_valid  (y_valid[3]),
+    .y_raw    (y_raw[3])
   );
 
   pwlc_align u_align (
@@ -546,6 +556,7 @@
     .index_valid    (index_valid[0]),
     .y              (y),
     .y_valid        (y_valid[0]),
+    .y_raw          (y_raw[0]),
     .hold           (dp_hold),
     .upd_req        (upd_req),
     .upd_even_en    (upd_even_en),
@@ -569,6 +580,7 @@
     .ring_out_valid (ring_out_valid),
     .cal_en         (cal_en),
     .tbl_en         (tbl_en),
+    .raw            (raw),
     .mu_shift       (mu_shift),
     .kp_shift       (kp_shift),
     .freq           (freq),
diff -ruN a/rtl/pwlc_interp.sv b/rtl/pwlc_interp.sv
--- a/rtl/pwlc_interp.sv
+++ b/rtl/pwlc_interp.sv
@@ -3,7 +3,9 @@
 // amplitude fraction interpolates between the rows (edges 8 and 9), and the
 // result is applied as offset and gain to the sample (edges 10 to 12). The
 // amplitude and gain multiplies are split into two partial products each,
-// which are summed one edge later.
+// which are summed one edge later. In raw operation the offset and gain are
+// forced to zero where they are applied, so the word leaves as 4x, and a flag
+// follows it to the output.
 module pwlc_interp #(
   parameter int FRAC_W = 7
 ) (
@@ -21,8 +23,10 @@
   input  logic [FRAC_W-1:0] fs,
   input  logic [11:0]       x,
   input  logic              valid,
+  input  logic              raw,
   output logic [13:0]       y,
-  output logic              y_valid
+  output logic              y_valid,
+  output logic              y_raw
 );
 
   localparam int F = FRAC_W;
@@ -153,21 +157,36 @@
     value_g_9 <= amp_g_sum[AMP_W-1:F];
   end
 
+  // raw flag of the word at edge 9, loaded with the interpolated values
+  logic raw_9;
+
+  always_ff @(posedge core_clk) begin
+    if (dp_srst) begin
+      raw_9 <= 1'b0;
+    end else begin
+      raw_9 <= raw;
+    end
+  end
+
   // gain partial products and offset term, edge 10
   // The offset term is kept in units of 2^10 with the rounding half added.
   logic signed [6:0]    sample_lo;
   logic signed [5:0]    sample_hi;
+  logic signed [7+F:0]  applied_o;
+  logic signed [7+F:0]  applied_g;
   logic signed [14+F:0] offset_10;
   logic signed [13+F:0] gain_lo_10;
   logic signed [13+F:0] gain_hi_10;
 
   assign sample_lo = $signed({1'b0, x_9[5:0]});
   assign sample_hi = $signed(x_9[11:6]);
+  assign applied_o = raw_9 ? '0 : value_o_9;
+  assign applied_g = raw_9 ? '0 : value_g_9;
 
   always_ff @(posedge core_clk) begin
-    offset_10 <= $signed({x_9, (F+2)'(0)}) + (15+F)'(value_o_9) + $signed((15+F)'(1) << (F-1));
-    gain_lo_10 <= value_g_9 * sample_lo;
-    gain_hi_10 <= value_g_9 * sample_hi;
+    offset_10 <= $signed({x_9, (F+2)'(0)}) + (15+F)'(applied_o) + $signed((15+F)'(1) << (F-1));
+    gain_lo_10 <= applied_g * sample_lo;
+    gain_hi_10 <= applied_g * sample_hi;
   end
 
   // sum and round, edge 11
@@ -186,6 +205,20 @@
 
   // saturate, edge 12
   logic [8:0] valid_pipe;
+  logic       raw_10;
+  logic       raw_11;
+
+  always_ff @(posedge core_clk) begin
+    if (dp_srst) begin
+      raw_10 <= 1'b0;
+      raw_11 <= 1'b0;
+      y_raw <= 1'b0;
+    end else begin
+      raw_10 <= raw_9;
+      raw_11 <= raw_10;
+      y_raw <= raw_11;
+    end
+  end
 
   always_ff @(posedge core_clk) begin
     if (dp_srst) begin
diff -ruN a/rtl/pwlc_ring.sv b/rtl/pwlc_ring.sv
--- a/rtl/pwlc_ring.sv
+++ b/rtl/pwlc_ring.sv
@@ -14,6 +14,7 @@
 
   output logic         cal_en,
   output logic         tbl_en,
+  output logic         raw,
   output logic [3:0]   mu_shift,
   output logic [3:0]   kp_shift,
   output logic [31:0]  freq,
@@ -143,6 +144,7 @@
   logic        ctrl_cal_en;
   logic        ctrl_tbl_en;
   logic        ctrl_dp_reset;
+  logic        ctrl_raw;
   logic [1:0]  tbl_phase;
   logic [4:0]  tbl_row;
   logic [3:0]  tbl_col;
@@ -184,6 +186,7 @@
       ctrl_cal_en <= 1'b0;
       ctrl_tbl_en <= 1'b0;
       ctrl_dp_reset <= 1'b0;
+      ctrl_raw <= 1'b0;
       mu_shift <= '0;
       kp_shift <= '0;
       freq <= '0;
@@ -198,6 +201,7 @@
             ctrl_cal_en <= write_data[0];
             ctrl_tbl_en <= write_data[1];
             ctrl_dp_reset <= write_data[2];
+            ctrl_raw <= write_data[3];
             mu_shift <= write_data[7:4];
             kp_shift <= write_data[11:8];
           end
@@ -279,7 +283,7 @@
     known = 1'b1;
     case (reg_addr)
       REG_ID: read_value = BLOCK_ID;
-      REG_CTRL: read_value = {4'b0, kp_shift, mu_shift, 1'b0, ctrl_dp_reset, ctrl_tbl_en,
+      REG_CTRL: read_value = {4'b0, kp_shift, mu_shift, ctrl_raw, ctrl_dp_reset, ctrl_tbl_en,
                               ctrl_cal_en};
       REG_STATUS: read_value = {4'b0, refused, status_dp_active, tbl_busy, status_settled,
                                 status_fail_lanes, status_underflow, status_overflow,
@@ -365,6 +369,15 @@
     .q     ({tbl_en, cal_en})
   );
 
+  // The core clears its copies of raw on its own reset, so this
+  // synchronizer, like the others into the core, has none.
+  sync_2ff u_raw_sync (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (ctrl_raw),
+    .q     (raw)
+  );
+
   assign host_op = request_op;
   assign host_row = request_row;
   assign host_col = request_col;
diff -ruN a/rtl/pwlc_updater.sv b/rtl/pwlc_updater.sv
--- a/rtl/pwlc_updater.sv
+++ b/rtl/pwlc_updater.sv
@@ -5,7 +5,8 @@
 // phase's bank as one request. Everything runs on a four-cycle schedule: the
 // two 16x17 multipliers serve the tone and both loops and, in their spare
 // slots, three of the corner products et*w. The fourth follows from the
-// weights summing to 2^2F.
+// weights summing to 2^2F. A raw output word counts as a word with cal_en
+// clear, so nothing is learned from it.
 module pwlc_updater #(
   parameter int FRAC_W = 7
 ) (
@@ -32,6 +33,7 @@
   input  logic                index_valid,
   input  logic [55:0]         y,
   input  logic                y_valid,
+  input  logic                y_raw,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic                hold,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -103,6 +105,11 @@
   assign slot = cycle[1:0];
   assign group = cycle[3:2];
 
+  // calibration runs on corrected words only
+  logic cal_active;
+
+  assign cal_active = cal_en & ~y_raw;
+
   always_ff @(posedge core_clk) begin
     if (dp_srst) begin
       cycle <= '0;
@@ -139,10 +146,10 @@
   logic [9:0]  update;
   logic [15:0] remaining;
 
-  assign take = y_valid && cal_en && slot == 2'd2;
+  assign take = y_valid && cal_active && slot == 2'd2;
 
   always_ff @(posedge core_clk) begin
-    if (dp_srst || !cal_en) begin
+    if (dp_srst || !cal_active) begin
       taken <= '0;
       update <= '0;
       remaining <= settle;
@@ -159,7 +166,7 @@
     if (dp_srst) begin
       settled <= 1'b0;
     end else begin
-      settled <= cal_en && remaining == '0;
+      settled <= cal_active && remaining == '0;
     end
   end
 
@@ -190,7 +197,7 @@
                    + phi + phi_step;
 
   always_ff @(posedge core_clk) begin
-    if (dp_srst || !cal_en) begin
+    if (dp_srst || !cal_active) begin
       phi <= '0;
     end else begin
       phi <= phi + phi_step;
@@ -297,7 +304,7 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (dp_srst || !cal_en) begin
+    if (dp_srst || !cal_active) begin
       chat <= '0;
     end else if (taken[2]) begin
       chat <= sat16(24'(chat) + 24'($signed(loop_q[31:12])));
@@ -308,7 +315,7 @@
   logic [31:0] random_state;
 
   always_ff @(posedge core_clk) begin
-    if (dp_srst || !cal_en) begin
+    if (dp_srst || !cal_active) begin
       random_state <= SEED;
     end else if (taken[4]) begin
       random_state <= xorshift(random_state);
@@ -435,7 +442,7 @@
 
   // request
   always_ff @(posedge core_clk) begin
-    if (dp_srst || !cal_en) begin
+    if (dp_srst || !cal_active) begin
       upd_req <= '0;
     end else begin
       upd_req <= update[9] ? 4'b0001 << (group - 2'd1) : 4'b0000;
