--- a/tb/paca_vmu_tb.sv
+++ b/tb/paca_vmu_tb.sv
@@ -36,6 +36,7 @@
   logic          response_on_time;
   logic          model_busy;
   int            model_errors;
+  int            model_retire_by;
 
   paca_vmu dut (
     .clk       (clk),
@@ -81,7 +82,8 @@
     .sync_reset      (sync_reset),
     .response_on_time(response_on_time),
     .busy            (model_busy),
-    .model_errors    (model_errors)
+    .model_errors    (model_errors),
+    .retire_by       (model_retire_by)
   );
 
   // clock and watchdog
@@ -153,6 +155,7 @@
   logic [5:0]   next_tag;
   logic [5:0]   empty_tags[$];
   int           empty_edges[$];
+  logic [2:0]   retry_bound;
 
   task automatic finish_run();
     if (errors == 0 && model_errors == 0) $display("BENCH PASS");
@@ -318,6 +321,7 @@
     stage_enable = random_next();
     for (int l = 0; l < LANES; l++) stage_data[64*l +: 64] = random_next();
     stage_data[39:0] = matrix;
+    stage_data[42:40] = retry_bound;
     offer(1'b1, random_next() % 2 == 0);
   endtask
 
@@ -440,6 +444,7 @@
     random_state = 64'h9E37_79B9_7F4A_7C15;
     clear_lanes();
     stage_data[39:0] = {8'h69, 8'hD2, 8'hA5, 8'h4B, 8'h96};
+    stage_data[42:40] = retry_bound;
     offer(1'b1, 1'b0);
 
     // windows of 2,000 vectors, drained in between so that none overlaps the next
@@ -784,6 +789,127 @@
     end
     drain();
     read_rows(0, 4);
+    check_retry_bound();
+  endtask
+
+  // hold watch
+  logic watch;
+  int   hold_first;
+  int   ready_again;
+  int   retire_limit;
+
+  always @(negedge clk) begin
+    if (watch) begin
+      if (cycle == hold_first - 1 && !req_ready) error($sformatf("req_ready low in cycle %0d, before the hold", cycle));
+      if (cycle == hold_first) begin
+        if (req_ready) error($sformatf("req_ready high in cycle %0d, the first of the hold", cycle));
+        retire_limit = model_retire_by;
+      end
+      if (cycle > hold_first && ready_again < 0 && req_ready) ready_again = cycle;
+    end
+  end
+
+  task automatic watch_older(input int accept_at);
+    hold_first = accept_at + 1 + int'(retry_bound) + 1;
+    ready_again = -1;
+    retire_limit = -1;
+    watch = 1'b1;
+  endtask
+
+  // younger lanes that keep taking the bank that the older vector needs
+  // the older load has its odd lanes on bank 0 and the younger load its even lanes, so the pointer gives
+  // bank 0 to each in turn until the hold. Every lane still pending in the hold is on bank 0, and a grant to
+  // the younger load there would delay the older load's retirement, and req_ready and ld_valid with it.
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
+  task automatic check_retry_bound();
+    logic [5:0] older_tag;
+    int         offered;
+    int         retired;
+    int         bounds [3];
+
+    $display("config: retry bound from cycle %0d", cycle);
+
+    // holds at N = 1, 2 and 4
+    // the older load retires five edges before its response
+    bounds = '{1, 2, 4};
+    for (int pass = 0; pass < 3; pass++) begin
+      retry_bound = 3'(bounds[pass]);
+      send_config(40'd0);
+      drain();
+      send_contest_pair(older_tag);
+      wait_until(hold_first);
+      spread(8, 3, 4'b1111);
+      send_load();
+      offered = accept_edge;
+      drain();
+      watch = 1'b0;
+      retired = response_edge_of_tag[older_tag] - 5;
+      if (ready_again != retired)
+        error($sformatf("req_ready rose in cycle %0d after a hold from cycle %0d, older load retired at edge %0d",
+                        ready_again, hold_first, retired));
+      if (retire_limit < 0 || retired > retire_limit)
+        error($sformatf("older load retired at edge %0d, model bound %0d for its hold from cycle %0d", retired,
+                        retire_limit, hold_first));
+      if (offered != retired + 1)
+        error($sformatf("load offered in the hold accepted at edge %0d, older load retired at edge %0d", offered,
+                        retired));
+    end
+
+    // a packet accepted at the edge that starts the hold writes N = 0, which ends the hold after two cycles
+    retry_bound = 3'd2;
+    send_config(40'd0);
+    drain();
+    send_contest_pair(older_tag);
+    wait_until(hold_first - 1);
+    retry_bound = 3'd0;
+    send_config(40'd0);
+    if (accept_edge != hold_first) error($sformatf("packet before the hold accepted at edge %0d", accept_edge));
+    drain();
+    watch = 1'b0;
+    if (ready_again != hold_first + 2)
+      error($sformatf("req_ready rose in cycle %0d after N = 0 was written at edge %0d", ready_again, hold_first));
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
   endtask
 
   // inactive lanes
@@ -1186,6 +1312,8 @@
     release_edge = 0;
     set_matrix('0);
     next_tag = '0;
+    retry_bound = 3'd0;
+    watch = 1'b0;
     for (int t = 0; t < 64; t++) begin
       latency_of_tag[t] = -1;
       response_edge_of_tag[t] = -1;
--- a/tb/vmu_ref_model.sv
+++ b/tb/vmu_ref_model.sv
@@ -23,7 +23,8 @@
   output logic          sync_reset,
   output logic          response_on_time,
   output logic          busy,
-  output int            model_errors
+  output int            model_errors,
+  output int            retire_by
 );
 
   localparam int LANES = 16;
@@ -59,6 +60,12 @@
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
@@ -171,6 +178,10 @@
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
@@ -200,6 +211,11 @@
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
 
@@ -314,7 +330,7 @@
       if (slot_valid[0] && slot_pending[0][l]) begin
         presented[l] = 0;
       end else if (slot_valid[1] && slot_pending[1][l]) begin
-        if (order_mask && older_banks[slot_bank[1][l]]) slot_prompt[1] = 1'b0;
+        if (hold || (order_mask && older_banks[slot_bank[1][l]])) slot_prompt[1] = 1'b0;
         else presented[l] = 1;
       end
       if (presented[l] >= 0) requesters[slot_bank[presented[l]][l]][l] = 1'b1;
@@ -355,7 +371,10 @@
     for (int i = ENTRIES - 1; i >= 0; i--) if (!entry_busy[i]) target = i;
     if (accept && target < 0) fail("transfer accepted with no free payload entry");
 
+    older_valid = slot_valid[0];
     retire = slot_valid[0] && slot_pending[0] == 16'd0;
+    if (retire && hold && edge_count > hold_deadline)
+      fail($sformatf("older vector retired after edge %0d, the bound of its hold", hold_deadline));
     if (retire) begin
       entry_busy[slot_entry[0]] = 1'b0;
       free_count++;
@@ -381,12 +400,31 @@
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
@@ -426,7 +464,7 @@
       entry_accept[target] = edge_count;
       free_count--;
     end
-    ready_register = free_count > 0;
+    ready_register = free_count > 0 && !hold;
   endtask
 
   function automatic logic idle();
@@ -467,6 +505,7 @@
     data_known = 1'b0;
     element_known = '0;
     busy = 1'b1;
+    retire_by = -1;
     for (int l = 0; l < LANES; l++)
       for (int i = 0; i < 4; i++) begin
         rob_word[l][i] = '0;
@@ -527,6 +566,7 @@
     data_known = state_known && sync_second_known && sync_second && responded;
     element_known = ld_known_register;
     busy = !state_known || !idle();
+    retire_by = state_known && hold ? hold_deadline : -1;
   end
 
 endmodule
