--- a/tb/halong_tcu_tb.sv
+++ b/tb/halong_tcu_tb.sv
@@ -944,6 +944,9 @@
       fail("tap_tdo changed while tap_tck was high");
   end
 
+  bit  park_update = 1'b0;  // the next IR or DR scan stops in its update state
+  real parked_at = 0.0;
+
   task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
     @(negedge tap_tck);
     #1.0;
@@ -980,7 +983,10 @@
       captured[i] = tdo;
     end
     tap_clock(1'b1, 1'b0, tdo);
-    tap_clock(1'b0, 1'b0, tdo);
+    if (park_update)
+      tap_park();
+    else
+      tap_clock(1'b0, 1'b0, tdo);
   endtask
 
   // DR scan, in[0] shifted first
@@ -996,7 +1002,23 @@
       out[i] = tdo;
     end
     tap_clock(1'b1, 1'b0, tdo);
-    tap_clock(1'b0, 1'b0, tdo);
+    if (park_update)
+      tap_park();
+    else
+      tap_clock(1'b0, 1'b0, tdo);
+  endtask
+
+  // tap_tck stopped low in Update-IR or Update-DR, just after its falling edge
+  task automatic tap_park();
+    tck_run = 1'b0;
+    @(negedge tap_tck);
+    parked_at = $realtime;
+  endtask
+
+  task automatic tap_unpark();
+    tap_tms = 1'b0;
+    tck_run = 1'b1;
+    @(posedge tap_tck);
   endtask
 
   // DR scan that stops in Pause-DR, so that the update comes at a chosen moment
@@ -1281,10 +1303,23 @@
     logic [63:0] c;
     tap_start();
     tap_reset();
+
+    // IJTAG instruction, tap_tck parked in Update-IR
+    park_update = 1'b1;
     tap_ir(IR_IJTAG, captured);
+    park_update = 1'b0;
+    repeat (300) @(posedge core_clk);
+    tap_unpark();
     ijtag_scan(1'b0, 1'b1, '0, '0, '0, 1'b0, c);
+
+    // test_mode set, tap_tck parked in Update-DR
+    $display("test_mode scan with irq %b axi_rready %b tbu_req_ready %b", irq, axi_rready, tbu_req_ready);
+    park_update = 1'b1;
     ijtag_scan(1'b0, 1'b1, '0, '0, '0, 1'b1, c);
+    park_update = 1'b0;
     test_mode = 1'b1;
+    parked_quiet();
+    tap_unpark();
     hold_from = $realtime + 3.0 * core_period;
     hold_check = 1'b1;
     repeat (60) @(posedge tap_tck);
@@ -1293,6 +1328,35 @@
       fail($sformatf("SCAN_CFG captured %b with test_mode set", c[2]));
   endtask
 
