--- a/tb/pwl_tb.sv
+++ b/tb/pwl_tb.sv
@@ -20,7 +20,8 @@
   localparam logic [11:0] ADDR_WARP_COUNT = 12'h01C;
   localparam logic [11:0] ADDR_COMP_COUNT = 12'h020;
   localparam logic [11:0] ADDR_READ_COUNT = 12'h024;
-  localparam logic [31:0] ID_VALUE = 32'h50574C01;
+  localparam logic [11:0] ADDR_STATUS = 12'h028;
+  localparam logic [31:0] ID_VALUE = 32'h50574C02;
 
   localparam int KIND_HEADER = 0;
   localparam int KIND_COMPONENT = 1;
@@ -532,6 +533,147 @@
   int last_desc_slot = -1;
   int last_desc_gran = -1;
 
+  // STATUS MODEL
+  // STATUS as far as the bench knows it. RESERVED[c] is 1 while core c holds a descriptor
+  // that it accepted and has not released. A warp is allocated some cycles before its
+  // descriptor appears, so RESERVED[c] of a core that holds no descriptor is known to be 0
+  // only when no allocated warp can still wait for launch on it: every closed warp has
+  // launched, allocation is off and the bus has been quiet, or CORE_MASK has left core c out
+  // since the oldest warp not launched was closed. WAITING is 0 when every closed warp has
+  // launched. It is 1 when allocation is off, the bus has been quiet, and the oldest closed
+  // warp not launched was closed and set up SETTLE_EDGES ago. With allocation on, WAITING is
+  // also 1 when more warps wait for launch than the free slots of the cores that may have
+  // taken them, as then some closed warp is not allocated yet. Otherwise the bench cannot
+  // know WAITING, as it does not see the cycle of the decision, nor while setup may still be
+  // writing the warp's plane equations; and it cannot know RESERVED[c] of a core without a
+  // descriptor while an allocated warp may still wait for launch on it. Such a bit is left
+  // open, and either value is allowed.
+  // The specification bounds neither setup's write latency nor launch's latency when idle.
+  // SETTLE_EDGES covers setup's two waiting beats at four cycles each and its pipeline.
+  // QUIET_EDGES covers the seven cycles from decision to descriptor and the eight per warp
+  // that the launcher needs with the cores ready, so after QUIET_EDGES with allocation off,
+  // the bus idle and every core ready, no allocated warp still waits for launch.
+  localparam int SETTLE_EDGES = 64;
+  localparam int QUIET_EDGES = 48;
+
+  int          dut_closed = 0;             // warps that the block has closed, in closing order
+  int          oldest_wait = 0;            // closing position of the oldest warp not launched
+  int          order_warp [MAX_WARPS];     // warp at each closing position
+  longint      close_edge [MAX_WARPS];     // edge that took the quad closing each position
+  longint      prim_setup_edge [MAX_PRIMS];  // edge that took a primitive's last beat, -1 before
+  bit          prim_open_end [MAX_PRIMS];  // a primitive that only the next header ends
+  int          ras_q_closed [$];           // warps closed once this quad is taken
+  longint      quiet_from = 0;             // first edge of the present run with the bus idle and all cores ready
+  longint      core_resets = 0;            // core resets seen since power-up
+
+  // window of the present APB access
+  bit          st_window = 1'b0;
+  logic [4:0]  st_value = '0;
+  logic [4:0]  st_stable = '0;
+  int          status_reads = 0;
+  int          status_exact = 0;
+  int          status_open = 0;
+  int          status_exact_ones [5];
+
+  function automatic longint enable_last_on();
+    longint last;
+    last = -1;
+    for (int i = 0; i < hist_count[0]; i++) begin
+      if (!hist_value[0][i][0]) continue;
+      if (hist_to[0][i] < 0) return cycle;
+      if (hist_to[0][i] > last) last = hist_to[0][i];
+    end
+    return last;
+  endfunction
+
+  // allocation off, then the bus idle and every core ready for QUIET_EDGES
+  function automatic bit allocation_quiet();
+    return enable_last_on() <= cycle - QUIET_EDGES && quiet_from <= cycle - QUIET_EDGES;
+  endfunction
+
+  // the warp at a closing position closed and set up SETTLE_EDGES ago
+  function automatic bit position_settled(int position);
+    int p;
+    if (position >= dut_closed) return 1'b0;
+    p = warp_prim[order_warp[position]];
+    if (close_edge[position] > cycle - SETTLE_EDGES) return 1'b0;
+    if (prim_open_end[p] || prim_setup_edge[p] < 0 || prim_setup_edge[p] > cycle - SETTLE_EDGES) return 1'b0;
+    // no older primitive holds its table slot or its ring entries, so setup has written them
+    return p - oldest_live < 64 && prim_base[p] + prim_ncomp[p] - prim_base[oldest_live] <= 1024;
+  endfunction
+
+  function automatic bit oldest_offered();
+    if (!allocation_quiet() || oldest_wait >= dut_closed) return 1'b0;
+    return position_settled(oldest_wait);
+  endfunction
+
+  // Cores that may hold a warp allocated and not launched, and a bound on the number of such
+  // warps. Allocation follows closing order, so every such warp closed no earlier than the
+  // oldest warp not launched, and its core was in CORE_MASK at some time since. It takes a
+  // slot that no descriptor held by the core occupies.
+  function automatic void unlaunched_room(output logic [3:0] cores, output int room);
+    cores = '0;
+    room = 0;
+    if (oldest_wait >= dut_closed) return;
+    for (int c = 0; c < 4; c++) begin
+      if (!hist_allows(1, c, close_edge[oldest_wait])) continue;
+      cores[c] = 1'b1;
+      room += 16 - $countones(held_slots[c]);
+    end
+  endfunction
+
+  function automatic void status_now(output logic [4:0] known, output logic [4:0] value);
+    bit settled;
+    logic [3:0] cores;
+    int room;
+    known = '0;
+    value = '0;
+    if (!rst_n || core_in_reset) return;
+    settled = dut_closed == warps_launched || allocation_quiet();
+    unlaunched_room(cores, room);
+    for (int c = 0; c < 4; c++) begin
+      if (held_slots[c] != '0) begin
+        known[c] = 1'b1;
+        value[c] = 1'b1;
+      end else if (settled || !cores[c]) begin
+        known[c] = 1'b1;
+      end
+    end
+    if (dut_closed == warps_launched) begin
+      known[4] = 1'b1;
+    end else if (oldest_offered()) begin
+      known[4] = 1'b1;
+      value[4] = 1'b1;
+    end else if (dut_closed - warps_launched > room && position_settled(warps_launched + room)) begin
+      // the oldest warp not allocated is at this closing position or an older one
+      known[4] = 1'b1;
+      value[4] = 1'b1;
+    end
+  endfunction
+
+  // The window of an access runs from the time its setup phase is driven to the pclk edge
+  // of its response. The block performs a STATUS read in one clk cycle n inside it and
+  // returns the state after edge n-1, which the window holds too. A bit that the model
+  // knows and holds constant over the whole window must read as the model says. A bit that
+  // changes in the window, or that the model cannot know at some edge of it, may read as
+  // either value.
+  function automatic void st_begin();
+    logic [4:0] known;
+    logic [4:0] value;
+    status_now(known, value);
+    st_value = value;
+    st_stable = known;
+    st_window = 1'b1;
+  endfunction
+
+  function automatic void st_track();
+    logic [4:0] known;
+    logic [4:0] value;
+    if (!st_window) return;
+    status_now(known, value);
+    st_stable &= known & ~(value ^ st_value);
+  endfunction
+
   initial begin
     for (int c = 0; c < 4; c++) begin
       lch_beat[c] = 0;
@@ -563,6 +705,7 @@
       relq_count[c] = 0;
     end
     for (int k = 0; k < 3; k++) hist_count[k] = 0;
+    for (int b = 0; b < 5; b++) status_exact_ones[b] = 0;
     for (int t = 0; t < 64; t++) begin
       tile_tickets[t] = 0;
       tile_head[t] = 0;
@@ -594,6 +737,7 @@
     warp_ticket[w] = tile_tickets[warp_tile[w]] % 64;
     tile_tickets[warp_tile[w]]++;
     warp_order[w] = warps_closed++;
+    order_warp[warp_order[w]] = w;
     begin
       int t;
       t = warp_tile[w];
@@ -643,6 +787,7 @@
     ras_q_prim.push_back(p);
     ras_q_warp.push_back(w);
     ras_q_eop.push_back(eop);
+    ras_q_closed.push_back(warps_closed);
   endfunction
 
   function automatic int pick_source(int ncomp);
@@ -680,6 +825,8 @@
     prim_comps_done[p] = 0;
     prim_header_done[p] = 1'b0;
     prim_eop_done[p] = 1'b0;
+    prim_setup_edge[p] = -1;
+    prim_open_end[p] = format == 3;
     ring_head += ncomp;
 
     coef = file_prim[fp];
@@ -735,6 +882,7 @@
     ras_q_prim.delete();
     ras_q_warp.delete();
     ras_q_eop.delete();
+    ras_q_closed.delete();
     stp_q.delete();
     stp_q_prim.delete();
     stp_q_kind.delete();
@@ -753,6 +901,8 @@
     warps_closed = 0;
     warps_launched = 0;
     warps_released = 0;
+    dut_closed = 0;
+    oldest_wait = 0;
     for (int c = 0; c < 4; c++) begin
       lch_beat[c] = 0;
       lch_warp[c] = -1;
@@ -1092,6 +1242,7 @@
     if (!rst_n) begin
       if (!core_in_reset) begin
         core_in_reset = 1'b1;
+        core_resets++;
         epoch_reset();
       end
     end else begin
@@ -1113,6 +1264,8 @@
             warp_last_quad[w] = cycle;
           end
           if (ras_q_eop[0]) prim_eop_done[p] = 1'b1;
+          while (dut_closed < ras_q_closed[0]) close_edge[dut_closed++] = cycle;
+          void'(ras_q_closed.pop_front());
           void'(ras_q.pop_front());
           void'(ras_q_prim.pop_front());
           void'(ras_q_warp.pop_front());
@@ -1138,6 +1291,7 @@
           case (stp_q_kind[0])
             KIND_HEADER: begin
               prim_header_done[p] = 1'b1;
+              if (prim_ncomp[p] == 0) prim_setup_edge[p] = cycle;
               header_count++;
               if (p - oldest_live >= 64 + STP_BUFFER)
                 fail($sformatf("header of primitive %0d accepted while primitive %0d still holds its table slot (header %0d, components %0d of %0d, packed %0d, warps released %0d of %0d)",
@@ -1150,6 +1304,7 @@
               if (oldest_live <= p && g - prim_base[oldest_live] >= 1024 + STP_BUFFER)
                 fail($sformatf("component %0d of primitive %0d accepted with the ring full from primitive %0d", index, p, oldest_live));
               prim_comps_done[p]++;
+              if (prim_comps_done[p] == prim_ncomp[p]) prim_setup_edge[p] = cycle;
               comp_count++;
               ring_value[g % 1024] = pe_value[prim_pe_first[p] + index];
               ring_known[g % 1024] = 1'b1;
@@ -1274,7 +1429,10 @@
       end
 
       update_oldest();
+      while (oldest_wait < dut_closed && warp_state[order_warp[oldest_wait]] != 0) oldest_wait++;
     end
+    if (!rst_n || lch_valid != 4'h0 || lch_ready != 4'hF) quiet_from = cycle + 1;
+    st_track();
   end
 
   // APB MASTER
@@ -1294,6 +1452,12 @@
   logic [31:0] cmd_rdata = '0;
   bit          cmd_err = 1'b0;
   bit          cmd_done = 1'b0;
+  // With cmd_ride_reset the access keeps apb_psel and apb_penable high through an APB
+  // reset and waits for its response after it.
+  bit          cmd_ride_reset = 1'b0;
+  bit          cmd_reset_met = 1'b0;       // presetn was low at a pclk edge of the access
+  bit          cmd_done_in_reset = 1'b0;   // the response came while presetn was low
+  int          cmd_edges_after_reset = 0;  // pclk edges from the end of presetn to the response
 
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input bit start_now, input bit keep_select,
@@ -1317,31 +1481,43 @@
       cmd_done = 1'b0;
       cmd_err = 1'b0;
       cmd_rdata = '0;
+      cmd_reset_met = 1'b0;
+      cmd_done_in_reset = 1'b0;
+      cmd_edges_after_reset = 0;
       waits = 0;
       if (!cmd_start_now) begin
         @(posedge pclk);
         #(pq_ns);
       end
-      if (presetn) begin
+      if (presetn || cmd_ride_reset) begin
         apb_psel = 1'b1;
         apb_penable = 1'b0;
         apb_pwrite = cmd_write;
         apb_paddr = cmd_addr;
         apb_pwdata = cmd_wdata;
         apb_start_cycle = cycle;
+        st_begin();
         @(posedge pclk);
-        if (presetn) begin
+        if (!presetn) cmd_reset_met = 1'b1;
+        if (presetn || cmd_ride_reset) begin
           #(pq_ns);
           apb_penable = 1'b1;
           forever begin
             @(posedge pclk);
-            if (!presetn) break;
+            if (presetn && cmd_reset_met) cmd_edges_after_reset++;
+            if (!presetn && !cmd_ride_reset) break;
             if (apb_pready === 1'b1) begin
               cmd_rdata = apb_prdata;
               cmd_err = apb_pslverr;
               cmd_done = 1'b1;
+              cmd_done_in_reset = !presetn;
               break;
             end
+            if (!presetn) begin
+              cmd_reset_met = 1'b1;
+              waits = 0;
+              continue;
+            end
             waits++;
             if (waits > 64) begin
               fail($sformatf("APB access to %h gets no apb_pready", cmd_addr));
@@ -1349,6 +1525,7 @@
             end
           end
         end
+        st_window = 1'b0;
         apb_waits = waits;
         #(pq_ns);
         if (!(cmd_done && cmd_keep_select)) begin
@@ -1396,16 +1573,38 @@
     endcase
   endfunction
 
+  // outcome of the last reg_write
+  bit last_write_err = 1'b0;
+  bit last_write_done = 1'b0;
+
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err);
+    reg_write_keep(addr, data, expect_err, 1'b0);
+  endtask
+
+  // keep_select leaves the bus selected for an access that follows at once
+  task automatic reg_write_keep(input logic [11:0] addr, input logic [31:0] data, input int expect_err, input bit keep_select);
     logic [31:0] rdata;
     bit err;
     bit done;
     int kind;
+    bit held_before;
+    int released_before;
+    longint resets_before;
     kind = (addr == ADDR_CTRL) ? 0 : (addr == ADDR_CORE_MASK) ? 1 : (addr == ADDR_GRAN_WARP) ? 2 : -1;
     if (addr == ADDR_GRAN_CORE && int'(data & 32'h1FF) > gran_core_bound) gran_core_bound = int'(data & 32'h1FF);
     if (kind >= 0) hist_open(kind, int'(data & ((kind == 0) ? 32'h1 : (kind == 1) ? 32'hF : 32'hFF)));
