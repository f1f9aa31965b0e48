diff -ru a/rtl/gate_events.sv b/rtl/gate_events.sv
--- a/rtl/gate_events.sv	2026-12-25 03:54:31.246077107 +0000
+++ b/rtl/gate_events.sv	2026-12-25 03:54:58.990925558 +0000
@@ -9,6 +9,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic        test_mode,
     input  logic        run_start,
 
     input  logic [31:0] gate_start,
@@ -17,6 +18,9 @@
     input  logic [4:0]  bin_shift,
     input  logic [43:0] muon_wm,
     input  logic        muon_eor,
+    input  logic        muon_offered,
+    input  logic        muon_dropped,
+    input  logic        muon_waiting,
 
     input  logic        merge_valid,
     input  logic        merge_side,
@@ -202,6 +206,41 @@
     end
 
     // -----------------------------------------------------------------------
+    // Dropped muons
+    // ------------------------------------------------------------------------
+
+    // A muon dropped at the full muon FIFO sets drop_flag and drop_armed.
+    // drop_armed falls when the next muon is taken into the FIFO, and
+    // drop_flag once that muon has left the merge and the first
+    // classification stage, that is when no muon waits in the FIFO, in the
+    // merge's head buffer or output register, or in stage 2. Every muon
+    // pushed while drop_flag is set is marked for pile-up, which vetoes its
+    // own event and the pending event before it, so the events on both
+    // sides of a dropped muon are vetoed. The mark is held off in the test
+    // modes, where the two flags are outside every scan chain.
+    logic drop_armed;
+    logic drop_flag;
+    logic drop_clear;
+    logic drop_mark;
+
+    assign drop_clear = !drop_armed & !muon_waiting & !(merge_valid & !merge_side)
+                      & !(stage2_valid & stage2_muon);
+    assign drop_mark = drop_flag & !test_mode;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            drop_armed <= 1'b0;
+            drop_flag <= 1'b0;
+        end else if (run_start) begin
+            drop_armed <= 1'b0;
+            drop_flag <= 1'b0;
+        end else begin
+            drop_armed <= muon_dropped | (drop_armed & !muon_offered);
+            drop_flag <= muon_dropped | (drop_flag & !drop_clear);
+        end
+    end
+
+    // -----------------------------------------------------------------------
     // Ring write and event push
     // ------------------------------------------------------------------------
 
@@ -211,6 +250,12 @@
     logic        latest_vetoed;
     logic [12:0] latest_start;
     logic [12:0] push_start;
+    logic        push_pile;
+
+    // A marked event writes no entries and piles up the event before it, but
+    // keeps the entries before its own start, since that event may already
+    // be decided
+    assign push_pile = stage3_flag | drop_mark;
 
     // Entries of an event that is already vetoed are not written
     assign push = stage3_valid & stage3_muon;
@@ -239,7 +284,7 @@
         end else if (run_start) begin
             latest_vetoed <= 1'b0;
         end else if (push) begin
-            latest_vetoed <= stage3_flag;
+            latest_vetoed <= push_pile;
         end else if (mark_overflow) begin
             latest_vetoed <= 1'b1;
         end
