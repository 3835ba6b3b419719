diff --git a/tb/scrb_lane_phy.sv b/tb/scrb_lane_phy.sv
index a6611cb..e6df3e3 100644
--- a/tb/scrb_lane_phy.sv
+++ b/tb/scrb_lane_phy.sv
@@ -90,7 +90,7 @@ module scrb_lane_phy #(
       // WANDER AND EXCURSION
       step_ps = 0;
       wait_cycles = wait_cycles + 1;
-      if (wait_cycles >= drift_every) begin
+      if (wait_cycles >= drift_every && !lanes_still) begin
         wait_cycles = 0;
         if (drift_ps == drift_target_ps)
           drift_target_ps = int'(next_random() % 2) == 0 ? drift_amplitude_ps : -drift_amplitude_ps;
diff --git a/tb/scrb_ref_pkg.sv b/tb/scrb_ref_pkg.sv
index b69c84b..caed506 100644
--- a/tb/scrb_ref_pkg.sv
+++ b/tb/scrb_ref_pkg.sv
@@ -94,6 +94,7 @@ package scrb_ref_pkg;
   bit          lane_run    [20];
   int          lane_shift_ps [20];     // extra phase target of an excursion
   int          lane_shift_rate [20];   // ps per lane cycle
+  bit          lanes_still;            // wander held, so that a TRAIN's RL follows the lead exactly
   longint      lane_tick   [20];
   realtime     lane_phase_ns [20];
 
diff --git a/tb/scrb_tb.sv b/tb/scrb_tb.sv
index 4efba31..0df2a6e 100644
--- a/tb/scrb_tb.sv
+++ b/tb/scrb_tb.sv
@@ -170,7 +170,8 @@ module scrb_tb #(
   logic [639:0] once_fault [key_t];       // added to the next read of the line
   logic [19:0]  once_drop [key_t];        // lanes without valid in the next read of the line
   logic [639:0] train_line;
-  int           lead_extra;               // added to the PHY's lead only to push RL past its range
+  int           lead_extra [2];           // added to the PHY's lead of each subchannel to move its RL
+  int           lane_lead [20];           // lane ticks by which the PHY delays one lane's bursts
 
   function automatic logic [639:0] dram_get(key_t key);
     if (dram.exists(key))
@@ -276,6 +277,7 @@ module scrb_tb #(
   int         latency_samples;
   bit         expect_clean;
   bit         missing_lane [20];
