diff -ruN a/tb/aberdovey_tb.sv b/tb/aberdovey_tb.sv
--- a/tb/aberdovey_tb.sv
+++ b/tb/aberdovey_tb.sv
@@ -1557,13 +1557,42 @@
   // controller's four entry cycles and the two registers behind it.
   localparam int MARCH_LEAD       = 6;
 
+  // After a BIST that was stopped or disturbed, or a power-up, the macros
+  // must serve a clear, the sustained workload with its histogram and a
+  // whole BIST that passes.
+  task automatic workload_and_bist(input string where);
+    bit [12:0] mbist;
+    bit [31:0] value;
+    realtime   start;
+    int        rises;
+
+    // the histogram holds a March background or power-up data until a clear
+    reg_write(REG_CONTROL, RUN_START);
+    check(status[PIN_RUN_ACTIVE] === 1'b0, {where, ": no run before a clear"});
+    expect_refused(REFUSE_RUN_START, {where, ": run start before a clear"});
+    sustained_run({where, ": workload"}, 1'b0);
+
+    rises = bist_rises;
+    jtag.load(IR_MBIST_RUN);
+    start = jtag.scan_start_time;
+    jtag.load(IR_MBIST_STATUS);
+    wait_mbist_done({where, ": BIST after the workload"}, mbist);
+    note($sformatf("%s: BIST after the workload: MBIST_STATUS 0x%04h after %0d cycles", where, mbist,
+                   cycles_between(start, jtag.scan_end_time)));
+    check_value({where, ": MBIST_STATUS after the workload"}, mbist, 13'h0001);
+    check_value({where, ": bist_active rises"}, bist_rises, rises + 1);
+    check_bist_length();
+    check_pins({where, ": after the last BIST"}, 8'(1 << PIN_BIST_DONE));
+    reg_read(REG_STATUS, value);
+    check(value[STATUS_HIST_DIRTY], {where, ": hist_dirty after the last BIST"});
+    expect_refused(32'h0, where);
+  endtask
+
   // rst_n at its minimum length once in each element of both backgrounds,
   // each time in another phase of clk, then a clear, the sustained workload
   // with its histogram and a whole BIST
   task automatic test_mbist_reset();
     bit [12:0] mbist;
-    bit [31:0] value;
-    realtime   start;
     realtime   phase;
     longint    cycle;
     int        trial;
@@ -1596,25 +1625,143 @@
       end
     end
 
-    // the histogram holds a March background until a clear
-    reg_write(REG_CONTROL, RUN_START);
-    check(status[PIN_RUN_ACTIVE] === 1'b0, "no run before a clear");
-    expect_refused(REFUSE_RUN_START, "run start after the stopped BISTs");
-    sustained_run("workload after the stopped BISTs", 1'b0);
+    workload_and_bist("mbist_reset");
+  endtask
 
-    jtag.load(IR_MBIST_RUN);
-    start = jtag.scan_start_time;
+  // ===========================================================================
+  // mbist_tap_reset
+  // ===========================================================================
+
+  // Finishes a BIST that a TAP reset met, which must run on as if untouched
+  task automatic finish_tap_reset_bist(input string where, input int rises);
+    bit [12:0] mbist;
+
+    expect_idcode_after_reset(where);
+    check(status[PIN_BIST_ACTIVE] === 1'b1, {where, ": BIST goes on"});
     jtag.load(IR_MBIST_STATUS);
-    wait_mbist_done("BIST after the workload", mbist);
-    note($sformatf("BIST after the workload: MBIST_STATUS 0x%04h after %0d cycles", mbist,
-                   cycles_between(start, jtag.scan_end_time)));
-    check_value("MBIST_STATUS after the workload", mbist, 13'h0001);
-    check_value("bist_active rises", bist_rises, trial + 1);
+    wait_mbist_done(where, mbist);
+    check_value({where, ": MBIST_STATUS"}, mbist, 13'h0001);
+    check_value({where, ": bist_active rises"}, bist_rises, rises + 1);
     check_bist_length();
-    check_pins("after the last BIST", 8'(1 << PIN_BIST_DONE));
-    reg_read(REG_STATUS, value);
-    check(value[STATUS_HIST_DIRTY], "hist_dirty after the last BIST");
-    expect_refused(32'h0, "mbist_reset");
+    check_pins({where, ": status pins"}, 8'(1 << PIN_BIST_DONE));
+  endtask
+
+  // The runs of reset_tap, then jtag_trst_n as the core takes the request,
+  // while the handshake is still open, and Test-Logic-Reset by TMS in the
+  // middle of a March element
+  task automatic test_mbist_tap_reset();
+    string where;
+    int    rises;
+
+    test_reset_tap();
+
+    where = "jtag_trst_n as the BIST starts";
+    rises = bist_rises;
+    jtag.load(IR_MBIST_RUN);
+    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, {where, ": BIST accepted"});
+    pulse_tap_reset();
+    finish_tap_reset_bist(where, rises);
+
+    where = "Test-Logic-Reset by TMS in a BIST";
+    rises = bist_rises;
+    jtag.load(IR_MBIST_RUN);
+    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, {where, ": BIST accepted"});
+    #(bist_rise_time + (MARCH_LEAD + 5120 + MARCH_START[3] + 300) * clk_period - $realtime);
+    jtag.reset_logic();
+    finish_tap_reset_bist(where, rises);
+
+    workload_and_bist("mbist_tap_reset");
+  endtask
+
+  // ===========================================================================
+  // mbist_power_up
+  // ===========================================================================
+
+  // The BIST port select powers up at an unknown level with rst_n low, as in
+  // reset_both. With +clk_stopped the tester instead holds clk and adc_clk
+  // low from time zero and starts them only after rst_n has risen, so that
+  // the first clk edge meets the release synchronizer still in reset. That
+  // start needs four-state simulation, because two-state simulation gives a
+  // reset that is low from time zero no falling edge, and without a clock
+  // nothing is cleared then.
+  task automatic test_mbist_power_up();
+    bit [12:0] mbist;
+    string     where;
+
+    where = tester_on ? "mbist_power_up with clk stopped" : "mbist_power_up";
+    if (!tester_on) begin
+      test_reset_both();
+    end else begin
+      #150.5;
+      check_pins("during the power-up reset with the clocks stopped", 8'h00);
+      rst_n       = 1'b1;
+      jtag_trst_n = 1'b1;
+      #100.0;
+      tester_release();
+      note("clocks started after rst_n rose");
+      core_reset_done();
+      repeat (4)
+        @(posedge clk);
+      check_pins("after the clocks start", 8'h00);
+      jtag.reset_logic();
+    end
+
+    // rst_n in a BIST with the clocks stopped, released before they start
+    jtag.load(IR_MBIST_RUN);
+    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, "BIST before the clocks stop");
+    #(bist_rise_time + (MARCH_LEAD + MARCH_START[1] + 400) * clk_period - $realtime);
+    tester_take();
+    rst_n = 1'b0;
+    #20.0;
+    check_pins("rst_n with the clocks stopped", 8'h00);
+    rst_n = 1'b1;
+    #50.0;
+    tester_release();
+    core_reset_done();
+    repeat (4)
+      @(posedge clk);
+    check_pins("after the clocks start again", 8'h00);
+    jtag.load(IR_MBIST_STATUS);
+    read_mbist_status(mbist);
+    check_value("MBIST_STATUS after rst_n with the clocks stopped", mbist & 13'h1FFB, 13'h0);
+
+    workload_and_bist(where);
+  endtask
+
+  // ===========================================================================
+  // mbist_scan_mode
+  // ===========================================================================
+
+  // The runs of tap, then the tester rule for SCAN_MODE: the BIST is stopped
+  // with rst_n before SCAN_MODE is loaded, and SCAN_MODE is left with rst_n
+  // low, released after clk edges have cleared the port select.
+  task automatic test_mbist_scan_mode();
+    test_tap();
+
+    jtag.load(IR_MBIST_RUN);
+    wait_pin(PIN_BIST_ACTIVE, 1'b1, 200, "BIST before SCAN_MODE accepted");
+    #(bist_rise_time + (MARCH_LEAD + MARCH_START[2] + 200) * clk_period - $realtime);
+    pulse_reset();
+    repeat (4)
+      @(posedge clk);
+    check_pins("BIST stopped by rst_n", 8'h00);
+
+    load_scan_mode();
+    scan_flush("SCAN_MODE after a stopped BIST");
+    rst_n = 1'b0;
+    jtag.load(IR_BYPASS);
+    tester_release();
+    repeat (3)
+      @(posedge clk);
+    rst_n = 1'b1;
+    core_reset_done();
+    repeat (4)
+      @(posedge clk);
+    pins_functional = 1'b1;
+    check_pins("SCAN_MODE left with rst_n low", 8'h00);
+    expect_register(REG_STATUS, STATUS_RESET, "STATUS after SCAN_MODE");
+
+    workload_and_bist("mbist_scan_mode");
   endtask
 
   // ===========================================================================
@@ -2002,7 +2149,9 @@
     // while rst_n is high. A synchronized reset whose synchronizer starts at
     // 0 shows no falling edge then, and the CFD channels, whose gated clock
     // is off, clear only on one. rst_n is therefore released once both
-    // synchronizers have passed the release, and lowered again.
+    // synchronizers have passed the release, and lowered again. The tester
+    // holds the clocks from time zero in a power-up run that asks for it.
+    tester_on = $test$plusargs("clk_stopped");
     #0.5;
     rst_n       = 1'b0;
     jtag_trst_n = 1'b0;
@@ -2014,19 +2163,22 @@
     rst_n = 1'b0;
 
     case (test_name)
-      "workload":    test_workload();
-      "basic":       test_basic();
-      "gates":       test_gates();
-      "drain":       test_drain();
-      "mbist":       test_mbist();
-      "mbist_fault": test_mbist_fault();
-      "mbist_reset": test_mbist_reset();
-      "reset_core":  test_reset_core();
-      "reset_tap":   test_reset_tap();
-      "reset_both":  test_reset_both();
-      "clear_busy":  test_clear_busy();
-      "tap":         test_tap();
-      default:       check(1'b0, {"unknown test '", test_name, "'"});
+      "workload":        test_workload();
+      "basic":           test_basic();
+      "gates":           test_gates();
+      "drain":           test_drain();
+      "mbist":           test_mbist();
+      "mbist_fault":     test_mbist_fault();
+      "mbist_reset":     test_mbist_reset();
+      "mbist_tap_reset": test_mbist_tap_reset();
+      "mbist_power_up":  test_mbist_power_up();
+      "mbist_scan_mode": test_mbist_scan_mode();
+      "reset_core":      test_reset_core();
+      "reset_tap":       test_reset_tap();
+      "reset_both":      test_reset_both();
+      "clear_busy":      test_clear_busy();
+      "tap":             test_tap();
+      default:           check(1'b0, {"unknown test '", test_name, "'"});
     endcase
     finish_bench();
   end
diff -ruN a/tb/models/sram_macro_model.sv b/tb/models/sram_macro_model.sv
--- a/tb/models/sram_macro_model.sv
+++ b/tb/models/sram_macro_model.sv
@@ -33,14 +33,12 @@
     //                    during the k-th BIST, counted by rises of A_BIST_EN
     // +sram_init_x       start with unknown content instead of random words
     // +sram_fill=HEX     start with every word set to HEX
-    // +sram_strict       a broken port-select rule is an error, not a warning
     logic [63:0] memory [0:511];
     logic        fault_active;
     string       fault_order;
     int          bist_count;
     int          fault_word;
     int          fault_bit;
-    bit          strict;
 
     function automatic bit path_names_macro(string path, int index);
         string key;
@@ -77,7 +75,6 @@
         bist_count   = 0;
         fault_word   = 300;
         fault_bit    = 17;
-        strict       = $test$plusargs("sram_strict");
         if ($value$plusargs("fault_mem=%d", fault_index)) begin
             fault_active = path_names_macro($sformatf("%m"), fault_index);
         end
@@ -153,11 +150,14 @@
         end
     endtask
 
-    // Fault of each BIST in a +fault_mems list
-    logic bist_enable_last = 1'b0;
+    // Fault of each BIST in a +fault_mems list. A BIST is counted where
+    // A_BIST_EN rises from a level known to be low, so that its level at
+    // power-up, which the first clk edge of the reset clears, is not taken
+    // for one.
+    bit bist_enable_low = 1'b0;
 
     always @(posedge A_CLK) begin
-        if (A_BIST_EN === 1'b1 && bist_enable_last !== 1'b1 && fault_order.len() > 0) begin
+        if (A_BIST_EN === 1'b1 && bist_enable_low && fault_order.len() > 0) begin
             fault_active = bist_count < fault_order.len()
                         && path_names_macro($sformatf("%m"), fault_order.getc(bist_count) - "0");
             if (fault_active) begin
@@ -167,7 +167,7 @@
             apply_fault();
             bist_count++;
         end
-        bist_enable_last <= A_BIST_EN;
+        bist_enable_low <= A_BIST_EN === 1'b0;
     end
 
     // Both clock pins are taken as one clock, so the port is chosen by the
@@ -188,31 +188,43 @@
 
     // No operation is allowed in the cycle before and the cycle after a
     // change of A_BIST_EN. The rule is checked one edge late, over the edges
-    // on either side of the change and the one after.
+    // on either side of the change and the one after. It is judged from the
+    // first edge with a known select and both enables low, once reset has
+    // acted, so that a random start state of two-state simulation, which the
+    // reset clears only at the first edge, is not taken for an access.
     logic [1:0] select_history;
     logic [1:0] enable_history;
     logic       enable_now;
+    bit         first_seen;
+    int         idle_edges;
     bit         delay_warned;
 
     initial begin
         select_history = 2'bxx;
         enable_history = 2'b00;
+        first_seen     = 1'b0;
+        idle_edges     = 0;
         delay_warned   = 1'b0;
     end
 
     assign enable_now = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
 
     always @(posedge A_CLK) begin
+        if (!first_seen && A_BIST_EN !== 1'b0) begin
+            $display("%m: A_BIST_EN is %b at the first clock edge", A_BIST_EN);
+        end
+        first_seen <= 1'b1;
         select_history <= {select_history[0], A_BIST_EN};
         enable_history <= {enable_history[0], enable_now};
-        if (!$isunknown(select_history) && select_history[1] != select_history[0]
-                && {enable_history, enable_now} != 3'b000) begin
-            if (strict) begin
-                $error("%m: memory enabled next to a change of A_BIST_EN");
-            end else begin
-                $warning("%m: memory enabled next to a change of A_BIST_EN");
+        if (idle_edges > 0 || (!$isunknown(A_BIST_EN) && !enable_now)) begin
+            if (idle_edges < 2) begin
+                idle_edges <= idle_edges + 1;
             end
         end
+        if (idle_edges == 2 && !$isunknown(select_history) && select_history[1] != select_history[0]
+                && {enable_history, enable_now} != 3'b000) begin
+            $error("%m: memory enabled next to a change of A_BIST_EN");
+        end
         if (A_BIST_CLK !== A_CLK) begin
             $warning("%m: A_BIST_CLK differs from A_CLK, which this model does not support");
         end
