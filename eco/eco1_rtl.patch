diff -ruN a/rtl/halong_tcu.sv b/rtl/halong_tcu.sv
--- a/rtl/halong_tcu.sv
+++ b/rtl/halong_tcu.sv
@@ -1,7 +1,7 @@
 // Translation control unit of the I/O MMU, one per I/O cluster.
 module halong_tcu #(
   parameter int          NUM_WALKERS = 12,
-  parameter logic [31:0] IDCODE      = 32'h14A1_0001
+  parameter logic [31:0] IDCODE      = 32'h24A1_0001
 ) (
   // CLOCKS AND RESETS
   input  logic         core_clk,
@@ -95,6 +95,7 @@
   logic [3:0]  cfg_arcache;
   logic [2:0]  cfg_arprot;
   logic [3:0]  cfg_arqos;
+  logic        cfg_walk_cache_dis;
 
   // COMMAND QUEUE
   logic         cmdq_en;
@@ -411,6 +412,7 @@
     .late_ok     (walk_late_ok),
     .late_asid   (walk_late_asid),
     .late_s1ttb  (walk_late_s1ttb),
+    .disable_hit (cfg_walk_cache_dis),
     .look_valid  (walk_look_valid),
     .look_level  (walk_look_level),
     .ctx_va      (ctx_va_table),
@@ -746,6 +748,7 @@
     .cfg_arcache         (cfg_arcache),
     .cfg_arprot          (cfg_arprot),
     .cfg_arqos           (cfg_arqos),
+    .cfg_walk_cache_dis  (cfg_walk_cache_dis),
     .cmdq_en             (cmdq_en),
     .cmdq_base           (cmdq_base),
     .cmdq_log2size       (cmdq_log2size),
diff -ruN a/rtl/tcu_regs.sv b/rtl/tcu_regs.sv
--- a/rtl/tcu_regs.sv
+++ b/rtl/tcu_regs.sv
@@ -24,6 +24,7 @@
   output logic [3:0]  cfg_arcache,
   output logic [2:0]  cfg_arprot,
   output logic [3:0]  cfg_arqos,
+  output logic        cfg_walk_cache_dis,
 
   // COMMAND QUEUE
   output logic        cmdq_en,
@@ -45,7 +46,7 @@
   input  logic        bist_active
 );
 
-  localparam logic [7:0] INTERFACE_VERSION = 8'h10;
+  localparam logic [7:0] INTERFACE_VERSION = 8'h11;
 
   // Word offsets of the register map
   localparam logic [11:2] ADDR_IDR            = 10'h000;
@@ -178,12 +179,14 @@
     if (!rst_n) begin
       cfg_enable  <= 1'b0;
       cmdq_en     <= 1'b0;
+      cfg_walk_cache_dis <= 1'b0;
       cfg_arcache <= '0;
       cfg_arprot  <= '0;
       cfg_arqos   <= '0;
     end else if (write_cr) begin
       cfg_enable  <= wdata_q[0];
       cmdq_en     <= wdata_q[1];
+      cfg_walk_cache_dis <= wdata_q[2];
       cfg_arcache <= wdata_q[7:4];
       cfg_arprot  <= wdata_q[10:8];
       cfg_arqos   <= wdata_q[15:12];
@@ -307,6 +310,7 @@
       ADDR_CR: begin
         read_value[0]     = cfg_enable;
         read_value[1]     = cmdq_en;
+        read_value[2]     = cfg_walk_cache_dis;
         read_value[7:4]   = cfg_arcache;
         read_value[10:8]  = cfg_arprot;
         read_value[15:12] = cfg_arqos;
diff -ruN a/rtl/tcu_tap.sv b/rtl/tcu_tap.sv
--- a/rtl/tcu_tap.sv
+++ b/rtl/tcu_tap.sv
@@ -1,6 +1,6 @@
 // IEEE 1149.1 TAP controller with the IDCODE, IJTAG and BYPASS instructions.
 module tcu_tap #(
-  parameter logic [31:0] IDCODE = 32'h14A1_0001
+  parameter logic [31:0] IDCODE = 32'h24A1_0001
 ) (
   input  logic tck,
   input  logic trst_n,
diff -ruN a/rtl/tcu_walk_cache.sv b/rtl/tcu_walk_cache.sv
--- a/rtl/tcu_walk_cache.sv
+++ b/rtl/tcu_walk_cache.sv
@@ -16,6 +16,7 @@
   input  logic                      late_ok,      // compare cycle: descriptor hit
   input  logic [15:0]               late_asid,    // compare cycle
   input  logic [47:12]              late_s1ttb,   // compare cycle
+  input  logic                      disable_hit,  // CR.WALK_CACHE_DIS
 
   // WALKER LOOKUPS
   input  logic [NUM_WALKERS-1:0]    look_valid,
@@ -513,7 +514,7 @@
     if (key_valid_q) begin
       rsp_id   <= key_id_q;
       rsp_pipe <= key_pipe_q;
-      rsp_hit  <= |way_hit;
+      rsp_hit  <= |way_hit && !disable_hit;
       rsp_oa   <= hit_oa;
     end
   end
