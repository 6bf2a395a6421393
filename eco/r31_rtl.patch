--- a/rtl/halong_tcu.sv
+++ b/rtl/halong_tcu.sv
@@ -187,6 +187,7 @@
   logic [3:0]   walk_new_id;
   logic [47:21] walk_new_va;
   logic [15:0]  walk_new_vmid;
+  logic [15:0]  walk_new_sid;
   logic         walk_late_ok;
   logic [15:0]  walk_late_asid;
   logic [47:12] walk_late_s1ttb;
@@ -323,6 +324,7 @@
     .walk_new_id        (walk_new_id),
     .walk_new_va        (walk_new_va),
     .walk_new_vmid      (walk_new_vmid),
+    .walk_new_sid       (walk_new_sid),
     .walk_late_ok       (walk_late_ok),
     .walk_late_asid     (walk_late_asid),
     .walk_late_s1ttb    (walk_late_s1ttb),
@@ -409,6 +411,7 @@
     .new_id      (walk_new_id),
     .new_va      (walk_new_va),
     .new_vmid    (walk_new_vmid),
+    .new_sid     (walk_new_sid),
     .late_ok     (walk_late_ok),
     .late_asid   (walk_late_asid),
     .late_s1ttb  (walk_late_s1ttb),
@@ -418,6 +421,7 @@
     .ctx_va      (ctx_va_table),
     .ctx_asid    (ctx_asid),
     .ctx_vmid    (ctx_vmid),
+    .ctx_sid     (ctx_sid),
     .ctx_s1ttb   (ctx_s1ttb),
     .look_grant  (walk_look_grant),
     .fill_valid  (walk_fill_valid),
@@ -434,6 +438,7 @@
     .inv_kind    (inv_kind),
     .inv_asid    (inv_asid),
     .inv_vmid    (inv_vmid),
+    .inv_sid     (inv_sid),
     .inv_addr    (inv_addr[47:21]),
     .scan_done   (scan_done[1]),
     .sweep_valid (sweep_valid),
@@ -617,6 +622,7 @@
     .ar_valid     (ar_valid),
     .ar_offer     (ar_offer),
     .offer_id     (s2_rsp_id),
+    .offer_pipe   (s2_rsp_pipe),
     .ar_addr      (ar_addr),
     .ar_grant     (ar_grant),
     .cmd_ar_valid (cmd_ar_valid),
--- a/rtl/tcu_axi_rd.sv
+++ b/rtl/tcu_axi_rd.sv
@@ -12,6 +12,7 @@
   input  logic [NUM_WALKERS-1:0]    ar_valid,     // registered reads
   input  logic [NUM_WALKERS-1:0]    ar_offer,     // reads found this cycle, at most one
   input  logic [3:0]                offer_id,     // walker that may offer, named by the stage-2 response
+  input  logic                      offer_pipe,   // that response is a new request's, from the pipeline
   input  logic [NUM_WALKERS*44-1:0] ar_addr,
   output logic [NUM_WALKERS-1:0]    ar_grant,
 
@@ -79,31 +80,49 @@
   assign port_open = !arvalid_q || axi_arready;
 
   // ARBITER
