--- a/rtl/halong_tcu.sv
+++ b/rtl/halong_tcu.sv
@@ -201,7 +201,9 @@
   logic [47:12] s2_new_ipa;
   logic [15:0]  s2_new_vmid;
   logic [47:12] s2_new_s2ttb;
-  logic         s2_look_blocked;
+  logic         s2_cmp_valid;
+  logic [3:0]   s2_cmp_id;
+  logic         s2_cmp_hit;
   logic         s2_rsp_valid;
   logic [3:0]   s2_rsp_id;
   logic         s2_rsp_pipe;
@@ -218,7 +220,7 @@
   // READ DATA
   logic         r_valid;
   logic [3:0]   r_id;
-  logic [N-1:0] r_walker;
+  logic         beat_valid;
   logic [127:0] r_data;
   logic [1:0]   r_resp;
   logic         axi_idle;
@@ -226,6 +228,8 @@
   // WALKER BUNDLES
   logic [N-1:0]    walker_free;
   logic [N-1:0]    walker_predicted;
+  logic [N-1:0]    walker_finish_on_hit;
+  logic [N-1:0]    walker_stops;
   logic [N-1:0]    walker_busy;
   logic [N-1:0]    walker_epoch;
   logic [N-1:0]    cfg_fill_valid;
@@ -240,7 +244,9 @@
   logic [N-1:0]    s2_look_urgent;
   logic [N*36-1:0] s2_look_ipa;
   logic [N*8-1:0]  s2_read_index;
+  logic [N*36-1:0] s2_read_ipa;
   logic [7:0]      s2_urgent_index;
+  logic [47:12]    s2_urgent_ipa;
   logic [N-1:0]    s2_look_grant;
   logic [N-1:0]    s2_fill_valid;
   logic [N*36-1:0] s2_fill_ipa;
@@ -263,7 +269,7 @@
   logic [N-1:0]    rsp_fast;
   logic [N*80-1:0] rsp_payload;
   logic [N-1:0]    rsp_grant;
-  logic            egress_room;
+  logic            egress_room_two;
   logic            egress_empty;
 
   // TBU REQUEST PORT
@@ -299,10 +305,23 @@
     .epoch_held       (epoch_held_ingress)
   );
 
