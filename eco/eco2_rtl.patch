diff -ruN a/rtl/halong_tcu.sv b/rtl/halong_tcu.sv
--- a/rtl/halong_tcu.sv
+++ b/rtl/halong_tcu.sv
@@ -1,7 +1,7 @@
 // Translation control unit of the I/O MMU, one per I/O cluster.
 module halong_tcu #(
   parameter int          NUM_WALKERS = 12,
-  parameter logic [31:0] IDCODE      = 32'h24A1_0001
+  parameter logic [31:0] IDCODE      = 32'h34A1_0001
 ) (
   // CLOCKS AND RESETS
   input  logic         core_clk,
diff -ruN a/rtl/tcu_egress.sv b/rtl/tcu_egress.sv
--- a/rtl/tcu_egress.sv
+++ b/rtl/tcu_egress.sv
@@ -1,4 +1,4 @@
-// Response arbiter, east-to-west pipeline register, response queue and TBU response port register.
+// Response arbiter, east-to-west pipeline register, response queue and TBU response port slots.
 module tcu_egress #(
   parameter int NUM_WALKERS = 8,
   parameter int DEPTH       = 4
@@ -47,9 +47,12 @@
   logic [PTR_BITS-1:0] tail_q;
   logic [DEPTH-1:0]    entry_valid_q;
   logic [DEPTH-1:0]    entry_epoch_q;
-  logic                port_valid_q;
-  logic                port_epoch_q;
-  logic [79:0]         port_payload_q;
+  logic [1:0]          slot_valid_q;
+  logic [1:0]          slot_epoch_q;
+  logic [1:0][79:0]    slot_payload_q;
+  logic [1:0][1:0]     read_q;          // slot shown, one-hot, a copy for each half of the payload
+  logic                write_q;
+  logic                any_valid_q;
 
   // ARBITER
   // A walker finishing on a stage-2 hit goes first, because the walk that reserved it is waiting.
@@ -113,15 +116,13 @@
   assign fault_va    = pipe_va_q;
 
   // QUEUE
-  logic                port_take;
   logic                port_load;
   logic                queued;
   logic [DEPTH*80-1:0] entry_payload;
   logic [79:0]         head_payload;
 
   assign queued    = (count_q != '0);
-  assign port_take = port_valid_q && tbu_rsp_ready;
-  assign port_load = queued && (!port_valid_q || tbu_rsp_ready);
+  assign port_load = queued && !slot_valid_q[write_q];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -160,40 +161,67 @@
     assign entry_payload[e*80 +: 80] = payload_q;
   end
 
-  // PORT REGISTER
-  // The queue head comes from registers, so tbu_rsp_ready only selects between it and the
-  // held payload. The payload is qualified by port_valid_q and has no reset.
+  // PORT SLOTS
+  // The queue head is written into the empty slot that write_q names, and the port shows the slot
+  // that read_q names. A slot is written only while it is empty, so tbu_rsp_ready reaches the read
+  // pointer and the valid flags alone, and the payload leaves through one AND-OR gate. Two slots
+  // keep one response a cycle while tbu_rsp_ready stays high. The read pointer is one-hot, so the
+  // gate takes both selects straight from registers, and has a copy for each half of the payload
+  // to keep its fan-out short. The payload is qualified by the valid flags and has no reset.
+  logic       port_take;
+  logic [1:0] slot_valid_next;
+
   assign head_payload = entry_payload[head_q*80 +: 80];
+  assign port_take    = any_valid_q && tbu_rsp_ready;
+
+  always_comb begin
+    slot_valid_next = slot_valid_q;
+    if (port_load)
+      slot_valid_next[write_q] = 1'b1;
+    if (port_take)
+      slot_valid_next[read_q[0][1]] = 1'b0;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      port_valid_q <= 1'b0;
-      port_epoch_q <= 1'b0;
-    end else if (port_load) begin
-      port_valid_q <= 1'b1;
-      port_epoch_q <= entry_epoch_q[head_q];
-    end else if (port_take) begin
-      port_valid_q <= 1'b0;
+      slot_valid_q <= '0;
+      slot_epoch_q <= '0;
+      any_valid_q  <= 1'b0;
+      read_q       <= {2{2'b01}};
+      write_q      <= 1'b0;
+    end else begin
+      slot_valid_q <= slot_valid_next;
+      any_valid_q  <= |slot_valid_next;
+      if (port_load) begin
+        slot_epoch_q[write_q] <= entry_epoch_q[head_q];
+        write_q               <= !write_q;
+      end
+      if (port_take)
+        read_q <= {read_q[1][0], read_q[1][1], read_q[0][0], read_q[0][1]};
     end
   end
 
   always_ff @(posedge clk) begin
     if (port_load)
-      port_payload_q <= head_payload;
+      slot_payload_q[write_q] <= head_payload;
   end
 
-  assign tbu_rsp_valid   = port_valid_q & ~port_off;
-  assign tbu_rsp_payload = port_payload_q;
+  assign tbu_rsp_valid = any_valid_q & ~port_off;
+
+  for (genvar b = 0; b < 80; b++) begin : g_port
+    assign tbu_rsp_payload[b] = (read_q[b / 40][0] & slot_payload_q[0][b]) |
+                                (read_q[b / 40][1] & slot_payload_q[1][b]);
+  end
 
   // STATUS
-  // The port register counts as holding its response until the TBU takes it.
+  // A port slot counts as holding its response until the TBU takes it.
   logic [DEPTH-1:0] queue_epoch1;
   logic [DEPTH-1:0] queue_epoch0;
 
   assign queue_epoch1 = entry_valid_q & entry_epoch_q;
   assign queue_epoch0 = entry_valid_q & ~entry_epoch_q;
-  assign epoch_held   = {(pipe_valid_q && pipe_epoch_q) || (|queue_epoch1) || (port_valid_q && port_epoch_q),
-                         (pipe_valid_q && !pipe_epoch_q) || (|queue_epoch0) || (port_valid_q && !port_epoch_q)};
-  assign empty        = !pipe_valid_q && (count_q == '0) && !port_valid_q;
+  assign epoch_held   = {(pipe_valid_q && pipe_epoch_q) || (|queue_epoch1) || (|(slot_valid_q & slot_epoch_q)),
+                         (pipe_valid_q && !pipe_epoch_q) || (|queue_epoch0) || (|(slot_valid_q & ~slot_epoch_q))};
+  assign empty        = !pipe_valid_q && (count_q == '0) && !(|slot_valid_q);
 
 endmodule
diff -ruN a/rtl/tcu_regs.sv b/rtl/tcu_regs.sv
--- a/rtl/tcu_regs.sv
+++ b/rtl/tcu_regs.sv
@@ -46,7 +46,7 @@
   input  logic        bist_active
 );
 
-  localparam logic [7:0] INTERFACE_VERSION = 8'h11;
+  localparam logic [7:0] INTERFACE_VERSION = 8'h12;
 
   // Word offsets of the register map
   localparam logic [11:2] ADDR_IDR            = 10'h000;
diff -ruN a/rtl/tcu_tap.sv b/rtl/tcu_tap.sv
--- a/rtl/tcu_tap.sv
+++ b/rtl/tcu_tap.sv
@@ -1,6 +1,6 @@
 // IEEE 1149.1 TAP controller with the IDCODE, IJTAG and BYPASS instructions.
 module tcu_tap #(
-  parameter logic [31:0] IDCODE = 32'h24A1_0001
+  parameter logic [31:0] IDCODE = 32'h34A1_0001
 ) (
   input  logic tck,
   input  logic trst_n,
