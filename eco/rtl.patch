--- a/rtl/paca_vmu.sv
+++ b/rtl/paca_vmu.sv
@@ -47,6 +47,8 @@
   logic [LANES-1:0][ADDR_BITS-1:0]             head_addr;
   logic [LANES-1:0][ELEMENTS-1:0]              head_enable;
   logic [MATRIX_BITS-1:0]                      matrix;
+  logic [2:0]                                  retry_bound;
+  logic                                        hold_next;
   logic [ENTRIES-1:0][LANES-1:0][ROW_BITS-1:0]  entry_row;
   logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] entry_data;
   logic [ENTRIES-1:0][LANES-1:0][ELEMENTS-1:0]  entry_enable;
@@ -67,6 +69,7 @@
     .enter       (enter),
     .retire      (retire),
     .retire_entry(retire_entry),
+    .hold_next   (hold_next),
     .head_vector (head_vector),
     .head_store  (head_store),
     .head_tag    (head_tag),
@@ -74,6 +77,7 @@
     .head_addr   (head_addr),
     .head_enable (head_enable),
     .matrix      (matrix),
+    .retry_bound (retry_bound),
     .entry_row   (entry_row),
     .entry_data  (entry_data),
     .entry_enable(entry_enable)
@@ -125,7 +129,9 @@
     .present_entry  (present_entry),
     .present_store  (present_store),
     .present_bank   (present_bank),
-    .present_rob    (present_rob)
+    .present_rob    (present_rob),
+    .retry_bound    (retry_bound),
+    .hold_next      (hold_next)
   );
 
   // grant and lane payload registers
--- a/rtl/vmu_ingress.sv
+++ b/rtl/vmu_ingress.sv
@@ -16,6 +16,7 @@
   input  logic                                       enter,
   input  logic                                       retire,
   input  logic [ENTRY_BITS-1:0]                      retire_entry,
+  input  logic                                       hold_next,
 
   output logic                                       head_vector,
   output logic                                       head_store,
@@ -24,6 +25,7 @@
   output logic [LANES-1:0][ADDR_BITS-1:0]            head_addr,
   output logic [LANES-1:0][ELEMENTS-1:0]             head_enable,
   output logic [MATRIX_BITS-1:0]                     matrix,
+  output logic [2:0]                                 retry_bound,
 
   output logic [ENTRIES-1:0][LANES-1:0][ROW_BITS-1:0]  entry_row,
   output logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] entry_data,
@@ -64,6 +66,7 @@
   logic [ENTRIES-1:0][ENTRY_BITS-1:0]           entry_sequence;
   logic [ENTRIES-1:0][LANES-1:0][ADDR_BITS-1:0] entry_addr;
   logic [ENTRIES-1:0][MATRIX_BITS-1:0]          entry_matrix;
+  logic [ENTRIES-1:0][2:0]                      entry_bound;
 
   // Each entry's lanes load through gates of their own, one for each lane and one for the header fields, so
   // that no gate clocks more than about 80 registers and the clock tree below every gate has the depth of the
@@ -116,6 +119,7 @@
     assign entry_data[e] = data_register;
     assign entry_enable[e] = enable_register;
     assign entry_matrix[e] = data_register[0][MATRIX_BITS-1:0];
+    assign entry_bound[e] = data_register[0][MATRIX_BITS +: 3];
 
     for (genvar l = 0; l < LANES; l++) begin : g_lane
       assign entry_row[e][l] = addr_register[l][ADDR_BITS-1:BANK_BITS];
@@ -170,11 +174,11 @@
       waiting <= (waiting & ~(head_select & {ENTRIES{pop}})) | write;
       write_sequence <= write_sequence + {{(ENTRY_BITS-1){1'b0}}, accept};
       head_sequence <= head_sequence + {{(ENTRY_BITS-1){1'b0}}, pop};
-      ready_register <= ~(&busy_next);
+      ready_register <= ~(&busy_next) & ~hold_next;
     end
   end
 
-  // hash matrix from lane 0 of a configuration packet
+  // hash matrix and retry bound from lane 0 of a configuration packet
   logic matrix_clock;
 
   vmu_clock_gate u_matrix_gate (
@@ -185,10 +189,13 @@
   );
 
   always_ff @(posedge matrix_clock) begin
-    if (!reset_n)
+    if (!reset_n) begin
       matrix <= '0;
-    else
+      retry_bound <= '0;
+    end else begin
       matrix <= entry_matrix[head_entry];
+      retry_bound <= entry_bound[head_entry];
+    end
   end
 
 endmodule
--- a/rtl/vmu_replay.sv
+++ b/rtl/vmu_replay.sv
@@ -23,7 +23,10 @@
   output logic [LANES-1:0][ENTRY_BITS-1:0]     present_entry,
   output logic [LANES-1:0]                     present_store,
   output logic [LANES-1:0][BANK_BITS-1:0]      present_bank,
-  output logic [LANES-1:0][ROB_BITS-1:0]       present_rob
+  output logic [LANES-1:0][ROB_BITS-1:0]       present_rob,
+
+  input  logic [2:0]                           retry_bound,
+  output logic                                 hold_next
 );
 
   localparam int SLOTS = 2;
@@ -99,6 +102,16 @@
   assign keep[1] = slot_pending[1] & ~(lane_grant & select[1]);
   assign retire = old_valid & ~(|((select_old[0] | select_old[1]) & ~lane_grant));
 
+  // retry count and hold
+  // retire is the one term of the hold that comes from the arbitration loop, the rest is registered
+  logic [2:0] retry_count;
+  logic       retry_cycle;
+  logic       bound_reached;
+
+  assign retry_cycle = old_valid & ~retire;
+  assign bound_reached = (|retry_bound) & (retry_count >= retry_bound) & old_valid;
+  assign hold_next = bound_reached & ~retire;
+
   // slot entry
   logic             target;
   logic [SLOTS-1:0] enter_slot;
@@ -133,6 +146,7 @@
       select <= '0;
       select_old <= '0;
       rob_count <= '0;
+      retry_count <= '0;
     end else begin
       slot_valid[0] <= (slot_valid[0] & ~(retire & ~age)) | enter_slot[0];
       slot_valid[1] <= (slot_valid[1] & ~(retire & age)) | enter_slot[1];
@@ -141,12 +155,17 @@
 
       // the lane request select is registered beside the pending bits, so the
       // requests do not wait for the age bit to fan out to every lane
-      select[0] <= pending_next[0] & ({LANES{~age_next}} | ~pending_next[1]);
-      select[1] <= pending_next[1] & ({LANES{age_next}} | ~pending_next[0]);
+      select[0] <= pending_next[0] & ({LANES{~age_next}} | (~pending_next[1] & {LANES{~hold_next}}));
+      select[1] <= pending_next[1] & ({LANES{age_next}} | (~pending_next[0] & {LANES{~hold_next}}));
       select_old[0] <= pending_next[0] & {LANES{~age_next}};
       select_old[1] <= pending_next[1] & {LANES{age_next}};
 
       rob_count <= rob_count + {{(ROB_BITS-1){1'b0}}, enter};
+
+      if (!retry_cycle)
+        retry_count <= '0;
+      else if (~&retry_count)
+        retry_count <= retry_count + 3'd1;
     end
   end
 
