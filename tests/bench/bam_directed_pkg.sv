// Directed cases of the extra testbench on the top-level environment
`timescale 1ns/1ps

package bam_directed_pkg;
  import bam_ref_pkg::*;
  import bam_frame_pkg::*;
  import bam_env_pkg::*;

  class bam_directed_env extends bam_env;

  function new(virtual bam_tb_if bus, real clk_period_ns);
    super.new(bus, clk_period_ns);
  endfunction

  // ------------------------------------------------------------------
  // Late transmit records

  // The top module puts these records on the transmit port beside the driver.
  // The monitor then does not hold the late ones to the bench's window rule,
  // which a retransmission on its way while the block's start passes it
  // breaks by design (Shoreline-BAM specification, Transmit record).
  bit late_valid = 1'b0;
  bit [63:0] late_data;
  bit [63:0] late_queue [$];
  bit late_checked [$];

  // The top module takes the window record of window_agreement on rty_* at
  // the first edge on which the record wait_data waits with txr_ready low
  bit pop_armed = 1'b0;
  bit [63:0] wait_data;
  int window_agreement = -1;
  longint wait_offered_cycle = -1;
  longint window_taken_cycle = -1;
  longint wait_taken_cycle = -1;

  // The top module copies late_valid onto the port at the falling edge, and
  // it only changes just after a rising edge, so at this edge the port holds it
  function void monitor_clk();
    if (vif.rty_valid && vif.rty_ready && vif.rst_n && vif.rty_data[133]
        && int'(vif.rty_data[150:142]) == window_agreement)
      window_taken_cycle = cycle;
    if (late_valid && late_data == wait_data && wait_offered_cycle < 0)
      wait_offered_cycle = cycle;
    if (late_valid && vif.txr_ready === 1'b1 && vif.rst_n) begin
      txr_accepted++;
      if (late_checked[0])
        check_window_rule(late_data);
      model.transmit_record(late_data);
      if (late_data == wait_data)
        wait_taken_cycle = cycle;
      void'(late_queue.pop_front());
      void'(late_checked.pop_front());
      late_valid = late_queue.size() != 0;
      if (late_valid)
        late_data = late_queue[0];
    end
    super.monitor_clk();
  endfunction

  task drive_late(bit [63:0] records [$], bit checked [$]);
    int waited;
    wait_txr_idle();
    @(posedge vif.clk);
    #(drive_delay_ns);
    late_queue = records;
    late_checked = checked;
    late_data = late_queue[0];
    late_valid = 1'b1;
    waited = 0;
    while (late_valid && waited < 1000) begin
      @(posedge vif.clk);
      waited++;
    end
    if (late_valid) begin
      fail($sformatf("%0d transmit records on the port beside the driver never taken", late_queue.size()));
      late_queue.delete();
      late_checked.delete();
      late_valid = 1'b0;
    end
  endtask

  task transmit_late(int a, bit [11:0] sn);
    drive_late('{transmit_record(a, sn)}, '{1'b0});
  endtask

  // ------------------------------------------------------------------
  // Checks stated by the cases

  task read_record_counts(output int retries, output int drops);
    bit [31:0] value;
    reg_read(REG_COUNTER0 + 12'(4 * RETRY_RECORDS), value);
    retries = int'(value);
    reg_read(REG_COUNTER0 + 12'(4 * DROP_RECORDS), value);
    drops = int'(value);
  endtask

  task expect_record_counts(int retries_before, int drops_before, int retries, int drops, string what);
    int retries_now;
    int drops_now;
    read_record_counts(retries_now, drops_now);
    if (retries_now - retries_before != retries || drops_now - drops_before != drops)
      fail($sformatf("%s %0d retry and %0d drop records, expected %0d and %0d", what,
                     retries_now - retries_before, drops_now - drops_before, retries, drops));
  endtask

  // The window start as the TX MAC knows it, from SETUP and window records
  function void expect_window_record(int a, bit [11:0] ws, string what);
    if (tx_start[a] != ws)
      fail($sformatf("%s the last window record of agreement %0d gave %0d, expected %0d", what, a, tx_start[a], ws));
  endfunction

  function bit [1023:0] bits_at(int positions [$]);
    bit [1023:0] bitmap;
    bitmap = '0;
    foreach (positions[i])
      bitmap[positions[i]] = 1'b1;
    return bitmap;
  endfunction

  // Every agreement of a case goes into the map before one flush. Verilator
  // evaluates both arms of the select in map_agreement, so a row that is not
  // pending reads as empty there, and a second flush of one row would drop
  // the entries of the first.
  task setup_tracked(int list [$], bit [11:0] starts [$], bit [3:0] size_code);
    foreach (list[i])
      map_agreement(list[i], default_aid(list[i]), 4'(list[i] & 7));
    flush_map();
    foreach (list[i]) begin
      setup_context(list[i], starts[i], size_code);
      tx_tracked[list[i]] = 1'b1;
      tx_retransmit[list[i]].delete();
    end
  endtask

  // ------------------------------------------------------------------
  // Retry limits 0 and 1: every hand-back is a drop

  // Agreement 112 at window start 2,969 (block 23, bit 25), 128 SNs, count 0.
  // SNs 2,969 to 2,973 are sent and 2,970, 2,971 and 2,973 acknowledged, so
  // 2,969 and 2,972 leave in one drop record with count 0, and the window
  // moves to 2,974.
  task test_limit_one();
    int retries;
    int drops;
    string what;

    what = "limit 1, u1 and u2 lost,";
    config_write(3'd1);
    setup_tracked('{112}, '{12'd2969}, 4'd1);
    handed_back.delete();
    transmit_range(112, 12'd2969, 5);
    read_record_counts(retries, drops);
    blockack_and_check(112, 12'd2969, 64, bits_at('{1, 2, 4}), what);
    expect_record_counts(retries, drops, 0, 1, what);
    expect_hand_back(112, 12'd2969, 1, what);
    expect_hand_back(112, 12'd2972, 1, what);
    expect_record(112, 12'd2969, 1'b1, 3'd0, what);
    expect_record(112, 12'd2972, 1'b1, 3'd0, what);
    expect_window(112, 12'd2974, 3'd0, what);
    expect_window_record(112, 12'd2974, what);
    check_scoreboard(112, what);
  endtask

  // Limit 0, once with count 0 and once with a count of 3 written while the
  // limit was higher. The holes at u1, u2 and a third SN all leave in one drop
  // record, which carries the count that u1 had reached.
  task test_limit_zero();
    int list [$];
    bit [2:0] count [2];
    ba_user_t users [$];
    int retries;
    int drops;
    bit [11:0] ws;
    string what;

    list = '{113, 121};
    count = '{3'd0, 3'd3};
    setup_tracked(list, '{12'd700, 12'd1700}, 4'd0);
    foreach (list[i]) begin
      transmit_range(list[i], 12'(700 + 1000 * i), 20);
      write_count(list[i], count[i]);
    end
    config_write(3'd0);
    handed_back.delete();
    read_record_counts(retries, drops);
    foreach (list[i]) begin
      ws = model.window_start(list[i]);
      users.push_back(agreement_user(list[i], ws, 64, ack_range(ws, ws + 12'd1, ws + 12'd19) & ~bits_at('{3, 10})));
    end
    void'(send_multi(users));
    quiesce(60);
    expect_record_counts(retries, drops, 0, 2, "limit 0,");
    foreach (list[i]) begin
      ws = 12'(700 + 1000 * i);
      what = $sformatf("limit 0, count %0d,", count[i]);
      expect_record(list[i], ws, 1'b1, count[i], what);
      expect_record(list[i], ws + 12'd3, 1'b1, count[i], what);
      expect_record(list[i], ws + 12'd10, 1'b1, count[i], what);
      expect_window(list[i], ws + 12'd20, 3'd0, what);
      expect_window_record(list[i], ws + 12'd20, what);
      check_scoreboard(list[i], what);
    end
  endtask

  // u1 handed back as a retry at limit 7 and its retransmission still
  // pending when the limit is lowered to 1. The next BlockAck misses u1 and
  // two new SNs. Those two leave in a drop record with count 0, since the
  // record does not hold u1, and the window moves past the edge with count 0.
  task test_limit_one_pending();
    int retries;
    int drops;
    string what;

    what = "limit 1, u1 pending,";
    setup_tracked('{114}, '{12'd1500}, 4'd0);
    handed_back.delete();
    transmit_range(114, 12'd1500, 10);
    blockack_and_check(114, 12'd1500, 64, ack_range(12'd1500, 12'd1501, 12'd1509), "limit 7, u1 lost,");
    expect_record(114, 12'd1500, 1'b0, 3'd1, "limit 7, u1 lost,");
    expect_window(114, 12'd1500, 3'd1, "limit 7, u1 lost,");

    config_write(3'd1);
    transmit_range(114, 12'd1510, 4);
    read_record_counts(retries, drops);
    blockack_and_check(114, 12'd1500, 64, ack_range(12'd1500, 12'd1501, 12'd1509) | bits_at('{11, 13}), what);
    expect_record_counts(retries, drops, 0, 1, what);
    expect_hand_back(114, 12'd1500, 1, what);
    expect_record(114, 12'd1510, 1'b1, 3'd0, what);
    expect_record(114, 12'd1512, 1'b1, 3'd0, what);
    expect_window(114, 12'd1514, 3'd0, what);
    expect_window_record(114, 12'd1514, what);
    check_scoreboard(114, what);
  endtask

  // Holes in two blocks at limit 1, in one frame. Agreement 115 starts at
  // 1,020 (bit 124 of block 7) with a count of 2, and loses 1,020, 1,023,
  // 1,030 and 1,041: block 7 gives a drop record with count 2 and block 8 one
  // with count 0. Agreement 116 starts at 1,000 and its SSN of 1,010 passes
  // ten SNs, which are dropped from the old window as before. Its holes at
  // 1,012 and 1,015 share that drop record, and 1,030 leaves in block 8.
  task test_limit_one_blocks();
    ba_user_t users [$];
    bit [1023:0] bitmap;
    int retries;
    int drops;
    string what;

    config_write(3'd1);
    setup_tracked('{115, 116}, '{12'd1020, 12'd1000}, 4'd15);
    transmit_range(115, 12'd1020, 31);
    transmit_range(116, 12'd1000, 41);
    write_count(115, 3'd2);
    handed_back.delete();
    read_record_counts(retries, drops);
    bitmap = ack_range(12'd1020, 12'd1021, 12'd1050) & ~bits_at('{3, 10, 21});
    users.push_back(agreement_user(115, 12'd1020, 64, bitmap));
    bitmap = ack_range(12'd1010, 12'd1010, 12'd1040) & ~bits_at('{2, 5, 20});
    users.push_back(agreement_user(116, 12'd1010, 64, bitmap));
    void'(send_multi(users));
    quiesce(60);
    expect_record_counts(retries, drops, 0, 4, "limit 1, two blocks,");

    what = "limit 1, two blocks, start 1,020,";
    expect_record(115, 12'd1020, 1'b1, 3'd2, what);
    expect_record(115, 12'd1023, 1'b1, 3'd2, what);
    expect_record(115, 12'd1030, 1'b1, 3'd0, what);
    expect_record(115, 12'd1041, 1'b1, 3'd0, what);
    expect_window(115, 12'd1051, 3'd0, what);
    expect_window_record(115, 12'd1051, what);
    check_scoreboard(115, what);

    what = "limit 1, two blocks, SSN past the start,";
    for (int sn = 1000; sn < 1010; sn++)
      expect_record(116, 12'(sn), 1'b1, 3'd0, what);
    expect_record(116, 12'd1012, 1'b1, 3'd0, what);
    expect_record(116, 12'd1015, 1'b1, 3'd0, what);
    expect_record(116, 12'd1030, 1'b1, 3'd0, what);
    expect_window(116, 12'd1041, 3'd0, what);
    expect_window_record(116, 12'd1041, what);
    check_scoreboard(116, what);
  endtask

  // The case of limit_one at limit 2, where nothing changes: the first
  // BlockAck retries 2,969 and 2,972 with count 1, and the second drops
  // 2,969 with count 1, moves the window to 2,972 and retries it with count 1.
  task test_limit_two();
    int retries;
    int drops;
    string what;

    config_write(3'd2);
    setup_tracked('{117}, '{12'd2969}, 4'd1);
    handed_back.delete();
    transmit_range(117, 12'd2969, 5);

    what = "limit 2, first BlockAck,";
    read_record_counts(retries, drops);
    blockack_and_check(117, 12'd2969, 64, bits_at('{1, 2, 4}), what);
    expect_record_counts(retries, drops, 1, 0, what);
    expect_record(117, 12'd2969, 1'b0, 3'd1, what);
    expect_record(117, 12'd2972, 1'b0, 3'd1, what);
    expect_window(117, 12'd2969, 3'd1, what);
    expect_window_record(117, 12'd2969, what);

    what = "limit 2, second BlockAck,";
    transmit(117, 12'd2969);
    transmit(117, 12'd2972);
    wait_txr_idle();
    read_record_counts(retries, drops);
    blockack_and_check(117, 12'd2969, 64, bits_at('{1, 2, 4}), what);
    expect_record_counts(retries, drops, 1, 1, what);
    expect_hand_back(117, 12'd2969, 2, what);
    expect_hand_back(117, 12'd2972, 2, what);
    expect_record(117, 12'd2969, 1'b1, 3'd1, what);
    expect_record(117, 12'd2972, 1'b0, 3'd1, what);
    expect_window(117, 12'd2972, 3'd1, what);
    expect_window_record(117, 12'd2972, what);
    check_scoreboard(117, what);
  endtask

  // ------------------------------------------------------------------
  // Users that wait in the lookup's front stage

  // Multi-STA frames of short bitmaps arrive faster than the lookup issues
  // eight words a user, so each user's header waits in the front stage, with
  // its map entry read, while the fetch stage holds the user ahead. Users
  // share map rows, and the fetch stage is held in turn by a second user of
  // one agreement waiting for the first one's slot, by a long bitmap ahead of
  // short ones, and by window notices that fill the window FIFO while the
  // retry port is closed.
  function ba_user_t map_wait_user(int a, int bits);
    bit [1023:0] bitmap;
    bitmap = ones(bits);
    bitmap[$urandom_range(1, 30)] = 1'b0;
    bitmap[$urandom_range(1, 30)] = 1'b0;
    return agreement_user(a, model.window_start(a), bits, bitmap);
  endfunction

  task test_map_wait();
    int list [$];
    ba_user_t users [$];
    ba_user_t again [$];
    bit [11:0] ws;
    int lengths [4];
    int a;
    int n;

    for (int i = 0; i < 24; i++) begin
      a = (i < 8) ? 130 + i : 16 * i + i % 8;
      list.push_back(a);
      map_agreement(a, default_aid(a), 4'(a & 7));
    end
    flush_map();
    foreach (list[i])
      setup_context(list[i], 12'(150 * i + 17), 4'(i % 4));
    lengths = '{32, 64, 128, 1024};
    rty_mode = 1;
    txr_gap_mode = 1;

    for (int round = 0; round < 4; round++) begin
      foreach (list[i]) begin
        a = list[i];
        ws = model.window_start(a);
        n = model.window_size(a);
        for (int k = 0; k < 40 && k < n; k++)
          if (!model.scoreboard[a][10'(ws + 12'(k))] && $urandom_range(3) != 0)
            transmit(a, ws + 12'(k));
      end
      wait_txr_idle();

      // Each user's bitmap is drawn when its frame is queued, from the
      // window start that the frames ahead leave
      users.delete();
      again.delete();
      foreach (list[i]) begin
        a = list[i];
        case (round % 3)
          0: n = (i % 2) ? 32 : 64;
          1: n = lengths[i % 4];
          default: n = (i == 0) ? 1024 : 32;
        endcase
        users.push_back(map_wait_user(a, n));
        if (i % 6 == 0)
          users.push_back(agreement_user(a, model.window_start(a) + 12'd2, 32, ones(32)));
      end
      if (round == 3) begin
        rty_mode = 2;
        void'(send_multi(users));
        wait_rx_idle();
        foreach (list[i])
          again.push_back(agreement_user(list[i], model.window_start(list[i]), 32, ones(32)));
        void'(send_multi(again));
        repeat (1500) @(posedge vif.clk);
        rty_mode = 1;
      end else begin
        void'(send_multi(users));
      end
      quiesce(60);
      check_agreements(list, $sformatf("map wait round %0d,", round), 1'b0);
    end
    check_agreements(list[0:2], "map wait");
  endtask

  // ------------------------------------------------------------------
  // A retransmission that the window start has passed

  // Window start 3,500 of 1,024 SNs. 3,502 is handed back and its retry
  // record leaves, then rty_ready is held low and a BlockAck moves the start
  // to 3,510, whose window record waits in the block. The retransmission of
  // 3,502 arrives meanwhile and must set no place: the place of 3,502 is
  // that of 430 (3,510 + 1,016) in the new window. A later BlockAck with
  // SSN 434 must then drop nothing for 430.
  task test_late_retransmission();
    bit [11:0] start;
    bit [11:0] late;
    int a;

    a = 118;
    start = 12'd3500;
    late = start + 12'd2;
    setup_tracked('{a}, '{start}, 4'd15);
    handed_back.delete();
    rty_mode = 0;
    transmit_range(a, start, 10);
    blockack_and_check(a, start, 64, ack_range(start, start, start + 12'd9) & ~bits_at('{2}), "late, first BlockAck,");
    expect_record(a, late, 1'b0, 3'd1, "late, first BlockAck,");
    expect_window_record(a, late, "late, first BlockAck,");

    rty_mode = 2;
    repeat (4) @(posedge vif.clk);
    void'(send_compressed(a, late, 64, ack_range(late, late, start + 12'd9)));
    wait_rx_idle();
    repeat (150) @(posedge vif.clk);
    if (vif.rty_valid !== 1'b1)
      fail("late: no window record waits at the closed retry port");
    transmit_late(a, late);
    repeat (100) @(posedge vif.clk);
    rty_mode = 0;
    quiesce(40);

    check_late_place(a, start, late, "late retransmission");
  endtask

  // What the late record of 3,502 must leave behind, once the window start
  // stands at 3,510
  task check_late_place(int a, bit [11:0] start, bit [11:0] late, string name);
    bit [127:0] word;
    bit [11:0] alias_sn;
    int retries;
    int drops;
    string what;

    alias_sn = start + 12'd1026;
    what = {name, ","};
    expect_window(a, start + 12'd10, 3'd0, what);
    expect_window_record(a, start + 12'd10, what);
    run_command(SCOREBOARD_READ, a, int'(late[9:7]));
    read_data(word);
    if (word[late[6:0]])
      fail($sformatf("%s the place of SN %0d (word %0d, bit %0d) is set", what, late, late[9:7], late[6:0]));
    check_scoreboard(a, what);
    check_counters(what);

    // Outstanding, counted by a user with an empty bitmap
    what = {name, ", empty BlockAck,"};
    blockack_and_check(a, start + 12'd10, 64, '0, what);
    if (model.context_word[a][31:21] != 0)
      fail($sformatf("%s the model counts %0d outstanding", what, model.context_word[a][31:21]));

    // SSN past the alias of the place
    what = {name, ", SSN past its place,"};
    read_record_counts(retries, drops);
    blockack_and_check(a, alias_sn + 12'd4, 64, '0, what);
    expect_record_counts(retries, drops, 0, 0, what);
    expect_hand_back(a, alias_sn, 0, what);
    expect_window(a, alias_sn + 12'd4, 3'd0, what);
    expect_window_record(a, alias_sn + 12'd4, what);

    // An SN at the window start itself is not late
    what = {name, ", transmit at the window start,"};
    transmit_range(a, alias_sn + 12'd4, 1);
    check_scoreboard(a, what);
    if (!model.scoreboard[a][10'(alias_sn + 12'd4)])
      fail($sformatf("%s the model leaves the place clear", what));
  endtask

  // The case of late_retransmission, with the retransmission of 3,502
  // offered behind two records of agreement 122 taken back to back, so that
  // it waits with txr_ready low. The top module takes the window record of
  // 3,510 at that edge, and the record is taken an edge or more later. The
  // TX MAC offered it before it knew of the move, so it must set no place.
  task test_late_on_port();
    bit [63:0] records [$];
    bit [11:0] start;
    bit [11:0] late;
    int a;
    int b;

    a = 118;
    b = 122;
    start = 12'd3500;
    late = start + 12'd2;
    setup_tracked('{a, b}, '{start, 12'd600}, 4'd15);
    handed_back.delete();
    rty_mode = 0;
    transmit_range(a, start, 10);
    blockack_and_check(a, start, 64, ack_range(start, start, start + 12'd9) & ~bits_at('{2}), "late on port, first BlockAck,");
    expect_record(a, late, 1'b0, 3'd1, "late on port, first BlockAck,");
    expect_window_record(a, late, "late on port, first BlockAck,");

    rty_mode = 2;
    repeat (4) @(posedge vif.clk);
    void'(send_compressed(a, late, 64, ack_range(late, late, start + 12'd9)));
    wait_rx_idle();
    repeat (150) @(posedge vif.clk);
    if (vif.rty_valid !== 1'b1)
      fail("late on port: no window record waits at the closed retry port");

    records = '{transmit_record(b, 12'd600), transmit_record(b, 12'd601), transmit_record(a, late)};
    wait_data = records[2];
    window_agreement = a;
    pop_armed = 1'b1;
    drive_late(records, '{1'b1, 1'b1, 1'b0});
    if (pop_armed)
      fail("late on port: the retransmission never waited with txr_ready low");
    pop_armed = 1'b0;
    note($sformatf("late on port: offered at edge %0d, window record taken at edge %0d, record taken at edge %0d",
                   wait_offered_cycle, window_taken_cycle, wait_taken_cycle));
    // Offered at the edge of the window record's transfer still counts as
    // before it, because the TX MAC raised txr_valid without knowing of it
    if (!(wait_offered_cycle >= 0 && wait_offered_cycle <= window_taken_cycle && window_taken_cycle < wait_taken_cycle))
      fail("late on port: the record was not offered by the window record's transfer and taken after it");
    repeat (20) @(posedge vif.clk);
    rty_mode = 0;
    quiesce(40);

    check_late_place(a, start, late, "late on port");
    check_scoreboard(b, "late on port, agreement 122,");
  endtask

  // ------------------------------------------------------------------
  // A user behind a record of its agreement

  // Agreements 160 to 171 lose three SNs in each of their eight words. Their
  // 96 retry records fill the queue and the collector behind it against a
  // closed retry port, while the last fillers and u1 still find slots. Three
  // holes keep each record out of the short form, which would leave room in
  // the queue's ring. User u1 of agreement 119 (start 2,000) follows with a
  // hole in every word and keeps its slot. The record for the new SN 2,010
  // then waits in the parked stage, and a BlockAck user u2 acknowledging 2,010
  // arrives behind it. Once the port opens, 2,010 must end acknowledged.
  task test_user_behind_record();
    int list [$];
    bit [11:0] starts [$];
    ba_user_t users [$];
    bit [1023:0] bitmap;
    bit [127:0] word;
    bit [11:0] start;
    bit [11:0] fresh;
    bit [11:0] ws;
    longint record_cycle;
    longint taken;
    int frame;
    int a;
    string what;

    a = 119;
    start = 12'd2000;
    fresh = start + 12'd10;
    for (int i = 0; i < 12; i++) begin
      list.push_back(160 + i);
      starts.push_back(12'(40 + 150 * i));
    end
    list.push_back(a);
    starts.push_back(start);
    setup_tracked(list, starts, 4'd15);

    // Holes of u1 and the fillers
    for (int i = 0; i < 12; i++)
      for (int w = 0; w < 8; w++)
        for (int k = 5; k < 8; k++)
          transmit(list[i], starts[i] + 12'(128 * w + k));
    for (int w = 1; w < 8; w++)
      transmit(a, start + 12'(128 * w + 3));
    transmit_range(a, start, 10);
    for (int i = 0; i < 12; i++) begin
      bitmap = ones(1024);
      for (int w = 0; w < 8; w++)
        bitmap[128 * w + 5 +: 3] = 3'b000;
      users.push_back(agreement_user(list[i], starts[i], 1024, bitmap));
    end
    users.push_back(agreement_user(a, start, 1024, ack_range(start, start, start + 12'd9) & ~bits_at('{2})));

    handed_back.delete();
    rty_mode = 2;
    repeat (4) @(posedge vif.clk);
    void'(send_multi(users));
    repeat (1000) @(posedge vif.clk);
    if (vif.rty_valid !== 1'b1)
      fail("user behind record: no record waits at the closed retry port");
    if (records_expected() < 100)
      fail($sformatf("user behind record: only %0d records predicted, too few to keep u1 in its slot", records_expected()));

    // The record, then u2
    taken = txr_accepted;
    transmit(a, fresh);
    wait_txr_idle();
    if (txr_accepted != taken + 1)
      fail("user behind record: the record for the new SN was not taken");
    record_cycle = cycle;
    frame = send_compressed(a, start + 12'd2, 64, ack_range(start + 12'd2, start + 12'd3, fresh));
    wait_rx_idle();
    repeat (100) @(posedge vif.clk);
    if (!frame_first_cycle.exists(frame) || frame_first_cycle[frame] < record_cycle)
      fail("user behind record: u2 did not arrive after the record was taken");
    rty_mode = 0;
    quiesce(60);

    what = "user behind record,";
    ws = model.window_start(a);
    if (model.scoreboard[a][fresh[9:0]])
      fail($sformatf("%s the model leaves SN %0d set", what, fresh));
    run_command(SCOREBOARD_READ, a, int'(fresh[9:7]));
    read_data(word);
    if (word[fresh[6:0]])
      fail($sformatf("%s the place of SN %0d (word %0d, bit %0d) is set", what, fresh, fresh[9:7], fresh[6:0]));
    check_agreements('{list[0], list[11], a}, what);
    check_counters(what);

    // Outstanding, counted by a user with an empty bitmap
    what = "user behind record, empty BlockAck,";
    blockack_and_check(a, ws, 64, '0, what);
    check_scoreboard(a, what);
  endtask

  // ------------------------------------------------------------------
  // Second unacknowledged SN in a later word

  // Limit 2, agreement 123 at window start 2,048 with count 1, so the word
  // order of the bitmap and of the scoreboard agree. SNs 2,048 to 2,293 are
  // sent and a 256-bit BlockAck acknowledges all but 2,048 and 2,289 (word 1,
  // bit 113). 2,048 is dropped with count 1 and the window moves to 2,289,
  // which is retried with count 1. Every SN of word 0 after the first is
  // acknowledged, so the second SN must be found in the next word. Then 32
  // agreements at limit 2 and count 1 each get a BlockAck whose SSN lies 4j
  // SNs behind the window start, so that the window start and the SN after
  // it, both lost, sit at bits 4j and 4j + 1 of the bitmap. The start is
  // dropped and the window moves to the next SN, which is retried.
  task test_second_hole();
    int list [$];
    bit [11:0] starts [$];
    bit [11:0] start;
    bit [11:0] second;
    int retries;
    int drops;
    string what;

    what = "second hole in word 1,";
    start = 12'd2048;
    second = start + 12'd241;
    config_write(3'd2);
    setup_tracked('{123}, '{start}, 4'd15);
    transmit_range(123, start, 246);
    write_count(123, 3'd1);
    handed_back.delete();
    read_record_counts(retries, drops);
    blockack_and_check(123, start, 256, ack_range(start, start + 12'd1, start + 12'd245) & ~bits_at('{241}), what);
    expect_record_counts(retries, drops, 1, 1, what);
    expect_hand_back(123, start, 1, what);
    expect_hand_back(123, second, 1, what);
    expect_record(123, start, 1'b1, 3'd1, what);
    expect_record(123, second, 1'b0, 3'd1, what);
    expect_window(123, second, 3'd1, what);
    expect_window_record(123, second, what);
    check_scoreboard(123, what);

    // Both holes in the first word, at bitmap bits 4j and 4j + 1
    for (int j = 0; j < 32; j++) begin
      list.push_back(200 + j);
      starts.push_back(12'(3000 + 40 * j));
    end
    setup_tracked(list, starts, 4'd15);
    foreach (list[j]) begin
      start = starts[j];
      what = $sformatf("holes at bits %0d and %0d,", 4 * j, 4 * j + 1);
      transmit_range(list[j], start, 12);
      write_count(list[j], 3'd1);
      blockack_and_check(list[j], start - 12'(4 * j), 256, ack_range(start - 12'(4 * j), start + 12'd2, start + 12'd11), what);
      expect_record(list[j], start, 1'b1, 3'd1, what);
      expect_record(list[j], start + 12'd1, 1'b0, 3'd1, what);
      expect_window(list[j], start + 12'd1, 3'd1, what);
      expect_window_record(list[j], start + 12'd1, what);
    end
  endtask

  // ------------------------------------------------------------------
  // SSN past the window start, with the SSN itself lost

  // Limit 7, window start 1,000 (block 7, bit 104). Each agreement's SSN
  // passes the start, so the SNs before it are dropped, and the SSN and the
  // four SNs after it are lost and retried. The passed range ends at bit 112
  // of block 7, at bit 8 of block 8 and at bit 8 of block 9, each just below
  // a lost SN of the same word.
  task test_drop_range_end();
    int list [$];
    bit [11:0] ssn [$];
    int retries;
    int drops;
    string what;

    list = '{124, 125, 126};
    ssn = '{12'd1009, 12'd1033, 12'd1161};
    config_write(3'd7);
    setup_tracked(list, '{12'd1000, 12'd1000, 12'd1000}, 4'd15);
    foreach (list[i])
      transmit_range(list[i], 12'd1000, int'(ssn[i]) - 1000 + 12);
    handed_back.delete();

    foreach (list[i]) begin
      what = $sformatf("SSN %0d past start 1,000,", ssn[i]);
      read_record_counts(retries, drops);
      blockack_and_check(list[i], ssn[i], 64, ack_range(ssn[i], ssn[i] + 12'd5, ssn[i] + 12'd11), what);
      for (int sn = 1000; sn < int'(ssn[i]); sn++)
        expect_record(list[i], 12'(sn), 1'b1, 3'd0, what);
      for (int k = 0; k < 5; k++)
        expect_record(list[i], ssn[i] + 12'(k), 1'b0, 3'd1, what);
      expect_hand_back(list[i], ssn[i] + 12'd5, 0, what);
      expect_window(list[i], ssn[i], 3'd1, what);
      expect_window_record(list[i], ssn[i], what);
      check_scoreboard(list[i], what);
    end
  endtask

  // ------------------------------------------------------------------
  // Window records queued behind another agreement's

  // Agreement 127 starts at 500 and 502 is retried. With rty_ready low, a
  // BlockAck of agreement 128 puts its window record on the port, and three
  // BlockAcks of 127 move its start to 510, 520 and 525, whose window
  // records wait in the window FIFO behind it. The retransmission of 502
  // then arrives and must set no place, and SN 530, inside every one of
  // those windows, must set its place. Two rounds of 33 BlockAcks, each
  // moving the start of 127 by two, then fill the FIFO while a new SN is
  // sent, so that every FIFO entry holds a window record of 127 in one of
  // the rounds.
  task test_late_behind_notices();
    bit [127:0] word;
    bit [11:0] late;
    bit [11:0] fresh;
    bit [11:0] ws;
    int a;
    int b;
    string what;

    a = 127;
    b = 128;
    late = 12'd502;
    fresh = 12'd530;
    setup_tracked('{a, b}, '{12'd500, 12'd800}, 4'd15);
    handed_back.delete();
    rty_mode = 0;
    transmit_range(a, 12'd500, 10);
    transmit_range(b, 12'd800, 5);
    what = "late behind notices, first BlockAck,";
    blockack_and_check(a, 12'd500, 64, ack_range(12'd500, 12'd500, 12'd509) & ~bits_at('{2}), what);
    expect_record(a, late, 1'b0, 3'd1, what);
    expect_window_record(a, late, what);
    transmit_range(a, 12'd510, 20);

    rty_mode = 2;
    repeat (4) @(posedge vif.clk);
    void'(send_compressed(b, 12'd800, 64, ack_range(12'd800, 12'd800, 12'd804)));
    wait_rx_idle();
    repeat (100) @(posedge vif.clk);
    void'(send_compressed(a, late, 64, ack_range(late, late, 12'd509)));
    void'(send_compressed(a, 12'd510, 64, ack_range(12'd510, 12'd510, 12'd519)));
    void'(send_compressed(a, 12'd520, 64, ack_range(12'd520, 12'd520, 12'd524)));
    wait_rx_idle();
    repeat (150) @(posedge vif.clk);
    if (vif.rty_valid !== 1'b1 || int'(vif.rty_data[150:142]) != b)
      fail("late behind notices: the window record of agreement 128 does not wait at the closed retry port");

    transmit_late(a, late);
    transmit(a, fresh);
    wait_txr_idle();
    repeat (20) @(posedge vif.clk);
    rty_mode = 0;
    quiesce(40);

    what = "late behind notices,";
    expect_window(a, 12'd525, 3'd0, what);
    expect_window_record(a, 12'd525, what);
    expect_window(b, 12'd805, 3'd0, what);
    run_command(SCOREBOARD_READ, a, int'(late[9:7]));
    read_data(word);
    if (word[late[6:0]])
      fail($sformatf("%s the place of SN %0d (word %0d, bit %0d) is set", what, late, late[9:7], late[6:0]));
    run_command(SCOREBOARD_READ, a, int'(fresh[9:7]));
    read_data(word);
    if (!word[fresh[6:0]])
      fail($sformatf("%s the place of SN %0d (word %0d, bit %0d) is clear", what, fresh, fresh[9:7], fresh[6:0]));
    check_scoreboard(a, what);
    check_scoreboard(b, what);

    // Full window FIFO
    for (int round = 0; round < 2; round++) begin
      what = $sformatf("late behind notices, full FIFO round %0d,", round);
      ws = model.window_start(a);
      rty_mode = 2;
      repeat (4) @(posedge vif.clk);
      for (int k = 1; k <= 33; k++)
        void'(send_compressed(a, ws + 12'(2 * k), 64, '0));
      wait_rx_idle();
      repeat (200) @(posedge vif.clk);
      fresh = ws + 12'd100;
      transmit(a, fresh);
      wait_txr_idle();
      rty_mode = 0;
      quiesce(40);
      expect_window(a, ws + 12'd66, 3'd0, what);
      expect_window_record(a, ws + 12'd66, what);
      if (!model.scoreboard[a][fresh[9:0]])
        fail($sformatf("%s the model leaves SN %0d clear", what, fresh));
      check_scoreboard(a, what);
    end
    check_counters("late behind notices,");
  endtask

  // ------------------------------------------------------------------
  // Passed range ending in the second word of a pair

  // The first case of drop_range_end, with the word of the SSN taken by the
  // second judge. The lookup sends that word first in its pair, so we shift
  // the pairs by one word. 36 BlockAcks of agreement 143 against a closed
  // retry port leave one window record on the port and 35 in the window FIFO,
  // which stops the collector. A scoreboard read of agreement 144, a single
  // word, then waits in the collector's buffer ahead of the eight words of
  // agreement 142, whose SSN of 1,009 passes the start of 1,000. Once the
  // port opens, the read and word 7 of 142 are taken as one pair. The passed
  // range ends at bit 112 of word 7, just below the lost SNs 1,009 to 1,013.
  task test_drop_range_second_judge();
    bit [127:0] word;
    bit [31:0] value;
    bit [11:0] ws;
    bit [11:0] ssn;
    int polls;
    int retries;
    int drops;
    int a;
    int filler;
    int reader;
    string what;

    a = 142;
    filler = 143;
    reader = 144;
    ssn = 12'd1009;
    config_write(3'd7);
    setup_tracked('{a, filler, reader}, '{12'd1000, 12'd500, 12'd300}, 4'd15);
    transmit_range(a, 12'd1000, 21);
    transmit_range(reader, 12'd300, 5);
    handed_back.delete();
    read_record_counts(retries, drops);

    // Full window FIFO
    rty_mode = 2;
    repeat (4) @(posedge vif.clk);
    ws = model.window_start(filler);
    for (int k = 1; k <= 36; k++)
      void'(send_compressed(filler, ws + 12'(2 * k), 64, '0));
    wait_rx_idle();
    repeat (200) @(posedge vif.clk);

    // Read, then the user
    reg_write(REG_COMMAND, command_value(SCOREBOARD_READ, reader, 2));
    model.run_command(command_value(SCOREBOARD_READ, reader, 2));
    void'(send_compressed(a, ssn, 64, ack_range(ssn, ssn + 12'd5, ssn + 12'd11)));
    wait_rx_idle();
    repeat (100) @(posedge vif.clk);
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("second judge: the scoreboard read ended while the window FIFO was full");
    rty_mode = 0;
    quiesce(60);

    what = "second judge, scoreboard read,";
    wait_not_busy(polls);
    read_data(word);
    if (word != model.scoreboard[reader][2 * 128 +: 128])
      fail($sformatf("%s word 2 of agreement %0d is %h, expected %h", what, reader, word,
                     model.scoreboard[reader][2 * 128 +: 128]));

    what = "second judge, SSN 1,009 past start 1,000,";
    expect_record_counts(retries, drops, 1, 1, what);
    for (int sn = 1000; sn < int'(ssn); sn++)
      expect_record(a, 12'(sn), 1'b1, 3'd0, what);
    for (int k = 0; k < 5; k++)
      expect_record(a, ssn + 12'(k), 1'b0, 3'd1, what);
    expect_hand_back(a, ssn + 12'd5, 0, what);
    expect_window(a, ssn, 3'd1, what);
    expect_window_record(a, ssn, what);
    expect_window(filler, ws + 12'd72, 3'd0, what);
  endtask

  // ------------------------------------------------------------------
  // A user held at the lookup's intake

  // Sixteen 32-bit users of one Multi-STA frame, each of its own agreement
  // with window starts 200 SNs apart, arrive faster than the lookup takes
  // them. Each user is then offered with the next user's first chunk already
  // in the parser's assembly buffer. An advance of agreement 288, sent at
  // each of 24 cycles after the first beat, holds the lookup's intake for a
  // cycle or more just as a user is offered at some of these points. Every
  // round acknowledges the two SNs sent for each agreement, so no retry or
  // drop record may leave and every window moves by two.
  task test_user_held_at_intake();
    int list [$];
    bit [11:0] starts [$];
    ba_user_t users [$];
    bit [11:0] ws [16];
    int retries;
    int drops;
    int advanced;
    int id;
    string what;

    advanced = 288;
    for (int i = 0; i < 16; i++) begin
      list.push_back(264 + i);
      starts.push_back(12'(100 + 200 * i));
    end
    list.push_back(advanced);
    starts.push_back(12'd3500);
    setup_tracked(list, starts, 4'd15);
    list.pop_back();
    rty_mode = 0;
    txr_gap_mode = 0;
    rx_gap_percent = 0;

    for (int shot = 0; shot < 24; shot++) begin
      what = $sformatf("user held at intake, advance %0d cycles after the first beat,", shot);
      users.delete();
      foreach (list[i]) begin
        ws[i] = model.window_start(list[i]);
        transmit(list[i], ws[i]);
        transmit(list[i], ws[i] + 12'd1);
        users.push_back(agreement_user(list[i], ws[i], 32, ones(2)));
      end
      wait_txr_idle();
      read_record_counts(retries, drops);

      id = send_multi(users);
      while (!frame_first_cycle.exists(id) || frame_first_cycle[id] < 0)
        @(posedge vif.clk);
      repeat (shot) @(posedge vif.clk);
      txr_queue.push_back(advance_record(advanced, model.window_start(advanced) + 12'd1));
      quiesce(20);

      expect_record_counts(retries, drops, 0, 0, what);
      foreach (list[i]) begin
        if (model.window_start(list[i]) != ws[i] + 12'd2)
          fail($sformatf("%s model holds window start %0d for agreement %0d, the case states %0d",
                         what, model.window_start(list[i]), list[i], ws[i] + 12'd2));
        expect_window_record(list[i], ws[i] + 12'd2, what);
      end
    end
    check_agreements(list[0:3], "user held at intake,");
    expect_window(advanced, 12'd3524, 3'd0, "user held at intake, advanced agreement,");
  endtask

  // ------------------------------------------------------------------
  // A write whose request crosses while presetn falls

  // The APB side keeps running until the reset has passed its synchronizer,
  // so a write launched at the end of its setup phase still raises its
  // request after presetn has fallen, and the core can take it. The master is
  // reset along with the bus. It drops PSEL at once and drives another
  // address, a read and the inverted data in its idle cycles. DATA1 must then
  // hold the written value or the one before, never the idle data. presetn
  // falls 2 ns before the launch edge in the first pass and 2 ns after it in
  // the second.
  task test_write_across_apb_reset();
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] value;
    int reached;
    string what;

    reached = 0;
    for (int pass = 0; pass < 2; pass++) begin
      what = $sformatf("write across an APB reset, pass %0d,", pass);
      previous = model.data[1];
      written = 32'h5a3c_0f00 + 32'(pass);
      repeat (4) @(posedge vif.pclk);

      // Setup phase, then the reset
      vif.apb_psel <= 1'b1;
      vif.apb_penable <= 1'b0;
      vif.apb_pwrite <= 1'b1;
      vif.apb_paddr <= REG_DATA0 + 12'd4;
      vif.apb_pwdata <= written;
      if (pass == 0) begin
        #8.0;
      end else begin
        @(posedge vif.pclk);
        vif.apb_penable <= 1'b1;
        #2.0;
      end
      vif.presetn = 1'b0;
      vif.apb_psel <= 1'b0;
      vif.apb_penable <= 1'b0;
      vif.apb_pwrite <= 1'b0;
      vif.apb_paddr <= REG_CONFIG;
      vif.apb_pwdata <= ~written;
      #(APB_RESET_MIN_NS);
      vif.presetn = 1'b1;

      reg_read(REG_DATA0 + 12'd4, value);
      if (value == written)
        reached++;
      else if (value != previous)
        fail($sformatf("%s DATA1 reads %h, expected %h or %h", what, value, written, previous));
      model.data[1] = value;
      reg_check(REG_CONFIG, {29'd0, model.retry_limit}, what);
    end

    // Both requests rise before the APB side resets, and the core takes them
    if (reached == 0)
      fail("write across an APB reset: DATA1 held the written value in neither pass");
  endtask

  // ------------------------------------------------------------------
  // The run

  task run_directed();
    test_name = "limit_one";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
    fork
      watchdog();
      rx_driver();
      txr_driver();
      rty_driver();
    join_none
    #1;
    note($sformatf("run %s, seed %0d, clk %0.5f ns", test_name, seed, period_ns));
    initial_reset();
    case (test_name)
      "limit_one": test_limit_one();
      "limit_zero": test_limit_zero();
      "limit_one_pending": test_limit_one_pending();
      "limit_one_blocks": test_limit_one_blocks();
      "limit_two": test_limit_two();
      "map_wait": test_map_wait();
      "late_retransmission": test_late_retransmission();
      "late_on_port": test_late_on_port();
      "user_behind_record": test_user_behind_record();
      "second_hole": test_second_hole();
      "drop_range_end": test_drop_range_end();
      "late_behind_notices": test_late_behind_notices();
      "drop_range_second_judge": test_drop_range_second_judge();
      "user_held_at_intake": test_user_held_at_intake();
      "write_across_apb_reset": test_write_across_apb_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    quiesce();
    if (records_expected() != 0)
      fail("records still expected at the end");
    check_counters(test_name);
    note($sformatf("%0d transmit records and %0d beats taken, %0d cycles", txr_accepted, rx_accepted, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  endclass

endpackage
