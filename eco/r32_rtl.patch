--- a/rtl/halong_tcu.sv
+++ b/rtl/halong_tcu.sv
@@ -205,6 +205,7 @@
   logic         s2_rsp_valid;
   logic [3:0]   s2_rsp_id;
   logic         s2_rsp_pipe;
+  logic         s2_rsp_pipe_next;
   logic         s2_rsp_hit;
   logic [47:12] s2_rsp_pa;
   logic [1:0]   s2_rsp_level;
@@ -299,7 +300,8 @@
   );
 
   // A walker counts as free on the launch edge only if its last stage-2 lookup is not
-  // displaced by a new request, a scan step or a fill, and the response can leave at once.
+  // displaced by a new request, a scan step, a fill or the registered lookups' turn, and
+  // the response can leave at once.
   assign predict_ok = !s2_new_valid && !s2_look_blocked && egress_room;
   assign hold       = |starve;
 
@@ -483,6 +485,7 @@
     .rsp_valid    (s2_rsp_valid),
     .rsp_id       (s2_rsp_id),
     .rsp_pipe     (s2_rsp_pipe),
+    .rsp_pipe_next (s2_rsp_pipe_next),
     .rsp_hit      (s2_rsp_hit),
     .rsp_pa       (s2_rsp_pa),
     .rsp_level    (s2_rsp_level),
@@ -623,6 +626,7 @@
     .ar_offer     (ar_offer),
     .offer_id     (s2_rsp_id),
     .offer_pipe   (s2_rsp_pipe),
+    .pipe_next    (s2_rsp_pipe_next),
     .ar_addr      (ar_addr),
     .ar_grant     (ar_grant),
     .cmd_ar_valid (cmd_ar_valid),
--- a/rtl/tcu_axi_rd.sv
+++ b/rtl/tcu_axi_rd.sv
@@ -13,6 +13,7 @@
   input  logic [NUM_WALKERS-1:0]    ar_offer,     // reads found this cycle, at most one
   input  logic [3:0]                offer_id,     // walker that may offer, named by the stage-2 response
   input  logic                      offer_pipe,   // that response is a new request's, from the pipeline
+  input  logic                      pipe_next,    // the stage-2 response on the next edge is a new request's
   input  logic [NUM_WALKERS*44-1:0] ar_addr,
   output logic [NUM_WALKERS-1:0]    ar_grant,
 
@@ -81,20 +82,22 @@
 
   // ARBITER
   // Reads registered in the walkers and the command fetch take turns in one round-robin,
-  // the command fetch after walker NUM_WALKERS-1. A read found on a stage-2 response goes
-  // first, because its walk reaches the port on a fixed edge, but not twice in a row while
-  // a registered request waits. A new request's read from the pipeline always goes first,
-  // to keep the issue latency, and comes at most every second edge, so a registered request
-  // still gets every second slot. Only the walker named by the response can offer one, so its
-  // address is selected by that name, and the late offer only picks between it and the
-  // round-robin's choice. Grants depend on the skid register, so axi_arready reaches no
-  // further than the load enable of the AR register.
+  // the command fetch after walker NUM_WALKERS-1. A read found on a stage-2 response (an
+  // offer) goes first, because its walk reaches the port on a fixed edge. While registered
+  // reads wait, no offer follows another granted offer, so they get every second grant
+  // whatever the arready pattern. A walker's offer also gives way to them in the cycle before
+  // a new request's stage-2 response, so that with arready high the new request's leaf read
+  // never follows a granted offer and is never held back.
+  // Only the walker named by the response can offer, so its address is selected by that
+  // name, and the late offer only picks between it and the round-robin's choice. Grants
+  // depend on the skid register, so axi_arready reaches no further than the load enable of
+  // the AR register.
   localparam int REQUESTERS = NUM_WALKERS + 1;
 
   logic                  room;
   logic                  offer_any;
   logic                  offer_go;
-  logic                  offer_last_q;
+  logic                  offer_last_q;   // last grant an offer, with reads waiting since
   logic                  held_any;
   logic [REQUESTERS-1:0] held_request;
   logic [REQUESTERS-1:0] held_after_q;   // requesters after the last one granted
@@ -119,7 +122,7 @@
   assign held_pool    = (|held_masked) ? held_masked : held_request;
   assign held_pick    = held_pool & (~held_pool + 1'b1);
   assign cmd_pick     = held_pick[NUM_WALKERS];
-  assign offer_go     = offer_any && (offer_pipe || !(offer_last_q && held_any));
+  assign offer_go     = offer_any && !(held_any && (offer_last_q || (pipe_next && !offer_pipe)));
   assign held_take    = room && !offer_go && held_any;
 
   always_comb begin
@@ -140,10 +143,12 @@
     if (!rst_n) begin
       held_after_q <= '0;
       offer_last_q <= 1'b0;
-    end else if (room) begin
+    end else begin
       if (held_take)
         held_after_q <= ~((held_pick << 1) - 1'b1);
-      if (offer_go || held_take)
+      if (!held_any)
+        offer_last_q <= 1'b0;
+      else if (room && (offer_go || held_take))
         offer_last_q <= offer_go;
     end
   end
--- a/rtl/tcu_s2_cache.sv
+++ b/rtl/tcu_s2_cache.sv
@@ -23,7 +23,7 @@
   input  logic [NUM_WALKERS*16-1:0] ctx_vmid,
   input  logic [NUM_WALKERS*36-1:0] ctx_s2ttb,
   output logic [NUM_WALKERS-1:0]    look_grant,
-  output logic                      look_blocked,   // a scan step or a fill takes the next free slot
+  output logic                      look_blocked,   // a lookup found on read data would not go now
 
   // FILLS
   input  logic [NUM_WALKERS-1:0]    fill_valid,
@@ -37,6 +37,7 @@
   output logic                      rsp_valid,
   output logic [3:0]                rsp_id,
   output logic                      rsp_pipe,
+  output logic                      rsp_pipe_next,  // the response on the next edge is the pipeline's
   output logic                      rsp_hit,
   output logic [47:12]              rsp_pa,
   output logic [1:0]                rsp_level,
@@ -209,7 +210,6 @@
   assign scan_waiting = (scan_state_q == SCAN_READ) || (scan_state_q == SCAN_WRITE);
   assign low_waiting  = fill_q || scan_waiting;
   assign starve       = wait_count_q[4];
-  assign look_blocked = low_waiting;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -240,6 +240,10 @@
   assign held_pick   = held_pool & (~held_pool + 1'b1);
   assign urgent_go   = (|look_urgent) && !(urgent_last_q && (|look_valid));
 
+  // A lookup found on read data in this cycle would not go if a scan step or a fill takes the
+  // slot, or if its turn goes to the registered lookups.
+  assign look_blocked = low_waiting || (urgent_last_q && (|look_valid));
+
   always_comb begin
     sel_sweep      = 1'b0;
     sel_new        = 1'b0;
@@ -417,6 +421,8 @@
     end
   end
 
+  assign rsp_pipe_next = key_pipe_q;
+
   assign cmp_ipa   = key_pipe_q ? key_ipa_q : held_ipa;
   assign cmp_vmid  = key_pipe_q ? key_vmid_q : held_vmid;
   assign cmp_s2ttb = key_pipe_q ? key_s2ttb_q : held_s2ttb;
