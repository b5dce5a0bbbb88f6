diff -ru a/rtl/bam_apb.sv b/rtl/bam_apb.sv
--- a/rtl/bam_apb.sv
+++ b/rtl/bam_apb.sv
@@ -34,7 +34,7 @@
   input  logic        core_ready
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h0BA7_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h0BA7_0002;
 
   // Synchronizers
   // Both come out of reset high. A stale acknowledge then has two edges to
diff -ru a/rtl/bam_collector_slots.sv b/rtl/bam_collector_slots.sv
--- a/rtl/bam_collector_slots.sv
+++ b/rtl/bam_collector_slots.sv
@@ -116,7 +116,9 @@
     derived.drop_wrap = size_bound ? window_wrap : start_wrap;
     derived.first_joins[0] = first_unacked[11:10] == first_drop_epoch;
     derived.first_joins[1] = first_unacked[11:10] == first_drop_epoch + 2'd1;
-    derived.at_limit = base_count >= retry_limit;
+    // The limit counts transmissions, so the hand-back that makes base + 1
+    // reach it drops the MPDU
+    derived.at_limit = {1'b0, base_count} + 4'd1 >= {1'b0, retry_limit};
     derived.base_count = base_count;
     derived.context_valid = context_valid;
     derived.aid = aid;