+  // The update that sets test_mode acts on the falling edge of tap_tck, so the port is held
+  // within a few core_clk cycles although tap_tck then stays low.
+  task automatic parked_quiet();
+    logic [4:0] port;
+    repeat (4) @(posedge core_clk);
+    for (int i = 0; i < 500; i++) begin
+      @(posedge core_clk);
+      port = {irq, axi_rready, tbu_req_ready, tbu_rsp_valid, axi_arvalid};
+      if (port !== 5'b00000) begin
+        fail($sformatf("test_mode updated to 1, tap_tck low in Update-DR for %0.1f ns: irq %b axi_rready %b tbu_req_ready %b tbu_rsp_valid %b axi_arvalid %b",
+                       $realtime - parked_at, port[4], port[3], port[2], port[1], port[0]));
+        break;
+      end
+    end
+  endtask
+
+  // Exit resets counted from the falling edge that cleared test_mode, with tap_tck still parked
+  task automatic parked_exit();
+    int waited;
+    waited = 0;
+    while (tbu_req_ready !== 1'b1 && waited < 1200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (tbu_req_ready !== 1'b1)
+      fail($sformatf("tbu_req_ready still 0 %0d core_clk cycles after the exit resets, tap_tck low in Update-DR of the scan clearing test_mode for %0.1f ns",
+                     waited, $realtime - parked_at));
+  endtask
+
   task automatic leave_test_mode(input bit by_trst);
     logic [63:0] c;
     assert_core_reset();
@@ -1309,15 +1373,21 @@
       sib_scan = 1'b0;
       sib_bist = 1'b0;
     end else begin
+      park_update = 1'b1;
       ijtag_scan(1'b0, 1'b1, '0, '0, '0, 1'b0, c);
+      park_update = 1'b0;
       hold_check = 1'b0;
       test_mode = 1'b0;
-      ijtag_scan(1'b0, 1'b0, '0, '0, '0, 1'b0, c);
     end
     repeat (20) @(posedge core_clk);
     release_fab_reset();
     repeat (4) @(posedge core_clk);
     release_core_reset();
+    if (!by_trst) begin
+      parked_exit();
+      tap_unpark();
+      ijtag_scan(1'b0, 1'b0, '0, '0, '0, 1'b0, c);
+    end
   endtask
 
   // Exit after a scan load
@@ -1337,10 +1407,11 @@
     fab_reset_acted = 1'b0;
     ahb_idle();
     drop_traffic();
+    park_update = 1'b1;
     ijtag_scan(1'b0, 1'b1, '0, '0, '0, 1'b0, c);
+    park_update = 1'b0;
     hold_check = 1'b0;
     test_mode = 1'b0;
-    ijtag_scan(1'b0, 1'b0, '0, '0, '0, 1'b0, c);
 
     fork
       begin
@@ -1381,6 +1452,9 @@
         break;
       end
     end
+    parked_exit();
+    tap_unpark();
+    ijtag_scan(1'b0, 1'b0, '0, '0, '0, 1'b0, c);
   endtask
 
   task automatic wait_bist_active(input bit level, input real limit_ns, input string text);
@@ -1522,6 +1596,107 @@
     wait_bist_active(1'b0, 200.0, "SR.BIST_ACTIVE did not fall after BIST");
   endtask
 
+  // BIST RESULT ACROSS RESETS
+  // A failing result stays with its run bits at 1 while core_rst_n is pulsed alone. A scan
+  // captures on its fourth rising edge of tap_tck, and most pulses reach the controller one or
+  // two rising edges before that, where a done bit crossing later than the fail bits shows.
+  task automatic bist_fresh_result(input logic [12:0] selection, input logic [12:0] wanted);
+    logic [12:0] fields;
+    logic [63:0] c;
+    ijtag_scan(1'b1, 1'b0, selection[12:8] & 5'h0F, selection[7:3] & 5'h0F, selection[2:0] & 3'h3, 1'b0, c);
+    ijtag_scan(1'b1, 1'b0, selection[12:8], selection[7:3], selection[2:0], 1'b0, c);
+    wait_bist_active(1'b1, 2000.0, "SR.BIST_ACTIVE did not rise");
+    bist_poll(selection[12:8], selection[7:3], selection[2:0], fields);
+    if (fields !== wanted)
+      fail($sformatf("BIST captured %h before the core reset, expected %h", fields, wanted));
+  endtask
+
+  task automatic bist_capture_kept(input logic [12:0] selection, input logic [12:0] wanted, input string step);
+    logic [63:0] c;
+    ijtag_scan(1'b1, 1'b0, selection[12:8], selection[7:3], selection[2:0], 1'b0, c);
+    if (bist_fields(c) !== wanted)
+      fail($sformatf("BIST registers captured %h %s, expected %h", bist_fields(c), step, wanted));
+  endtask
+
+  task automatic bist_result_kept(input logic [9:0] macros, input logic [9:0] failing);
+    logic [12:0] selection;
+    logic [12:0] fields;
+    logic [12:0] wanted;
+    logic [3:0]  captured;
+    logic [63:0] c;
+    logic [31:0] status;
+    longint      restart;
+    int          edges [10] = '{1, 2, 2, 2, 2, 3, 3, 3, 3, 2};
+    real         delays [10] = '{12.37, 0.23, 5.61, 9.87, 14.34, 0.62, 6.71, 11.18, 16.02, 3.46};
+    int          holds [10] = '{3, 3, 4, 7, 40, 3, 5, 3, 12, 300};
+    selection = bist_selection(macros);
+    wanted = (selection & RUN_BITS) | fail_fields(failing);
+
+    // core_rst_n alone, at several phases of tap_tck
+    foreach (edges[k]) begin
+      bist_fresh_result(selection, wanted);
+      @(posedge tap_tck);
+      fork
+        ijtag_scan(1'b1, 1'b0, selection[12:8], selection[7:3], selection[2:0], 1'b0, c);
+        begin
+          repeat (edges[k]) @(posedge tap_tck);
+          #(delays[k]);
+          core_rst_n = 1'b0;
+          core_in_reset = 1'b1;
+          drop_traffic();
+          repeat (holds[k] - 1) @(posedge core_clk);
+          release_core_reset();
+        end
+      join
+      if (bist_fields(c) !== wanted)
+        fail($sformatf("BIST registers captured %h with core_rst_n asserted %0.2f ns after rising edge %0d of the scan for %0d core_clk edges, expected %h",
+                       bist_fields(c), delays[k], edges[k], holds[k], wanted));
+      bist_capture_kept(selection, wanted, $sformatf("in the scan after core reset %0d", k));
+    end
+    #5000;
+    bist_capture_kept(selection, wanted, "5 us after the last core reset");
+    register_read(REG_SR, status);
+    if (status[2] !== 1'b0)
+      fail("SR.BIST_ACTIVE set after core resets of a finished BIST");
+
+    // fab_rst_n and a TMS reset alone
+    assert_fab_reset();
+    repeat (5) @(posedge fab_clk);
+    release_fab_reset();
+    bist_capture_kept(selection, wanted, "after fab_rst_n");
+    tap_reset();
+    tap_ir(IR_IJTAG, captured);
+    ijtag_scan(1'b1, 1'b0, '0, '0, '0, 1'b0, c);
+    bist_capture_kept(selection, wanted, "after Test-Logic-Reset");
+
+    // core_rst_n in a running test
+    ijtag_scan(1'b1, 1'b0, selection[12:8] & 5'h0F, selection[7:3] & 5'h0F, selection[2:0] & 3'h3, 1'b0, c);
+    ijtag_scan(1'b1, 1'b0, selection[12:8], selection[7:3], selection[2:0], 1'b0, c);
+    wait_bist_active(1'b1, 2000.0, "SR.BIST_ACTIVE did not rise for the second run");
+    #1500;
+    assert_core_reset();
+    repeat (4) @(posedge core_clk);
+    release_core_reset();
+    // The test run again holds tbu_req_ready at 0 for longer than the sweep.
+    sweep_pending = 1'b0;
+    restart = cycle;
+    wait_bist_active(1'b1, 2000.0, "BIST cut by core_rst_n did not start again");
+    bist_poll(selection[12:8], selection[7:3], selection[2:0], fields);
+    if (fields !== wanted)
+      fail($sformatf("BIST restarted after core_rst_n captured %h, expected %h", fields, wanted));
+    // March C- makes ten accesses to each of the 256 words.
+    if (cycle - restart < 2560)
+      fail($sformatf("BIST cut by core_rst_n done %0d core_clk edges after the reset, too soon for a whole test",
+                     cycle - restart));
+
+    // Run bits cleared
+    ijtag_scan(1'b1, 1'b0, selection[12:8] & 5'h0F, selection[7:3] & 5'h0F, selection[2:0] & 3'h3, 1'b0, c);
+    ijtag_scan(1'b1, 1'b0, '0, '0, '0, 1'b0, c);
+    if (bist_fields(c) !== 13'h0)
+      fail($sformatf("BIST registers captured %h after the run bits were cleared", bist_fields(c)));
+    wait_bist_active(1'b0, 200.0, "SR.BIST_ACTIVE did not fall after BIST");
+  endtask
+
   // The macro models stick one cell of the instance that +sram_stuck names, so
   // its fail bit alone must be set, and a second test without it must pass.
   task automatic bist_stuck();
@@ -1544,6 +1719,7 @@
     tap_ir(IR_IJTAG, captured);
     ijtag_scan(1'b1, 1'b0, '0, '0, '0, 1'b0, c);
     bist_expect(10'h3FF, 10'(1) << faulted);
+    bist_result_kept(10'h3FF, 10'(1) << faulted);
     bist_expect(10'h3FF & ~(10'(1) << faulted), '0);
   endtask
 
@@ -1682,10 +1858,13 @@
     tap_reset();
     tap_ir(IR_IJTAG, captured);
     ijtag_scan(1'b0, 1'b1, '0, '0, '0, 1'b0, c);
+    park_update = 1'b1;
     ijtag_scan(1'b1, 1'b1, '0, '0, '0, 1'b1, c);
+    park_update = 1'b0;
     test_mode = 1'b1;
     hold_from = $realtime + 3.0 * core_period;
     hold_check = 1'b1;
+    tap_unpark();
     ijtag_scan(1'b1, 1'b1, '0, '0, '0, 1'b1, c);
     if (c[15:0] !== 16'hC001)
       fail($sformatf("test_mode and both SIBs set: captured %h, expected c001", c[15:0]));
