--- a/model/replay.m
+++ b/model/replay.m
@@ -1,8 +1,11 @@
 const
+  -- retry bound N, written by model.mk for each run
+  RETRY_BOUND: 1;
   LANES: 3;
   BANKS: 2;
   WORDS: 2;
-  ENTRIES: 4;
+  -- Runs with N not zero take three payload entries, because with four they come close to five minutes.
+  ENTRIES: (RETRY_BOUND = 0 ? 4 : 3);
   ROB_ENTRIES: 4;
   EMIT_DELAY: 5;
   STALL_LIMIT: 1;
@@ -84,6 +87,11 @@
   slot: array [age_t] of slot_r;
   rob_count: rob_t;
 
+  -- R stops at N instead of 7. Only R >= N is read, so every N up to 7 sees the same hold, and with N = 0
+  -- the states stay those of the base.
+  retry_count: 0..RETRY_BOUND;
+  hold: boolean;
+
   -- arbiters
   pointer: array [bank_t] of lane_t;
   reserved: array [bank_t] of boolean;
@@ -111,6 +119,8 @@
   retire_rob: rob_t;
   retired_recently: array [stage_t] of boolean;
   stall: 0..STALL_LIMIT + 1;
+  older_cycles: 0..RETRY_BOUND + 2 * LANES;
+  hold_left: 0..2 * LANES;
 
 function bank_of(w: word_t): bank_t;
 begin
@@ -195,6 +205,44 @@
   return false;
 end;
 
+function past_bound(): boolean;
+begin
+  return RETRY_BOUND != 0 & older_cycles > RETRY_BOUND;
+end;
+
+function masked_lanes(a: age_t): boolean;
+begin
+  if slot[a].store then
+    for l: lane_t do
+      if slot[a].lane[l].active & slot[a].lane[l].enable != whole then
+        return true;
+      end;
+    end;
+  end;
+  return false;
+end;
+
+-- edges that the older vector may need under a hold that starts now
+function hold_length(): 0..2 * LANES;
+var
+  longest: 0..2 * LANES;
+  cycles: 0..2 * LANES;
+begin
+  longest := 0;
+  for b: bank_t do
+    cycles := (reserved[b] ? 1 : 0);
+    for l: lane_t do
+      if slot[older].lane[l].pending & lane_bank(older, l) = b then
+        cycles := cycles + (slot[older].lane[l].enable = whole | !slot[older].store ? 1 : 2);
+      end;
+    end;
+    if cycles > longest then
+      longest := cycles;
+    end;
+  end;
+  return longest;
+end;
+
 function older_retires(): boolean;
 begin
   for l: lane_t do
@@ -218,7 +266,7 @@
       if slot[older].lane[l].pending then
         source[l] := from_older;
       elsif slot[younger].valid then
-        if slot[younger].lane[l].pending & !held_back(l) then
+        if slot[younger].lane[l].pending & !held_back(l) & !hold then
           source[l] := from_younger;
         end;
       end;
@@ -358,6 +406,8 @@
   grants: 0..LANES;
   busy_before: count_t;
   retired: boolean;
+  retry: boolean;
+  hold_next: boolean;
 begin
   busy_before := busy;
 
@@ -525,6 +575,39 @@
     stall := stall + 1;
   end;
 
+  -- retry count and hold
+  retry := slot[older].valid & !retired;
+  hold_next := RETRY_BOUND != 0 & retry & retry_count >= RETRY_BOUND;
+  if !retry then
+    retry_count := 0;
+  elsif retry_count < RETRY_BOUND then
+    retry_count := retry_count + 1;
+  end;
+
+  -- The checker counts retry cycles only with N not zero. Nothing reads the count with N = 0, and the
+  -- run keeps the base's states.
+  if RETRY_BOUND != 0 then
+    if retry then
+      assert older_cycles < RETRY_BOUND + (masked_lanes(older) ? 2 : 1) * LANES "older vector retired late";
+      older_cycles := older_cycles + 1;
+    else
+      older_cycles := 0;
+    end;
+  end;
+
+  -- bound under a hold
+  if hold & retry then
+    assert hold_left > 1 "older vector held past its bound";
+  end;
+  if hold_next & !hold then
+    hold_left := hold_length();
+  elsif hold_next then
+    hold_left := hold_left - 1;
+  else
+    undefine hold_left;
+  end;
+  hold := hold_next;
+
   -- head enters the free slot
   if head_enters then
     if slot[older].valid then
@@ -546,7 +629,7 @@
     busy := busy + 1;
     waiting := waiting + 1;
   end;
-  ready := busy < ENTRIES;
+  ready := busy < ENTRIES & !hold;
 
   rotate_rob();
   fold_data();
@@ -611,6 +694,10 @@
   end;
   retire_rob := 0;
   stall := 0;
+  retry_count := 0;
+  hold := false;
+  older_cycles := 0;
+  undefine hold_left;
   decide();
 end;
 
@@ -678,3 +765,14 @@
 
 invariant "older vector makes progress"
   stall <= STALL_LIMIT;
+
+-- With N = 0 both reduce to the base's ready and request terms.
+invariant "req_ready low exactly in a hold"
+  ready = (busy < ENTRIES & !past_bound());
+
+invariant "younger lanes held out exactly in a hold"
+  forall l: lane_t do
+    (source[l] = from_younger)
+    = (slot[younger].valid & !slot[older].lane[l].pending & slot[younger].lane[l].pending & !held_back(l)
+       & !past_bound())
+  end;