-    apb_access(1'b1, addr, data, 1'b0, 1'b0, rdata, err, done);
+    held_before = (held_slots[0] | held_slots[1] | held_slots[2] | held_slots[3]) != '0;
+    released_before = warps_released;
+    resets_before = core_resets;
+    apb_access(1'b1, addr, data, 1'b0, keep_select, rdata, err, done);
     if (kind >= 0) hist_settle(kind, done && !err);
+    last_write_err = err;
+    last_write_done = done;
+    // a reservation held from the start of the write to its response, with no release and no
+    // core reset in between, was held in the cycle before the write was performed
+    if (addr == ADDR_GRAN_CORE && done && !err && held_before && warps_released == released_before && core_resets == resets_before)
+      fail($sformatf("GRAN_CORE write of %h accepted while the cores held reservations over the whole access (slots %h %h %h %h)",
+                     data, held_slots[0], held_slots[1], held_slots[2], held_slots[3]));
     if (!done) begin
       fail($sformatf("APB write of %h to %h did not complete", data, addr));
       return;
@@ -1430,8 +1629,58 @@
     else if (value !== want) fail($sformatf("register %h reads %h, expected %h", addr, value, want));
   endtask
 
+  // STATUS, judged by the model over the window of the access
+  function automatic void status_judge(input logic [31:0] value, input bit err, input bit done, input string where);
+    logic [4:0] differ;
+    if (!done || err) return;
+    status_reads++;
+    if (value[31:5] != '0) fail($sformatf("%s: STATUS reads %h, with unused bits set", where, value));
+    for (int b = 0; b < 5; b++) begin
+      if (st_stable[b]) begin
+        status_exact++;
+        if (st_value[b]) status_exact_ones[b]++;
+      end else begin
+        status_open++;
+      end
+    end
+    differ = st_stable & (value[4:0] ^ st_value);
+    if (differ != '0)
+      fail($sformatf("%s: STATUS reads %h; over the whole access the model holds %05b for bits %05b (bits %05b differ)",
+                     where, value, st_value, st_stable, differ));
+  endfunction
+
+  task automatic status_read(input bit start_now, input bit keep_select, input string where,
+                             output logic [31:0] value, output bit err, output bit done);
+    apb_access(1'b0, ADDR_STATUS, 32'($urandom), start_now, keep_select, value, err, done);
+    status_judge(value, err, done, where);
+  endtask
+
+  // A STATUS read that must answer without an error. If want is at least 0, the model must
+  // know every bit over the whole access and agree with want, so that a directed case
+  // cannot pass unjudged.
+  task automatic status_expect(input int want, input bit start_now, input string where);
+    logic [31:0] value;
+    bit err;
+    bit done;
+    status_read(start_now, 1'b0, where, value, err, done);
+    if (!done || err) begin
+      fail($sformatf("%s: STATUS read gave %s", where, done ? "apb_pslverr" : "no response"));
+    end else if (want >= 0) begin
+      if (st_stable != 5'h1F) fail($sformatf("%s: the bench cannot judge STATUS bits %05b", where, ~st_stable));
+      else if (st_value != 5'(want)) fail($sformatf("%s: the model holds STATUS %02h, the case expects %02h", where, st_value, want));
+    end
+  endtask
+
+  // a write and, with no idle cycle between, a STATUS read
+  task automatic write_then_status(input logic [11:0] addr, input logic [31:0] data, input int expect_err, input int want);
+    reg_write_keep(addr, data, expect_err, 1'b1);
+    if (!last_write_done) return;
+    status_expect(want, 1'b1, $sformatf("STATUS read right after the write of %h to %h", data, addr));
+  endtask
+
   task automatic check_registers(input bit with_counts);
     reg_expect(ADDR_ID, ID_VALUE);
+    status_expect(-1, 1'b0, "STATUS read of a register check");
     reg_expect(ADDR_CTRL, reg_ctrl);
     reg_expect(ADDR_CORE_MASK, reg_mask);
     reg_expect(ADDR_GRAN_WARP, reg_gran_warp);
@@ -2150,6 +2399,53 @@
     svc_drain(8000);
     svc_check_registers(1'b1);
     svc_clear_errors();
+
+    release_upper_slots();
+    svc_check_registers(1'b1);
+  endtask
+
+  // UPPER WARP SLOTS
+  // Core 0 takes a warp in each of its 16 slots and gives back slots 0 to 7 first, so that
+  // RESERVED[0] rests on the upper slots alone. The others follow one at a time, slot 15 last.
+  task automatic release_upper_slots();
+    int p;
+    bit ok;
+    longint launches_before;
+
+    stall_pct = 0;
+    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
+    svc_reg_write(ADDR_CORE_MASK, 32'h1, 0);
+    rel_freeze = 1'b1;
+    launches_before = desc_count;
+    for (int k = 0; k < 16; k++) begin
+      make_prim(0, -1, 0, p);
+      svc_add_quad(p, 30 + k, 1'b1, 1'b1);
+    end
+    wait_descriptors(launches_before + 16, 1000, ok);
+    if (!ok) fail($sformatf("core 0 took %0d of 16 warps", desc_count - launches_before));
+    for (int w = 0; w < 100 && relq_count[0] < 16; w++) cycles(1);
+    if (held_slots[0] != 16'hFFFF || relq_count[0] != 16)
+      fail($sformatf("core 0 holds slots %h with %0d releases pending, expected every slot", held_slots[0], relq_count[0]));
+    status_expect(5'h01, 1'b0, "STATUS with core 0 holding all 16 slots");
+
+    for (int s = 0; s < 8; s++) begin
+      cycles(1);
+      direct_slot[0] = s;
+    end
+    cycles(4);
+    status_expect(5'h01, 1'b0, "STATUS with core 0 holding slots 8 to 15");
+
+    for (int s = 8; s < 16; s++) begin
+      direct_slot[0] = s;
+      cycles(4);
+      if (s < 14) status_expect(5'h01, 1'b0, $sformatf("STATUS with core 0 holding slots %0d to 15", s + 1));
+      else if (s == 14) status_expect(5'h01, 1'b0, "STATUS with core 0 holding slot 15 alone");
+      else status_expect(5'h00, 1'b0, "STATUS with core 0 holding no slot");
+    end
+    if (held_slots[0] != '0) fail($sformatf("core 0 still holds slots %h", held_slots[0]));
+    rel_freeze = 1'b0;
+    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
+    svc_drain(4000);
   endtask
 
   // TEST: TILE ORDER UNDER CORE STALLS
@@ -2358,6 +2654,147 @@
     svc_check_registers(1'b1);
   endtask
 
+  // GRANULE CHANGE
+  // The sequence of "Status and granule changes". With reset_step at 1 to 4, one core reset of
+  // the minimum length falls between that step and the next. The reset returns CTRL to 0x1, so
+  // with warps coming the polls of step 3 may not see bits 3:0 at 0 again. Software that resets
+  // the core knows that it did, so after such a reset the sequence also restarts at step 2 when
+  // the polls reach a short limit. Without a reset the polls must reach 0 within their limit.
+  int gran_step = 0;      // step in progress, 0 when none
+  int gran_attempts = 0;
+  int gran_polls = 0;
+  longint gran_launches_at_step5 = 0;   // descriptors counted when the last step 5 started
+  int gran_runs = 0;                    // sequences ended, completed or not
+
+  task automatic gran_change(input int value, input int reset_step);
+    logic [31:0] id;
+    logic [31:0] status;
+    bit err;
+    bit done;
+    bit placed;
+    bit after_reset;
+    bit finished;
+    int limit;
+    int want;
+    longint resets_at_step2;
+    longint resets_at_accept;
+    longint launches_at_step3;
+
+    gran_attempts = 0;
+    gran_polls = 0;
+    placed = 1'b0;
+    after_reset = 1'b0;
+    finished = 1'b0;
+    resets_at_accept = -1;
+
+    // step 1: STATUS is there from register map revision 0x02
+    gran_step = 1;
+    apb_access(1'b0, ADDR_ID, '0, 1'b0, 1'b0, id, err, done);
+    if (!done || err || id !== ID_VALUE || id[7:0] < 8'h02) begin
+      fail($sformatf("granule change step 1: ID reads %h (apb_pslverr %0d, response %0d)", id, err, done));
+      gran_step = 0;
+      gran_runs++;
+      return;
+    end
+    if (reset_step == 1) begin
+      core_reset(32);
+      placed = 1'b1;
+      after_reset = 1'b1;
+    end
+
+    while (!finished && gran_attempts < 8) begin
+      gran_attempts++;
+      // step 2
+      gran_step = 2;
+      resets_at_step2 = core_resets;
+      reg_write(ADDR_CTRL, 32'h0, after_reset ? -1 : 0);
+      after_reset = 1'b0;
+      if (!last_write_done) break;
+      if (last_write_err) continue;
+      if (reset_step == 2 && !placed) begin
+        core_reset(32);
+        placed = 1'b1;
+        after_reset = 1'b1;
+      end
+
+      // step 3: only responses without apb_pslverr count
+      gran_step = 3;
+      limit = (core_resets != resets_at_step2) ? 16 : 200;
+      status = 32'hF;
+      err = 1'b0;
+      done = 1'b1;
+      for (int poll = 0; poll < limit && status[3:0] != 4'h0; poll++) begin
+        status_read(1'b0, 1'b0, "granule change step 3", status, err, done);
+        gran_polls++;
+        if (!done) break;
+        if (err && !after_reset) fail("granule change step 3: STATUS read gave apb_pslverr with no core reset near it");
+        after_reset = 1'b0;
+        if (err) break;
+      end
+      if (!done) break;
+      if (err) continue;
+      if (status[3:0] != 4'h0) begin
+        if (core_resets != resets_at_step2) begin
+          note("granule change: a core reset returned CTRL to 0x1 and reservations stay, so the sequence restarts at step 2");
+          continue;
+        end
+        fail($sformatf("granule change step 3: RESERVED still %h after %0d polls with CTRL.ENABLE at 0", status[3:0], limit));
+        break;
+      end
+      launches_at_step3 = desc_count;
+      if (reset_step == 3 && !placed) begin
+        core_reset(32);
+        placed = 1'b1;
+        after_reset = 1'b1;
+      end
+
+      // step 4: accepted unless a core reset acted between the writes of steps 2 and 4
+      gran_step = 4;
+      reg_write(ADDR_GRAN_CORE, 32'(value), (after_reset || core_resets != resets_at_step2) ? -1 : 0);
+      after_reset = 1'b0;
+      if (!last_write_done) break;
+      if (last_write_err) continue;
+      resets_at_accept = core_resets;
+      // No decision after step 2's response allocates and step 3 saw no reservation, so
+      // without a core reset no descriptor follows until step 5.
+      if (core_resets == resets_at_step2 && desc_count != launches_at_step3)
+        fail($sformatf("granule change: %0d descriptors between step 3, which saw no reservation, and step 4's response",
+                       desc_count - launches_at_step3));
+      if (reset_step == 4 && !placed) begin
+        core_reset(32);
+        placed = 1'b1;
+        after_reset = 1'b1;
+      end
+
+      // step 5
+      gran_step = 5;
+      gran_launches_at_step5 = desc_count;
+      if (core_resets == resets_at_step2 && desc_count != launches_at_step3)
+        fail($sformatf("granule change: %0d descriptors between step 3, which saw no reservation, and step 5",
+                       desc_count - launches_at_step3));
+      reg_write(ADDR_CTRL, 32'h1, after_reset ? -1 : 0);
+      after_reset = 1'b0;
+      if (!last_write_done) break;
+      if (last_write_err) continue;
+      finished = 1'b1;
+    end
+    gran_step = 0;
+    gran_runs++;
+    if (!finished) begin
+      fail($sformatf("granule change to %0d did not complete in %0d attempts", value, gran_attempts));
+      return;
+    end
+
+    // A core reset after the accepted write returns GRAN_CORE to 0x80.
+    want = (core_resets != resets_at_accept) ? 32'h80 : value;
+    if (int'(reg_gran_core) != want) fail($sformatf("bench model holds GRAN_CORE %h after the granule change, expected %h", reg_gran_core, want));
+    reg_expect(ADDR_CTRL, 32'h1);
+    reg_expect(ADDR_GRAN_CORE, 32'(want));
+    note($sformatf("granule change to %0d with %s: %0d attempts, %0d STATUS polls, GRAN_CORE %0d",
+                   value, (reset_step == 0) ? "no core reset" : $sformatf("a core reset after step %0d", reset_step),
+                   gran_attempts, gran_polls, want));
+  endtask
+
   // TEST: CORE RESET IN MID-TRAFFIC
   // The reset pins fall a given number of clk cycles (core reset alone) or pclk
   // cycles (with the APB reset) after the write's setup phase is driven. A negative
@@ -2488,11 +2925,112 @@
       cycles(urange(60, 160));
     end
 
+    // STATUS reads that meet the core reset, and reads right after it
+    feeder_on = 1'b0;
+    svc_drain(12000);
+    status_reset_cases();
+
+    // the granule change under traffic, with a core reset between each pair of its steps
+    feeder_on = 1'b1;
+    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
+    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
+    cycles(300);
+    for (int r = 0; r <= 4; r++) begin
+      longint launches_before;
+      bit ok;
+      gran_change((r == 1) ? 8 : 16 + 16 * r, r);
+      // warps launch again under the granule value in force
+      launches_before = desc_count;
+      wait_descriptors(launches_before + 4, 3000, ok);
+      if (!ok) fail($sformatf("warps did not launch after the granule change with a core reset after step %0d", r));
+    end
+
     feeder_on = 1'b0;
     svc_drain(12000);
     svc_check_registers(1'b1);
   endtask
 
+  // The reset pin falls offset clk cycles after the read's setup phase is driven. A negative
+  // offset starts the read that many clk cycles into the reset instead.
+  logic [31:0] value_met = '0;   // answer of the last read that met the core reset
+
+  task automatic status_into_reset(input int offset, output bit err, output bit done);
+    logic [31:0] value;
+    fork
+      begin
+        if (offset < 0) repeat (-offset) @(posedge clk);
+        status_read(1'b0, 1'b0, $sformatf("STATUS read meeting a core reset (offset %0d)", offset), value, err, done);
+        value_met = value;
+      end
+      begin
+        if (offset >= 0) begin
+          @(posedge pclk);
+          #(pq_ns);
+          repeat (offset) @(posedge clk);
+        end
+        #(period_ns * 0.25);
+        rst_n = 1'b0;
+        repeat (32) @(posedge clk);
+        #(period_ns * 0.25);
+        rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic status_reset_cases();
+    int offsets [$];
+    int p;
+    bit ok;
+    bit err;
+    bit done;
+    int errors_seen;
+    int answers_seen;
+    logic [31:0] value;
+    longint launches_before;
+
+    // Warps stay resident before each reset, so that STATUS before it differs from its reset state.
+    rel_freeze = 1'b1;
+    errors_seen = 0;
+    answers_seen = 0;
+    offsets = '{-30, -20, -12, -8, -6, -4, -2, 0, 3, 6, 10, 16, 24, 32, 44};
+    foreach (offsets[i]) begin
+      launches_before = desc_count;
+      for (int j = 0; j < 2; j++) begin
+        make_prim(1, -1, 0, p);
+        svc_add_quads(p, 4, 2 * i + j);
+      end
+      wait_descriptors(launches_before + 2, 600, ok);
+      if (!ok) fail("two warps did not launch before a core reset");
+      cycles(12);
+      status_expect(-1, 1'b0, "STATUS read before a core reset");
+      if (st_stable != 5'h1F || st_value[3:0] == 4'h0) fail($sformatf("STATUS before a core reset: judged bits %05b, model %05b", st_stable, st_value));
+      status_into_reset(offsets[i], err, done);
+      if (!done) fail($sformatf("STATUS read meeting the core reset (offset %0d) got no response", offsets[i]));
+      else if (err) errors_seen++;
+      else answers_seen++;
+      // A read at offset -4 to -8 drives its setup phase 5 to 18 clk cycles after the pin
+      // falls, when the synchronized reset acts. The access starts at the next pclk edge, and
+      // its request crosses to the core within three clk edges of it, at most 29 cycles after
+      // the pin, before the reset ends 34 edges after it. The core sees the request in its
+      // reset, so the read must end with apb_pslverr.
+      if (done && !err && offsets[i] >= -8 && offsets[i] <= -4)
+        fail($sformatf("STATUS read started %0d clk cycles into the core reset answered without apb_pslverr", -offsets[i]));
+      note($sformatf("STATUS read with the core reset at offset %0d: apb_pslverr %0d, prdata %h", offsets[i], err, value_met));
+
+      // right after the reset: apb_pslverr if it still meets the reset, else the reset state
+      status_read(1'b0, 1'b0, "STATUS read right after a core reset", value, err, done);
+      if (!done) fail("STATUS read right after a core reset got no response");
+      else if (!err && (st_stable != 5'h1F || value != 32'h0))
+        fail($sformatf("STATUS read right after a core reset: %h, judged bits %05b, expected the reset state 0", value, st_stable));
+      note($sformatf("STATUS read right after that core reset: apb_pslverr %0d, STATUS %h", err, value));
+      status_expect(5'h00, 1'b0, "second STATUS read after a core reset");
+    end
+    if (errors_seen == 0 || answers_seen == 0)
+      fail($sformatf("STATUS reads across the core reset: %0d with apb_pslverr, %0d answered; both were expected", errors_seen, answers_seen));
+    rel_freeze = 1'b0;
+    check_core_defaults();
+  endtask
+
   // TEST: APB RESET ALONE
   task automatic test_reset_apb();
     logic [31:0] rdata;
@@ -2504,6 +3042,7 @@
     bit done;
     bit read_err;
     longint launches_before;
+    int met;
 
     power_up(40, 10);
     set_fast();
@@ -2556,6 +3095,11 @@
       end
     end
 
+    // ID reads selected through an APB reset
+    met = 0;
+    for (int gap = 0; gap <= 8; gap++) id_read_across_reset(gap, met);
+    if (met == 0) fail("no ID read was selected while the APB reset acted");
+
     // a fresh write after the resets is performed once
     svc_reg_write(ADDR_GRAN_WARP, 32'd16, 0);
     svc_reg_expect(ADDR_GRAN_WARP, 32'd16);
@@ -2564,6 +3108,54 @@
     svc_check_registers(1'b1);
   endtask
 
+  // The APB reset pin falls just before pclk edge S, which samples it low, and apb_pready is
+  // low from edge S+2. The ID read's setup phase is driven in the pclk cycle gap edges after
+  // S and stays selected through the reset. With gap 0 the access starts in cycle S and its
+  // response, driven at edge S+1, may come before the reset acts. With gap 1 or more a
+  // response would be driven at edge S+2 or later, so the access in progress ends without
+  // one. The read still selected when the APB side leaves reset starts then and completes:
+  // no access starts before the third edge after the synchronized reset ends, two edges
+  // after the pin, so the response comes at the fourth pclk edge after presetn rises at the
+  // earliest; twelve edges bound it from above.
+  task automatic id_read_across_reset(input int gap, inout int met);
+    logic [31:0] value;
+    bit err;
+    bit done;
+    fork
+      begin
+        @(posedge pclk);
+        #(pq_ns * 0.5);
+        presetn = 1'b0;
+        repeat (8) @(posedge pclk);
+        #(pq_ns);
+        presetn = 1'b1;
+      end
+      begin
+        @(posedge pclk);
+        repeat (gap) @(posedge pclk);
+        #(pq_ns * 0.2);
+        cmd_ride_reset = 1'b1;
+        apb_access(1'b0, ADDR_ID, '0, 1'b0, 1'b0, value, err, done);
+        cmd_ride_reset = 1'b0;
+      end
+    join
+    if (!done) begin
+      fail($sformatf("ID read selected %0d pclk cycles after presetn was sampled low got no response", gap));
+    end else begin
+      if (err || value !== ID_VALUE) fail($sformatf("ID read selected through an APB reset gave %h, apb_pslverr %0d", value, err));
+      if (cmd_done_in_reset && gap > 0)
+        fail($sformatf("ID read selected %0d pclk cycles after presetn was sampled low was answered in the APB reset", gap));
+      if (cmd_reset_met && !cmd_done_in_reset) begin
+        met++;
+        if (cmd_edges_after_reset < 4 || cmd_edges_after_reset > 12)
+          fail($sformatf("ID read selected through an APB reset was answered %0d pclk edges after presetn rose", cmd_edges_after_reset));
+      end
+    end
+    note($sformatf("ID read selected %0d pclk cycles after presetn was sampled low: response %0d, selected in reset %0d, answered in reset %0d, %0d edges after presetn rose",
+                   gap, done, cmd_reset_met, cmd_done_in_reset, cmd_edges_after_reset));
+    pcycles(4);
+  endtask
+
   // TEST: BOTH RESETS TOGETHER FROM A RANDOM START
   task automatic test_reset_both();
     power_up(32, 8);
@@ -2642,15 +3234,32 @@
     svc_reg_expect(ADDR_ERR_STATUS, 32'h0);
 
     // error responses write nothing
-    bad_addr = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
+    bad_addr = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h02A, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
     foreach (bad_addr[i]) begin
       apb_access(1'b0, bad_addr[i], '0, 1'b0, 1'b0, value, err, done);
       if (!done || !err) fail($sformatf("read of %h did not give apb_pslverr", bad_addr[i]));
       apb_access(1'b1, bad_addr[i], 32'h5, 1'b0, 1'b0, value, err, done);
       if (!done || !err) fail($sformatf("write to %h did not give apb_pslverr", bad_addr[i]));
     end
-    read_only = '{ADDR_ID, ADDR_QUAD_COUNT, ADDR_WARP_COUNT, ADDR_COMP_COUNT, ADDR_READ_COUNT};
+    read_only = '{ADDR_ID, ADDR_QUAD_COUNT, ADDR_WARP_COUNT, ADDR_COMP_COUNT, ADDR_READ_COUNT, ADDR_STATUS};
     foreach (read_only[i]) svc_reg_write(read_only[i], 32'h1234_5678, 1);
+    svc_reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
+    svc_reg_write(ADDR_STATUS, 32'h0, 1);
+    svc_check_registers(1'b1);
+
+    // 0x028 is STATUS and 0x02C stays unmapped, also back to back
+    apb_access(1'b0, ADDR_STATUS, '0, 1'b0, 1'b1, value, err, done);
+    status_judge(value, err, done, "STATUS read before 0x02C");
+    if (!done || err) fail("read of 0x028 gave apb_pslverr or no response");
+    apb_access(1'b0, 12'h02C, '0, 1'b1, 1'b1, value, err, done);
+    if (!done || !err) fail("read of 0x02C right after 0x028 did not give apb_pslverr");
+    apb_access(1'b0, ADDR_STATUS, '0, 1'b1, 1'b1, value, err, done);
+    status_judge(value, err, done, "STATUS read after 0x02C");
+    if (!done || err) fail("read of 0x028 right after 0x02C gave apb_pslverr or no response");
+    apb_access(1'b1, ADDR_STATUS, 32'h1F, 1'b1, 1'b1, value, err, done);
+    if (!done || !err) fail("write to 0x028 in a burst did not give apb_pslverr");
+    apb_access(1'b1, 12'h02C, 32'h1F, 1'b1, 1'b0, value, err, done);
+    if (!done || !err) fail("write to 0x02C in a burst did not give apb_pslverr");
     svc_check_registers(1'b1);
 
     // no core fits with GRAN_CORE at 0
@@ -2684,6 +3293,321 @@
     for (int i = 0; i < 30; i++) svc_random_prim();
     svc_drain(12000);
     svc_check_registers(1'b1);
+
+    config_status();
+    config_gran();
+    config_waiting();
+    svc_check_registers(1'b1);
+  endtask
+
+  // STATUS reads back to back; counts of reads that judged RESERVED[0] as 1, as 0, or left it open
+  task automatic status_burst(input int reads, input string where, inout int ones, inout int zeros, inout int unjudged);
+    logic [31:0] value;
+    bit err;
+    bit done;
+    for (int i = 0; i < reads; i++) begin
+      status_read(i > 0, i < reads - 1, where, value, err, done);
+      if (!done || err) begin
+        fail($sformatf("%s: STATUS read %0d gave %s", where, i, done ? "apb_pslverr" : "no response"));
+        break;
+      end
+      if (!st_stable[0]) unjudged++;
+      else if (st_value[0]) ones++;
+      else zeros++;
+    end
+  endtask
+
+  task automatic wait_unreserved(input int limit);
+    int waited;
+    waited = 0;
+    while ((held_slots[0] | held_slots[1] | held_slots[2] | held_slots[3]) != '0 && waited < limit) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited >= limit) fail($sformatf("reservations still held after %0d cycles", limit));
+  endtask
+
+  // STATUS AGAINST THE MODEL, AND ACCESSES RIGHT AFTER WRITES
+  task automatic config_status();
+    int p;
+    bit ok;
+    longint launches_before;
+    int ones;
+    int zeros;
+    int unjudged;
+    int slot;
+
+    stall_pct = 0;
+    idle_stall_permille = 0;
+    g_tile_switch_pct = 0;
+    g_zero_quad_pct = 0;
+    svc_reg_write(ADDR_GRAN_CORE, 32'h80, 0);
+    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
+    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
+    svc_drain(4000);
+    status_expect(5'h00, 1'b0, "STATUS with no traffic");
+
+    // one warp resident on each core
+    rel_freeze = 1'b1;
+    launches_before = desc_count;
+    for (int i = 0; i < 4; i++) begin
+      make_prim(2, -1, 0, p);
+      svc_add_quads(p, 8, 40 + i);
+    end
+    wait_descriptors(launches_before + 4, 600, ok);
+    if (!ok) fail("four warps did not launch");
+    cycles(20);
+    status_expect(5'h0F, 1'b0, "STATUS with a warp resident on each core");
+
+    // Each write is performed once and the STATUS read right after it answers with STATUS.
+    write_then_status(ADDR_CTRL, 32'h0, 0, 5'h0F);
+    svc_reg_expect(ADDR_CTRL, 32'h0);
+    bogus_slot[1] = 9;
+    bogus_slot[2] = 7;
+    cycles(4);
+    svc_reg_expect(ADDR_ERR_STATUS, 32'h60);
+    write_then_status(ADDR_ERR_STATUS, 32'h20, 0, 5'h0F);
+    svc_reg_expect(ADDR_ERR_STATUS, 32'h40);
+    // a new error on core 1 stays set: the clear is not performed again
+    bogus_slot[1] = 10;
+    cycles(4);
+    svc_reg_expect(ADDR_ERR_STATUS, 32'h60);
+    write_then_status(ADDR_ERR_STATUS, 32'h60, 0, 5'h0F);
+    svc_reg_expect(ADDR_ERR_STATUS, 32'h0);
+
+    // allocation off, a warp closed and set up: WAITING is 1 and stays 1
+    launches_before = desc_count;
+    make_prim(1, -1, 0, p);
+    svc_add_quads(p, 3, 44);
+    cycles(SETTLE_EDGES + QUIET_EDGES + 40);
+    for (int i = 0; i < 3; i++) begin
+      status_expect(5'h1F, 1'b0, "STATUS with allocation off and a warp waiting");
+      cycles(60);
+    end
+    if (desc_count != launches_before) fail("a warp launched while CTRL.ENABLE was 0");
+
+    // no reservation left, the warp still waiting
+    rel_freeze = 1'b0;
+    wait_unreserved(2000);
+    cycles(4);
+    status_expect(5'h10, 1'b0, "STATUS with no reservation and a warp waiting");
+    write_then_status(ADDR_GRAN_CORE, 32'h40, 0, 5'h10);
+    svc_reg_expect(ADDR_GRAN_CORE, 32'h40);
+    write_then_status(ADDR_CTRL, 32'h1, 0, -1);
+    wait_descriptors(launches_before + 1, 400, ok);
+    if (!ok || last_desc_core != 0 || last_desc_slot != 0 || last_desc_gran != 8)
+      fail($sformatf("the waiting warp went to core %0d slot %0d with %0d granules, expected core 0 slot 0 with 8",
+                     last_desc_core, last_desc_slot, last_desc_gran));
+    svc_drain(4000);
+    svc_check_registers(1'b1);
+
+    // STATUS reads running while core 0 reserves a slot with no other reservation and
+    // releases it again, at a different distance from the reads each time
+    svc_reg_write(ADDR_CORE_MASK, 32'h1, 0);
+    rel_freeze = 1'b1;
+    ones = 0;
+    zeros = 0;
+    unjudged = 0;
+    for (int k = 0; k < 6; k++) begin
+      launches_before = desc_count;
+      fork
+        status_burst(12, "STATUS reads around a reservation and a release of core 0", ones, zeros, unjudged);
+        begin
+          cycles(3 * k);
+          make_prim(0, -1, 0, p);
+          svc_add_quad(p, 48 + k, 1'b1, 1'b1);
+          wait_descriptors(launches_before + 1, 200, ok);
+          for (int w = 0; w < 200 && relq_count[0] == 0; w++) cycles(1);
+          cycles(20 + 7 * k);
+          if (relq_count[0] > 0) direct_slot[0] = last_desc_slot;
+        end
+      join
+      if (desc_count != launches_before + 1 || held_slots[0] != '0) fail("a warp of core 0 did not launch and leave within its STATUS reads");
+    end
+    // and a new reservation on core 0 close to the release of the warp it holds
+    slot = -1;
+    for (int k = 0; k < 4; k++) begin
+      launches_before = desc_count;
+      fork
+        status_burst(12, "STATUS reads around a reservation and a release of core 0", ones, zeros, unjudged);
+        begin
+          cycles(3 * k);
+          make_prim(0, -1, 0, p);
+          svc_add_quad(p, 54 + k, 1'b1, 1'b1);
+          if (slot >= 0) begin
+            cycles(6 + 3 * k);
+            direct_slot[0] = slot;
+          end
+        end
+      join
+      wait_descriptors(launches_before + 1, 400, ok);
+      if (!ok) fail("a warp for core 0 did not launch");
+      slot = last_desc_slot;
+      cycles(12);
+    end
+    direct_slot[0] = slot;
+    cycles(8);
+    note($sformatf("reads around reservations and releases of core 0: RESERVED[0] judged 1 in %0d, 0 in %0d, left open in %0d",
+                   ones, zeros, unjudged));
+    if (ones == 0 || zeros == 0 || unjudged < 6) fail("STATUS reads did not meet both states of RESERVED[0] and its changes");
+    rel_freeze = 1'b0;
+    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
+    svc_drain(4000);
+  endtask
+
+  // GRANULE CHANGES WITH A WARP CLOSING AROUND THE CLEARING OF CTRL.ENABLE
+  task automatic config_gran();
+    int p;
+    bit ok;
+    longint launches_before;
+    int early;
+    int late;
+    int offsets [$];
+    int runs_before;
+    string when;
+
+    stall_pct = 0;
+    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
+    // The warp's quads wait until a chosen number of clk cycles after step 2 starts; the
+    // write of CTRL is performed and answered inside the range. A warp allocated before the
+    // write holds its reservation for a while, so that step 3 polls until its release.
+    rel_min = 60;
+    rel_max = 90;
+    early = 0;
+    late = 0;
+    offsets = '{0, 8, 10, 11, 12, 13, 14, 15, 16, 17, 18, 30, 55};
+    foreach (offsets[k]) begin
+      ras_hold = 1'b1;
+      make_prim(1, -1, 0, p);
+      svc_add_quads(p, 3, 52 + k % 4);
+      cycles(40);
+      launches_before = desc_count;
+      runs_before = gran_runs;
+      fork
+        gran_change((k % 2 == 0) ? 16 : 128, 0);
+        begin
+          wait (gran_step == 2 || gran_runs != runs_before);
+          repeat (offsets[k]) @(posedge clk);
+          ras_hold = 1'b0;
+        end
+      join
+      when = "after step 5 started";
+      if (gran_launches_at_step5 > launches_before) begin
+        when = "before step 5";
+        early++;
+      end else begin
+        late++;
+      end
+      wait_descriptors(launches_before + 1, 600, ok);
+      if (!ok) fail($sformatf("the warp closing %0d cycles into step 2 did not launch after the granule change", offsets[k]));
+      note($sformatf("warp's quads offered %0d cycles into step 2: launched %s, %0d STATUS polls", offsets[k], when, gran_polls));
+      svc_drain(2000);
+    end
+    rel_min = 2;
+    rel_max = 12;
+    // the sweep saw the warp allocated before the clearing of CTRL.ENABLE and after the sequence
+    if (early == 0 || late == 0) fail($sformatf("warps closing around CTRL.ENABLE's clearing: %0d allocated before it, %0d after the sequence", early, late));
+
+    // the new value governs allocation: with 16 granules per core and 8 per warp, core 0 takes two warps
+    gran_change(16, 0);
+    svc_reg_write(ADDR_CORE_MASK, 32'h1, 0);
+    rel_freeze = 1'b1;
+    launches_before = desc_count;
+    for (int i = 0; i < 3; i++) begin
+      make_prim(0, -1, 0, p);
+      svc_add_quads(p, 2, 56 + i);
+    end
+    wait_descriptors(launches_before + 2, 400, ok);
+    if (!ok) fail("two warps did not launch on core 0 with GRAN_CORE 16");
+    cycles(300);
+    if (desc_count != launches_before + 2) fail("a third warp launched on core 0 with GRAN_CORE 16 and GRAN_WARP 8");
+    // allocation is on and core 0 has free slots, so the bench cannot know WAITING here
+    status_expect(-1, 1'b0, "STATUS with core 0 full and a warp waiting");
+    if (st_stable[0] != 1'b1 || st_value[0] != 1'b1) fail("the bench did not judge RESERVED[0] as 1 with core 0 full");
+    rel_freeze = 1'b0;
+    wait_descriptors(launches_before + 3, 400, ok);
+    if (!ok) fail("the third warp did not launch after core 0's releases");
+    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
+    svc_drain(4000);
+  endtask
+
+  // WAITING AS A WARP IS ALLOCATED
+  // Core 0 holds all 16 slots and two closed warps wait behind it. One release lets the older
+  // of them be allocated, each time a clk cycle later into a STATUS read, so that for some
+  // distance the allocation falls in the cycle that performs the read. The younger warp still
+  // waits, so every read must show WAITING.
+  localparam int WAIT_SWEEP = 32;
+
+  task automatic config_waiting();
+    int p;
+    bit ok;
+    int slot;
+    int in_window;
+    longint launches_before;
+    longint window_from;
+    longint window_to;
+    longint release_edge;
+
+    stall_pct = 0;
+    idle_stall_permille = 0;
+    svc_reg_write(ADDR_GRAN_CORE, 32'h80, 0);
+    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
+    svc_reg_write(ADDR_CORE_MASK, 32'h1, 0);
+    rel_freeze = 1'b1;
+    launches_before = desc_count;
+    for (int k = 0; k < 18; k++) begin
+      make_prim(0, -1, 0, p);
+      svc_add_quad(p, k % 8, 1'b1, 1'b1);
+    end
+    wait_descriptors(launches_before + 16, 1000, ok);
+    cycles(SETTLE_EDGES + 16);
+    if (!ok || desc_count != launches_before + 16 || held_slots[0] != 16'hFFFF)
+      fail($sformatf("core 0 took %0d warps into slots %h, expected 16 into every slot", desc_count - launches_before, held_slots[0]));
+    status_expect(5'h11, 1'b0, "STATUS with core 0 full and two warps waiting");
+
+    in_window = 0;
+    for (int k = 0; k < WAIT_SWEEP; k++) begin
+      slot = k % 16;
+      launches_before = desc_count;
+      window_from = -1;
+      window_to = -1;
+      release_edge = -1;
+      fork
+        status_expect(5'h11, 1'b0, $sformatf("STATUS with the release sampled %0d clk edges into the read", k + 1));
+        begin
+          wait (st_window);
+          window_from = cycle;
+          wait (!st_window);
+          window_to = cycle;
+        end
+        begin
+          wait (st_window);
+          repeat (k) @(posedge clk);
+          direct_slot[0] = slot;
+          @(posedge clk);
+          #(period_ns * 0.25);
+          release_edge = cycle;
+        end
+      join
+      if (release_edge > window_from && release_edge < window_to) in_window++;
+
+      wait_descriptors(launches_before + 1, 400, ok);
+      if (!ok || last_desc_core != 0 || last_desc_slot != slot)
+        fail($sformatf("after the release of slot %0d the older waiting warp went to core %0d slot %0d", slot, last_desc_core, last_desc_slot));
+      for (int w = 0; w < 100 && relq_count[0] < 16; w++) cycles(1);
+
+      // a new warp keeps two waiting
+      make_prim(0, -1, 0, p);
+      svc_add_quad(p, k % 8, 1'b1, 1'b1);
+      cycles(SETTLE_EDGES + 16);
+      if (desc_count != launches_before + 1) fail("a second warp was allocated after one release on a full core 0");
+    end
+    note($sformatf("WAITING around an allocation: %0d of %0d releases sampled inside their STATUS read", in_window, WAIT_SWEEP));
+    if (in_window < WAIT_SWEEP / 2) fail($sformatf("only %0d of %0d releases were sampled inside their STATUS read", in_window, WAIT_SWEEP));
+
+    rel_freeze = 1'b0;
+    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
+    svc_drain(4000);
   endtask
 
   // MAIN
@@ -2694,6 +3618,10 @@
     if (export_checks == 0) fail("the export bus checker made no check");
     if (port_checks == 0) fail("the port checker made no check");
     if (setup_checks == 0) fail("the setup lane checker made no check");
+    if (status_reads > 0 && status_exact == 0) fail($sformatf("%0d STATUS reads answered, and none had a bit judged exactly", status_reads));
+    $display("BENCH NOTE STATUS: %0d reads answered, %0d bits judged exactly (%0d RESERVED and %0d WAITING judged as 1), %0d left open",
+             status_reads, status_exact, status_exact_ones[0] + status_exact_ones[1] + status_exact_ones[2] + status_exact_ones[3],
+             status_exact_ones[4], status_open);
     total = errors + export_errors + port_errors + launch_errors + timing_errors + setup_errors;
     $display("BENCH NOTE test %s: %0d clk cycles, %0d quads, %0d components, %0d warps, %0d reads (%0d data compared, %0d timed exactly, longest latency %0d), %0d export checks",
              test_name, cycle, quad_count, comp_count, desc_count, read_count, data_reads_checked, timing_exact, timing_max, export_checks);
