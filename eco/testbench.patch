--- a/designs/paca_vmu.json
+++ b/designs/paca_vmu.json
@@ -40,7 +40,8 @@
       "+test=reset_start +verilator+rand+reset+2 +verilator+seed+7",
       "+test=scan",
       "+test=random +seed=1",
-      "+test=random_reset +seed=2"
+      "+test=random_reset +seed=2",
+      "+test=starvation +seed=3"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/paca_vmu_tb.sv
+++ b/tb/paca_vmu_tb.sv
@@ -153,6 +153,7 @@
   logic [5:0]   next_tag;
   logic [5:0]   empty_tags[$];
   int           empty_edges[$];
+  logic [2:0]   retry_bound;
 
   task automatic finish_run();
     if (errors == 0 && model_errors == 0) $display("BENCH PASS");
@@ -318,6 +319,7 @@
     stage_enable = random_next();
     for (int l = 0; l < LANES; l++) stage_data[64*l +: 64] = random_next();
     stage_data[39:0] = matrix;
+    stage_data[42:40] = retry_bound;
     offer(1'b1, random_next() % 2 == 0);
   endtask
 
@@ -417,6 +419,86 @@
     end
   endtask
 
+  // grants at the slice ports
+  logic [31:0]  slice_grant_valid;
+  logic [127:0] slice_grant_lane;
+  logic [127:0] slice_lane_row;
+
+  assign slice_grant_valid = {dut.u_slice_7.grant_valid, dut.u_slice_6.grant_valid, dut.u_slice_5.grant_valid,
+                              dut.u_slice_4.grant_valid, dut.u_slice_3.grant_valid, dut.u_slice_2.grant_valid,
+                              dut.u_slice_1.grant_valid, dut.u_slice_0.grant_valid};
+  assign slice_grant_lane = {dut.u_slice_7.grant_lane, dut.u_slice_6.grant_lane, dut.u_slice_5.grant_lane,
+                             dut.u_slice_4.grant_lane, dut.u_slice_3.grant_lane, dut.u_slice_2.grant_lane,
+                             dut.u_slice_1.grant_lane, dut.u_slice_0.grant_lane};
+  assign slice_lane_row = dut.u_slice_0.lane_row;
+
+  // hold watch
+  // the older vector's lanes and the younger vector's lanes use rows of their own, so a grant at the slice
+  // ports tells them apart
+  logic        watch;
+  int          hold_first;
+  int          hold_last;
+  int          hold_bound;
+  int          older_retire;
+  logic [15:0] older_waiting;
+  logic [4:0]  older_bank [LANES];
+  logic [7:0]  older_row;
+  logic [7:0]  younger_row;
+
+  function automatic logic held(input int at);
+    return at >= hold_first && (older_retire < 0 || at < older_retire) && (hold_last < 0 || at <= hold_last);
+  endfunction
+
+  always @(negedge clk) begin
+    int lane;
+    int pending_on [32];
+    int hold_end;
+
+    if (watch) begin
+      for (int b = 0; b < 32; b++) begin
+        lane = int'(slice_grant_lane[4*b +: 4]);
+        if (slice_grant_valid[b] && slice_lane_row[8*lane +: 8] == older_row && older_bank[lane] == 5'(b))
+          older_waiting[lane] = 1'b0;
+        if (slice_grant_valid[b] && slice_lane_row[8*lane +: 8] == younger_row && held(cycle - 1))
+          error($sformatf("younger lane %0d granted on bank %0d at edge %0d, in the hold", lane, b, cycle));
+      end
+      if (older_waiting == '0 && older_retire < 0) older_retire = cycle;
+
+      if (cycle == hold_first && hold_last < 0) begin
+        for (int b = 0; b < 32; b++) pending_on[b] = 0;
+        for (int l = 0; l < LANES; l++) if (older_waiting[l]) pending_on[older_bank[l]]++;
+        hold_bound = cycle;
+        for (int b = 0; b < 32; b++) if (cycle + pending_on[b] > hold_bound) hold_bound = cycle + pending_on[b];
+      end
+      if (hold_bound >= 0 && cycle >= hold_bound && older_retire < 0) begin
+        error($sformatf("older vector still pending at edge %0d, the bound of its hold", cycle));
+        hold_bound = -1;
+      end
+
+      hold_end = hold_last >= 0 ? hold_last + 1 : older_retire;
+      if (cycle == hold_first - 1 && !req_ready) error($sformatf("req_ready low in cycle %0d, before the hold", cycle));
+      if (held(cycle) && req_ready) error($sformatf("req_ready high in cycle %0d, in the hold", cycle));
+      if (hold_end >= 0 && cycle == hold_end && !req_ready)
+        error($sformatf("req_ready low in cycle %0d, after the hold", cycle));
+    end
+  end
+
+  task automatic watch_older(input int accept_at);
+    for (int l = 0; l < LANES; l++) older_bank[l] = 5'(l);
+    older_waiting = '0;
+    for (int l = 0; l < LANES; l++) begin
+      if (stage_enable[4*l +: 4] != 4'b0000) begin
+        older_waiting[l] = 1'b1;
+        older_bank[l] = stage_addr[13*l +: 5] ^ row_fold[stage_addr[13*l+5 +: 8]];
+      end
+    end
+    hold_first = accept_at + 1 + int'(retry_bound) + 1;
+    hold_last = -1;
+    hold_bound = -1;
+    older_retire = -1;
+    watch = 1'b1;
+  endtask
+
   // sustained workload
   task automatic test_workload();
     int kind;
@@ -428,6 +510,7 @@
     random_state = 64'h9E37_79B9_7F4A_7C15;
     clear_lanes();
     stage_data[39:0] = {8'h69, 8'hD2, 8'hA5, 8'h4B, 8'h96};
+    stage_data[42:40] = retry_bound;
     offer(1'b1, 1'b0);
 
     for (int n = 0; n < 2000; n++) begin
@@ -1147,6 +1230,93 @@
     read_rows(0, 8);
   endtask
 
+  // younger lanes that keep taking the bank that the older vector needs
+  task automatic send_contest_pair(output logic [5:0] older_tag);
+    clear_lanes();
+    for (int l = 0; l < LANES; l++) set_lane(l, l % 2 == 1 ? 0 : 16 + l / 2, 1, 4'b1111);
+    older_tag = next_tag;
+    send_load();
+    watch_older(accept_edge);
+    clear_lanes();
+    for (int l = 0; l < LANES; l += 2) set_lane(l, 0, 2, 4'b1111);
+    send_load();
+  endtask
+
+  task automatic test_starvation();
+    logic [5:0] older_tag;
+    int         bounds [3];
+
+    older_row = 8'd1;
+    younger_row = 8'd2;
+    fill(0, 4);
+
+    // the older load has its odd lanes on bank 0 and the younger load its even lanes, so that the
+    // pointer gives bank 0 to each in turn until the hold
+    bounds = '{1, 2, 4};
+    for (int pass = 0; pass < 3; pass++) begin
+      retry_bound = 3'(bounds[pass]);
+      send_config(40'd0);
+      drain();
+      send_contest_pair(older_tag);
+      wait_until(hold_first);
+      spread(8, 3, 4'b1111);
+      send_load();
+      if (older_retire < 0 || accept_edge != older_retire + 1)
+        error($sformatf("load offered in the hold accepted at edge %0d, older vector retired at edge %0d",
+                        accept_edge, older_retire));
+      drain();
+      watch = 1'b0;
+      if (response_edge_of_tag[older_tag] != older_retire + 5)
+        error($sformatf("older load answered at edge %0d, retired at edge %0d", response_edge_of_tag[older_tag],
+                        older_retire));
+    end
+
+    // a packet accepted at the edge that starts the hold writes N = 0, which ends the hold after two cycles
+    retry_bound = 3'd2;
+    send_config(40'd0);
+    drain();
+    send_contest_pair(older_tag);
+    hold_last = hold_first + 1;
+    wait_until(hold_first - 1);
+    retry_bound = 3'd0;
+    send_config(40'd0);
+    if (accept_edge != hold_first) error($sformatf("packet before the hold accepted at edge %0d", accept_edge));
+    drain();
+    watch = 1'b0;
+
+    // random conflicts over a few banks, with N rewritten among them
+    for (int i = 0; i < 240; i++) begin
+      if (random_below(12) == 0) begin
+        retry_bound = 3'(random_below(8));
+        send_config(random_below(4) == 0 ? 40'(random_next()) : 40'd0);
+      end
+      if (random_below(6) == 0) wait_cycles(random_below(3));
+      random_lanes(random_below(32), 1 + random_below(4), 8, 20);
+      if (random_below(8) == 0) for (int l = 0; l < LANES; l++) if (random_below(2) == 0) set_enable(l, 4'b0000);
+      if (random_below(2) == 0) send_load();
+      else send_store();
+    end
+    drain();
+
+    // a reset in a hold clears N, so the same conflict then raises no hold
+    retry_bound = 3'd1;
+    send_config(40'd0);
+    drain();
+    for (int l = 0; l < LANES; l++) set_lane(l, 9, l % 8, 4'b1111);
+    send_load();
+    schedule_reset(accept_edge + 6, 2);
+    drain();
+    retry_bound = 3'd0;
+    for (int l = 0; l < LANES; l++) set_lane(l, 9, l % 8, 4'b1111);
+    send_load();
+    for (int i = 0; i < LANES; i++) begin
+      tick();
+      if (!req_ready) error($sformatf("req_ready low in cycle %0d of a conflict after a reset", cycle));
+    end
+    drain();
+    read_rows(0, 4);
+  endtask
+
   initial begin
     int seed;
 
@@ -1166,6 +1336,8 @@
     release_edge = 0;
     set_matrix('0);
     next_tag = '0;
+    retry_bound = 3'd0;
+    watch = 1'b0;
     for (int t = 0; t < 64; t++) begin
       latency_of_tag[t] = -1;
       response_edge_of_tag[t] = -1;
@@ -1204,6 +1376,7 @@
       "scan":        test_scan();
       "random":      test_random(1'b0);
       "random_reset": test_random(1'b1);
+      "starvation":  test_starvation();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
--- a/tb/vmu_ref_model.sv
+++ b/tb/vmu_ref_model.sv
@@ -59,6 +59,12 @@
   logic        ready_register;
   logic [1:0]  rob_count;
 
+  // retry bound, count and hold of the bounded revision
+  logic [2:0]  retry_bound;
+  logic [2:0]  retry_count;
+  logic        hold;
+  int          hold_deadline;
+
   // replay slots, 0 is the older vector
   logic        slot_valid [2];
   logic [15:0] slot_pending [2];
@@ -171,6 +177,10 @@
     matrix = '0;
     ready_register = 1'b0;
     rob_count = 2'd0;
+    retry_bound = 3'd0;
+    retry_count = 3'd0;
+    hold = 1'b0;
+    hold_deadline = -1;
     for (int s = 0; s < 2; s++) slot_valid[s] = 1'b0;
     for (int b = 0; b < BANKS; b++) begin
       pointer[b] = 4'd0;
@@ -200,6 +210,11 @@
     int          head;
     int          free_count;
     logic        retire;
+    logic        older_valid;
+    logic        retried;
+    logic        hold_next;
+    int          hold_length;
+    int          bank_length [BANKS];
     logic        masked_write [BANKS];
     logic [63:0] merged;
 
@@ -314,7 +329,7 @@
       if (slot_valid[0] && slot_pending[0][l]) begin
         presented[l] = 0;
       end else if (slot_valid[1] && slot_pending[1][l]) begin
-        if (order_mask && older_banks[slot_bank[1][l]]) slot_prompt[1] = 1'b0;
+        if (hold || (order_mask && older_banks[slot_bank[1][l]])) slot_prompt[1] = 1'b0;
         else presented[l] = 1;
       end
       if (presented[l] >= 0) requesters[slot_bank[presented[l]][l]][l] = 1'b1;
@@ -355,7 +370,10 @@
     for (int i = ENTRIES - 1; i >= 0; i--) if (!entry_busy[i]) target = i;
     if (accept && target < 0) fail("transfer accepted with no free payload entry");
 
+    older_valid = slot_valid[0];
     retire = slot_valid[0] && slot_pending[0] == 16'd0;
+    if (retire && hold && edge_count > hold_deadline)
+      fail($sformatf("older vector retired after edge %0d, the bound of its hold", hold_deadline));
     if (retire) begin
       entry_busy[slot_entry[0]] = 1'b0;
       free_count++;
@@ -381,12 +399,31 @@
       slot_valid[1] = 1'b0;
     end
 
+    // retry count and next hold, from the bound before a packet applied at this edge
+    retried = older_valid && !retire;
+    hold_next = retry_bound != 3'd0 && retried && retry_count >= retry_bound;
+    if (!retried) retry_count = 3'd0;
+    else if (retry_count != 3'd7) retry_count = retry_count + 3'd1;
+
+    // the bound on retirement is taken when a hold starts, from the lanes still pending and the
+    // reservations made at this edge
+    if (hold_next && !hold) begin
+      for (int b = 0; b < BANKS; b++) bank_length[b] = (grant_valid[b] && grant_masked[b]) ? 1 : 0;
+      for (int l = 0; l < LANES; l++)
+        if (slot_pending[0][l]) bank_length[slot_bank[0][l]] += slot_masked[0][l] ? 2 : 1;
+      hold_length = 0;
+      for (int b = 0; b < BANKS; b++) if (bank_length[b] > hold_length) hold_length = bank_length[b];
+      hold_deadline = edge_count + hold_length;
+    end
+    hold = hold_next;
+
     // head acts: configuration applied or vector entered
     head = -1;
     for (int i = 0; i < ENTRIES; i++)
       if (entry_busy[i] && !entry_entered[i] && (head < 0 || entry_order[i] < entry_order[head])) head = i;
     if (head >= 0 && entry_config[head]) begin
       matrix = entry_data[head][0][39:0];
+      retry_bound = entry_data[head][0][42:40];
       entry_busy[head] = 1'b0;
       free_count++;
     end else if (head >= 0 && !slot_valid[1]) begin
@@ -426,7 +463,7 @@
       entry_accept[target] = edge_count;
       free_count--;
     end
-    ready_register = free_count > 0;
+    ready_register = free_count > 0 && !hold;
   endtask
 
   function automatic logic idle();