-  // A read found on a stage-2 response goes first, because its walk reaches the port on a
-  // fixed edge. Only the walker named by the response can offer one, so its address is
-  // selected by that name, and the late offer only picks between it and the registered
-  // reads. Grants depend on the skid register, so axi_arready reaches no further than the
-  // load enable of the AR register.
-  logic                   room;
-  logic                   offer_any;
-  logic [NUM_WALKERS-1:0] held_pick;
-  logic [43:0]            held_addr;
-  logic [3:0]             held_id;
-  logic [43:0]            offer_addr;
-  logic                   cmd_take;
-  logic                   next_valid;
-  logic [3:0]             next_id;
-  logic [47:0]            next_addr;
-  logic [7:0]             next_len;
-
-  assign room      = !skid_valid_q;
-  assign offer_any = |ar_offer;
+  // Reads registered in the walkers and the command fetch take turns in one round-robin,
+  // the command fetch after walker NUM_WALKERS-1. A read found on a stage-2 response goes
+  // first, because its walk reaches the port on a fixed edge, but not twice in a row while
+  // a registered request waits. A new request's read from the pipeline always goes first,
+  // to keep the issue latency, and comes at most every second edge, so a registered request
+  // still gets every second slot. Only the walker named by the response can offer one, so its
+  // address is selected by that name, and the late offer only picks between it and the
+  // round-robin's choice. Grants depend on the skid register, so axi_arready reaches no
+  // further than the load enable of the AR register.
+  localparam int REQUESTERS = NUM_WALKERS + 1;
+
+  logic                  room;
+  logic                  offer_any;
+  logic                  offer_go;
+  logic                  offer_last_q;
+  logic                  held_any;
+  logic [REQUESTERS-1:0] held_request;
+  logic [REQUESTERS-1:0] held_after_q;   // requesters after the last one granted
+  logic [REQUESTERS-1:0] held_masked;
+  logic [REQUESTERS-1:0] held_pool;
+  logic [REQUESTERS-1:0] held_pick;
+  logic [43:0]           held_addr;
+  logic [3:0]            held_id;
+  logic [43:0]           offer_addr;
+  logic                  cmd_pick;
+  logic                  held_take;
+  logic                  next_valid;
+  logic [3:0]            next_id;
+  logic [47:0]           next_addr;
+  logic [7:0]            next_len;
+
+  assign room         = !skid_valid_q;
+  assign offer_any    = |ar_offer;
+  assign held_request = {cmd_ar_valid, ar_valid};
+  assign held_any     = |held_request;
+  assign held_masked  = held_request & held_after_q;
+  assign held_pool    = (|held_masked) ? held_masked : held_request;
+  assign held_pick    = held_pool & (~held_pool + 1'b1);
+  assign cmd_pick     = held_pick[NUM_WALKERS];
+  assign offer_go     = offer_any && (offer_pipe || !(offer_last_q && held_any));
+  assign held_take    = room && !offer_go && held_any;
 
   always_comb begin
-    held_pick = '0;
-    for (int w = NUM_WALKERS - 1; w >= 0; w--)
-      if (ar_valid[w])
-        held_pick = NUM_WALKERS'(1) << w;
     held_addr  = '0;
     held_id    = '0;
     offer_addr = '0;
@@ -117,16 +136,26 @@
     end
   end
 
-  assign ar_grant     = room ? (offer_any ? ar_offer : held_pick) : '0;
-  assign cmd_ar_ready = room && !offer_any && !(|ar_valid);
-  assign cmd_take     = cmd_ar_ready && cmd_ar_valid;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_after_q <= '0;
+      offer_last_q <= 1'b0;
+    end else if (room) begin
+      if (held_take)
+        held_after_q <= ~((held_pick << 1) - 1'b1);
+      if (offer_go || held_take)
+        offer_last_q <= offer_go;
+    end
+  end
+
+  assign ar_grant     = room ? (offer_go ? ar_offer : held_pick[NUM_WALKERS-1:0]) : '0;
+  assign cmd_ar_ready = held_take && cmd_pick;
 
-  // The command fetch goes only when no walker reads, so it joins the registered reads.
   always_comb begin
-    next_valid = offer_any || (|ar_valid) || cmd_take;
-    next_id    = offer_any ? offer_id : (cmd_take ? CMDQ_ARID : held_id);
-    next_addr  = offer_any ? {offer_addr, 4'h0} : (cmd_take ? cmd_ar_addr : {held_addr, 4'h0});
-    next_len   = (!offer_any && cmd_take) ? cmd_ar_len : 8'd0;
+    next_valid = offer_go || held_any;
+    next_id    = offer_go ? offer_id : (cmd_pick ? CMDQ_ARID : held_id);
+    next_addr  = offer_go ? {offer_addr, 4'h0} : (cmd_pick ? cmd_ar_addr : {held_addr, 4'h0});
+    next_len   = (!offer_go && cmd_pick) ? cmd_ar_len : 8'd0;
   end
 
   // AR AND SKID REGISTERS
