diff --git a/rtl/aberdovey.sv b/rtl/aberdovey.sv
index 39540fc..eca6c90 100644
--- a/rtl/aberdovey.sv
+++ b/rtl/aberdovey.sv
@@ -278,7 +278,7 @@ module aberdovey (
     cfd_channel u_cfd (
       .clk        (clk_core),
       .rst_n      (core_rst_n),
-      .test_mode  (test_mode),
+      .scan_en    (scan_shift),
       .run_start  (run_start),
       .run_busy   (run_busy),
       .run_wr_ack (run_wr_ack),
@@ -311,7 +311,7 @@ module aberdovey (
   merge_sorter u_sorter (
     .clk       (clk_core),
     .rst_n     (core_rst_n),
-    .test_mode (test_mode),
+    .scan_en   (scan_shift),
     .run_start (run_start),
     .in_valid  (hit_valid[4:1]),
     .in_ts     (hit_ts[4:1]),
@@ -502,7 +502,7 @@ module aberdovey (
   reg_file u_regs (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_shift),
     .bus_wr        (bus_wr),
     .bus_rd        (bus_rd),
     .bus_addr      (bus_addr),
diff --git a/rtl/cfd_channel.sv b/rtl/cfd_channel.sv
index 8a62b62..075a3aa 100644
--- a/rtl/cfd_channel.sv
+++ b/rtl/cfd_channel.sv
@@ -6,7 +6,7 @@
 module cfd_channel (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        run_start,
   input  logic        run_busy,
   input  logic        run_wr_ack,
@@ -32,7 +32,7 @@ module cfd_channel (
   clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (channel_on),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (channel_clk)
   );
 
@@ -141,7 +141,7 @@ module cfd_channel (
   clock_gate u_operand_gate (
     .clk       (clk),
     .enable    (channel_on & shaped_valid & crossing),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (operand_clk)
   );
 
@@ -161,7 +161,7 @@ module cfd_channel (
     .free_clk       (clk),
     .channel_on     (channel_on),
     .rst_n          (rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .in_valid       (detect_valid_q),
     .in_hit         (detect_hit_q),
     .in_numerator   ({1'b0, numerator_q}),
diff --git a/rtl/cfd_divider.sv b/rtl/cfd_divider.sv
index aacec6b..c6dc2fb 100644
--- a/rtl/cfd_divider.sv
+++ b/rtl/cfd_divider.sv
@@ -8,7 +8,7 @@ module cfd_divider (
   input  logic        free_clk,
   input  logic        channel_on,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        in_valid,
   input  logic        in_hit,
   input  logic [15:0] in_numerator,
@@ -69,7 +69,7 @@ module cfd_divider (
       clock_gate u_clock_gate (
         .clk       (free_clk),
         .enable    (channel_on & valid_in & hit_in),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .gclk      (data_clk)
       );
     end else begin : g_data_clock
diff --git a/rtl/clock_gate.sv b/rtl/clock_gate.sv
index a3e4768..23b7ce5 100644
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -1,19 +1,19 @@
 // =============================================================================
 // clock_gate.sv
-// Latch-based clock gate, opened by test_mode
+// Latch-based clock gate, opened by scan enable
 // =============================================================================
 
 module clock_gate (
   input  logic clk,
   input  logic enable,
-  input  logic test_mode,
+  input  logic scan_en,
   output logic gclk
 );
 
   sg13g2_slgcp_1 u_cell (
     .CLK  (clk),
     .GATE (enable),
-    .SCE  (test_mode),
+    .SCE  (scan_en),
     .GCLK (gclk)
   );
 
diff --git a/rtl/gate_events.sv b/rtl/gate_events.sv
index 8945d97..16de044 100644
--- a/rtl/gate_events.sv
+++ b/rtl/gate_events.sv
@@ -8,7 +8,7 @@ module gate_events #(
 ) (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        run_start,
 
     input  logic [31:0] gate_start,
@@ -303,7 +303,7 @@ module gate_events #(
     clock_gate u_queue_gate (
         .clk       (clk),
         .enable    (push | pop),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .gclk      (queue_clk)
     );
 
diff --git a/rtl/gate_unit.sv b/rtl/gate_unit.sv
index 80c79db..afe03be 100644
--- a/rtl/gate_unit.sv
+++ b/rtl/gate_unit.sv
@@ -120,7 +120,7 @@ module gate_unit (
     sort_fifo #(.DEPTH(4), .START_WM(KEY_START_WM)) u_muon_fifo (
         .clk       (clk),
         .rst_n     (rst_n),
-        .test_mode (test_mode),
+        .scan_en   (scan_shift),
         .run_start (run_start),
         .in_valid  (muon_in_valid),
         .in_ts     (muon_key),
@@ -148,7 +148,7 @@ module gate_unit (
     sort_node #(.WIDTH0(44), .WIDTH1(46), .START_WM(KEY_START_WM)) u_merge (
         .clk       (clk),
         .rst_n     (rst_n),
-        .test_mode (test_mode),
+        .scan_en   (scan_shift),
         .run_start (run_start),
         .in0_valid (key_valid),
         .in0_data  (key_ts),
@@ -188,7 +188,7 @@ module gate_unit (
     gate_events #(.START_WM(KEY_START_WM)) u_events (
         .clk            (clk),
         .rst_n          (rst_n),
-        .test_mode      (test_mode),
+        .scan_en        (scan_shift),
         .run_start      (run_start),
         .gate_start     (gate_start),
         .gate_end       (gate_end),
diff --git a/rtl/hist_tile.sv b/rtl/hist_tile.sv
index da47a47..0304a5a 100644
--- a/rtl/hist_tile.sv
+++ b/rtl/hist_tile.sv
@@ -114,7 +114,7 @@ module hist_tile #(
         .clk       (clk),
         .enable    (issue_hit || issue_lookup || access_hit || access_lookup
                     || load_hit || load_lookup || update_hit || clear_write),
-        .test_mode (test_mode),
+        .scan_en   (scan_shift),
         .gclk      (address_clk)
     );
 
@@ -222,7 +222,7 @@ module hist_tile #(
     clock_gate u_count_gate (
         .clk       (clk),
         .enable    (clear_write || update_hit || update_lookup),
-        .test_mode (test_mode),
+        .scan_en   (scan_shift),
         .gclk      (count_clk)
     );
 
diff --git a/rtl/merge_sorter.sv b/rtl/merge_sorter.sv
index 668970e..0715c8b 100644
--- a/rtl/merge_sorter.sv
+++ b/rtl/merge_sorter.sv
@@ -8,7 +8,7 @@ module merge_sorter #(
 ) (
     input  logic             clk,
     input  logic             rst_n,
-    input  logic             test_mode,
+    input  logic             scan_en,
     input  logic             run_start,
 
     input  logic [3:0]       in_valid,
@@ -39,7 +39,7 @@ module merge_sorter #(
         sort_fifo #(.DEPTH(SORT_FIFO_DEPTH)) u_fifo (
             .clk       (clk),
             .rst_n     (rst_n),
-            .test_mode (test_mode),
+            .scan_en   (scan_en),
             .run_start (run_start),
             .in_valid  (in_valid[channel]),
             .in_ts     (in_ts[channel]),
@@ -68,7 +68,7 @@ module merge_sorter #(
     sort_node #(.WIDTH0(44), .WIDTH1(44)) u_node_low (
         .clk       (clk),
         .rst_n     (rst_n),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .run_start (run_start),
         .in0_valid (fifo_valid[0]),
         .in0_data  (fifo_ts[0]),
@@ -91,7 +91,7 @@ module merge_sorter #(
     sort_node #(.WIDTH0(44), .WIDTH1(44)) u_node_high (
         .clk       (clk),
         .rst_n     (rst_n),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .run_start (run_start),
         .in0_valid (fifo_valid[2]),
         .in0_data  (fifo_ts[2]),
@@ -120,7 +120,7 @@ module merge_sorter #(
     sort_node #(.WIDTH0(45), .WIDTH1(45)) u_node_root (
         .clk       (clk),
         .rst_n     (rst_n),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .run_start (run_start),
         .in0_valid (leaf_valid[0]),
         .in0_data  ({leaf_side[0], leaf_ts[0]}),
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 5a5439d..88245cf 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -6,7 +6,7 @@
 module reg_file (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   input  logic             bus_wr,
   input  logic             bus_rd,
@@ -316,7 +316,7 @@ module reg_file (
   clock_gate u_config_gate (
     .clk       (clk),
     .enable    (config_write),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (config_clk)
   );
 
@@ -405,7 +405,7 @@ module reg_file (
     clock_gate u_clock_gate (
       .clk       (clk),
       .enable    (clear_start | count_pulse[i]),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (counter_clk)
     );
 
diff --git a/rtl/sort_fifo.sv b/rtl/sort_fifo.sv
index 56a0520..c9dfc7a 100644
--- a/rtl/sort_fifo.sv
+++ b/rtl/sort_fifo.sv
@@ -9,7 +9,7 @@ module sort_fifo #(
 ) (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        test_mode,
+    input  logic        scan_en,
     input  logic        run_start,
 
     input  logic        in_valid,
@@ -95,7 +95,7 @@ module sort_fifo #(
     clock_gate u_data_gate (
         .clk       (clk),
         .enable    (store_write | load_from_store | bypass),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .gclk      (data_clk)
     );
 
diff --git a/rtl/sort_head.sv b/rtl/sort_head.sv
index 7fed2ba..d585495 100644
--- a/rtl/sort_head.sv
+++ b/rtl/sort_head.sv
@@ -9,7 +9,7 @@ module sort_head #(
 ) (
     input  logic             clk,
     input  logic             rst_n,
-    input  logic             test_mode,
+    input  logic             scan_en,
     input  logic             run_start,
 
     input  logic             in_valid,
@@ -87,7 +87,7 @@ module sort_head #(
     clock_gate u_second_gate (
         .clk       (clk),
         .enable    (head_valid & transfer),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .gclk      (second_clk)
     );
 
diff --git a/rtl/sort_node.sv b/rtl/sort_node.sv
index a7bb8bd..0d3d8d4 100644
--- a/rtl/sort_node.sv
+++ b/rtl/sort_node.sv
@@ -12,7 +12,7 @@ module sort_node #(
 ) (
     input  logic              clk,
     input  logic              rst_n,
-    input  logic              test_mode,
+    input  logic              scan_en,
     input  logic              run_start,
 
     input  logic              in0_valid,
@@ -58,7 +58,7 @@ module sort_node #(
     sort_head #(.WIDTH(WIDTH0), .START_WM(START_WM)) u_head0 (
         .clk        (clk),
         .rst_n      (rst_n),
-        .test_mode  (test_mode),
+        .scan_en    (scan_en),
         .run_start  (run_start),
         .in_valid   (in0_valid),
         .in_data    (in0_data),
@@ -75,7 +75,7 @@ module sort_node #(
     sort_head #(.WIDTH(WIDTH1), .START_WM(START_WM)) u_head1 (
         .clk        (clk),
         .rst_n      (rst_n),
-        .test_mode  (test_mode),
+        .scan_en    (scan_en),
         .run_start  (run_start),
         .in_valid   (in1_valid),
         .in_data    (in1_data),
diff --git a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
index ae41d90..c379f54 100644
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -90,8 +90,8 @@ module sram_512x64 (
     // They carry no reset because nothing reads them before a read. A_DOUT
     // changes only after an access, so they take a clock edge only in the
     // cycle after one, on either port. The enables are taken ahead of the
-    // scan shift hold, which only matters in test_mode, where the gate is
-    // open, and keeps scan enable off every pin but the macro enables.
+    // scan shift hold, so that a capture edge loads the register only where
+    // the loaded access_q is high.
     logic access_q;
     logic dout_clk;
 
@@ -106,7 +106,7 @@ module sram_512x64 (
     clock_gate u_dout_gate (
         .clk       (clk),
         .enable    (access_q),
-        .test_mode (test_mode),
+        .scan_en   (scan_shift),
         .gclk      (dout_clk)
     );
 
