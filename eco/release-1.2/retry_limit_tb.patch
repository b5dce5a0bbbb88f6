diff -ru a/tb/bam_env_pkg.sv b/tb/bam_env_pkg.sv
--- a/tb/bam_env_pkg.sv
+++ b/tb/bam_env_pkg.sv
@@ -17,7 +17,7 @@
   localparam bit [11:0] REG_DATA0 = 12'h020;
   localparam bit [11:0] REG_COUNTER0 = 12'h040;
   localparam bit [11:0] REG_FRAME_CYCLES = 12'h064;
-  localparam bit [31:0] ID_VALUE = 32'h0BA7_0001;
+  localparam bit [31:0] ID_VALUE = 32'h0BA7_0002;
 
   // Records that one BlockAck user must give, in any order
   class expected_user;
@@ -64,8 +64,10 @@
   longint frame_done_cycle [int];
   int frame_records_left [int];
 
-  // Hand-backs seen on the retry port, by agreement * 4096 + SN
+  // Hand-backs seen on the retry port, by agreement * 4096 + SN, and the
+  // kind and count of the last record that held each
   int handed_back [int];
+  bit [3:0] last_record [int];
 
   // Agreement identities as set up
   bit [10:0] agreement_aid [512];
@@ -142,6 +144,7 @@
           handed_back[key]++;
         else
           handed_back[key] = 1;
+        last_record[key] = {value[151], value[136:134]};
       end
   endfunction
 
diff -ru a/tb/bam_ref_pkg.sv b/tb/bam_ref_pkg.sv
--- a/tb/bam_ref_pkg.sv
+++ b/tb/bam_ref_pkg.sv
@@ -299,7 +299,9 @@
         end
       end
 
-      // The MPDU at u1 holds the window, unless its place belongs to a passed SN
+      // The MPDU at u1 holds the window, unless its place belongs to a passed
+      // SN. The limit counts transmissions, so the hand-back that brings
+      // base + 1 to the limit drops it.
       base = (u1 == ws) ? int'(count) : 0;
       new_start = u1;
       new_count = 3'(base);
@@ -308,7 +310,7 @@
       first_count = 0;
       if (has_edge && u1_offset <= edge_offset && merged[u1[9:0]] && !behind_bits[u1[9:0]]) begin
         first_handed = 1;