--- a/rtl/tcu_cmdq.sv
+++ b/rtl/tcu_cmdq.sv
@@ -80,6 +80,8 @@
   logic [15:0] available_q;
   logic [15:0] offset_q;
   logic [16:0] to_end;
+  logic [7:0]  line_offset;
+  logic [8:0]  to_line;
   logic [2:0]  burst;
   logic [2:0]  burst_q;
   logic [47:4] ar_addr_q;
@@ -114,11 +116,13 @@
   logic        quiet_q;
 
   // FETCH SIZE
-  // A burst reads up to four commands and stops at PROD and at the queue end.
+  // A burst reads up to four commands and stops at PROD, at the queue end and at a 4 KB line.
   assign fetch_start = (fetch_state_q == FETCH_IDLE) & cmdq_en & ~bist_hold & (head_q == fill_q)
                      & (fetch_index_q != cmdq_prod);
 
-  assign to_end = (17'd1 << cmdq_log2size) - {1'b0, offset_q};
+  assign to_end      = (17'd1 << cmdq_log2size) - {1'b0, offset_q};
+  assign line_offset = cmdq_base[11:4] + offset_q[7:0];
+  assign to_line     = 9'd256 - {1'b0, line_offset};
 
   always_comb begin
     burst = 3'd4;
@@ -128,6 +132,9 @@
     if (to_end < {14'd0, burst}) begin
       burst = to_end[2:0];
     end
+    if (to_line < {6'd0, burst}) begin
+      burst = to_line[2:0];
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/tcu_egress.sv
+++ b/rtl/tcu_egress.sv
@@ -36,6 +36,11 @@
 );
 
   localparam int PTR_BITS = $clog2(DEPTH);
+  localparam int PAIRS    = NUM_WALKERS * (NUM_WALKERS - 1) / 2;
+
+  function automatic int pair(input int i, input int j);
+    return i * NUM_WALKERS - i * (i + 1) / 2 + j - i - 1;
+  endfunction
 
   logic                pipe_valid_q;
   logic [79:0]         pipe_payload_q;
@@ -55,23 +60,49 @@
   logic                any_valid_q;
 
   // ARBITER
-  // A walker finishing on a stage-2 hit goes first, because the walk that reserved it is waiting.
-  // Only the walker named by the stage-2 response can finish so, and the waiting responses are
-  // picked from registers, so the late fast request only chooses between the two.
-  logic                   fast_any;
+  // Waiting responses leave in the order in which they began to wait, and those that began
+  // on one edge leave lowest walker first. A walker finishing on a stage-2 hit goes only
+  // while none waits, so no response overtakes one whose walk finished earlier. Only the
+  // walker named by the stage-2 response can finish so, so the late fast request only
+  // enables the grant.
+  logic                   wait_any;
+  logic [NUM_WALKERS-1:0] wait_seen_q;
+  logic [NUM_WALKERS-1:0] wait_new;
+  logic [PAIRS-1:0]       older_q;       // pair (i, j), i < j: walker i waits longer
   logic [NUM_WALKERS-1:0] wait_pick;
 
   assign room     = (count_q + {{PTR_BITS{1'b0}}, pipe_valid_q}) < (PTR_BITS + 1)'(DEPTH);
-  assign fast_any = |rsp_fast;
+  assign wait_any = |rsp_valid;
+  assign wait_new = rsp_valid & ~wait_seen_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      wait_seen_q <= '0;
+    else
+      wait_seen_q <= rsp_valid;
+  end
+
+  // A pair's order is written when either of the two begins to wait, so it needs no reset.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < NUM_WALKERS; i++)
+      for (int j = i + 1; j < NUM_WALKERS; j++)
+        if (wait_new[i] || wait_new[j])
+          older_q[pair(i, j)] <= wait_new[j];
+  end
 
   always_comb begin
-    wait_pick = '0;
-    for (int w = NUM_WALKERS - 1; w >= 0; w--)
-      if (rsp_valid[w])
-        wait_pick = NUM_WALKERS'(1) << w;
+    for (int i = 0; i < NUM_WALKERS; i++) begin
+      wait_pick[i] = rsp_valid[i];
+      for (int j = 0; j < NUM_WALKERS; j++) begin
+        if (j > i)
+          wait_pick[i] = wait_pick[i] & (!rsp_valid[j] || wait_new[j] || (!wait_new[i] && older_q[pair(i, j)]));
+        else if (j < i)
+          wait_pick[i] = wait_pick[i] & (!rsp_valid[j] || (!wait_new[i] && (wait_new[j] || !older_q[pair(j, i)])));
+      end
+    end
   end
 
-  assign rsp_grant = room ? (fast_any ? rsp_fast : wait_pick) : '0;
+  assign rsp_grant = room ? (wait_any ? wait_pick : rsp_fast) : '0;
 
   // PIPELINE REGISTER
   logic [79:0] grant_payload;
@@ -85,7 +116,7 @@
     grant_sid     = '0;
     grant_va      = '0;
     for (int w = 0; w < NUM_WALKERS; w++) begin
-      if (fast_any ? (fast_id == 4'(w)) : wait_pick[w]) begin
+      if (wait_any ? wait_pick[w] : (fast_id == 4'(w))) begin
         grant_payload = grant_payload | rsp_payload[w*80 +: 80];
         grant_epoch   = grant_epoch | rsp_epoch[w];
         grant_sid     = grant_sid | ctx_sid[w*16 +: 16];
--- a/rtl/tcu_lookup.sv
+++ b/rtl/tcu_lookup.sv
@@ -29,6 +29,7 @@
   output logic [3:0]   walk_new_id,
   output logic [47:21] walk_new_va,
   output logic [15:0]  walk_new_vmid,
+  output logic [15:0]  walk_new_sid,
   output logic         walk_late_ok,
   output logic [15:0]  walk_late_asid,
   output logic [47:12] walk_late_s1ttb,
@@ -100,6 +101,7 @@
   // DESCRIPTOR STAGE
   logic         s2_valid_q;
   logic [3:0]   s2_id_q;
+  logic [15:0]  s2_sid_q;
   logic [47:21] s2_va_q;
 
   always_ff @(posedge clk) begin
@@ -111,8 +113,9 @@
 
   always_ff @(posedge clk) begin
     if (s1_valid_q) begin
-      s2_id_q <= s1_id_q;
-      s2_va_q <= s1_va_q;
+      s2_id_q  <= s1_id_q;
+      s2_sid_q <= s1_sid_q;
+      s2_va_q  <= s1_va_q;
     end
   end
 
@@ -121,6 +124,7 @@
   assign walk_new_id    = s2_id_q;
   assign walk_new_va    = s2_va_q;
   assign walk_new_vmid  = cfg_rsp_data[STE_VMID +: 16];
+  assign walk_new_sid   = s2_sid_q;
 
   // WALK CACHE STAGE
   logic         s3_valid_q;
--- a/rtl/tcu_mbist.sv
+++ b/rtl/tcu_mbist.sv
@@ -50,6 +50,7 @@
   logic [1:0]   drain_q;
   logic         aborted_q;
   logic         start_sync;
+  logic         keep_result;
   logic         idle_ok;
   logic         element_reads;
   logic         element_writes;
@@ -92,9 +93,13 @@
   assign idle_ok = core_idle & cmdq_idle & ~sweeping;
 
   // CONTROL
+  // A core reset leaves a finished test with its done and fail flags until the request
+  // drops, because tap_tck captures the flags with done synchronized two edges late.
+  assign keep_result = (state_q == DONE) && start_sync;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state_q   <= IDLE;
+      state_q   <= keep_result ? DONE : IDLE;
       phase_q   <= WRITE;
       element_q <= 3'd0;
       address_q <= 8'h00;
@@ -102,7 +107,7 @@
       aborted_q <= 1'b0;
       active_q  <= 1'b0;
       sweep_q   <= 1'b0;
-      done_q    <= 1'b0;
+      done_q    <= keep_result;
       enable_q  <= '0;
     end else begin
       sweep_q <= 1'b0;
@@ -223,8 +228,9 @@
   // FAIL FLAGS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      fail_q   <= '0;
-      failed_q <= '0;
+      fail_q <= '0;
+      if (!keep_result)
+        failed_q <= '0;
     end else if (state_q == IDLE) begin
       fail_q   <= '0;
       failed_q <= '0;
--- a/rtl/tcu_pkg.sv
+++ b/rtl/tcu_pkg.sv
@@ -47,7 +47,7 @@
   localparam int WALK_LEVEL  = 1;    // 2 bits
   localparam int WALK_PREFIX = 3;    // VA[47:29] of the level prefix
   localparam int WALK_ASID   = 22;
-  localparam int WALK_VMID   = 38;
+  localparam int WALK_SID    = 38;
   localparam int WALK_S1TTB  = 54;   // IPA[47:12]
   localparam int WALK_OA     = 90;   // next table IPA[47:12]
 
--- a/rtl/tcu_s2_cache.sv
+++ b/rtl/tcu_s2_cache.sv
@@ -222,19 +222,23 @@
 
   // PORT ARBITER
   // The scan goes first among the slots that new requests leave, then the fill, then
-  // walker lookups with the urgent ones ahead.
+  // walker lookups. Registered lookups take turns in a round-robin, and a lookup found on
+  // read data goes ahead of them, but not twice in a row while one of them waits.
   logic                   sel_sweep;
   logic                   sel_new;
   logic                   sel_look;
+  logic                   urgent_go;
+  logic                   urgent_last_q;
   logic [NUM_WALKERS-1:0] pick;
+  logic [NUM_WALKERS-1:0] held_after_q;   // walkers after the last one granted
+  logic [NUM_WALKERS-1:0] held_masked;
+  logic [NUM_WALKERS-1:0] held_pool;
   logic [NUM_WALKERS-1:0] held_pick;
 
-  always_comb begin
-    held_pick = '0;
-    for (int w = NUM_WALKERS - 1; w >= 0; w--)
-      if (look_valid[w])
-        held_pick = NUM_WALKERS'(1) << w;
-  end
+  assign held_masked = look_valid & held_after_q;
+  assign held_pool   = (|held_masked) ? held_masked : look_valid;
+  assign held_pick   = held_pool & (~held_pool + 1'b1);
+  assign urgent_go   = (|look_urgent) && !(urgent_last_q && (|look_valid));
 
   always_comb begin
     sel_sweep      = 1'b0;
@@ -254,17 +258,26 @@
       sel_scan_write = 1'b1;
     else if (fill_q)
       sel_fill = 1'b1;
-    else if (|look_urgent) begin
+    else if (urgent_go) begin
       sel_look = 1'b1;
-      for (int w = NUM_WALKERS - 1; w >= 0; w--)
-        if (look_urgent[w])
-          pick = NUM_WALKERS'(1) << w;
+      pick     = look_urgent;
     end else if (|look_valid) begin
       sel_look = 1'b1;
       pick     = held_pick;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_after_q  <= '0;
+      urgent_last_q <= 1'b0;
+    end else if (sel_look) begin
+      urgent_last_q <= urgent_go;
+      if (!urgent_go)
+        held_after_q <= ~((held_pick << 1) - 1'b1);
+    end
+  end
+
   assign look_grant = pick;
 
   // LOOKUP SELECT
@@ -294,7 +307,7 @@
   logic            macro_we;
   logic [127:0]    macro_wdata;
 
-  assign look_index = (|look_urgent) ? urgent_index : held_index;
+  assign look_index = urgent_go ? urgent_index : held_index;
 
   always_comb begin
     if (sweep_valid)
--- a/rtl/tcu_sib.sv
+++ b/rtl/tcu_sib.sv
@@ -30,7 +30,8 @@
   end
 
   // UPDATE STAGE
-  always_ff @(posedge tck or negedge trst_n) begin
+  // The falling edge in Update-DR or Test-Logic-Reset, as IEEE 1149.1 places it.
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       open_q <= 1'b0;
     end else if (reset_en) begin
--- a/rtl/tcu_tap.sv
+++ b/rtl/tcu_tap.sv
@@ -100,8 +100,9 @@
     end
   end
 
-  // IDCODE is in force until the first Update-IR after reset.
-  always_ff @(posedge tck or negedge trst_n) begin
+  // IDCODE is in force until the first Update-IR after reset. The instruction changes on
+  // the falling edge in Update-IR or Test-Logic-Reset, as IEEE 1149.1 places it.
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       instr_q        <= '0;
       instr_loaded_q <= 1'b0;
--- a/rtl/tcu_tdr.sv
+++ b/rtl/tcu_tdr.sv
@@ -36,7 +36,8 @@
   end
 
   // UPDATE STAGE
-  always_ff @(posedge tck or negedge trst_n) begin
+  // The falling edge in Update-DR, as IEEE 1149.1 places it.
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       update_q <= RESET_VALUE;
     end else if (select && update_en) begin
--- a/rtl/tcu_walk_cache.sv
+++ b/rtl/tcu_walk_cache.sv
@@ -13,6 +13,7 @@
   input  logic [3:0]                new_id,
   input  logic [47:21]              new_va,
   input  logic [15:0]               new_vmid,
+  input  logic [15:0]               new_sid,
   input  logic                      late_ok,      // compare cycle: descriptor hit
   input  logic [15:0]               late_asid,    // compare cycle
   input  logic [47:12]              late_s1ttb,   // compare cycle
@@ -24,6 +25,7 @@
   input  logic [NUM_WALKERS*27-1:0] ctx_va,
   input  logic [NUM_WALKERS*16-1:0] ctx_asid,
   input  logic [NUM_WALKERS*16-1:0] ctx_vmid,
+  input  logic [NUM_WALKERS*16-1:0] ctx_sid,
   input  logic [NUM_WALKERS*36-1:0] ctx_s1ttb,
   output logic [NUM_WALKERS-1:0]    look_grant,
 
@@ -46,6 +48,7 @@
   input  logic [2:0]                inv_kind,
   input  logic [15:0]               inv_asid,
   input  logic [15:0]               inv_vmid,
+  input  logic [15:0]               inv_sid,
   input  logic [47:21]              inv_addr,
   output logic                      scan_done,
   input  logic                      sweep_valid,
@@ -80,7 +83,7 @@
   logic [47:12] fill_sel_oa;
   logic [47:21] fill_sel_va;
   logic [15:0]  fill_sel_asid;
-  logic [15:0]  fill_sel_vmid;
+  logic [15:0]  fill_sel_sid;
   logic [47:12] fill_sel_s1ttb;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [47:21] fill_prefix;          // bits 28:21 are in the set
@@ -92,7 +95,7 @@
     fill_sel_oa    = '0;
     fill_sel_va    = '0;
     fill_sel_asid  = '0;
-    fill_sel_vmid  = '0;
+    fill_sel_sid   = '0;
     fill_sel_s1ttb = '0;
     fill_sel_index = '0;
     for (int w = 0; w < NUM_WALKERS; w++) begin
@@ -103,7 +106,7 @@
         fill_sel_oa    = fill_sel_oa    | fill_oa[w*36 +: 36];
         fill_sel_va    = fill_sel_va    | ctx_va[w*27 +: 27];
         fill_sel_asid  = fill_sel_asid  | ctx_asid[w*16 +: 16];
-        fill_sel_vmid  = fill_sel_vmid  | ctx_vmid[w*16 +: 16];
+        fill_sel_sid   = fill_sel_sid   | ctx_sid[w*16 +: 16];
         fill_sel_s1ttb = fill_sel_s1ttb | ctx_s1ttb[w*36 +: 36];
       end
     end
@@ -135,7 +138,7 @@
       fill_entry_q[WALK_LEVEL +: 2]   <= fill_sel_level;
       fill_entry_q[WALK_PREFIX +: 19] <= fill_prefix[47:29];
       fill_entry_q[WALK_ASID +: 16]   <= fill_sel_asid;
-      fill_entry_q[WALK_VMID +: 16]   <= fill_sel_vmid;
+      fill_entry_q[WALK_SID +: 16]    <= fill_sel_sid;
       fill_entry_q[WALK_S1TTB +: 36]  <= fill_sel_s1ttb;
       fill_entry_q[WALK_OA +: 36]     <= fill_sel_oa;
       fill_index_q                    <= fill_sel_index;
@@ -150,13 +153,16 @@
   end
 
   // SCAN STATE
-  // An address invalidation reads the three level sets of the VA; a VMID invalidation reads every set.
+  // An address invalidation reads the three level sets of the VA, and a stream or VMID
+  // invalidation reads every set. Entries carry the stream and not the VMID, so a VMID
+  // invalidation clears every entry.
   logic [2:0]      scan_state_q;
   logic [7:0]      scan_set_q;
   logic [WAYS-1:0] scan_match_q;
   logic [WAYS-1:0] scan_match;
   logic            scan_kind_ok;
   logic            scan_by_va;
+  logic            scan_by_sid;
   logic            scan_last;
   logic [1:0]      scan_level;
   logic [47:21]    scan_prefix;
@@ -164,8 +170,9 @@
   logic            sel_scan_read;
   logic            sel_scan_write;
 
-  assign scan_kind_ok = (inv_kind == INV_VMID) || (inv_kind == INV_VA);
+  assign scan_kind_ok = (inv_kind == INV_STREAM) || (inv_kind == INV_VMID) || (inv_kind == INV_VA);
   assign scan_by_va   = (inv_kind == INV_VA);
+  assign scan_by_sid  = (inv_kind == INV_STREAM);
   assign scan_level   = scan_set_q[1:0];
   assign scan_prefix  = walk_prefix(inv_addr, scan_level);
   assign scan_addr    = scan_by_va ? walk_index(scan_prefix, scan_level) : scan_set_q;
@@ -235,18 +242,25 @@
 
   // PORT ARBITER
   // The scan goes first among the slots that new requests leave, so neither fills nor
-  // walker steps can hold it back.
+  // walker steps can hold it back. Walker lookups take turns in a round-robin.
   logic                   sel_sweep;
   logic                   sel_new;
   logic                   sel_look;
   logic [NUM_WALKERS-1:0] pick;
+  logic [NUM_WALKERS-1:0] held_after_q;   // walkers after the last one granted
+  logic [NUM_WALKERS-1:0] held_masked;
+  logic [NUM_WALKERS-1:0] held_pool;
   logic [NUM_WALKERS-1:0] held_pick;
 
-  always_comb begin
-    held_pick = '0;
-    for (int w = NUM_WALKERS - 1; w >= 0; w--)
-      if (look_valid[w])
-        held_pick = NUM_WALKERS'(1) << w;
+  assign held_masked = look_valid & held_after_q;
+  assign held_pool   = (|held_masked) ? held_masked : look_valid;
+  assign held_pick   = held_pool & (~held_pool + 1'b1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      held_after_q <= '0;
+    else if (sel_look)
+      held_after_q <= ~((held_pick << 1) - 1'b1);
   end
 
   always_comb begin
@@ -400,6 +414,7 @@
   logic [3:0]   key_id_q;
   logic [47:21] key_prefix_q;
   logic [15:0]  key_vmid_q;
+  logic [15:0]  key_sid_q;
   logic         scan_cmp_q;
 
   always_ff @(posedge clk) begin
@@ -419,6 +434,7 @@
     key_id_q     <= sel_new ? new_id : look_sel_id;
     key_prefix_q <= new_prefix;
     key_vmid_q   <= new_vmid;
+    key_sid_q    <= new_sid;
   end
 
   // WALKER KEY
@@ -426,6 +442,7 @@
   logic [47:21] held_va;
   logic [15:0]  held_asid;
   logic [15:0]  held_vmid;
+  logic [15:0]  held_sid;
   logic [47:12] held_s1ttb;
 
   always_comb begin
@@ -433,6 +450,7 @@
     held_va    = '0;
     held_asid  = '0;
     held_vmid  = '0;
+    held_sid   = '0;
     held_s1ttb = '0;
     for (int w = 0; w < NUM_WALKERS; w++) begin
       if (key_id_q == 4'(w)) begin
@@ -440,6 +458,7 @@
         held_va    = held_va    | ctx_va[w*27 +: 27];
         held_asid  = held_asid  | ctx_asid[w*16 +: 16];
         held_vmid  = held_vmid  | ctx_vmid[w*16 +: 16];
+        held_sid   = held_sid   | ctx_sid[w*16 +: 16];
         held_s1ttb = held_s1ttb | ctx_s1ttb[w*36 +: 36];
       end
     end
@@ -450,6 +469,7 @@
   logic [47:21]    cmp_prefix;
   logic [15:0]     cmp_asid;
   logic [15:0]     cmp_vmid;
+  logic [15:0]     cmp_sid;
   logic [47:12]    cmp_s1ttb;
   logic            cmp_ok;
   logic            armed;
@@ -459,12 +479,15 @@
   assign cmp_prefix = key_pipe_q ? key_prefix_q : walk_prefix(held_va, held_level);
   assign cmp_asid   = key_pipe_q ? late_asid : held_asid;
   assign cmp_vmid   = key_pipe_q ? key_vmid_q : held_vmid;
+  assign cmp_sid    = key_pipe_q ? key_sid_q : held_sid;
   assign cmp_s1ttb  = key_pipe_q ? late_s1ttb : held_s1ttb;
   assign cmp_ok     = !key_pipe_q || late_ok;
-  assign armed      = inv_valid && (cmp_vmid == inv_vmid) &&
-                      ((inv_kind == INV_VMID) ||
-                       ((inv_kind == INV_VA) && (cmp_asid == inv_asid) &&
-                        (walk_prefix(inv_addr, cmp_level) == cmp_prefix)));
+  assign armed      = inv_valid &&
+                      (((inv_kind == INV_STREAM) && (cmp_sid == inv_sid)) ||
+                       ((cmp_vmid == inv_vmid) &&
+                        ((inv_kind == INV_VMID) ||
+                         ((inv_kind == INV_VA) && (cmp_asid == inv_asid) &&
+                          (walk_prefix(inv_addr, cmp_level) == cmp_prefix)))));
 
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
@@ -474,7 +497,7 @@
                    (entry[WALK_LEVEL +: 2] == cmp_level) &&
                    (entry[WALK_PREFIX +: 19] == cmp_prefix[47:29]) &&
                    (entry[WALK_ASID +: 16] == cmp_asid) &&
-                   (entry[WALK_VMID +: 16] == cmp_vmid) &&
+                   (entry[WALK_SID +: 16] == cmp_sid) &&
                    (entry[WALK_S1TTB +: 36] == cmp_s1ttb) &&
                    cmp_ok && !armed;
     end
@@ -485,7 +508,8 @@
     for (int w = 0; w < WAYS; w++) begin
       logic [127:0] entry;
       entry         = way_rdata[w];
-      scan_match[w] = scan_cmp_q && entry[WALK_VALID] && (entry[WALK_VMID +: 16] == inv_vmid) &&
+      scan_match[w] = scan_cmp_q && entry[WALK_VALID] &&
+                      (!scan_by_sid || (entry[WALK_SID +: 16] == inv_sid)) &&
                       (!scan_by_va ||
                        ((entry[WALK_ASID +: 16] == inv_asid) &&
                         (entry[WALK_LEVEL +: 2] == scan_level) &&
