--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -165,7 +165,6 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            bist_en          <= 1'b0;
             bist_men         <= 1'b0;
             bist_wen         <= 1'b0;
             bist_ren         <= 1'b0;
@@ -178,9 +177,6 @@
             bist_clear       <= 1'b0;
         end else begin
             bist_clear <= phase == IDLE && start;
-            bist_en    <= (phase == ENTER && guard[1])
-                       || phase == MARCH
-                       || (phase == LEAVE && !guard[1]);
             bist_men   <= phase == MARCH;
             bist_wen   <= phase == MARCH && !operation_read;
             bist_ren   <= phase == MARCH && operation_read;
@@ -199,4 +195,16 @@
         end
     end
 
+    // The port select has no asynchronous reset. rst_n clears every memory
+    // enable at once, in whatever cycle it arrives, and the phase with them;
+    // the select then falls at the first clk edge of the reset, so the edge
+    // before its change and the two after it see no access, as the macro
+    // requires (specification, section 8.3). With clk stopped it holds its
+    // level until clk runs, while no edge can start an access.
+    always_ff @(posedge clk) begin
+        bist_en <= (phase == ENTER && guard[1])
+                || phase == MARCH
+                || (phase == LEAVE && !guard[1]);
+    end
+
 endmodule