+  bit         lane_late [20];            // LANE_OFFSET one above the training's value
 
   // TRACKER MODEL
   typedef struct {
@@ -325,6 +327,8 @@ module scrb_tb #(
   localparam int KIND_DIRECT = 2;
   localparam int KIND_NODATA = 3;
 
+  localparam int PLAN_EDGES = 4;            // descriptors planned ahead while a burst leads them
+
   typedef struct {
     logic [2:0]  op;
     logic [31:0] addr;
@@ -370,6 +374,7 @@ module scrb_tb #(
   fe_op_t   dq [2][$];
   fe_op_t   aq [2][$];
   fe_op_t   xq [2][$];
+  fe_op_t   planned [2][$];                  // sent at their target edge, burst already scheduled
   fe_req_t  rq [$];
   wline_t   wline [2][$];
   trigger_t triggers [$];
@@ -464,7 +469,9 @@ module scrb_tb #(
       lane_shift_ps[i] = 0;
       lane_shift_rate[i] = 1;
       lane_tick[i] = -1;
+      lane_lead[i] = 0;
       missing_lane[i] = 1'b0;
+      lane_late[i] = 1'b0;
       for (int j = 0; j < SCHED_SLOTS; j++) begin
         sched_tick[i][j] = -1;
         sched_valid[i][j] = 1'b0;
@@ -556,7 +563,8 @@ module scrb_tb #(
     mgmt_result_cycles = 0;
     copy_ranks_written = '1;
     train_line = encode_line({16{32'hA55A_0FF0}}, 1'b0);
-    lead_extra = 0;
+    lead_extra = '{0, 0};
+    lanes_still = 1'b0;
   end
 
   // PER-CYCLE WORK, 0.2 ns after every core edge
@@ -621,6 +629,7 @@ module scrb_tb #(
       req_pulse_pending[s] = 1'b0;
       req_credit_due[s] = 0;
       aq[s].delete();
+      planned[s].delete();
       wline[s].delete();
       wq_started[s] = 0;
       wq_freed[s] = 0;
@@ -786,13 +795,13 @@ module scrb_tb #(
     if (fe_rd_status[2*s +: 2] !== 2'd3 || head.status == 3)
       return;
     for (int i = exp_records[s].size() - 1; i >= 0; i--)
-      if (exp_records[s][i].line == head.key[29:0] && exp_records[s][i].at_edge == int'(head.tick) - PHY_READ_DELAY - lead_extra &&
+      if (exp_records[s][i].line == head.key[29:0] && exp_records[s][i].at_edge == int'(head.tick) - PHY_READ_DELAY - lead_extra[s] &&
           exp_records[s][i].kind != REC_PROTOCOL) begin
         exp_records[s].delete(i);
         break;
       end
     rec = '{kind: REC_NO_BURST, rank: key_rank(head.key), device: 15, line: head.key[29:0],
-            at_edge: int'(head.tick) - PHY_READ_DELAY - lead_extra, order: cyc + 1};
+            at_edge: int'(head.tick) - PHY_READ_DELAY - lead_extra[s], order: cyc + 1};
     add_record(s, rec);
     irq_expected[IRQ_UNCORRECTABLE] = 1'b1;
   endfunction
@@ -1196,7 +1205,9 @@ module scrb_tb #(
         lane = 10*s + i;
         if (lane_dead[lane])
           valid[10*b + i] = 1'b0;
-        tick = longint'(at_edge + PHY_READ_DELAY + lead_extra + b);
+        tick = longint'(at_edge + PHY_READ_DELAY + lead_extra[s] + lane_lead[lane] + b);
+        if (tick <= longint'(cyc))
+          fail($sformatf("bench error: burst of edge %0d scheduled for lane tick %0d at edge %0d", at_edge, tick, cyc));
         slot = int'(tick % SCHED_SLOTS);
         sched_word[lane][slot] = line[320*b + 32*i +: 32];
         sched_valid[lane][slot] = valid[10*b + i];
@@ -1207,6 +1218,20 @@ module scrb_tb #(
     if (op == OP_TRAIN)
       return;
 
+    // A lane held back one entry more than its training gave takes each word one edge late:
+    // nothing valid in beat 0, beat 0's word in beat 1, and beat 1's word in the edge after the
+    // line, a stray beat. The tests space such reads, so the edges around a burst carry no word.
+    for (int i = 0; i < 10; i++)
+      if (lane_late[10*s + i]) begin
+        if (valid[10 + i]) begin
+          stray_exp[s]++;
+          irq_expected[IRQ_STRAY_BEAT] = 1'b1;
+        end
+        line[320 + 32*i +: 32] = line[32*i +: 32];
+        valid[10 + i] = valid[i];
+        valid[i] = 1'b0;
+      end
+
     status = decode_line(line, valid, data, device, corrected, fill);
     newest = logical_get(key, poison);
     // Two faults in one codeword can decode as a wrong correction, which the model predicts
@@ -1248,7 +1273,7 @@ module scrb_tb #(
         beat.may_lose = 1'b0;
         beat.must_lose = 1'b0;
         beat.window = window_id;
-        beat.tick = longint'(at_edge + PHY_READ_DELAY + lead_extra);
+        beat.tick = longint'(at_edge + PHY_READ_DELAY + lead_extra[s]);
         beat.beat = b;
         beat.key = key;
         exp_rd[s].push_back(beat);
@@ -1500,6 +1525,7 @@ module scrb_tb #(
       bit answer_ok;
       bit demand_ok;
       logic [31:0] routed;
+      int plan_edge;
 
       // Anything offered while the core is in reset must be ignored
       if (!core_rst_n) begin
@@ -1543,50 +1569,59 @@ module scrb_tb #(
         end
       end
 
-      // One descriptor per two edges, on credits
-      if (fe_hold[s] || cmd_credit[s] <= 0 || at_edge - last_issue[s] < 2)
-        continue;
+      // One descriptor per two edges, on credits. While a subchannel's burst comes before its
+      // descriptor, the descriptor is planned PLAN_EDGES ahead, so that its burst is in the PHY's
+      // schedule before the lanes reach it.
+      plan_edge = at_edge + (lead_extra[s] < 0 ? PLAN_EDGES : 0);
       have = 1'b0;
-      if (xq[s].size() > 0 && xq[s][0].target <= at_edge && op_ready(s, xq[s][0], at_edge)) begin
-        pick = xq[s][0];
-        xq[s].delete(0);
-        have = 1'b1;
-      end else if (!train_pending[s]) begin
-        answer_ok = aq[s].size() > 0 && rl[s] != 0;
-        demand_ok = 1'b0;
-        routed = 32'h0;
-        if (dq[s].size() > 0) begin
-          routed = dq[s][0].addr;
-          demand_ok = op_ready(s, dq[s][0], at_edge) && route_demand(s, routed);
-        end
-        if (answer_ok && (!demand_ok || int'(rnd(2) % 100) < answer_percent)) begin
-          index = (aq[s].size() > 1 && rnd(2)[3:0] == 4'h0) ? 1 : 0;
-          pick = aq[s][index];
-          aq[s].delete(index);
-          have = 1'b1;
-          req_credit_due[s]++;
-        end else if (demand_ok) begin
-          pick = dq[s][0];
-          dq[s].delete(0);
-          pick.addr = routed;
+      if (!fe_hold[s] && cmd_credit[s] > 0 && plan_edge - last_issue[s] >= 2) begin
+        if (xq[s].size() > 0 && xq[s][0].target <= plan_edge && op_ready(s, xq[s][0], plan_edge)) begin
+          pick = xq[s][0];
+          xq[s].delete(0);
           have = 1'b1;
+        end else if (!train_pending[s]) begin
+          answer_ok = aq[s].size() > 0 && rl[s] != 0;
+          demand_ok = 1'b0;
+          routed = 32'h0;
+          if (dq[s].size() > 0) begin
+            routed = dq[s][0].addr;
+            demand_ok = op_ready(s, dq[s][0], plan_edge) && route_demand(s, routed);
+          end
+          if (answer_ok && (!demand_ok || int'(rnd(2) % 100) < answer_percent)) begin
+            index = (aq[s].size() > 1 && rnd(2)[3:0] == 4'h0) ? 1 : 0;
+            pick = aq[s][index];
+            aq[s].delete(index);
+            have = 1'b1;
+            req_credit_due[s]++;
+          end else if (demand_ok) begin
+            pick = dq[s][0];
+            dq[s].delete(0);
+            pick.addr = routed;
+            have = 1'b1;
+          end
         end
       end
-      if (!have)
-        continue;
+      if (have) begin
+        cmd_credit[s]--;
+        last_issue[s] = plan_edge;
+        line_data = '0;
+        if (pick.op == OP_WR && pick.kind != KIND_NODATA) begin
+          line_data = wline[s][0].data;
+          wline[s].delete(0);
+        end
+        take_descriptor(s, plan_edge, pick.op, pick.addr, pick.tag, pick.kind, line_data);
+        pick.target = plan_edge;
+        planned[s].push_back(pick);
+      end
 
-      cmd_credit[s]--;
-      last_issue[s] = at_edge;
-      cmd_valid[s] = 1'b1;
-      cmd_op[3*s +: 3] = pick.op;
-      cmd_addr[32*s +: 32] = pick.addr;
-      cmd_tag[8*s +: 8] = pick.tag;
-      line_data = '0;
-      if (pick.op == OP_WR && pick.kind != KIND_NODATA) begin
-        line_data = wline[s][0].data;
-        wline[s].delete(0);
+      // Descriptor of this edge
+      if (planned[s].size() > 0 && planned[s][0].target == at_edge) begin
+        cmd_valid[s] = 1'b1;
+        cmd_op[3*s +: 3] = planned[s][0].op;
+        cmd_addr[32*s +: 32] = planned[s][0].addr;
+        cmd_tag[8*s +: 8] = planned[s][0].tag;
+        planned[s].delete(0);
       end
-      take_descriptor(s, at_edge, pick.op, pick.addr, pick.tag, pick.kind, line_data);
     end
 
     fe_cmd_valid = cmd_valid;
@@ -1782,7 +1817,7 @@ module scrb_tb #(
     foreach (trk[i])
       if (trk[i].live && trk[i].copy && trk[i].rd_done && trk[i].wr_requests == 0 &&
           trk[i].rd_edge + copy_read_rl[i] + RD_RETURN + 1 >= cyc && !copy_read_may_lose[i]) begin
-        pin = (trk[i].rd_edge + PHY_READ_DELAY + lead_extra) * period_ns + period_ns / 2.0 + min_lane_phase(trk[i].s);
+        pin = (trk[i].rd_edge + PHY_READ_DELAY + lead_extra[trk[i].s]) * period_ns + period_ns / 2.0 + min_lane_phase(trk[i].s);
         copy_read_may_lose[i] = 1'b1;
         copy_read_must_lose[i] = lane_reset_time + 0.3 < pin;
       end
@@ -1847,7 +1882,8 @@ module scrb_tb #(
 
   function automatic bit busy();
     for (int s = 0; s < 2; s++)
-      if (dq[s].size() > 0 || aq[s].size() > 0 || xq[s].size() > 0 || exp_rd[s].size() > 0 || exp_wr[s].size() > 0)
+      if (dq[s].size() > 0 || aq[s].size() > 0 || xq[s].size() > 0 || planned[s].size() > 0 || exp_rd[s].size() > 0 ||
+          exp_wr[s].size() > 0)
         return 1'b1;
     return rq.size() > 0;
   endfunction
@@ -1910,7 +1946,8 @@ module scrb_tb #(
     for (int s = 0; s < 2; s++)
       if (mask[s]) begin
         if (status[s] !== expect_trained[s] || (!quick && status[2 + s] !== !expect_trained[s]))
-          fail($sformatf("subchannel %0d: STATUS %h after training, expected trained %0d", s, status, expect_trained[s]));
+          fail($sformatf("subchannel %0d: STATUS %h and READ_LATENCY %h after training, expected trained %0d", s, status,
+                         latency, expect_trained[s]));
         rl[s] = expect_trained[s] ? int'(latency[8*s +: 6]) : 0;
         if (expect_trained[s] && (rl[s] < RL_MIN || rl[s] > RL_MAX))
           fail($sformatf("subchannel %0d: trained read latency %0d is outside %0d..%0d", s, rl[s], RL_MIN, RL_MAX));
@@ -2174,9 +2211,85 @@ module scrb_tb #(
     traffic(8, 70, 48);
     drain(1000);
     reg_expect(REG_LANE_ERROR, 32'h0, "back in the window");
+    lower_bound_trainings();
+    reg_expect(REG_LANE_ERROR, 32'h0, "after the trainings at the lower bound");
     finish_run();
   endtask
 
+  // TRAINING AT THE LOWER BOUND
+  // A TRAIN whose RL is set by the lead added to the PHY's own, from base, the RL at its own lead.
+  task automatic train_at(int base [2], int target, bit pass);
+    for (int s = 0; s < 2; s++)
+      lead_extra[s] = target - base[s];
+    note($sformatf("training at RL %0d, leads %0d and %0d", target, lead_extra[0], lead_extra[1]));
+    train(2'b11, pass ? 2'b11 : 2'b00);
+    for (int s = 0; s < 2; s++) begin
+      if (pass && rl[s] != target)
+        fail($sformatf("subchannel %0d trained to RL %0d with the lead moved by %0d, expected %0d", s, rl[s],
+                       lead_extra[s], target));
+      if (!pass)
+        for (int i = 0; i < 10; i++)
+          reg_expect(REG_LANE_OFFSET + 16'(10*s + i), 32'h0, "LANE_OFFSET after a failed training");
+    end
+    if (!pass) begin
+      check_irq($sformatf("training at RL %0d", target));
+      clear_irq(7'h1 << IRQ_TRAINING_FAIL);
+    end
+  endtask
+
+  // RL 3 and 2 fail as a training above 11 does. RL 4 passes and then carries reads, writes and a
+  // copy with a demand write at each edge from its read to past its fill.
+  task automatic lower_bound_trainings();
+    int base [2];
+    logic [31:0] value;
+    logic [31:0] addr;
+
+    // The lanes hold still, so that RL follows the lead exactly. For RL 3 and 2 the PHY also
+    // delays each lane by its offset, so that all ten lanes arrive in one edge: at RL 2 that is
+    // the edge of the pointer restart, and a lane any earlier would not arrive at all.
+    lanes_still = 1'b1;
+    train(2'b11, 2'b11);
+    base = rl;
+    for (int i = 0; i < 20; i++) begin
+      reg_read(REG_LANE_OFFSET + 16'(i), value);
+      lane_lead[i] = int'(value[3:0]);
+    end
+    train_at(base, 3, 1'b0);
+    train_at(base, 2, 1'b0);
+    lane_lead = '{default: 0};
+    train_at(base, 4, 1'b1);
+    lanes_still = 1'b0;
+
+    // Reads and writes at RL 4
+    traffic(40, 50, 48);
+    drain(2000);
+
+    // Copy at RL 4 under demand writes, each copy write answered at once
+    note("copy at RL 4 under demand writes");
+    req_latency_min[REQ_COPY_WR] = 0;
+    req_latency_max[REQ_COPY_WR] = 0;
+    for (int k = 2; k <= RL_MIN + 6; k++)
+      for (int s = 0; s < 2; s++)
+        add_trigger(s, line_address(copy_src, 8, 34, k), EV_COPY_RD_DESC, k, 1'b0);
+    start_copy({5'd8, 18'd34, 7'd2}, {5'd8, 18'd34, 7'(RL_MIN + 6)}, 2'b11, 1'b0);
+    wait_copy(2000, "copy at RL 4");
+    foreach (triggers[i])
+      if (!triggers[i].fired)
+        fail($sformatf("trigger on %h never fired", triggers[i].key));
+    triggers.delete();
+    req_latency_min[REQ_COPY_WR] = 1;
+    req_latency_max[REQ_COPY_WR] = 6;
+    for (int k = 2; k <= RL_MIN + 6; k++)
+      for (int s = 0; s < 2; s++) begin
+        addr = line_address(copy_src, 8, 34, k);
+        demand(s, OP_RD, addr);
+        direct(s, OP_RD, addr, 0, KIND_DIRECT);
+      end
+    drain(500);
+    check_irq("copy at RL 4");
+    lead_extra = '{0, 0};
+  endtask
+
   // RUN: RESETS
   task automatic test_reset();
     logic [31:0] value;
@@ -2563,6 +2676,88 @@ module scrb_tb #(
     end
   endfunction
 
+  // LANE OFFSET WRITES
+  // The latest lane of subchannel 1 is held back by one entry more (a stall), which moves each of
+  // its words one edge late, and then set back (a double step). A hold-back of four more takes the
+  // lane out of the window, which shows as lap errors of that lane alone.
+  task automatic lane_offset_writes();
+    logic [31:0] value;
+    int lane;
+
+    note("lane offset writes");
+    lane = -1;
+    for (int i = 10; i < 20 && lane < 0; i++) begin
+      reg_read(REG_LANE_OFFSET + 16'(i), value);
+      if (value[3:0] == 4'h0)
+        lane = i;
+    end
+    if (lane < 0)
+      fail("no lane of subchannel 1 at offset 0 after a full training");
+
+    // Only [3:0] is stored
+    reg_write(REG_LANE_OFFSET + 16'(lane), 32'hFFFF_FFF1);
+    reg_expect(REG_LANE_OFFSET + 16'(lane), 32'h1, "LANE_OFFSET after a write with every bit set");
+    lane_late[lane] = 1'b1;
+    tick(4);
+    offset_reads(0);
+    check_counts(1, 0, 16'h1 << (lane - 10), "reads with one lane held back");
+    check_record(1, exp_records[1].size() - 1, "read with one lane held back");
+
+    reg_write(REG_LANE_OFFSET + 16'(lane), 32'h0);
+    lane_late[lane] = 1'b0;
+    tick(4);
+    offset_reads(1);
+
+    // Out of the window
+    reg_write(REG_LANE_OFFSET + 16'(lane), 32'h4);
+    tick(20);
+    reg_expect(REG_LANE_ERROR, 32'h1 << lane, "LANE_ERROR with one lane held back by four more entries");
+    reg_write(REG_LANE_OFFSET + 16'(lane), 32'h0);
+    tick(20);
+    reg_write(REG_LANE_ERROR, 32'h1 << lane);
+    reg_expect(REG_LANE_ERROR, 32'h0, "LANE_ERROR with the lane back at its offset");
+    offset_reads(2);
+    reg_expect(REG_LANE_ERROR, 32'h0, "LANE_ERROR after reads with the lane back at its offset");
+  endtask
+
+  // Four reads of subchannel 1, six edges apart, so that no burst is next to another.
+  task automatic offset_reads(int round);
+    for (int n = 0; n < 4; n++)
+      direct(1, OP_RD, line_address(0, 6, 500 + n, round), cyc + 4 + 6 * n, KIND_DIRECT);
+    drain(300);
+  endtask
+
+  // STRAY_COUNT SATURATION
+  // A valid word on every lane of both subchannels in every edge, with no read, until both counts
+  // have passed FFFF. A bitwise W0C then clears one bit of each, and one more stray beat counts again.
+  localparam int STRAY_EDGES = 65600;
+
+  task automatic stray_saturation();
+    longint lane_tick_due;
+    int slot;
+
+    note("STRAY_COUNT saturation");
+    drain(2000);
+    for (int n = 0; n < STRAY_EDGES; n++) begin
+      lane_tick_due = longint'(cyc + 6);
+      slot = int'(lane_tick_due % SCHED_SLOTS);
+      for (int i = 0; i < 20; i++) begin
+        sched_word[i][slot] = {16'(n), 16'(i)};
+        sched_valid[i][slot] = 1'b1;
+        sched_tick[i][slot] = lane_tick_due;
+      end
+      tick(1);
+    end
+    tick(20);
+    reg_expect(REG_STRAY_COUNT, 32'hFFFF_FFFF, "STRAY_COUNT after a stray beat in every edge");
+    reg_write(REG_STRAY_COUNT, 32'hFFFE_7FFF);
+    reg_expect(REG_STRAY_COUNT, 32'hFFFE_7FFF, "STRAY_COUNT after a W0C write at saturation");
+    stray_exp = '{32'h7FFF, 32'hFFFE};
+    inject_stray(0, 1);
+    inject_stray(1, 1);
+    reg_expect(REG_STRAY_COUNT, 32'hFFFF_8000, "STRAY_COUNT counting again after the W0C write");
+  endtask
+
   // RUN: CODEC, TRAINING AND ERROR LOG
   task automatic test_codec();
     logic [31:0] value;
@@ -2600,9 +2795,9 @@ module scrb_tb #(
 
     // A burst late enough for RL 12 fails the training
     note("training above the read-latency range");
-    lead_extra = 4;
+    lead_extra = '{4, 4};
     train(2'b10, 2'b00);
-    lead_extra = 0;
+    lead_extra = '{0, 0};
     train(2'b10, 2'b10);
 
     // Trainings inside the range, each followed by reads. The lead moves every burst, so
@@ -2610,16 +2805,16 @@ module scrb_tb #(
     note("training at RL 6 and 11");
     base_rl = rl[1];
     foreach (rl_targets[i]) begin
-      lead_extra = rl_targets[i] - base_rl;
+      lead_extra = '{2{rl_targets[i] - base_rl}};
       train(2'b10, 2'b10);
       if (rl[1] != rl_targets[i])
         fail($sformatf("subchannel 1 trained to RL %0d with the lead moved by %0d, expected %0d",
-                       rl[1], lead_extra, rl_targets[i]));
+                       rl[1], lead_extra[1], rl_targets[i]));
       for (int n = 0; n < 4; n++)
         demand(1, OP_RD, pool_line(1, n + 4*i));
       drain(600);
     end
-    lead_extra = 0;
+    lead_extra = '{0, 0};
     train(2'b10, 2'b10);
     reg_expect(REG_LANE_MISSING, 32'h0, "LANE_MISSING after training with every lane");
     check_offsets(1);
@@ -2788,6 +2983,10 @@ module scrb_tb #(
     check_counts(0, 1, 16'h83FF, "codec end");
     check_counts(1, 1, 16'h83FF, "codec end");
     check_irq("codec end");
+
+    lane_offset_writes();
+    stray_saturation();
+    check_irq("after lane offset writes and stray saturation");
     finish_run();
   endtask
 
@@ -3328,9 +3527,100 @@ module scrb_tb #(
       untrained_write_hits(0);
       untrained_write_hits(1);
     end
+    patrol_start_writes();
+    redirect_into_every_entry();
     finish_run();
   endtask
 
+  // PATROL_START written during a walk and again while idle: the walk goes on from its own
+  // position, and only the next enable loads the value written last.
+  task automatic patrol_start_writes();
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] position;
+    int waited;
+
+    note("PATROL_START written during a walk");
+    first = line_address(3, 2, 50, 0);
+    last = line_address(3, 2, 50, 100);
+    reg_write(REG_PATROL_START, first);
+    reg_write(REG_PATROL_END, last);
+    reg_write(REG_PATROL_INTERVAL, 32'd8);
+    patrol_steps_seen = 0;
+    plan_patrol(first, last, 60);
+    reg_write(REG_CTRL, 32'h1);
+    tick(40);
+    reg_write(REG_PATROL_START, line_address(3, 2, 50, 80));
+    waited = 0;
+    while (patrol_steps_seen < 12) begin
+      tick(10);
+      waited++;
+      if (waited > 60)
+        fail($sformatf("patrol took %0d steps in %0d cycles", patrol_steps_seen, 10 * waited));
+    end
+    stop_patrol("PATROL_START written during a walk");
+    position = first + 32'(patrol_steps_seen + 1);
+    reg_expect(REG_PATROL_POSITION, position, "PATROL_POSITION after PATROL_START was written during the walk");
+    first = line_address(3, 2, 50, 60);
+    reg_write(REG_PATROL_START, first);
+    reg_expect(REG_PATROL_POSITION, position, "PATROL_POSITION after PATROL_START was written while idle");
+    patrol_steps_seen = 0;
+    plan_patrol(first, last, 60);
+    reg_write(REG_CTRL, 32'h1);
+    waited = 0;
+    while (patrol_steps_seen < 4) begin
+      tick(10);
+      waited++;
+      if (waited > 30)
+        fail($sformatf("patrol took %0d steps in %0d cycles after the enable", patrol_steps_seen, 10 * waited));
+    end
+    stop_patrol("PATROL_START taken at the enable");
+    reg_expect(REG_PATROL_POSITION, first + 32'(patrol_steps_seen + 1), "PATROL_POSITION after the next enable");
+  endtask
+
+  // Demand write three edges after the copy read of each of the 24 entries, with the reads
+  // answered one line at a time: the fill lands before the redirect, and each entry must stage
+  // its line only once the redirect is in its slot. A line staged earlier keeps F's data, since
+  // the write's own beats leave for the PHY before the staging.
+  task automatic redirect_into_every_entry();
+    logic [31:0] addr;
+    int count;
+    int waited;
+
+    note("demand write after the copy read of every tracker entry");
+    for (int j = 0; j < 12; j++)
+      for (int s = 0; s < 2; s++) begin
+        hold_line[{1'(s), 5'd12, 18'd20, 7'(j)}] = 1 << REQ_COPY_RD;
+        add_trigger(s, line_address(copy_src, 12, 20, j), EV_COPY_RD_DESC, 3, 1'b0);
+      end
+    count = copy_reads[0] + copy_reads[1];
+    start_copy({5'd12, 18'd20, 7'd0}, {5'd12, 18'd20, 7'd11}, 2'b11, 1'b0);
+    waited = 0;
+    while (copy_reads[0] + copy_reads[1] < count + 24) begin
+      tick(1);
+      waited++;
+      if (waited > 300)
+        fail($sformatf("%0d of 24 copy reads requested with every entry free", copy_reads[0] + copy_reads[1] - count));
+    end
+    for (int j = 0; j < 12; j++) begin
+      addr = line_address(copy_src, 12, 20, j);
+      for (int s = 0; s < 2; s++)
+        hold_line.delete({1'(s), addr[29:0]});
+      waited = 0;
+      while (!copy_write_left(0, addr) || !copy_write_left(1, addr)) begin
+        tick(1);
+        waited++;
+        if (waited > 300)
+          fail($sformatf("the copy write of %h did not leave", addr));
+      end
+    end
+    wait_copy(1000, "demand write after the copy read of every entry");
+    foreach (triggers[i])
+      if (!triggers[i].fired)
+        fail($sformatf("trigger on %h never fired", triggers[i].key));
+    triggers.delete();
+  endtask
+
   // Only with +untrained_writes: demand writes sampled at READ_LATENCY 0, with no TRAIN pending, to a
   // line whose copy read is in flight when the lanes reset. This breaks the front-end rule on purpose.
   // Each hit must wait for the read's fill, so after the next training the copy carries the newest
@@ -3547,6 +3837,17 @@ module scrb_tb #(
     check_irq("copy across a lane reset");
   endtask
 
+  function automatic bit copy_write_left(int s, logic [31:0] addr);
+    key_t key;
+    key = make_key(s, addr);
+    if (copy_state.exists(key) && copy_state[key] == 3)
+      return 1'b1;
+    foreach (trk[i])
+      if (trk[i].live && trk[i].copy && trk[i].s == s && trk[i].addr == addr)
+        return trk[i].wr_answered > 0 && trk[i].last_wr_data_edge < cyc;
+    return 1'b0;
+  endfunction
+
   function automatic bit copy_read_sampled_now();
     foreach (trk[i])
       if (trk[i].live && trk[i].copy && trk[i].rd_done && trk[i].rd_edge == cyc)
@@ -3581,7 +3882,8 @@ module scrb_tb #(
     #0;
     if (codec_self_check() != 0)
       fail("the bench's own codec model fails its self check");
-    watchdog_ns = 60000;
+    // The codec run drives STRAY_COUNT to saturation, 65,600 edges of stray beats.
+    watchdog_ns = test_name == "codec" ? 120000 : 60000;
     fork
       begin
         #(watchdog_ns * 1.0);