-  // A walker counts as free on the launch edge only if its last stage-2 lookup is not
-  // displaced by a new request, a scan step, a fill or the registered lookups' turn, and
-  // the response can leave at once.
-  assign predict_ok = !s2_new_valid && !s2_look_blocked && egress_room;
+  // LAUNCH PREDICTION
+  // A walker is counted as free on the launch edge two edges ahead when its walk ends on the
+  // next edge and its response is granted then: a hit in this cycle's stage-2 compare of its
+  // last lookup, or a fault. The response goes at once if nothing waits and the queue keeps room
+  // for it, so a second walk that ends in a fault on this edge stops the prediction.
+  logic stops_any;
+  logic stops_one;
+
+  assign stops_any = |walker_stops;
+  assign stops_one = (walker_stops & (walker_stops - 1'b1)) == '0;
+
+  always_comb begin
+    for (int w = 0; w < N; w++)
+      walker_predicted[w] = stops_any ? (walker_stops[w] && stops_one) : (walker_finish_on_hit[w] && s2_cmp_hit);
+  end
+
+  assign predict_ok = !(|rsp_valid) && egress_room_two;
   assign hold       = |starve;
 
   // LOOKUP PIPELINE
@@ -472,10 +491,10 @@
     .look_urgent  (s2_look_urgent),
     .look_ipa     (s2_look_ipa),
     .urgent_index (s2_urgent_index),
+    .urgent_ipa   (s2_urgent_ipa),
     .ctx_vmid     (ctx_vmid),
     .ctx_s2ttb    (ctx_s2ttb),
     .look_grant   (s2_look_grant),
-    .look_blocked (s2_look_blocked),
     .fill_valid   (s2_fill_valid),
     .fill_id      (r_id),
     .fill_ipa     (s2_fill_ipa),
@@ -486,6 +505,9 @@
     .rsp_id       (s2_rsp_id),
     .rsp_pipe     (s2_rsp_pipe),
     .rsp_pipe_next (s2_rsp_pipe_next),
+    .cmp_valid    (s2_cmp_valid),
+    .cmp_id       (s2_cmp_id),
+    .cmp_hit      (s2_cmp_hit),
     .rsp_hit      (s2_rsp_hit),
     .rsp_pa       (s2_rsp_pa),
     .rsp_level    (s2_rsp_level),
@@ -533,7 +555,8 @@
       .new_priv            (port_priv),
       .new_epoch           (port_epoch),
       .free                (walker_free[i]),
-      .predicted           (walker_predicted[i]),
+      .finish_on_hit       (walker_finish_on_hit[i]),
+      .stops               (walker_stops[i]),
       .busy                (walker_busy[i]),
       .epoch               (walker_epoch[i]),
       .cfg_rsp_valid       (cfg_rsp_valid),
@@ -558,7 +581,10 @@
       .s2_look_urgent      (s2_look_urgent[i]),
       .s2_look_ipa         (s2_look_ipa[i*36 +: 36]),
       .s2_read_index       (s2_read_index[i*8 +: 8]),
+      .s2_read_ipa         (s2_read_ipa[i*36 +: 36]),
       .s2_look_grant       (s2_look_grant[i]),
+      .s2_cmp_valid        (s2_cmp_valid),
+      .s2_cmp_id           (s2_cmp_id),
       .s2_rsp_valid        (s2_rsp_valid),
       .s2_rsp_id           (s2_rsp_id),
       .s2_rsp_pipe         (s2_rsp_pipe),
@@ -586,6 +612,9 @@
       .r_id                (r_id),
       .r_data              (r_data),
       .r_resp              (r_resp),
+      .beat_valid          (beat_valid),
+      .beat_id             (axi_rid),
+      .beat_data           (axi_rdata),
       .rsp_valid           (rsp_valid[i]),
       .rsp_fast            (rsp_fast[i]),
       .rsp_payload         (rsp_payload[i*80 +: 80]),
@@ -606,13 +635,16 @@
   assign epoch_held_walkers = {|(walker_busy & walker_epoch), |(walker_busy & ~walker_epoch)};
 
   // URGENT STAGE-2 LOOKUP
-  // Only the walker that owns the read data can look up stage 2 on it, so its set is
-  // selected by the registered read ID rather than by the cache's grant.
+  // Only the walker that owns the read data can look up stage 2 on it, so its set and key are
+  // selected by the beat's ID at the pins rather than by the cache's grant.
   always_comb begin
     s2_urgent_index = '0;
+    s2_urgent_ipa   = '0;
     for (int w = 0; w < N; w++)
-      if (r_walker[w])
+      if (axi_rid == 4'(w)) begin
         s2_urgent_index = s2_urgent_index | s2_read_index[w*8 +: 8];
+        s2_urgent_ipa   = s2_urgent_ipa | s2_read_ipa[w*36 +: 36];
+      end
   end
 
   // AXI4 READ PORT
@@ -642,7 +674,7 @@
     .cfg_arqos    (cfg_arqos),
     .r_valid      (r_valid),
     .r_id         (r_id),
-    .r_walker     (r_walker),
+    .beat_valid   (beat_valid),
     .r_data       (r_data),
     .r_resp       (r_resp),
     .axi_arvalid  (axi_arvalid),
@@ -681,7 +713,7 @@
     .ctx_sid         (ctx_sid),
     .ctx_va          (ctx_va),
     .rsp_grant       (rsp_grant),
-    .room            (egress_room),
+    .room_two        (egress_room_two),
     .tbu_rsp_valid   (tbu_rsp_valid),
     .tbu_rsp_ready   (tbu_rsp_ready),
     .tbu_rsp_payload (tbu_rsp_payload),
--- a/rtl/tcu_axi_rd.sv
+++ b/rtl/tcu_axi_rd.sv
@@ -35,7 +35,7 @@
   // READ DATA TO THE WALKERS
   output logic                      r_valid,
   output logic [3:0]                r_id,
-  output logic [NUM_WALKERS-1:0]    r_walker,     // r_id decoded, a copy for the urgent stage-2 lookup
+  output logic                      beat_valid,   // a beat taken into the R register on this edge
   output logic [127:0]              r_data,
   output logic [1:0]                r_resp,
 
@@ -216,10 +216,10 @@
     r_data   <= axi_rdata;
     r_resp   <= axi_rresp;
     r_last_q <= axi_rlast;
-    for (int w = 0; w < NUM_WALKERS; w++)
-      r_walker[w] <= (axi_rid == 4'(w));
   end
 
+  assign beat_valid = axi_rvalid && rready_q;
+
   assign cmd_r_valid = r_valid && (r_id == CMDQ_ARID);
   assign cmd_r_data  = r_data;
   assign cmd_r_resp  = r_resp;
--- a/rtl/tcu_egress.sv
+++ b/rtl/tcu_egress.sv
@@ -17,7 +17,7 @@
   input  logic [NUM_WALKERS*16-1:0] ctx_sid,
   input  logic [NUM_WALKERS*48-1:0] ctx_va,
   output logic [NUM_WALKERS-1:0]    rsp_grant,
-  output logic                      room,
+  output logic                      room_two,    // room on the next edge after a grant on this one
 
   // TBU RESPONSE
   output logic                      tbu_rsp_valid,
@@ -58,6 +58,7 @@
   logic [1:0][1:0]     read_q;          // slot shown, one-hot, a copy for each half of the payload
   logic                write_q;
   logic                any_valid_q;
+  logic                room;
 
   // ARBITER
   // Waiting responses leave in the order in which they began to wait, and those that began
@@ -72,6 +73,7 @@
   logic [NUM_WALKERS-1:0] wait_pick;
 
   assign room     = (count_q + {{PTR_BITS{1'b0}}, pipe_valid_q}) < (PTR_BITS + 1)'(DEPTH);
+  assign room_two = (count_q + {{PTR_BITS{1'b0}}, pipe_valid_q}) < (PTR_BITS + 1)'(DEPTH - 1);
   assign wait_any = |rsp_valid;
   assign wait_new = rsp_valid & ~wait_seen_q;
 
--- a/rtl/tcu_ingress.sv
+++ b/rtl/tcu_ingress.sv
@@ -68,7 +68,7 @@
 
   // READY
   // Ready is raised only when a walker will be free on the launch edge, counting a walker whose
-  // leaf descriptor has just arrived, and never in the cycle after an accept, so the
+  // last step is known in this cycle, and never in the cycle after an accept, so the
   // configuration cache sees at most one new request every two cycles.
   logic [NUM_WALKERS-1:0] available;
   logic                   ready_d;
--- a/rtl/tcu_s2_cache.sv
+++ b/rtl/tcu_s2_cache.sv
@@ -17,13 +17,13 @@
 
   // WALKER LOOKUPS
   input  logic [NUM_WALKERS-1:0]    look_valid,     // registered lookups
-  input  logic [NUM_WALKERS-1:0]    look_urgent,    // lookups found on read data, at most one
+  input  logic [NUM_WALKERS-1:0]    look_urgent,    // lookups on read data at the pins, at most one
   input  logic [NUM_WALKERS*36-1:0] look_ipa,
   input  logic [7:0]                urgent_index,   // set of the urgent lookup
+  input  logic [47:12]              urgent_ipa,     // key of the urgent lookup
   input  logic [NUM_WALKERS*16-1:0] ctx_vmid,
   input  logic [NUM_WALKERS*36-1:0] ctx_s2ttb,
   output logic [NUM_WALKERS-1:0]    look_grant,
-  output logic                      look_blocked,   // a lookup found on read data would not go now
 
   // FILLS
   input  logic [NUM_WALKERS-1:0]    fill_valid,
@@ -38,6 +38,9 @@
   output logic [3:0]                rsp_id,
   output logic                      rsp_pipe,
   output logic                      rsp_pipe_next,  // the response on the next edge is the pipeline's
+  output logic                      cmp_valid,      // a walker lookup is compared in this cycle
+  output logic [3:0]                cmp_id,
+  output logic                      cmp_hit,        // late, from the macros
   output logic                      rsp_hit,
   output logic [47:12]              rsp_pa,
   output logic [1:0]                rsp_level,
@@ -240,10 +243,6 @@
   assign held_pick   = held_pool & (~held_pool + 1'b1);
   assign urgent_go   = (|look_urgent) && !(urgent_last_q && (|look_valid));
 
-  // A lookup found on read data in this cycle would not go if a scan step or a fill takes the
-  // slot, or if its turn goes to the registered lookups.
-  assign look_blocked = low_waiting || (urgent_last_q && (|look_valid));
-
   always_comb begin
     sel_sweep      = 1'b0;
     sel_new        = 1'b0;
@@ -374,6 +373,8 @@
   // registers in the compare cycle, because they hold still until the response.
   logic         key_valid_q;
   logic         key_pipe_q;
+  logic         key_urgent_q;
+  logic [47:12] key_urgent_ipa_q;
   logic [3:0]   key_id_q;
   logic [47:12] key_ipa_q;
   logic [15:0]  key_vmid_q;
@@ -393,9 +394,11 @@
   // The new-request key loads on every edge, so that the late new_valid selects only the
   // walker number.
   always_ff @(posedge clk) begin
-    key_pipe_q  <= sel_new;
-    key_id_q    <= sel_new ? new_id : look_sel_id;
-    key_ipa_q   <= new_ipa;
+    key_pipe_q       <= sel_new;
+    key_urgent_q     <= sel_look && urgent_go;
+    key_id_q         <= sel_new ? new_id : look_sel_id;
+    key_ipa_q        <= new_ipa;
+    key_urgent_ipa_q <= urgent_ipa;
     key_vmid_q  <= new_vmid;
     key_s2ttb_q <= new_s2ttb;
   end
@@ -422,8 +425,12 @@
   end
 
   assign rsp_pipe_next = key_pipe_q;
+  assign cmp_valid     = key_valid_q && !key_pipe_q;
+  assign cmp_id        = key_id_q;
 
-  assign cmp_ipa   = key_pipe_q ? key_ipa_q : held_ipa;
+  // The urgent lookup's walker loads its IPA only at the end of the compare cycle, so its key
+  // was registered here from the pins with the set.
+  assign cmp_ipa   = key_pipe_q ? key_ipa_q : key_urgent_q ? key_urgent_ipa_q : held_ipa;
   assign cmp_vmid  = key_pipe_q ? key_vmid_q : held_vmid;
   assign cmp_s2ttb = key_pipe_q ? key_s2ttb_q : held_s2ttb;
 
@@ -483,6 +490,7 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   assign hit_entry = way_hit[0] ? way_rdata[0] : way_rdata[1];
+  assign cmp_hit   = |way_hit;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
--- a/rtl/tcu_walker.sv
+++ b/rtl/tcu_walker.sv
@@ -25,7 +25,8 @@
   input  logic         new_priv,
   input  logic         new_epoch,
   output logic         free,
-  output logic         predicted,
+  output logic         finish_on_hit,    // the stage-2 compare in this cycle is this walk's last step
+  output logic         stops,            // the walk ends in a fault response on this edge
   output logic         busy,
   output logic         epoch,
 
@@ -56,7 +57,10 @@
   output logic         s2_look_urgent,
   output logic [47:12] s2_look_ipa,
   output logic [7:0]   s2_read_index,
+  output logic [47:12] s2_read_ipa,
   input  logic         s2_look_grant,
+  input  logic         s2_cmp_valid,     // a walker lookup is compared in this cycle
+  input  logic [3:0]   s2_cmp_id,
   input  logic         s2_rsp_valid,
   input  logic [3:0]   s2_rsp_id,
   input  logic         s2_rsp_pipe,
@@ -87,6 +91,11 @@
   input  logic         r_valid,
   input  logic [3:0]   r_id,
   input  logic [127:0] r_data,
+  input  logic         beat_valid,       // read data at the pins, a cycle ahead of r_valid
+  input  logic [3:0]   beat_id,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [127:0] beat_data,
+  /* verilator lint_on UNUSEDSIGNAL */
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]   r_resp,       // SLVERR and DECERR have bit 1 set
   /* verilator lint_on UNUSEDSIGNAL */
@@ -229,6 +238,7 @@
   logic        walk_mine;
   logic        s2_mine;
   logic        pipe_s2_hit;
+  logic        s2_cmp_mine;
 
   assign r_mine      = r_valid && (r_id == WALKER_ID) && (state_q == ST_MEM) && !pend_q;
   assign r_error     = r_resp[1];
@@ -555,22 +565,25 @@
 
   // CACHE LOOKUP REQUESTS
   // Lookups are registered first, except the stage-2 lookup on stage-1 read data. That one is
-  // asked for on every stage-1 beat before the descriptor is decoded, and a walk that faults
-  // ignores the answer. Its set is found for both halves of the beat and the half is chosen
-  // last. s2_read_index depends on the read data and this walker's registers only, so the
-  // top selects it by the read ID.
+  // asked for from the pins, in the cycle the beat is taken into the R register, so the macro
+  // latches its set on the same edge and the answer is compared while the walker decodes the
+  // registered beat. A walk that faults ignores the answer. The set and key are found for both
+  // halves of the beat and the half is chosen last. They depend on the beat and this walker's
+  // registers only, so the top selects them by the beat's ID.
   logic [47:12] low_oa;
   logic [47:12] high_oa;
   logic [47:12] low_ipa;
   logic [47:12] high_ipa;
 
-  assign low_oa          = r_data[47:12];
-  assign high_oa         = r_data[111:76];
-  assign low_ipa         = r_data[1] ? low_oa : leaf_page(low_oa, req_va_q[29:12], s1_level_q);
-  assign high_ipa        = r_data[65] ? high_oa : leaf_page(high_oa, req_va_q[29:12], s1_level_q);
+  assign low_oa          = beat_data[47:12];
+  assign high_oa         = beat_data[111:76];
+  assign low_ipa         = beat_data[1] ? low_oa : leaf_page(low_oa, req_va_q[29:12], s1_level_q);
+  assign high_ipa        = beat_data[65] ? high_oa : leaf_page(high_oa, req_va_q[29:12], s1_level_q);
   assign s2_read_index   = read_half_q ? s2_index(high_ipa) : s2_index(low_ipa);
+  assign s2_read_ipa     = read_half_q ? high_ipa : low_ipa;
   assign s2_look_valid   = (state_q == ST_S2LOOK) && pend_q;
-  assign s2_look_urgent  = r_mine && (mem_kind_q == MEM_S1);
+  assign s2_look_urgent  = beat_valid && (beat_id == WALKER_ID) && (state_q == ST_MEM) && !pend_q &&
+                           (mem_kind_q == MEM_S1);
   assign s2_look_ipa     = s2_ipa_q;
   assign walk_look_valid = (state_q == ST_WLOOK) && pend_q;
   assign walk_look_level = s1_level_q;
@@ -641,7 +654,15 @@
   assign busy      = (state_q != ST_IDLE);
   assign epoch     = epoch_q;
   assign free      = !busy || ((rsp_valid || rsp_fast) && rsp_grant);
-  assign predicted = r_mine && (mem_kind_q == MEM_S1) && !(s1_is_table && !r_error);
+  assign stops     = act_done;
+
+  // A hit in this cycle's compare ends the walk on the next edge, either on the stage-1 leaf that
+  // is being decoded, whose lookup went from the pins, or on a registered lookup of the output
+  // address.
+  assign s2_cmp_mine   = s2_cmp_valid && (s2_cmp_id == WALKER_ID);
+  assign finish_on_hit = s2_cmp_mine &&
+                         ((r_mine && (mem_kind_q == MEM_S1) && s1_is_leaf && !r_error) ||
+                          ((state_q == ST_S2LOOK) && !pend_q && (purpose_q == FOR_OUT)));
 
   // CONTROL REGISTERS
   logic [3:0] alloc_fault;
@@ -683,7 +704,7 @@
         pend_q  <= act_ar_later || !ar_grant;
       end else if (act_s2) begin
         state_q <= ST_S2LOOK;
-        pend_q  <= !act_s2_urgent || !s2_look_grant;
+        pend_q  <= !act_s2_urgent || !s2_cmp_mine;
       end else if (act_walk) begin
         state_q <= ST_WLOOK;
         pend_q  <= 1'b1;
