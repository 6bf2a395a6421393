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
@@ -237,10 +241,9 @@
   logic [N*2-1:0]  walk_fill_level;
   logic [N*36-1:0] walk_fill_oa;
   logic [N-1:0]    s2_look_valid;
-  logic [N-1:0]    s2_look_urgent;
+  logic [N-1:0]    s2_beat_ready;
+  logic [N-1:0]    s2_beat_half;
   logic [N*36-1:0] s2_look_ipa;
-  logic [N*8-1:0]  s2_read_index;
-  logic [7:0]      s2_urgent_index;
   logic [N-1:0]    s2_look_grant;
   logic [N-1:0]    s2_fill_valid;
   logic [N*36-1:0] s2_fill_ipa;
@@ -263,7 +266,7 @@
   logic [N-1:0]    rsp_fast;
   logic [N*80-1:0] rsp_payload;
   logic [N-1:0]    rsp_grant;
-  logic            egress_room;
+  logic            egress_room_two;
   logic            egress_empty;
 
   // TBU REQUEST PORT
@@ -299,11 +302,13 @@
     .epoch_held       (epoch_held_ingress)
   );
 
-  // A walker counts as free on the launch edge only if its last stage-2 lookup is not
-  // displaced by a new request, a scan step, a fill or the registered lookups' turn, and
-  // the response can leave at once.
-  assign predict_ok = !s2_new_valid && !s2_look_blocked && egress_room;
-  assign hold       = |starve;
+  // LAUNCH PREDICTION
+  // A walker counts as free on the launch edge two edges ahead when this cycle's stage-2 compare
+  // of its last lookup hits, and its response is sure to be granted on the next edge: no
+  // response waits now, none can begin to wait on this edge, and the queue keeps room for two.
+  assign walker_predicted = walker_finish_on_hit & {N{s2_cmp_hit}};
+  assign predict_ok       = !(|rsp_valid) && !(|walker_stops) && egress_room_two;
+  assign hold             = |starve;
 
   // LOOKUP PIPELINE
   tcu_lookup u_lookup (
@@ -469,13 +474,15 @@
     .new_vmid     (s2_new_vmid),
     .new_s2ttb    (s2_new_s2ttb),
     .look_valid   (s2_look_valid),
-    .look_urgent  (s2_look_urgent),
     .look_ipa     (s2_look_ipa),
-    .urgent_index (s2_urgent_index),
     .ctx_vmid     (ctx_vmid),
     .ctx_s2ttb    (ctx_s2ttb),
     .look_grant   (s2_look_grant),
-    .look_blocked (s2_look_blocked),
+    .beat_valid   (beat_valid),
+    .beat_id      (axi_rid),
+    .beat_data    (axi_rdata),
+    .beat_ready   (s2_beat_ready),
+    .beat_half    (s2_beat_half),
     .fill_valid   (s2_fill_valid),
     .fill_id      (r_id),
     .fill_ipa     (s2_fill_ipa),
@@ -486,6 +493,9 @@
     .rsp_id       (s2_rsp_id),
     .rsp_pipe     (s2_rsp_pipe),
     .rsp_pipe_next (s2_rsp_pipe_next),
+    .cmp_valid    (s2_cmp_valid),
+    .cmp_id       (s2_cmp_id),
+    .cmp_hit      (s2_cmp_hit),
     .rsp_hit      (s2_rsp_hit),
     .rsp_pa       (s2_rsp_pa),
     .rsp_level    (s2_rsp_level),
@@ -533,7 +543,8 @@
       .new_priv            (port_priv),
       .new_epoch           (port_epoch),
       .free                (walker_free[i]),
-      .predicted           (walker_predicted[i]),
+      .finish_on_hit       (walker_finish_on_hit[i]),
+      .stops               (walker_stops[i]),
       .busy                (walker_busy[i]),
       .epoch               (walker_epoch[i]),
       .cfg_rsp_valid       (cfg_rsp_valid),
@@ -555,10 +566,12 @@
       .walk_fill_level     (walk_fill_level[i*2 +: 2]),
       .walk_fill_oa        (walk_fill_oa[i*36 +: 36]),
       .s2_look_valid       (s2_look_valid[i]),
-      .s2_look_urgent      (s2_look_urgent[i]),
+      .s2_beat_ready       (s2_beat_ready[i]),
+      .s2_beat_half        (s2_beat_half[i]),
       .s2_look_ipa         (s2_look_ipa[i*36 +: 36]),
-      .s2_read_index       (s2_read_index[i*8 +: 8]),
       .s2_look_grant       (s2_look_grant[i]),
+      .s2_cmp_valid        (s2_cmp_valid),
+      .s2_cmp_id           (s2_cmp_id),
       .s2_rsp_valid        (s2_rsp_valid),
       .s2_rsp_id           (s2_rsp_id),
       .s2_rsp_pipe         (s2_rsp_pipe),
@@ -605,16 +618,6 @@
 
   assign epoch_held_walkers = {|(walker_busy & walker_epoch), |(walker_busy & ~walker_epoch)};
 
-  // URGENT STAGE-2 LOOKUP
-  // Only the walker that owns the read data can look up stage 2 on it, so its set is
-  // selected by the registered read ID rather than by the cache's grant.
-  always_comb begin
-    s2_urgent_index = '0;
-    for (int w = 0; w < N; w++)
-      if (r_walker[w])
-        s2_urgent_index = s2_urgent_index | s2_read_index[w*8 +: 8];
-  end
-
   // AXI4 READ PORT
   tcu_axi_rd #(
     .NUM_WALKERS (N)
@@ -642,7 +645,7 @@
     .cfg_arqos    (cfg_arqos),
     .r_valid      (r_valid),
     .r_id         (r_id),
-    .r_walker     (r_walker),
+    .beat_valid   (beat_valid),
     .r_data       (r_data),
     .r_resp       (r_resp),
     .axi_arvalid  (axi_arvalid),
@@ -681,7 +684,7 @@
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
@@ -17,13 +17,19 @@
 
   // WALKER LOOKUPS
   input  logic [NUM_WALKERS-1:0]    look_valid,     // registered lookups
-  input  logic [NUM_WALKERS-1:0]    look_urgent,    // lookups found on read data, at most one
   input  logic [NUM_WALKERS*36-1:0] look_ipa,
-  input  logic [7:0]                urgent_index,   // set of the urgent lookup
   input  logic [NUM_WALKERS*16-1:0] ctx_vmid,
   input  logic [NUM_WALKERS*36-1:0] ctx_s2ttb,
-  output logic [NUM_WALKERS-1:0]    look_grant,
-  output logic                      look_blocked,   // a lookup found on read data would not go now
+  output logic [NUM_WALKERS-1:0]    look_grant,     // registered lookups only
+
+  // READ DATA AT THE PINS
+  input  logic                      beat_valid,
+  input  logic [3:0]                beat_id,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [127:0]              beat_data,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [NUM_WALKERS-1:0]    beat_ready,     // walkers that wait for a stage-1 beat
+  input  logic [NUM_WALKERS-1:0]    beat_half,
 
   // FILLS
   input  logic [NUM_WALKERS-1:0]    fill_valid,
@@ -38,6 +44,9 @@
   output logic [3:0]                rsp_id,
   output logic                      rsp_pipe,
   output logic                      rsp_pipe_next,  // the response on the next edge is the pipeline's
+  output logic                      cmp_valid,      // a walker lookup is compared in this cycle
+  output logic [3:0]                cmp_id,
+  output logic                      cmp_hit,        // late, from the macros
   output logic                      rsp_hit,
   output logic [47:12]              rsp_pa,
   output logic [1:0]                rsp_level,
@@ -220,16 +229,44 @@
       wait_count_q <= wait_count_q + 5'd1;
   end
 
+  // LOOKUP ON READ DATA
+  // A stage-1 beat is looked up in the cycle it is at the pins, so that the hit is known while its
+  // walker decodes the registered beat. Only a descriptor with its table bit set is looked up
+  // here, a table or a 4 KB page, whose output is its own address, so that the set comes from
+  // the pins alone and the beat's ID selects no more than the half.
+  logic [15:0]  ready_by_id;
+  logic [15:0]  half_by_id;
+  logic         beat_walker_ready;
+  logic         beat_walker_half;
+  logic         beat_table;
+  logic         beat_page;
+  logic [7:0]   urgent_index;
+  logic [47:12] urgent_ipa;
+
+  assign ready_by_id       = 16'(beat_ready);
+  assign half_by_id        = 16'(beat_half);
+  assign beat_walker_ready = ready_by_id[beat_id];
+  assign beat_walker_half  = half_by_id[beat_id];
+  assign beat_table        = beat_data[1] || beat_data[65];
+  assign beat_page         = beat_walker_half ? beat_data[65] : beat_data[1];
+  assign urgent_index = beat_walker_half ? s2_index(beat_data[111:76]) : s2_index(beat_data[47:12]);
+  assign urgent_ipa   = beat_walker_half ? beat_data[111:76] : beat_data[47:12];
+
   // PORT ARBITER
   // The scan goes first among the slots that new requests leave, then the fill, then
-  // walker lookups. Registered lookups take turns in a round-robin, and a lookup found on
-  // read data goes ahead of them, but not twice in a row while one of them waits.
+  // walker lookups. A beat at the pins takes the lookups' slot, but not twice in a row while a
+  // registered lookup waits, and registered lookups take turns in a round-robin. A beat with the
+  // table bit set in either half takes the slot, and only a table or page descriptor of a walker
+  // that waits for it is looked up; any other such beat leaves the slot unused, which keeps the
+  // late beat ID off the registered lookups' grant.
   logic                   sel_sweep;
   logic                   sel_new;
   logic                   sel_look;
+  logic                   look_slot;
+  logic                   beat_slot;
+  logic                   beat_last_q;
   logic                   urgent_go;
-  logic                   urgent_last_q;
-  logic [NUM_WALKERS-1:0] pick;
+  logic                   held_go;
   logic [NUM_WALKERS-1:0] held_after_q;   // walkers after the last one granted
   logic [NUM_WALKERS-1:0] held_masked;
   logic [NUM_WALKERS-1:0] held_pool;
@@ -238,20 +275,17 @@
   assign held_masked = look_valid & held_after_q;
   assign held_pool   = (|held_masked) ? held_masked : look_valid;
   assign held_pick   = held_pool & (~held_pool + 1'b1);
-  assign urgent_go   = (|look_urgent) && !(urgent_last_q && (|look_valid));
-
-  // A lookup found on read data in this cycle would not go if a scan step or a fill takes the
-  // slot, or if its turn goes to the registered lookups.
-  assign look_blocked = low_waiting || (urgent_last_q && (|look_valid));
+  assign look_slot   = !sweep_valid && !new_valid && !scan_waiting && !fill_q;
+  assign beat_slot   = beat_valid && beat_table && !(beat_last_q && (|look_valid));
+  assign urgent_go   = look_slot && beat_slot && beat_walker_ready && beat_page;
+  assign held_go     = look_slot && !beat_slot && (|look_valid);
 
   always_comb begin
     sel_sweep      = 1'b0;
     sel_new        = 1'b0;
-    sel_look       = 1'b0;
     sel_fill       = 1'b0;
     sel_scan_read  = 1'b0;
     sel_scan_write = 1'b0;
-    pick           = '0;
     if (sweep_valid)
       sel_sweep = 1'b1;
     else if (new_valid)
@@ -262,70 +296,70 @@
       sel_scan_write = 1'b1;
     else if (fill_q)
       sel_fill = 1'b1;
-    else if (urgent_go) begin
-      sel_look = 1'b1;
-      pick     = look_urgent;
-    end else if (|look_valid) begin
-      sel_look = 1'b1;
-      pick     = held_pick;
-    end
   end
 
+  assign sel_look = urgent_go || held_go;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      held_after_q  <= '0;
-      urgent_last_q <= 1'b0;
-    end else if (sel_look) begin
-      urgent_last_q <= urgent_go;
-      if (!urgent_go)
+      held_after_q <= '0;
+      beat_last_q  <= 1'b0;
+    end else if (look_slot) begin
+      beat_last_q <= beat_slot;
+      if (held_go)
         held_after_q <= ~((held_pick << 1) - 1'b1);
     end
   end
 
-  assign look_grant = pick;
+  assign look_grant = held_go ? held_pick : '0;
 
   // LOOKUP SELECT
   // Each walker's set is found before the grant selects it, to keep the hash off the grant
-  // path. An urgent lookup takes urgent_index, which comes from the read data and not
-  // through the grant.
+  // path.
   logic [7:0] held_index;
+  logic [3:0] held_id;
   logic [3:0] look_sel_id;
 
   always_comb begin
-    held_index  = '0;
-    look_sel_id = '0;
+    held_index = '0;
+    held_id    = '0;
     for (int w = 0; w < NUM_WALKERS; w++) begin
-      if (held_pick[w])
+      if (held_pick[w]) begin
         held_index = held_index | s2_index(look_ipa[w*36 +: 36]);
-      if (pick[w])
-        look_sel_id = look_sel_id | 4'(w);
+        held_id    = held_id | 4'(w);
+      end
     end
   end
 
+  assign look_sel_id = beat_slot ? beat_id : held_id;
+
   // MACRO PINS
-  // The address follows the arbiter's order on registered conditions, so the late urgent
-  // request only picks between the two lookup indexes.
+  // The address follows the arbiter's order on registered conditions, and the late beat's set
+  // comes in at the last gate. The macros read in every slot that a beat takes, whether or not
+  // its walker waits for it, so that the beat's ID stays off the chip enables.
+  logic            beat_read;
+  logic [7:0]      queued_addr;
+
+  assign beat_read = look_slot && beat_slot;
   logic [7:0]      macro_addr;
-  logic [7:0]      look_index;
   logic [WAYS-1:0] macro_ce;
   logic            macro_we;
   logic [127:0]    macro_wdata;
 
-  assign look_index = urgent_go ? urgent_index : held_index;
-
   always_comb begin
     if (sweep_valid)
-      macro_addr = sweep_index;
+      queued_addr = sweep_index;
     else if (new_valid)
-      macro_addr = s2_index(new_ipa);
+      queued_addr = s2_index(new_ipa);
     else if (scan_waiting)
-      macro_addr = scan_set_q;
+      queued_addr = scan_set_q;
     else if (fill_q)
-      macro_addr = fill_index_q;
+      queued_addr = fill_index_q;
     else
-      macro_addr = look_index;
+      queued_addr = held_index;
+    macro_addr = beat_read ? urgent_index : queued_addr;
     for (int w = 0; w < WAYS; w++)
-      macro_ce[w] = sel_sweep || sel_new || sel_look || sel_scan_read ||
+      macro_ce[w] = sel_sweep || sel_new || held_go || beat_read || sel_scan_read ||
                     (sel_fill && (fill_way_q == w[0])) || (sel_scan_write && scan_match_q[w]);
     macro_we    = sel_sweep || sel_fill || sel_scan_write;
     macro_wdata = sel_fill ? fill_entry_q : '0;
@@ -374,6 +408,8 @@
   // registers in the compare cycle, because they hold still until the response.
   logic         key_valid_q;
   logic         key_pipe_q;
+  logic         key_beat_q;
+  logic [47:12] key_beat_ipa_q;
   logic [3:0]   key_id_q;
   logic [47:12] key_ipa_q;
   logic [15:0]  key_vmid_q;
@@ -393,9 +429,11 @@
   // The new-request key loads on every edge, so that the late new_valid selects only the
   // walker number.
   always_ff @(posedge clk) begin
-    key_pipe_q  <= sel_new;
-    key_id_q    <= sel_new ? new_id : look_sel_id;
-    key_ipa_q   <= new_ipa;
+    key_pipe_q     <= sel_new;
+    key_beat_q     <= beat_read;
+    key_id_q       <= sel_new ? new_id : look_sel_id;
+    key_ipa_q      <= new_ipa;
+    key_beat_ipa_q <= urgent_ipa;
     key_vmid_q  <= new_vmid;
     key_s2ttb_q <= new_s2ttb;
   end
@@ -422,8 +460,12 @@
   end
 
   assign rsp_pipe_next = key_pipe_q;
+  assign cmp_valid     = key_valid_q && !key_pipe_q;
+  assign cmp_id        = key_id_q;
 
-  assign cmp_ipa   = key_pipe_q ? key_ipa_q : held_ipa;
+  // The beat's walker loads its IPA only at the end of the compare cycle, so the key of a lookup
+  // on read data was registered here with the set.
+  assign cmp_ipa   = key_pipe_q ? key_ipa_q : key_beat_q ? key_beat_ipa_q : held_ipa;
   assign cmp_vmid  = key_pipe_q ? key_vmid_q : held_vmid;
   assign cmp_s2ttb = key_pipe_q ? key_s2ttb_q : held_s2ttb;
 
@@ -483,6 +525,7 @@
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
+  output logic         stops,            // the walk may end in a response that waits on this edge
   output logic         busy,
   output logic         epoch,
 
@@ -53,10 +54,12 @@
 
   // STAGE-2 CACHE
   output logic         s2_look_valid,
-  output logic         s2_look_urgent,
+  output logic         s2_beat_ready,    // waits for a stage-1 beat, which the cache may look up from the pins
+  output logic         s2_beat_half,
   output logic [47:12] s2_look_ipa,
-  output logic [7:0]   s2_read_index,
   input  logic         s2_look_grant,
+  input  logic         s2_cmp_valid,     // a walker lookup is compared in this cycle
+  input  logic [3:0]   s2_cmp_id,
   input  logic         s2_rsp_valid,
   input  logic [3:0]   s2_rsp_id,
   input  logic         s2_rsp_pipe,
@@ -229,6 +232,7 @@
   logic        walk_mine;
   logic        s2_mine;
   logic        pipe_s2_hit;
+  logic        s2_cmp_mine;
 
   assign r_mine      = r_valid && (r_id == WALKER_ID) && (state_q == ST_MEM) && !pend_q;
   assign r_error     = r_resp[1];
@@ -240,6 +244,7 @@
   assign s2_mine     = s2_rsp_valid && (s2_rsp_id == WALKER_ID) && !s2_rsp_pipe &&
                        (state_q == ST_S2LOOK) && !pend_q;
   assign pipe_s2_hit = s2_rsp_valid && (s2_rsp_id == WALKER_ID) && s2_rsp_pipe && s2_rsp_hit;
+  assign s2_cmp_mine = s2_cmp_valid && (s2_cmp_id == WALKER_ID);
 
   // DESCRIPTOR DECODE
   // A block is valid only at levels 1 and 2, and a descriptor at level 3 must have T set.
@@ -554,23 +559,14 @@
   assign ar_addr      = read_waits ? ar_addr_q[47:4] : {offer_page, offer_offset};
 
   // CACHE LOOKUP REQUESTS
-  // Lookups are registered first, except the stage-2 lookup on stage-1 read data. That one is
-  // asked for on every stage-1 beat before the descriptor is decoded, and a walk that faults
-  // ignores the answer. Its set is found for both halves of the beat and the half is chosen
-  // last. s2_read_index depends on the read data and this walker's registers only, so the
-  // top selects it by the read ID.
-  logic [47:12] low_oa;
-  logic [47:12] high_oa;
-  logic [47:12] low_ipa;
-  logic [47:12] high_ipa;
-
-  assign low_oa          = r_data[47:12];
-  assign high_oa         = r_data[111:76];
-  assign low_ipa         = r_data[1] ? low_oa : leaf_page(low_oa, req_va_q[29:12], s1_level_q);
-  assign high_ipa        = r_data[65] ? high_oa : leaf_page(high_oa, req_va_q[29:12], s1_level_q);
-  assign s2_read_index   = read_half_q ? s2_index(high_ipa) : s2_index(low_ipa);
+  // Lookups are registered first, except the stage-2 lookup on a stage-1 table or page
+  // descriptor. The stage-2 cache makes that one from the pins, on the edge that takes the beat
+  // into the R register, and the walker learns from the cache's compare register whether it
+  // went. A walk that faults ignores the answer. A block's output address mixes in the VA, so
+  // it waits for a registered lookup.
+  assign s2_beat_ready   = (state_q == ST_MEM) && !pend_q && (mem_kind_q == MEM_S1);
+  assign s2_beat_half    = read_half_q;
   assign s2_look_valid   = (state_q == ST_S2LOOK) && pend_q;
-  assign s2_look_urgent  = r_mine && (mem_kind_q == MEM_S1);
   assign s2_look_ipa     = s2_ipa_q;
   assign walk_look_valid = (state_q == ST_WLOOK) && pend_q;
   assign walk_look_level = s1_level_q;
@@ -641,7 +637,19 @@
   assign busy      = (state_q != ST_IDLE);
   assign epoch     = epoch_q;
   assign free      = !busy || ((rsp_valid || rsp_fast) && rsp_grant);
-  assign predicted = r_mine && (mem_kind_q == MEM_S1) && !(s1_is_table && !r_error);
+
+  // A hit in this cycle's compare ends the walk on the next edge: the lookup of a stage-1 leaf
+  // that is being decoded, or a registered lookup of the output address.
+  assign finish_on_hit = s2_cmp_mine &&
+                         ((r_mine && (mem_kind_q == MEM_S1) && s1_is_leaf && !r_error) ||
+                          ((state_q == ST_S2LOOK) && !pend_q && (purpose_q == FOR_OUT)));
+
+  // Every step that can end in a waiting response. The one-cycle steps and the end of the pipeline
+  // count from their state and registered flags, which keeps the limit compares off this path.
+  assign stops = (state_q == ST_CDSTEP) || (state_q == ST_S1STEP) ||
+                 ((state_q == ST_PIPE) && (phase_q == 3'd6) &&
+                  ((early_fault_q != FAULT_NONE) || bad_ssid_q || va_fault_q)) ||
+                 (s2_mine && (purpose_q != FOR_OUT)) || (r_mine && act_done);
 
   // CONTROL REGISTERS
   logic [3:0] alloc_fault;
@@ -683,7 +691,7 @@
         pend_q  <= act_ar_later || !ar_grant;
       end else if (act_s2) begin
         state_q <= ST_S2LOOK;
-        pend_q  <= !act_s2_urgent || !s2_look_grant;
+        pend_q  <= !act_s2_urgent || !s2_cmp_mine;
       end else if (act_walk) begin
         state_q <= ST_WLOOK;
         pend_q  <= 1'b1;
