diff -ru a/model/messages.m b/model/messages.m
--- a/model/messages.m
+++ b/model/messages.m
@@ -6,7 +6,7 @@
   BITS : 4;
   WORD : 2;
   WINDOW : 4;
-  RETRY_LIMIT : 1;
+  RETRY_LIMIT : 2;
   QUEUE : 4;
   SHORT : 2;
 
@@ -19,7 +19,7 @@
   bit_t : 0..BITS-1;
   index_t : 0..WORD-1;
   block_t : 0..SN_SPACE/WORD-1;
-  count_t : 0..RETRY_LIMIT;
+  count_t : 0..RETRY_LIMIT-1;
   total_t : 0..RETRY_LIMIT+1;
   length_t : 1..BITS;
   slot_t : 0..QUEUE-1;
@@ -190,7 +190,8 @@
   r.retry_count := base;
   o := bit_of(add(r.start, r.first));
   if r.has_edge & r.first <= r.edge & scoreboard[o] then
-    if base + 1 > RETRY_LIMIT then
+    -- The limit counts transmissions, so the hand-back that brings base + 1 to it drops.
+    if base + 1 >= RETRY_LIMIT then
       r.kind[o] := DropKind;
       r.first_count := base;
       r.window_start := add(r.start, r.second);
@@ -330,7 +331,7 @@
       endif;
       if p = first_bit & r.has_edge & r.first <= r.edge then
         if r.kind[p] = DropKind then
-          if retries[s] < RETRY_LIMIT then error "drop at the retry limit comes early"; endif;
+          if retries[s] + 1 < RETRY_LIMIT then error "drop at the retry limit comes early"; endif;
           push_record(DropKind, s / WORD, s % WORD, r.first_count);
         else
           push_record(RetryKind, s / WORD, s % WORD, r.first_count);
@@ -342,7 +343,7 @@
         retries[s] := retries[s] + 1;
       endif;
       if s = old_start & s = first_sn then
-        if hold_count = RETRY_LIMIT + 1 then
+        if hold_count = RETRY_LIMIT then
           error "window-start MPDU handed back past the retry limit";
         endif;
         hold_count := hold_count + 1;
@@ -537,3 +538,11 @@
 
 liveness "every MPDU sent can still be resolved"
   tx_start = tx_next & fill = 0;
+
+cover "window-start MPDU retried and still holding the window"
+  retry_count = RETRY_LIMIT - 1;
+
+cover "drop at the retry limit waits in the queue"
+  exists k : slot_t do
+    k < fill & queue[k].kind = DropKind & queue[k].count = RETRY_LIMIT - 1
+  endexists;