@@ -291,7 +336,7 @@
             if (push && push_slot == 4'(slot)) begin
                 next_decide[slot] = stage3_value;
                 next_start[slot] = push_start;
-                next_pile[slot] = stage3_flag;
+                next_pile[slot] = push_pile;
                 next_overflow[slot] = 1'b0;
             end
         end
diff -ru a/rtl/gate_unit.sv b/rtl/gate_unit.sv
--- a/rtl/gate_unit.sv	2026-12-25 03:54:31.246276761 +0000
+++ b/rtl/gate_unit.sv	2026-12-25 03:54:58.988532740 +0000
@@ -116,6 +116,7 @@
     logic [43:0] key_wm;
     logic        key_eor;
     logic        key_ready;
+    logic        muon_drop;
 
     sort_fifo #(.DEPTH(4), .START_WM(KEY_START_WM)) u_muon_fifo (
         .clk       (clk),
@@ -127,6 +128,7 @@
         .in_wm     (muon_key_wm),
         .in_eor    (muon_in_eor),
         .in_lost   (muon_lost),
+        .in_drop   (muon_drop),
         .out_valid (key_valid),
         .out_ts    (key_ts),
         .out_wm    (key_wm),
@@ -144,6 +146,7 @@
     logic [43:0] merge_wm;
     logic        merge_eor;
     logic        merge_ready;
+    logic        muon_held;
 
     sort_node #(.WIDTH0(44), .WIDTH1(46), .START_WM(KEY_START_WM)) u_merge (
         .clk       (clk),
@@ -155,6 +158,7 @@
         .in0_wm    (key_wm),
         .in0_eor   (key_eor),
         .in0_ready (key_ready),
+        .in0_held  (muon_held),
         .in1_valid (pos_valid),
         .in1_data  ({pos_ch, pos_ts}),
         .in1_wm    (pos_wm),
@@ -189,6 +193,7 @@
         .clk            (clk),
         .rst_n          (rst_n),
         .scan_en        (scan_shift),
+        .test_mode      (test_mode),
         .run_start      (run_start),
         .gate_start     (gate_start),
         .gate_end       (gate_end),
@@ -196,6 +201,9 @@
         .bin_shift      (bin_shift),
         .muon_wm        (muon_in_wm),
         .muon_eor       (muon_in_eor),
+        .muon_offered   (muon_in_valid),
+        .muon_dropped   (muon_drop),
+        .muon_waiting   (key_valid | muon_held),
         .merge_valid    (merge_valid),
         .merge_side     (merge_side),
         .merge_data     (merge_data),
diff -ru a/rtl/merge_sorter.sv b/rtl/merge_sorter.sv
--- a/rtl/merge_sorter.sv	2026-12-25 03:54:31.246598084 +0000
+++ b/rtl/merge_sorter.sv	2026-12-25 03:54:43.562500258 +0000
@@ -46,6 +46,7 @@
             .in_wm     (in_wm[channel]),
             .in_eor    (in_eor[channel]),
             .in_lost   (in_lost[channel]),
+            .in_drop   (),
             .out_valid (fifo_valid[channel]),
             .out_ts    (fifo_ts[channel]),
             .out_wm    (fifo_wm[channel]),
@@ -75,6 +76,7 @@
         .in0_wm    (fifo_wm[0]),
         .in0_eor   (fifo_eor[0]),
         .in0_ready (fifo_ready[0]),
+        .in0_held  (),
         .in1_valid (fifo_valid[1]),
         .in1_data  (fifo_ts[1]),
         .in1_wm    (fifo_wm[1]),
@@ -98,6 +100,7 @@
         .in0_wm    (fifo_wm[2]),
         .in0_eor   (fifo_eor[2]),
         .in0_ready (fifo_ready[2]),
+        .in0_held  (),
         .in1_valid (fifo_valid[3]),
         .in1_data  (fifo_ts[3]),
         .in1_wm    (fifo_wm[3]),
@@ -127,6 +130,7 @@
         .in0_wm    (leaf_wm[0]),
         .in0_eor   (leaf_eor[0]),
         .in0_ready (leaf_ready[0]),
+        .in0_held  (),
         .in1_valid (leaf_valid[1]),
         .in1_data  ({leaf_side[1], leaf_ts[1]}),
         .in1_wm    (leaf_wm[1]),
diff -ru a/rtl/sort_fifo.sv b/rtl/sort_fifo.sv
--- a/rtl/sort_fifo.sv	2026-12-25 03:54:31.246927742 +0000
+++ b/rtl/sort_fifo.sv	2026-12-25 03:54:43.560477443 +0000
@@ -17,6 +17,7 @@
     input  logic [43:0] in_wm,
     input  logic        in_eor,
     output logic        in_lost,
+    output logic        in_drop,
 
     output logic        out_valid,
     output logic [43:0] out_ts,
@@ -65,6 +66,9 @@
 
     assign valid_next = load_output ? (!store_empty | in_valid) : 1'b1;
 
+    // A hit offered to a full FIFO is dropped in this cycle
+    assign in_drop = in_valid & !bypass & !store_write;
+
     // Read by comparison so that no index can pass the end of the array
     always_comb begin
         stored_head = '0;
@@ -152,7 +156,7 @@
             out_valid <= valid_next;
             out_wm <= valid_next ? ts_next : in_wm;
             out_eor <= in_eor & !valid_next;
-            in_lost <= in_valid & !bypass & !store_write;
+            in_lost <= in_drop;
         end
     end
 
diff -ru a/rtl/sort_node.sv b/rtl/sort_node.sv
--- a/rtl/sort_node.sv	2026-12-25 03:54:31.247044030 +0000
+++ b/rtl/sort_node.sv	2026-12-25 03:54:43.561195570 +0000
@@ -20,6 +20,7 @@
     input  logic [43:0]       in0_wm,
     input  logic              in0_eor,
     output logic              in0_ready,
+    output logic              in0_held,
 
     input  logic              in1_valid,
     input  logic [WIDTH1-1:0] in1_data,
@@ -106,6 +107,8 @@
 
     // An empty side is represented by its watermark, and a finished side
     // (eor with nothing held) counts as later than any key.
+    assign in0_held = head0_valid;
+
     assign key0 = head0_valid ? head0_data[43:0] : side0_wm;
     assign key1 = head1_valid ? head1_data[43:0] : side1_wm;
     assign side0_first = !earlier(key1, key0);
