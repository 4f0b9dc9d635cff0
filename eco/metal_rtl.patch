diff -ruN a/rtl/pwlc.sv b/rtl/pwlc.sv
--- a/rtl/pwlc.sv	2026-12-24 14:01:13.277086827 +0000
+++ b/rtl/pwlc.sv	2026-12-24 14:01:16.291297240 +0000
@@ -595,6 +595,7 @@
     .settled        (settled),
     .dp_active      (dp_active),
     .latency        (latency),
+    .raw_word       (y_raw[0]),
     .core_clk       (core_clk),
     .core_srst      (core_srst),
     .host_req       (host_req),
diff -ruN a/rtl/pwlc_ring.sv b/rtl/pwlc_ring.sv
--- a/rtl/pwlc_ring.sv	2026-12-24 14:01:13.277587486 +0000
+++ b/rtl/pwlc_ring.sv	2026-12-24 14:01:16.291519998 +0000
@@ -30,6 +30,7 @@
   input  logic         settled,
   input  logic         dp_active,
   input  logic [7:0]   latency,
+  input  logic         raw_word,
 
   input  logic         core_clk,
   input  logic         core_srst,
@@ -59,7 +60,8 @@
   localparam logic [7:0] REG_TBL_RDATA_LO = 8'h14;
   localparam logic [7:0] REG_TBL_RDATA_HI = 8'h15;
 
-  localparam logic [15:0] BLOCK_ID = 16'h7031;
+  // The low four bits count metal revisions on one set of base layers.
+  localparam logic [15:0] BLOCK_ID = 16'h7032;
 
   localparam logic [2:0] OP_WRITE = 3'd1;
   localparam logic [2:0] OP_FILL  = 3'd4;
@@ -140,6 +142,17 @@
              status_overflow, status_align_retry, status_aligned})
   );
 
+  // raw flag of the output word
+  // Phase 0's flag stands for the word, since all four phases switch together.
+  logic status_raw_active;
+
+  sync_2ff u_raw_active_sync (
+    .clk   (ring_clk),
+    .rst_n (ring_rst_n),
+    .d     (raw_word),
+    .q     (status_raw_active)
+  );
+
   // registers
   logic        ctrl_cal_en;
   logic        ctrl_tbl_en;
@@ -285,7 +298,7 @@
       REG_ID: read_value = BLOCK_ID;
       REG_CTRL: read_value = {4'b0, kp_shift, mu_shift, ctrl_raw, ctrl_dp_reset, ctrl_tbl_en,
                               ctrl_cal_en};
-      REG_STATUS: read_value = {4'b0, refused, status_dp_active, tbl_busy, status_settled,
+      REG_STATUS: read_value = {3'b0, status_raw_active, refused, status_dp_active, tbl_busy, status_settled,
                                 status_fail_lanes, status_underflow, status_overflow,
                                 status_align_retry, status_aligned};
       REG_LATENCY: read_value = {8'b0, latency};