-        if (base + 1 > int'(retry_limit)) begin
+        if (base + 1 >= int'(retry_limit)) begin
           first_dropped = 1;
           retry_bits[u1[9:0]] = 1'b0;
           drop_bits[u1[9:0]] = 1'b1;
diff -ru a/tb/bam_tb_tests.svh b/tb/bam_tb_tests.svh
--- a/tb/bam_tb_tests.svh
+++ b/tb/bam_tb_tests.svh
@@ -893,8 +893,9 @@
     blockack_and_check(23, 12'd4055, 128, ones(128), "128-bit bitmap,");
     check_scoreboard(23, "short bitmaps");
 
-    // Retry limit reached with BlockAcks in between
-    config_write(3'd2);
+    // Retry limit reached with BlockAcks in between. A limit of 3 gives two
+    // retries and then the drop.
+    config_write(3'd3);
     setup_context(24, 12'd10, 4'd0);
     transmit_range(24, 12'd10, 10);
     blockack_and_check(24, 12'd10, 64, ack_range(12'd10, 12'd11, 12'd19), "retry limit round 0,");
@@ -960,6 +961,9 @@
     limit_drop_next_count();
     limit_drop_gap_sweep();
     limit_drop_then_other_user();
+    limit_boundary();
+    limit_next_after_drop();
+    limit_lowered();
     check_counters("window");
   endtask
 
@@ -1058,7 +1062,7 @@
     foreach (list[i])
       map_agreement(list[i], default_aid(list[i]), 4'(list[i] & 7));
     flush_map();
-    config_write(3'd2);
+    config_write(3'd3);
     foreach (list[i]) begin
       setup_context(list[i], 12'd700, 4'd0);
       transmit(list[i], 12'd700);
@@ -1199,6 +1203,269 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Retry limit, counted in transmissions
+
+  // Kind and count of the last record that held an SN, against the case
+  function string record_kind(bit drop);
+    if (drop)
+      return "drop";
+    return "retry";
+  endfunction
+
+  task expect_record(int a, bit [11:0] sn, bit drop, bit [2:0] count, string what);
+    int key;
+    key = 4096 * a + int'(sn);
+    if (!last_record.exists(key))
+      fail($sformatf("%s no record held SN %0d of agreement %0d", what, sn, a));
+    else if (last_record[key] != {drop, count})
+      fail($sformatf("%s the last record for SN %0d of agreement %0d is a %s with count %0d, expected a %s with count %0d",
+                     what, sn, a, record_kind(last_record[key][3]), last_record[key][2:0],
+                     record_kind(drop), count));
+  endtask
+
+  // The model's window start and count against the case, without a read
+  function void state_window(int a, bit [11:0] ws, bit [2:0] count, string what);
+    if (model.window_start(a) != ws || model.retry_count(a) != count)
+      fail($sformatf("%s model holds window start %0d and count %0d, the case states %0d and %0d",
+                     what, model.window_start(a), model.retry_count(a), ws, count));
+  endfunction
+
+  // The context written back as it is, with another retry count
+  task write_count(int a, bit [2:0] count);
+    bit [63:0] value;
+    value = model.context_word[a];
+    value[20:18] = count;
+    write_data({64'd0, value}, 2);
+    run_command(CONTEXT_WRITE, a);
+  endtask
+
+  // The window-start MPDU lost at every transmission, at limits 0, 1, 2 and
+  // 7. Hand-back k is a retry with count k while k is below the limit, and
+  // the first that reaches it is a drop with count k - 1, so limits 0 and 1
+  // both drop at the first. The window then moves past the edge.
+  task limit_boundary();
+    int limits [4];
+    bit [11:0] ws;
+    int a;
+    int last;
+    string what;
+
+    for (int i = 0; i < 4; i++)
+      map_agreement(320 + i, default_aid(320 + i), 4'((320 + i) & 7));
+    flush_map();
+    handed_back.delete();
+    limits = '{0, 1, 2, 7};
+    foreach (limits[i]) begin
+      a = 320 + i;
+      setup_context(a, 12'(1000 * i + 37), 4'd0);
+      config_write(3'(limits[i]));
+      ws = model.window_start(a);
+      transmit_range(a, ws, 20);
+      last = (limits[i] < 1) ? 1 : limits[i];
+      for (int k = 1; k <= last; k++) begin
+        what = $sformatf("limit %0d, hand-back %0d,", limits[i], k);
+        if (k > 1)
+          transmit_range(a, ws, 1);
+        blockack_and_check(a, ws, 64, ack_range(ws, ws + 12'd1, ws + 12'd19), what);
+        expect_hand_back(a, ws, k, what);
+        if (k < last) begin
+          expect_record(a, ws, 1'b0, 3'(k), what);
+          expect_window(a, ws, 3'(k), what);
+        end else begin
+          expect_record(a, ws, 1'b1, 3'(k - 1), what);
+          expect_window(a, ws + 12'd20, 3'd0, what);
+        end
+      end
+      check_scoreboard(a, $sformatf("limit %0d", limits[i]));
+    end
+  endtask
+
+  // u1 and u2 both lost, with the count of u1 one below the limit. u1 is
+  // dropped, and u2, now the window start, is retried in the same user with
+  // count 1 at every limit. Its next hand-back drops it with count 1 at
+  // limits 0, 1 and 2, and retries it with count 2 at 7.
+  task limit_next_after_drop();
+    int limits [4];
+    bit [11:0] ws;
+    int a;
+    int below;
+    string what;
+
+    for (int i = 0; i < 4; i++)
+      map_agreement(324 + i, default_aid(324 + i), 4'((324 + i) & 7));
+    flush_map();
+    handed_back.delete();
+    limits = '{0, 1, 2, 7};
+    foreach (limits[i]) begin
+      a = 324 + i;
+      below = (limits[i] < 1) ? 0 : limits[i] - 1;
+      what = $sformatf("u2 at limit %0d,", limits[i]);
+      setup_context(a, 12'(1000 * i + 500), 4'd0);
+      config_write(3'(limits[i]));
+      ws = model.window_start(a);
+      transmit_range(a, ws, 20);
+      write_count(a, 3'(below));
+      blockack_and_check(a, ws, 64, ack_range(ws, ws + 12'd2, ws + 12'd19), what);
+      expect_record(a, ws, 1'b1, 3'(below), what);
+      expect_record(a, ws + 12'd1, 1'b0, 3'd1, what);
+      expect_window(a, ws + 12'd1, 3'd1, what);
+
+      what = $sformatf("u2 at limit %0d, next hand-back,", limits[i]);
+      transmit_range(a, ws + 12'd1, 1);
+      blockack_and_check(a, ws + 12'd1, 64, ack_range(ws + 12'd1, ws + 12'd2, ws + 12'd19), what);
+      expect_hand_back(a, ws + 12'd1, 2, what);
+      if (limits[i] <= 2) begin
+        expect_record(a, ws + 12'd1, 1'b1, 3'd1, what);
+        expect_window(a, ws + 12'd20, 3'd0, what);
+      end else begin
+        expect_record(a, ws + 12'd1, 1'b0, 3'd2, what);
+        expect_window(a, ws + 12'd1, 3'd2, what);
+      end
+      check_scoreboard(a, what);
+    end
+  endtask
+
+  // Four agreements reach count 4 at limit 7, and the limit is then lowered
+  // between frames to 0, 2, 5 and 6 in turn. The next hand-back drops the
+  // window-start MPDU with the count it reached, 4, at 0, 2 and 5. At 6 it is
+  // retried once more with count 5 and then dropped with 5.
+  task limit_lowered();
+    int list [4];
+    int lowered [4];
+    bit [11:0] ws [4];
+    ba_user_t users [$];
+    int a;
+    string what;
+
+    list = '{328, 329, 330, 331};
+    lowered = '{0, 2, 5, 6};
+    foreach (list[i])
+      map_agreement(list[i], default_aid(list[i]), 4'(list[i] & 7));
+    flush_map();
+    handed_back.delete();
+    config_write(3'd7);
+    foreach (list[i]) begin
+      setup_context(list[i], 12'(1000 * i + 700), 4'd0);
+      ws[i] = model.window_start(list[i]);
+      transmit_range(list[i], ws[i], 20);
+    end
+    for (int k = 1; k <= 4; k++) begin
+      users.delete();
+      foreach (list[i]) begin
+        if (k > 1)
+          transmit(list[i], ws[i]);
+        users.push_back(agreement_user(list[i], ws[i], 64, ack_range(ws[i], ws[i] + 12'd1, ws[i] + 12'd19)));
+      end
+      wait_txr_idle();
+      void'(send_multi(users));
+      quiesce(60);
+    end
+    foreach (list[i])
+      expect_window(list[i], ws[i], 3'd4, "count 4 at limit 7,");
+
+    foreach (list[i]) begin
+      a = list[i];
+      what = $sformatf("limit lowered to %0d at count 4,", lowered[i]);
+      config_write(3'(lowered[i]));
+      transmit_range(a, ws[i], 1);
+      blockack_and_check(a, ws[i], 64, ack_range(ws[i], ws[i] + 12'd1, ws[i] + 12'd19), what);
+      expect_hand_back(a, ws[i], 5, what);
+      if (lowered[i] <= 5) begin
+        expect_record(a, ws[i], 1'b1, 3'd4, what);
+        expect_window(a, ws[i] + 12'd20, 3'd0, what);
+      end else begin
+        expect_record(a, ws[i], 1'b0, 3'd5, what);
+        expect_window(a, ws[i], 3'd5, what);
+        transmit_range(a, ws[i], 1);
+        blockack_and_check(a, ws[i], 64, ack_range(ws[i], ws[i] + 12'd1, ws[i] + 12'd19), what);
+        expect_hand_back(a, ws[i], 6, what);
+        expect_record(a, ws[i], 1'b1, 3'd5, what);
+        expect_window(a, ws[i] + 12'd20, 3'd0, what);
+      end
+      check_scoreboard(a, what);
+    end
+    config_write(3'd7);
+  endtask
+
+  // Frames of 32 users at limits 1, 2 and 7. The agreements are all even and
+  // every window starts near the end of the same word, so the first word of
+  // each user meets the hand-back clears of the users ahead on one bank, and
+  // its second word can issue first. Where base + 1 is at the limit, u1 is
+  // dropped, and a record holding u2 in that second word waits in the park
+  // until u1 has been judged and then leaves with count 1. The other users
+  // retry u1 and park nothing. At limit 1 every user drops.
+  task limit_park_sweep();
+    int list [$];
+    int limits [3];
+    int gaps [8];
+    int count [32];
+    bit dropping [32];
+    bit [11:0] first [32];
+    bit [11:0] second [32];
+    ba_user_t users [$];
+    bit [1023:0] bitmap;
+    bit [11:0] ws;
+    int a;
+    int gap;
+    int limit;
+    string what;
+
+    limits = '{1, 2, 7};
+    gaps = '{1, 2, 8, 9, 60, 127, 128, 200};
+    for (int i = 0; i < 32; i++) begin
+      list.push_back(360 + 2 * i);
+      map_agreement(360 + 2 * i, default_aid(360 + 2 * i), 4'((360 + 2 * i) & 7));
+    end
+    flush_map();
+    rty_mode = 1;
+    for (int round = 0; round < 6; round++) begin
+      limit = limits[round / 2];
+      config_write(3'(limit));
+      users.delete();
+      foreach (list[i]) begin
+        a = list[i];
+        ws = {2'(i), 3'(round), 7'(120 + i % 8)};
+        gap = gaps[(i + 3 * round) % 8];
+        dropping[i] = (limit == 1 || (i / 2 + round) % 2 == 0);
+        count[i] = dropping[i] ? limit - 1 : limit - 2;
+        write_data({64'd0, make_context(1'b1, agreement_aid[a], agreement_tid[a], ws, 4'd15, 11'd0,
+                                        3'(count[i]))}, 2);
+        run_command(SETUP, a);
+        for (int k = 0; k <= gap + 2; k++)
+          transmit(a, ws + 12'(k));
+        bitmap = ack_range(ws, ws + 12'd1, ws + 12'(gap + 2));
+        bitmap[gap] = 1'b0;
+        if (round % 2 == 1 && gap > 2)
+          bitmap[gap - 1] = 1'b0;
+        first[i] = ws;
+        second[i] = ws + 12'((round % 2 == 1 && gap > 2) ? gap - 1 : gap);
+        users.push_back(agreement_user(a, ws, 1024, bitmap));
+      end
+      wait_txr_idle();
+      void'(send_multi(users));
+      quiesce(10);
+
+      foreach (list[i]) begin
+        a = list[i];
+        what = $sformatf("park sweep round %0d, limit %0d, agreement %0d,", round, limit, a);
+        if (dropping[i]) begin
+          expect_record(a, first[i], 1'b1, 3'(count[i]), what);
+          expect_record(a, second[i], 1'b0, 3'd1, what);
+          state_window(a, second[i], 3'd1, what);
+        end else begin
+          expect_record(a, first[i], 1'b0, 3'(count[i] + 1), what);
+          expect_record(a, second[i], 1'b0, (first[i][11:7] == second[i][11:7]) ? 3'(count[i] + 1) : 3'd0, what);
+          state_window(a, first[i], 3'(count[i] + 1), what);
+        end
+      end
+      check_agreements(list[0:1], $sformatf("park sweep round %0d,", round), 1'b0);
+    end
+    check_agreements(list, "park sweep", 1'b0);
+    check_agreements(list[0:1], "park sweep");
+    config_write(3'd7);
+  endtask
+
+  // ------------------------------------------------------------------
   // Collisions on one word, sets behind an advance, two users of one agreement
 
   task test_collisions();
@@ -1346,6 +1613,7 @@
       check_scoreboard(9, "set behind an advance");
     end
     advance_behind_clear();
+    limit_park_sweep();
     check_counters("collisions");
   endtask
 
