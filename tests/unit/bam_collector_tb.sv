// Unit bench of the collector's record path, spill and hand-back clears
module bam_collector_tb;
  import bam_pkg::*;

  localparam int LANES = 4;
  // C4 to the first record written into the queue, and to its clear at D0
  // (Shoreline-BAM interface, latency)
  localparam int LATENCY = 5;
  localparam int CLEAR_LATENCY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit ports
  logic [LANES-1:0] bank_ret_valid [BANKS];
  word_ret_t bank_ret [BANKS][LANES];
  logic slot_write = 1'b0;
  logic [2:0] slot_write_index = '0;
  slot_info_t slot_write_info = '0;
  logic slot_release;
  logic [2:0] slot_release_index;
  logic [1:0] credit_return;
  logic [CLEAR_OFFERS-1:0] clear_valid;
  logic [CLEAR_OFFERS-1:0] clear_ready = '0;
  word_op_t clear_op [CLEAR_OFFERS];
  logic [QUEUE_WRITES-1:0] queue_valid;
  logic [QUEUE_WRITES-1:0] queue_start;
  logic [63:0] queue_word [QUEUE_WRITES];
  logic queue_ready = 1'b0;
  logic records_idle;
  logic notice_valid;
  logic notice_ready = 1'b1;
  window_notice_t notice;
  logic frame_taken = 1'b0;
  logic frame_write;
  logic context_write;
  logic [8:0] context_write_agreement;
  context_t context_write_data;
  logic sb_read_valid;
  logic [127:0] sb_read_data;
  events_t events;

  bam_collector #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .bank_ret_valid(bank_ret_valid),
    .bank_ret(bank_ret),
    .slot_write(slot_write),
    .slot_write_index(slot_write_index),
    .slot_write_info(slot_write_info),
    .slot_release(slot_release),
    .slot_release_index(slot_release_index),
    .credit_return(credit_return),
    .clear_valid(clear_valid),
    .clear_ready(clear_ready),
    .clear_op(clear_op),
    .queue_valid(queue_valid),
    .queue_start(queue_start),
    .queue_word(queue_word),
    .queue_ready(queue_ready),
    .records_idle(records_idle),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice(notice),
    .frame_taken(frame_taken),
    .frame_write(frame_write),
    .context_write(context_write),
    .context_write_agreement(context_write_agreement),
    .context_write_data(context_write_data),
    .sb_read_valid(sb_read_valid),
    .sb_read_data(sb_read_data),
    .events(events)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s (cycle %0d)", name, cycle);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A user that never leaves holds its agreement, and the next start on that
  // agreement would wait for good, so the run is cut off well past its
  // normal length of about 7,000 cycles
  localparam int RUN_LIMIT = 50000;

  always @(posedge clk) begin
    if (cycle == RUN_LIMIT) begin
      check(1'b0, $sformatf("the run ends within %0d cycles", RUN_LIMIT));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  // Settings, some changed by plusargs to show a failure
  int expect_latency = LATENCY;
  int expect_positions = SHORT_POSITIONS;
  int seed = 1;

  // Sequence arithmetic
  function automatic int sn_mod(input int value);
    return value & 4095;
  endfunction

  function automatic int later(input int a, input int b);
    int distance;
    distance = sn_mod(b - a);
    return distance >= 1 && distance <= 2047 ? b : a;
  endfunction

  typedef struct {
    logic kind;
    logic [4:0] block;
    logic [2:0] retry_count;
    logic [WORD_BITS-1:0] map;
  } record_t;

  // One user, its expected records, clears and context
  class user_c;
    int id;
    slot_info_t info;
    logic [2:0] slot;
    logic [WORD_BITS-1:0] data [8];
    record_t records [$];
    logic [WORD_BITS-1:0] clear_mask [8];
    int clear_edge [8];
    int clear_left [8];
    int record_words [8];
    int records_left;
    int last_record_edge;
    context_t context_after;
    logic moved;
    int outstanding;
    bit started;
    bit written;
    bit released;
    int notices;

    function new(input int number);
      id = number;
      records_left = 0;
      last_record_edge = -1;
      started = 1'b0;
      written = 1'b0;
      released = 1'b0;
      notices = 0;
      for (int w = 0; w < 8; w++) begin
        data[w] = '0;
        clear_mask[w] = '0;
        clear_edge[w] = -1;
        clear_left[w] = -1;
        record_words[w] = 0;
      end
    endfunction

    function bit has_clears();
      foreach (clear_mask[w]) begin
        if (clear_mask[w] != '0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Records, clears and context from the hand-back rules of the
    // specification, bit by bit
    function void expect_all();
      int ws;
      int n;
      int s0;
      int j;
      int e;
      int u1;
      int u2;
      int base;
      bit at_limit;
      bit limit_drops;
      bit blockack;
      bit retry_range;
      bit u1_retried;
      bit u1_dropped;
      bit u2_retried;
      int kept;
      ws = int'(info.window_start);
      n = 64 * (int'(info.size_code) + 1);
      s0 = int'(info.start);
      j = sn_mod(s0 - ws);
      e = int'(info.edge_sn);
      u1 = int'(info.first_unacked);
      u2 = int'(info.second_unacked);
      blockack = info.kind == SLOT_BLOCKACK;
      base = u1 == ws ? int'(info.retry_count) : 0;
      at_limit = base + 1 >= int'(info.retry_limit);
      limit_drops = info.retry_limit < 3'd2;
      retry_range = blockack && info.edge_valid && sn_mod(u1 - s0) <= sn_mod(e - s0);
      u1_retried = 1'b0;
      u1_dropped = 1'b0;
      u2_retried = 1'b0;
      kept = 0;
      records.delete();
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < WORD_BITS; i++) begin
          if (data[w][i]) begin
            int p;
            int q;
            int sn;
            logic kind;
            bit found;
            p = 128 * w + i;
            q = (p - ws) & 1023;
            if (blockack && q < (j < n ? j : n)) begin
              sn = sn_mod(ws + q);
              kind = RECORD_DROP;
            end else begin
              sn = sn_mod(s0 + ((p - s0) & 1023));
              if (retry_range && sn_mod(sn - u1) <= sn_mod(e - u1)) begin
                kind = limit_drops || (sn == u1 && at_limit) ? RECORD_DROP : RECORD_RETRY;
                if (sn == u1) begin
                  u1_retried = !at_limit;
                  u1_dropped = at_limit;
                end
                if (sn == u2 && kind == RECORD_RETRY) begin
                  u2_retried = 1'b1;
                end
              end else begin
                kept++;
                continue;
              end
            end
            clear_mask[w][i] = 1'b1;
            found = 1'b0;
            foreach (records[r]) begin
              if (records[r].kind == kind && records[r].block == 5'(sn >> 7)) begin
                records[r].map[sn & 127] = 1'b1;
                found = 1'b1;
              end
            end
            if (!found) begin
              record_t record;
              record.kind = kind;
              record.block = 5'(sn >> 7);
              record.retry_count = '0;
              record.map = '0;
              record.map[sn & 127] = 1'b1;
              records.push_back(record);
            end
          end
        end
      end

      // Counts: the MPDU at u1 carries the new count, or base when dropped,
      // and a retry of u2 after that drop counts 1. At limits 0 and 1 there
      // is no retry, and only the drop record holding u1 carries base.
      foreach (records[r]) begin
        bit holds_u1;
        bit holds_u2;
        holds_u1 = records[r].block == 5'(u1 >> 7) && records[r].map[u1 & 127];
        holds_u2 = records[r].block == 5'(u2 >> 7) && records[r].map[u2 & 127];
        if (holds_u1 && records[r].kind == RECORD_RETRY && u1_retried) begin
          records[r].retry_count = 3'(base + 1);
        end else if (holds_u1 && records[r].kind == RECORD_DROP && u1_dropped) begin
          records[r].retry_count = 3'(base);
        end else if (holds_u2 && records[r].kind == RECORD_RETRY && u1_dropped) begin
          records[r].retry_count = 3'd1;
        end
        record_words[records[r].block[2:0]]++;
      end
      records_left = records.size();

      context_after = info.context_base;
      context_after.outstanding = 11'(kept);
      context_after.reserved = '0;
      if (limit_drops && retry_range) begin
        context_after.window_start = 12'(sn_mod(e + 1));
        context_after.retry_count = '0;
      end else if (u1_dropped) begin
        context_after.window_start = 12'(u2);
        context_after.retry_count = {2'b00, u2_retried};
      end else begin
        context_after.window_start = 12'(u1);
        context_after.retry_count = 3'(u1_retried ? base + 1 : base);
      end
      moved = context_after.window_start != info.window_start;
      outstanding = kept;
    endfunction
  endclass

  user_c users [$];
  user_c by_slot [SLOTS];
  logic [SLOTS-1:0] slot_busy = '0;
  int next_id = 0;

  // Words waiting to return, in user order
  typedef struct {
    int user;
    int word;
    int earliest;
  } pending_word_t;

  pending_word_t returns [$];
  int credits = COLLECTOR_CREDITS;

  // Traffic settings
  int ready_percent = 100;
  int clear_percent [2] = '{100, 100};
  int clear_every = 0;
  int notice_percent = 100;
  int pair_percent = 100;
  int low_limit_percent = 0;
  bit shuffle_words = 1'b1;

  // Queue side: assemble records from queue words
  int retries_written = 0;
  int drops_written = 0;
  int retry_events = 0;
  int drop_events = 0;
  int first_write_edge = -1;
  int three_short_groups = 0;
  int short_records = 0;
  int full_records = 0;
  logic [4:0] frame_serial = '1;
  int frame_record_edge [$];

  function automatic user_c find_user(input logic [8:0] agreement, input logic [4:0] serial);
    foreach (users[u]) begin
      if (users[u].started && !users[u].released && users[u].info.agreement == agreement
          && users[u].info.serial[4:0] == serial && users[u].records_left > 0) begin
        return users[u];
      end
    end
    return null;
  endfunction

  function automatic void record_written(input record_head_t head, input logic [WORD_BITS-1:0] map,
                                         input bit short_form);
    user_c user;
    bit found;
    user = find_user(head.agreement, head.serial);
    check(user != null, $sformatf("record of agreement %0d block %0d belongs to a user in flight",
      head.agreement, head.block));
    if (user == null) begin
      return;
    end
    // Users leave their records in order
    foreach (users[u]) begin
      if (users[u].id < user.id && users[u].records_left > 0) begin
        check(1'b0, $sformatf("record of user %0d passed user %0d", user.id, users[u].id));
      end
    end
    check(short_form == ($countones(map) <= expect_positions),
      $sformatf("form of a record with %0d bits", $countones(map)));
    found = 1'b0;
    for (int r = 0; r < user.records.size(); r++) begin
      if (user.records[r].kind == head.kind && user.records[r].block == head.block) begin
        found = 1'b1;
        check(user.records[r].map == map, $sformatf("map of user %0d block %0d kind %0d", user.id, head.block, head.kind));
        check(user.records[r].retry_count == head.retry_count,
          $sformatf("count of user %0d block %0d kind %0d: %0d, expected %0d", user.id, head.block, head.kind,
            head.retry_count, user.records[r].retry_count));
        user.records.delete(r);
        break;
      end
    end
    check(found, $sformatf("user %0d wrote record block %0d kind %0d once", user.id, head.block, head.kind));
    if (!found) begin
      return;
    end
    // The word's clear issued no later than this record, and left the clear
    // queue before it
    check(user.clear_edge[head.block[2:0]] >= 0 && user.clear_edge[head.block[2:0]] <= cycle,
      $sformatf("clear of user %0d word %0d before its record", user.id, head.block[2:0]));
    check(user.clear_left[head.block[2:0]] >= 0 && user.clear_left[head.block[2:0]] < cycle,
      $sformatf("clear of user %0d word %0d left the clear queue before its record", user.id, head.block[2:0]));
    user.records_left--;
    user.last_record_edge = cycle;
    if (head.kind == RECORD_RETRY) begin
      retries_written++;
    end else begin
      drops_written++;
    end
    if (head.serial == frame_serial) begin
      frame_record_edge.push_back(cycle);
    end
    if (first_write_edge < 0) begin
      first_write_edge = cycle;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && queue_valid[0] && queue_ready) begin
      int shorts;
      check(queue_valid == 3'b001 || queue_valid == 3'b011 || queue_valid == 3'b111, "queue words are a prefix");
      check(queue_start[0], "a group starts with a record");
      shorts = 0;
      for (int k = 0; k < QUEUE_WRITES; k++) begin
        if (queue_valid[k] && queue_start[k]) begin
          record_head_t head;
          logic [WORD_BITS-1:0] map;
          head = queue_word[k][63 -: HEAD_BITS];
          if (queue_word[k][FORM_BIT] == FORM_SHORT) begin
            short_word_t short_word;
            short_word = queue_word[k];
            map = '0;
            check(short_word.count >= 3'd1 && int'(short_word.count) <= SHORT_POSITIONS, "count of a short record");
            for (int m = 0; m < SHORT_POSITIONS; m++) begin
              if (m < int'(short_word.count)) begin
                if (m > 0) begin
                  check(short_word.position[m] > short_word.position[m - 1], "positions rise");
                end
                map[short_word.position[m]] = 1'b1;
              end else begin
                check(short_word.position[m] == '0, "unused positions are zero");
              end
            end
            check(short_word.zero == '0, "padding of a short word is zero");
            shorts++;
            short_records++;
            record_written(head, map, 1'b1);
          end else begin
            full_words_t full;
            check(k == 0 && queue_valid == 3'b111 && queue_start == 3'b001, "a full record fills the group alone");
            full = {queue_word[0], queue_word[1], queue_word[2]};
            check(full.zero == '0, "padding of a full record is zero");
            full_records++;
            record_written(head, full.map, 1'b0);
          end
        end
      end
      if (shorts == 3) begin
        three_short_groups++;
      end
    end
  end

  // Frame events: a record of the last frame written at an edge shows on
  // frame_write two edges later
  int frame_taken_edge = -100;
  int frame_checks = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_taken) begin
        frame_serial <= frame_serial + 5'd1;
        frame_taken_edge <= cycle;
        frame_record_edge.delete();
      end
      while (frame_record_edge.size() > 0 && frame_record_edge[0] + 2 <= cycle) begin
        int edge_written;
        edge_written = frame_record_edge.pop_front();
        if (edge_written + 2 == cycle && frame_taken_edge < edge_written) begin
          check(frame_write, $sformatf("frame_write two edges after the record of edge %0d", edge_written));
          frame_checks++;
        end
      end
      retry_events += int'(events.retry_record);
      drop_events += int'(events.drop_record);
    end
  end

  // What the cases reach inside the unit
  int spill_most = 0;
  int spill_full_cycles = 0;
  int taken_together = 0;
  int four_taken = 0;
  int passed_oldest = 0;
  int refused_younger = 0;
  int issued_waiting = 0;
  int parked = 0;
  int blocked_offers = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.u_spill.count) > spill_most) begin
        spill_most = int'(dut.u_spill.count);
      end
      spill_full_cycles += int'(dut.u_spill.count == 2'd3);
      taken_together += int'($countones(clear_valid & clear_ready) >= 2);
      four_taken += int'((clear_valid & clear_ready) == '1);
      passed_oldest += int'(clear_valid[0] && !clear_ready[0] && (clear_valid[CLEAR_OFFERS-1:1] & clear_ready[CLEAR_OFFERS-1:1]) != '0);
      refused_younger += int'((clear_valid[CLEAR_OFFERS-1:1] & ~clear_ready[CLEAR_OFFERS-1:1]) != '0);
      parked += int'(dut.u_emit.park_load);
      blocked_offers += int'(dut.u_spill.offer_held != '0 && dut.u_spill.queue_valid == '0);
    end
  end

  // Clears at D0
  always @(posedge clk) begin
    if (rst_n) begin
      check(clear_valid == '0 || clear_valid[0], "the oldest clear is offered whenever any is");
      for (int k = 0; k < CLEAR_OFFERS; k++) begin
        if (clear_valid[k] && clear_ready[k]) begin
          user_c user;
          int w;
          user = by_slot[clear_op[k].tag];
          w = int'(clear_op[k].bank[2:0]);
          check(slot_busy[clear_op[k].tag] && user != null, "clear of a slot in use");
          if (user != null) begin
            check(user.clear_edge[w] < 0, $sformatf("one clear for user %0d word %0d", user.id, w));
            check(clear_op[k].bank == {user.info.agreement[0], 3'(w)} && clear_op[k].row == user.info.agreement[8:1],
              "clear address");
            check(clear_op[k].clear == user.clear_mask[w], $sformatf("clear mask of user %0d word %0d", user.id, w));
            if (clear_op[k].clear != user.clear_mask[w] && failed < 6) begin
              $display("  ws %0d size %0d s0 %0d edge %0d/%0d u1 %0d u2 %0d count %0d limit %0d", user.info.window_start,
                user.info.size_code, user.info.start, user.info.edge_valid, user.info.edge_sn, user.info.first_unacked,
                user.info.second_unacked, user.info.retry_count, user.info.retry_limit);
              $display("  data %h\n  got  %h\n  want %h", user.data[w], clear_op[k].clear, user.clear_mask[w]);
            end
            check(clear_op[k].set == '0 && !clear_op[k].ret, "a clear sets nothing and asks for nothing");
            user.clear_edge[w] = cycle;
          end
        end
      end
      for (int j = 0; j < CLEAR_OFFERS; j++) begin
        for (int k = j + 1; k < CLEAR_OFFERS; k++) begin
          if (clear_valid[j] && clear_valid[k]) begin
            check(clear_op[j].bank != clear_op[k].bank || clear_op[j].row != clear_op[k].row, "offered clears, distinct words");
          end
        end
      end
    end
  end

  // Clear queue model. Every entry that has not issued is offered in its own
  // place, issued entries wait until the older ones have issued, and the held
  // range and slots are those of clears taken in order. New clears are read
  // from the hand-back stage's sends.
  typedef struct {
    logic [3:0] bank;
    logic [7:0] row;
    logic [WORD_BITS-1:0] mask;
    logic [2:0] tag;
    user_c user;
    bit issued;
  } queued_clear_t;

  queued_clear_t clear_queue [$];
  logic [2:0] clear_head = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_queue.delete();
      clear_head = '0;
    end else begin
      logic [SLOTS-1:0] slots;
      bit older_waiting;

      // Offers
      for (int k = 0; k < CLEAR_OFFERS; k++) begin
        bit expected;
        expected = k < clear_queue.size() && !clear_queue[k].issued;
        check(clear_valid[k] == expected, $sformatf("entry %0d offered while it waits, and only then", k));
        if (expected && clear_valid[k]) begin
          check(clear_op[k].bank == clear_queue[k].bank && clear_op[k].row == clear_queue[k].row
            && clear_op[k].clear == clear_queue[k].mask && clear_op[k].tag == clear_queue[k].tag,
            $sformatf("entry %0d keeps its place", k));
        end
      end
      slots = '0;
      foreach (clear_queue[i]) begin
        slots[clear_queue[i].tag] = 1'b1;
      end
      check(dut.u_clears.held_slots == slots, "held slots are those of every entry");

      // Acceptance in any order, retirement from the head
      for (int k = 0; k < CLEAR_OFFERS && k < clear_queue.size(); k++) begin
        if (clear_valid[k] && clear_ready[k]) begin
          clear_queue[k].issued = 1'b1;
        end
      end
      older_waiting = 1'b0;
      foreach (clear_queue[i]) begin
        issued_waiting += int'(older_waiting && clear_queue[i].issued);
        older_waiting = older_waiting || !clear_queue[i].issued;
      end
      while (clear_queue.size() > 0 && clear_queue[0].issued) begin
        if (clear_queue[0].user != null) begin
          clear_queue[0].user.clear_left[clear_queue[0].bank[2:0]] = cycle;
        end
        void'(clear_queue.pop_front());
        clear_head++;
      end
      check(dut.u_clears.held_head == clear_head && int'(dut.u_clears.held_count) == clear_queue.size(),
        "held range as with clears taken in order");

      // Sends of the hand-back stage
      for (int s = 0; s < 2; s++) begin
        if (dut.u_clears.send_valid[s]) begin
          queued_clear_t entry;
          entry.bank = dut.u_clears.send_op[s].bank;
          entry.row = dut.u_clears.send_op[s].row;
          entry.mask = dut.u_clears.send_op[s].clear;
          entry.tag = dut.u_clears.send_op[s].tag;
          entry.user = by_slot[entry.tag];
          entry.issued = 1'b0;
          clear_queue.push_back(entry);
        end
      end
      check(clear_queue.size() <= CLEAR_OFFERS, "clear queue within its four entries");
    end
  end

  // Context writes, notices and releases follow the user's records
  always @(posedge clk) begin
    if (rst_n) begin
      if (context_write) begin
        user_c user;
        user = null;
        foreach (users[u]) begin
          if (users[u].started && !users[u].written && users[u].info.agreement == context_write_agreement) begin
            if (user == null) begin
              user = users[u];
            end
          end
        end
        check(user != null, "context write of a user in flight");
        if (user != null) begin
          check(context_write_data == user.context_after,
            $sformatf("context of user %0d: %h, expected %h", user.id, context_write_data, user.context_after));
          check(user.records_left == 0, $sformatf("user %0d wrote its records before its context", user.id));
          for (int w = 0; w < 8; w++) begin
            check(user.clear_mask[w] == '0 || (user.clear_left[w] >= 0 && user.clear_left[w] < cycle),
              $sformatf("user %0d word %0d left the clear queue before its context", user.id, w));
          end
          foreach (clear_queue[i]) begin
            if (user.has_clears() && clear_queue[i].user != null && clear_queue[i].user.id < user.id) begin
              check(1'b0, $sformatf("context of user %0d written while user %0d still holds a clear", user.id,
                clear_queue[i].user.id));
            end
          end
          for (int w = 0; w < 8; w++) begin
            check(user.clear_mask[w] == '0 || (user.clear_edge[w] >= 0 && user.clear_edge[w] < cycle),
              $sformatf("user %0d word %0d cleared before its context", user.id, w));
          end
          user.written = 1'b1;
        end
      end
      if (notice_valid) begin
        user_c user;
        user = null;
        foreach (users[u]) begin
          if (users[u].started && !users[u].released && users[u].info.agreement == notice.agreement) begin
            user = users[u];
          end
        end
        check(user != null && user.moved, "notice of a user that moved its window");
        if (user != null && !user.moved) begin
          $display("  user %0d ws %0d s0 %0d edge %0d/%0d u1 %0d u2 %0d count %0d limit %0d notice ws %0d count %0d after %0d",
            user.id, user.info.window_start, user.info.start, user.info.edge_valid, user.info.edge_sn,
            user.info.first_unacked, user.info.second_unacked, user.info.retry_count, user.info.retry_limit,
            notice.window_start, notice.retry_count, user.context_after.window_start);
        end
        if (user != null) begin
          check(notice.window_start == user.context_after.window_start && notice.retry_count == user.context_after.retry_count
            && (notice.serial == user.info.serial[4:0] || user.info.kind == SLOT_ADVANCE), $sformatf("notice of user %0d", user.id));
          user.notices++;
          check(user.records_left == 0 && user.last_record_edge < cycle,
            $sformatf("notice of user %0d behind its records", user.id));
        end
      end
      if (slot_release) begin
        user_c user;
        user = by_slot[slot_release_index];
        check(slot_busy[slot_release_index] && user != null, "release of a slot in use");
        if (user != null) begin
          check(user.written || user.info.kind == SLOT_SB_READ, $sformatf("user %0d released after its context", user.id));
          user.released = 1'b1;
          by_slot[slot_release_index] = null;
        end
        slot_busy[slot_release_index] <= 1'b0;
      end
      credits += int'(credit_return);
    end
  end

  // Dispatcher, queue and window FIFO readiness, driven on the falling edge
  always @(negedge clk) begin
    for (int k = 0; k < CLEAR_OFFERS; k++) begin
      if (clear_every > 0) begin
        clear_ready[k] <= cycle % clear_every == 0;
      end else begin
        clear_ready[k] <= $urandom_range(99) < clear_percent[k == 0 ? 0 : 1];
      end
    end
    queue_ready <= rst_n && $urandom_range(99) < ready_percent;
    notice_ready <= $urandom_range(99) < notice_percent;
  end

  // Returned words: at most three a cycle, as many as the lookup issues, on
  // distinct lanes and banks, the older on the lower lane, within the credits
  int last_return_edge = -1;
  int return_most = 3;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ret_valid[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        bank_ret[b][k] = '0;
      end
    end
    if (rst_n) begin
      int lanes [LANES];
      int skip;
      int used_banks;
      int lane;
      // Three lanes of four in rising order
      skip = $urandom_range(LANES - 1);
      lane = 0;
      for (int k = 0; k < LANES; k++) begin
        if (k != skip) begin
          lanes[lane] = k;
          lane++;
        end
      end
      used_banks = 0;
      for (int t = 0; t < return_most; t++) begin
        if (returns.size() > 0 && credits > 0 && returns[0].earliest <= cycle
            && (t == 0 || $urandom_range(99) < pair_percent)) begin
          user_c user;
          int bank;
          pending_word_t word;
          word = returns[0];
          user = users[word.user];
          bank = int'({user.info.agreement[0], 3'(word.word)});
          if (!used_banks[bank]) begin
            void'(returns.pop_front());
            bank_ret_valid[bank][lanes[t]] = 1'b1;
            bank_ret[bank][lanes[t]].bank = 4'(bank);
            bank_ret[bank][lanes[t]].tag = user.slot;
            bank_ret[bank][lanes[t]].data = user.data[word.word];
            used_banks[bank] = 1'b1;
            credits--;
            last_return_edge = cycle;
          end
        end
      end
    end
  end

  // Users
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_user(input user_c user, input int hold, input int first_word);
    int order [8];
    int index;
    // A free slot, and no user of the agreement in flight
    forever begin
      bit busy;
      busy = 1'b0;
      foreach (users[u]) begin
        if (!users[u].released && users[u].id != user.id && users[u].info.agreement == user.info.agreement) begin
          busy = 1'b1;
        end
      end
      if (!busy && slot_busy != '1) begin
        break;
      end
      @(negedge clk);
    end
    index = 0;
    while (slot_busy[index]) begin
      index++;
    end
    user.slot = 3'(index);
    user.expect_all();
    slot_busy[index] = 1'b1;
    by_slot[index] = user;
    user.started = 1'b1;
    slot_write = 1'b1;
    slot_write_index = 3'(index);
    slot_write_info = user.info;
    @(negedge clk);
    slot_write = 1'b0;
    for (int w = 0; w < 8; w++) begin
      order[w] = (first_word + w) % 8;
    end
    if (shuffle_words) begin
      order.shuffle();
    end
    for (int w = 0; w < 8; w++) begin
      returns.push_back('{user.id, order[w], cycle + 2 + (w == 0 ? hold : 0)});
    end
  endtask

  function automatic user_c new_user();
    user_c user;
    user = new(next_id);
    next_id++;
    users.push_back(user);
    user.info = '0;
    user.info.kind = SLOT_BLOCKACK;
    user.info.serial = {1'b0, frame_serial};
    user.info.retry_limit = 3'd7;
    user.info.context_base.valid = 1'b1;
    return user;
  endfunction

  // A user with window start ws, size code, start s0, edge, u1 and u2
  function automatic user_c window_user(input int agreement, input int ws, input int size_code, input int s0,
                                        input bit edge_valid, input int e, input int u1, input int u2,
                                        input int count, input int limit);
    user_c user;
    user = new_user();
    user.info.agreement = 9'(agreement);
    user.info.window_start = 12'(ws);
    user.info.size_code = 4'(size_code);
    user.info.start = 12'(s0);
    user.info.edge_valid = edge_valid;
    user.info.edge_sn = 12'(e);
    user.info.first_unacked = 12'(u1);
    user.info.second_unacked = 12'(u2);
    user.info.retry_count = 3'(count);
    user.info.retry_limit = 3'(limit);
    user.info.context_base.aid = 11'(agreement + 7);
    user.info.context_base.tid = 4'(agreement % 8);
    user.info.context_base.window_start = 12'(ws);
    user.info.context_base.size_code = 4'(size_code);
    user.info.context_base.retry_count = 3'(count);
    return user;
  endfunction

  function automatic void set_sn(input user_c user, input int sn);
    user.data[(sn >> 7) & 7][sn & 127] = 1'b1;
  endfunction

  // Expected record and window of a directed case
  function automatic bit has_record(input user_c user, input logic kind, input int block, input int count,
                                    input int sns [$]);
    logic [WORD_BITS-1:0] map;
    map = '0;
    foreach (sns[i]) begin
      map[sns[i] & 127] = 1'b1;
    end
    foreach (user.records[r]) begin
      if (user.records[r].kind == kind && user.records[r].block == 5'(block)) begin
        return user.records[r].map == map && int'(user.records[r].retry_count) == count;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit has_window(input user_c user, input int start, input int count, input int outstanding);
    return int'(user.context_after.window_start) == start && int'(user.context_after.retry_count) == count
      && user.outstanding == outstanding && user.moved == (start != int'(user.info.window_start));
  endfunction

  // A random user: window, acknowledgments and set bits drawn at random,
  // with sparse or dense words
  function automatic user_c random_user(input int agreement, input int density);
    user_c user;
    int ws;
    int size_code;
    int n;
    int j;
    int s0;
    int d;
    int e;
    int u1;
    int u2;
    bit edge_valid;
    ws = $urandom_range(4095);
    size_code = $urandom_range(99) < 40 ? 15 : $urandom_range(15);
    n = 64 * (size_code + 1);
    case ($urandom_range(9))
      0, 1, 2, 3: j = 0;
      4, 5: j = $urandom_range(20);
      6: j = $urandom_range(n + 40);
      7: j = $urandom_range(2047);
      default: j = $urandom_range(200);
    endcase
    s0 = sn_mod(ws + j);
    edge_valid = $urandom_range(99) < 90;
    if (edge_valid) begin
      d = $urandom_range(99) < 30 ? $urandom_range(n - 1) : $urandom_range(n - 1 < 100 ? n - 1 : 100);
      e = sn_mod(s0 + d);
      u1 = sn_mod(s0 + ($urandom_range(99) < 50 ? 0 : $urandom_range(d + 1)));
      if (u1 == sn_mod(e + 1)) begin
        u2 = u1;
      end else begin
        u2 = sn_mod(u1 + 1 + $urandom_range(sn_mod(e - u1)));
      end
    end else begin
      e = 0;
      u1 = s0;
      u2 = s0;
    end
    user = window_user(agreement, ws, size_code, s0, edge_valid, e, u1, u2, $urandom_range(7),
      $urandom_range(99) < 70 ? 7 : $urandom_range(7));
    if (low_limit_percent > 0) begin
      if ($urandom_range(99) < low_limit_percent) begin
        user.info.retry_limit = 3'($urandom_range(2));
      end
    end
    for (int w = 0; w < 8; w++) begin
      case (density)
        0: user.data[w] = '0;
        1: begin
          user.data[w] = '0;
          repeat ($urandom_range(3)) user.data[w][$urandom_range(127)] = 1'b1;
        end
        2: begin
          user.data[w] = '0;
          repeat ($urandom_range(12)) user.data[w][$urandom_range(127)] = 1'b1;
        end
        default: user.data[w] = {$urandom(), $urandom(), $urandom(), $urandom()};
      endcase
    end
    if ($urandom_range(99) < 30) begin
      set_sn(user, u1);
    end
    return user;
  endfunction

  // A window advance to m: no records, the passed SNs cleared by the lookup
  function automatic user_c advance_user(input int agreement);
    user_c user;
    int ws;
    int m;
    ws = $urandom_range(4095);
    m = later(ws, sn_mod(ws + ($urandom_range(99) < 50 ? $urandom_range(40) : $urandom_range(2047))));
    user = window_user(agreement, ws, $urandom_range(15), m, 1'b0, 0, m, m, $urandom_range(7), 7);
    user.info.kind = SLOT_ADVANCE;
    for (int w = 0; w < 8; w++) begin
      user.data[w] = '0;
      repeat ($urandom_range(4)) user.data[w][$urandom_range(127)] = 1'b1;
    end
    return user;
  endfunction

  // Wait until every user has left and the unit is idle
  task automatic drain(input string name);
    int limit;
    limit = 0;
    while ((returns.size() > 0 || slot_busy != '0 || !records_idle) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    idle(4);
    check(limit < 20000, $sformatf("%s drains", name));
    foreach (users[u]) begin
      check(users[u].records_left == 0, $sformatf("%s: user %0d wrote all its records", name, users[u].id));
      check(users[u].released, $sformatf("%s: user %0d released", name, users[u].id));
      check(users[u].notices == int'(users[u].moved), $sformatf("%s: user %0d notices", name, users[u].id));
    end
    check(records_idle, $sformatf("%s: records idle", name));
    check(credits == COLLECTOR_CREDITS, $sformatf("%s: credits back", name));
  endtask

  task automatic settle();
    ready_percent = 100;
    clear_percent = '{100, 100};
    clear_every = 0;
    notice_percent = 100;
    pair_percent = 100;
    low_limit_percent = 0;
    shuffle_words = 1'b1;
  endtask

  // Idle block: one word with handed-back bits returns alone, and its first
  // record is written LATENCY edges after C4, its clear CLEAR_LATENCY edges
  // after C4
  task automatic idle_case(input string name, input user_c user, input int hole_word);
    int returned_edge;
    settle();
    shuffle_words = 1'b0;
    first_write_edge = -1;
    start_user(user, 0, hole_word);
    // The word with bits goes first, the others later
    returns[returns.size() - 8].earliest = cycle + 3;
    for (int w = 1; w < 8; w++) begin
      returns[returns.size() - 8 + w].earliest = cycle + 40;
    end
    wait (last_return_edge > 0 && returns.size() == 7);
    returned_edge = last_return_edge;
    wait (first_write_edge >= 0);
    check(first_write_edge - returned_edge == expect_latency,
      $sformatf("%s: C4 to first record %0d cycles, expected %0d", name, first_write_edge - returned_edge,
        expect_latency));
    check(user.clear_edge[hole_word] - returned_edge == CLEAR_LATENCY,
      $sformatf("%s: C4 to its clear %0d cycles, expected %0d", name, user.clear_edge[hole_word] - returned_edge,
        CLEAR_LATENCY));
    $display("%s: C4 to first record %0d cycles, to its clear %0d", name, first_write_edge - returned_edge,
      user.clear_edge[hole_word] - returned_edge);
    drain(name);
  endtask

  initial begin
    user_c user;
    int parked_before;
    void'($value$plusargs("expect_latency=%d", expect_latency));
    void'($value$plusargs("expect_positions=%d", expect_positions));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int b = 0; b < BANKS; b++) begin
      bank_ret_valid[b] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // Idle latency: one retry, one drop, and a full record
    user = window_user(12, 1000, 0, 1000, 1'b1, 1019, 1000, 1020, 0, 7);
    set_sn(user, 1000);
    idle_case("idle retry", user, (1000 >> 7) & 7);
    user = window_user(13, 1000, 15, 1100, 1'b1, 1140, 1101, 1102, 0, 7);
    set_sn(user, 1010);
    idle_case("idle drop", user, (1010 >> 7) & 7);
    user = window_user(14, 1024, 15, 1024, 1'b1, 1150, 1024, 1025, 0, 7);
    for (int sn = 1030; sn < 1040; sn++) begin
      set_sn(user, sn);
    end
    idle_case("idle full", user, 0);

    // Finding 25: window start 1,024 with 1,024 to 1,151 set, SSN 1,034
    // with only 1,097 acknowledged. Word 0 gives a drop record of 10 bits
    // and a retry record of 63 bits, two full records. The queue refuses
    // until the second one and the record of a second user wait in the spill.
    settle();
    ready_percent = 0;
    spill_most = 0;
    user = window_user(20, 1024, 15, 1034, 1'b1, 1097, 1034, 1035, 0, 7);
    user.data[0] = '1;
    user.data[0][1097 & 127] = 1'b0;
    start_user(user, 0, 0);
    check(user.records.size() == 2 && user.records[0].kind == RECORD_DROP && $countones(user.records[0].map) == 10
      && user.records[1].kind == RECORD_RETRY && $countones(user.records[1].map) == 63,
      "finding 25: a drop of 10 bits and a retry of 63 bits from word 0");
    user = window_user(22, 100, 3, 100, 1'b1, 130, 101, 102, 0, 7);
    set_sn(user, 101);
    set_sn(user, 110);
    start_user(user, 0, 0);
    idle(40);
    check(spill_most == 2, $sformatf("finding 25: the second full record and the next user's record wait in the spill (%0d)",
      spill_most));
    ready_percent = 50;
    drain("finding 25, two full records");

    // A word across two blocks: drops in blocks 3 and 11 of the old window
    // and the hand-backs of block 19. The place of 2,560 in the neighbouring
    // word is read first in the old window, as a drop of SN 512. At limit 2
    // the MPDU at u1 is retried with count 1, and at limit 0 everything is
    // dropped.
    for (int limit = 0; limit <= 2; limit += 2) begin
      settle();
      user = window_user(30, 499, 14, 2495, 1'b1, 2536, 2495, 2496, 1, limit);
      set_sn(user, 505);
      set_sn(user, 509);
      for (int sn = 1410; sn < 1416; sn++) begin
        set_sn(user, sn);
      end
      set_sn(user, 2495);
      set_sn(user, 2496);
      set_sn(user, 2530);
      set_sn(user, 2560);
      start_user(user, 0, 3);
      check(user.records.size() == 4 && user.record_words[3] == 3
        && has_record(user, RECORD_DROP, 3, 0, '{505, 509})
        && has_record(user, RECORD_DROP, 11, 0, '{1410, 1411, 1412, 1413, 1414, 1415})
        && has_record(user, RECORD_DROP, 4, 0, '{512})
        && (limit == 0 ? has_record(user, RECORD_DROP, 19, 0, '{2495, 2496, 2530}) && has_window(user, 2537, 0, 0)
                       : has_record(user, RECORD_RETRY, 19, 1, '{2495, 2496, 2530}) && has_window(user, 2495, 1, 0)),
        $sformatf("word across two blocks at limit %0d: three records from word 3", limit));
      drain($sformatf("word across two blocks, limit %0d", limit));
    end

    // Park: u1 dropped at limit 2 in a word that returns after the one
    // holding u2, so the retry of u2 waits to learn its count
    settle();
    shuffle_words = 1'b0;
    parked_before = parked;
    user = window_user(40, 620, 15, 620, 1'b1, 700, 620, 690, 1, 2);
    set_sn(user, 620);
    set_sn(user, 690);
    set_sn(user, 650);
    start_user(user, 0, (690 >> 7) & 7);
    check(has_record(user, RECORD_DROP, 4, 1, '{620}) && has_record(user, RECORD_RETRY, 5, 1, '{650, 690})
      && has_window(user, 690, 1, 0), "park: u1 dropped with count 1, u2 retried with count 1");
    // The word holding u2 first, the word holding u1 well later
    for (int w = 0; w < 8; w++) begin
      if (returns[returns.size() - 8 + w].word == ((620 >> 7) & 7)) begin
        returns[returns.size() - 8 + w].earliest = cycle + 30;
      end
    end
    user = window_user(41, 0, 15, 0, 1'b1, 50, 3, 4, 0, 7);
    set_sn(user, 3);
    start_user(user, 0, 0);
    drain("park");
    check(parked > parked_before, "park: the retry of u2 is parked");

    // Limits 0 and 1. Take agreement 112 with window start 2,969, size 128,
    // SNs 2,969 to 2,973 sent and 2,970, 2,971 and 2,973 acknowledged, so e
    // is 2,973, u1 2,969 and u2 2,972. With u1 set or clear, the holes left
    // go in one drop record of block 23 and the window moves to 2,974.
    for (int limit = 0; limit <= 1; limit++) begin
      settle();
      user = window_user(112, 2969, 1, 2969, 1'b1, 2973, 2969, 2972, 0, limit);
      set_sn(user, 2969);
      set_sn(user, 2972);
      start_user(user, 0, 0);
      check(user.records.size() == 1 && has_record(user, RECORD_DROP, 23, 0, '{2969, 2972})
        && has_window(user, 2974, 0, 0), $sformatf("limit %0d, u1 set: one drop record with count 0", limit));
      drain($sformatf("limit %0d, u1 set", limit));

      user = window_user(112, 2969, 1, 2969, 1'b1, 2973, 2969, 2972, 0, limit);
      set_sn(user, 2972);
      set_sn(user, 2980);
      start_user(user, 0, 0);
      check(user.records.size() == 1 && has_record(user, RECORD_DROP, 23, 0, '{2972})
        && has_window(user, 2974, 0, 1), $sformatf("limit %0d, u1 clear: the window still moves past e", limit));
      drain($sformatf("limit %0d, u1 clear", limit));

      // Nothing handed back, and the window moves all the same
      user = window_user(112, 2969, 1, 2969, 1'b1, 2973, 2969, 2972, 2, limit);
      set_sn(user, 2975);
      start_user(user, 0, 0);
      check(user.records.size() == 0 && has_window(user, 2974, 0, 1),
        $sformatf("limit %0d, no hole set: no record, window to e + 1", limit));
      drain($sformatf("limit %0d, no hole set", limit));

      // u1 at the window start with count 4. Word 7 holds SNs 1,000 and
      // 1,010 of block 7 and 1,950 of block 15, and word 0 holds 1,100 of
      // block 8. Only the record holding u1 carries 4.
      user = window_user(113, 1000, 15, 1000, 1'b1, 2000, 1000, 1005, 4, limit);
      set_sn(user, 1000);
      set_sn(user, 1010);
      set_sn(user, 1950);
      set_sn(user, 1100);
      set_sn(user, 2001);
      start_user(user, 0, 7);
      check(user.records.size() == 3 && user.record_words[7] == 2
        && has_record(user, RECORD_DROP, 7, 4, '{1000, 1010}) && has_record(user, RECORD_DROP, 15, 0, '{1950})
        && has_record(user, RECORD_DROP, 8, 0, '{1100}) && has_window(user, 2001, 0, 1),
        $sformatf("limit %0d, holes in two blocks of one word: count 4 only with u1", limit));
      drain($sformatf("limit %0d, holes in two blocks", limit));

      // Passed SNs 105 and 110 share the drop record of block 0 with the
      // hand-backs 125 and 127, and 128 and 200 go in block 1
      user = window_user(114, 100, 15, 120, 1'b1, 300, 125, 130, 2, limit);
      set_sn(user, 105);
      set_sn(user, 110);
      set_sn(user, 125);
      set_sn(user, 127);
      set_sn(user, 128);
      set_sn(user, 200);
      set_sn(user, 300);
      set_sn(user, 301);
      start_user(user, 0, 0);
      check(user.records.size() == 3 && has_record(user, RECORD_DROP, 0, 0, '{105, 110, 125, 127})
        && has_record(user, RECORD_DROP, 1, 0, '{128, 200}) && has_record(user, RECORD_DROP, 2, 0, '{300})
        && has_window(user, 301, 0, 1), $sformatf("limit %0d, passed SNs and hand-backs in one block", limit));
      drain($sformatf("limit %0d, passed SNs and hand-backs", limit));

      // The start 1,500 SNs past a window of 256, so the hand-backs lie in
      // other blocks than the old window's
      user = window_user(115, 0, 3, 1500, 1'b1, 1600, 1500, 1501, 5, limit);
      set_sn(user, 10);
      set_sn(user, 1500);
      set_sn(user, 1550);
      set_sn(user, 1600);
      start_user(user, 0, 0);
      check(user.records.size() == 3 && has_record(user, RECORD_DROP, 0, 0, '{10})
        && has_record(user, RECORD_DROP, 11, 0, '{1500}) && has_record(user, RECORD_DROP, 12, 0, '{1550, 1600})
        && has_window(user, 1601, 0, 0), $sformatf("limit %0d, hand-backs apart from the old window", limit));
      drain($sformatf("limit %0d, hand-backs apart from the old window", limit));

      // The park layout: u1 returns 30 cycles after the word holding u2
      settle();
      shuffle_words = 1'b0;
      user = window_user(42, 600, 15, 600, 1'b1, 700, 620, 690, 0, limit);
      set_sn(user, 620);
      set_sn(user, 690);
      set_sn(user, 650);
      start_user(user, 0, (690 >> 7) & 7);
      check(user.records.size() == 2 && has_record(user, RECORD_DROP, 4, 0, '{620})
        && has_record(user, RECORD_DROP, 5, 0, '{650, 690}) && has_window(user, 701, 0, 0),
        $sformatf("limit %0d, word of u1 late: drops only", limit));
      for (int w = 0; w < 8; w++) begin
        if (returns[returns.size() - 8 + w].word == ((620 >> 7) & 7)) begin
          returns[returns.size() - 8 + w].earliest = cycle + 30;
        end
      end
      user = window_user(43, 0, 15, 0, 1'b1, 50, 3, 4, 0, limit);
      set_sn(user, 3);
      start_user(user, 0, 0);
      drain($sformatf("limit %0d, word of u1 late", limit));
    end

    // Limit 2 on the same layout as agreement 112: u1 at the window start
    // with count 1 is dropped and u2 retried with count 1, and away from
    // the window start u1 is retried with count 1
    settle();
    user = window_user(112, 2969, 1, 2969, 1'b1, 2973, 2969, 2972, 1, 2);
    set_sn(user, 2969);
    set_sn(user, 2972);
    start_user(user, 0, 0);
    check(user.records.size() == 2 && has_record(user, RECORD_DROP, 23, 1, '{2969})
      && has_record(user, RECORD_RETRY, 23, 1, '{2972}) && has_window(user, 2972, 1, 0),
      "limit 2, u1 at the window start: dropped, u2 retried with count 1");
    drain("limit 2, u1 at the window start");
    user = window_user(112, 2960, 1, 2969, 1'b1, 2973, 2969, 2972, 1, 2);
    set_sn(user, 2965);
    set_sn(user, 2969);
    set_sn(user, 2972);
    start_user(user, 0, 0);
    check(user.records.size() == 2 && has_record(user, RECORD_DROP, 23, 0, '{2965})
      && has_record(user, RECORD_RETRY, 23, 1, '{2969, 2972}) && has_window(user, 2969, 1, 0),
      "limit 2, u1 past the window start: retried with count 1");
    drain("limit 2, u1 past the window start");
    user = window_user(112, 2969, 1, 2969, 1'b1, 2973, 2969, 2972, 1, 2);
    set_sn(user, 2972);
    start_user(user, 0, 0);
    check(user.records.size() == 1 && has_record(user, RECORD_RETRY, 23, 0, '{2972}) && has_window(user, 2969, 1, 0),
      "limit 2, u1 clear: the window holds");
    drain("limit 2, u1 clear");

    // A pair across two users: the last word of the first gives a retry and a
    // drop, and the record of the second user waits for both
    settle();
    shuffle_words = 1'b0;
    user = window_user(50, 1000, 15, 1010, 1'b1, 1100, 1010, 1011, 0, 7);
    set_sn(user, 1005);
    set_sn(user, 1015);
    start_user(user, 0, 0);
    // The first word alone, the rest in pairs, so that the last one pairs
    // with the next user's first
    for (int w = 1; w < 8; w++) begin
      returns[returns.size() - 8 + w].earliest = cycle + 4;
    end
    check(user.record_words[7] == 2, "the last word of the first user gives two records");
    user = window_user(51, 0, 15, 0, 1'b1, 60, 1, 2, 0, 7);
    set_sn(user, 1);
    start_user(user, 0, 0);
    drain("pair across two users");

    // Random users: sparse, mixed and dense words, the queue, the clears and
    // the window FIFO refusing at times. Round 6 refuses the oldest clear
    // most of the time, so the younger ones pass it, round 7 takes every
    // clear at once in one cycle of five, and round 8 gives most users a
    // retry limit of 0, 1 or 2.
    for (int round = 0; round < 9; round++) begin
      settle();
      case (round)
        0: begin
        end
        1: begin
          ready_percent = 60;
          clear_percent = '{90, 40};
        end
        2: begin
          ready_percent = 15;
          clear_percent = '{70, 20};
          notice_percent = 70;
        end
        3: begin
          clear_percent = '{100, 0};
          pair_percent = 60;
        end
        4: begin
          ready_percent = 95;
          clear_percent = '{95, 80};
        end
        5: begin
          ready_percent = 40;
          clear_percent = '{60, 60};
          notice_percent = 90;
        end
        6: begin
          ready_percent = 80;
          clear_percent = '{25, 90};
        end
        7: begin
          clear_every = 5;
        end
        default: begin
          ready_percent = 70;
          clear_percent = '{80, 60};
          low_limit_percent = 70;
        end
      endcase
      for (int u = 0; u < 120; u++) begin
        int density;
        density = $urandom_range(9) < 5 ? 1 : $urandom_range(9) < 6 ? 2 : $urandom_range(3);
        if ($urandom_range(99) < 3) begin
          frame_taken = 1'b1;
          @(negedge clk);
          frame_taken = 1'b0;
        end
        if ($urandom_range(99) < 5) begin
          user = advance_user($urandom_range(511));
        end else begin
          user = random_user($urandom_range(511), density);
        end
        start_user(user, $urandom_range(99) < 10 ? $urandom_range(6) : 0, 0);
      end
      drain($sformatf("random round %0d", round));
    end

    // Rate: two words a cycle, one hole each, everything ready
    begin
      int start_edge;
      int records;
      settle();
      first_write_edge = -1;
      start_edge = cycle;
      records = retries_written;
      for (int u = 0; u < 8; u++) begin
        user = window_user(100 + 2 * u, 128 * u, 15, 128 * u, 1'b1, 128 * u + 1000, 128 * u, 128 * u + 1, 0, 7);
        for (int w = 0; w < 8; w++) begin
          set_sn(user, 128 * u + 128 * w + 5);
        end
        start_user(user, 0, u);
      end
      drain("rate");
      $display("rate: %0d one-bit records in %0d cycles", retries_written - records,
        users[users.size() - 1].last_record_edge - first_write_edge + 1);
    end

    // The counters take one record a cycle, so they trail a burst
    idle(100);
    check(retry_events == retries_written && drop_events == drops_written,
      $sformatf("record counters %0d and %0d, written %0d and %0d", retry_events, drop_events, retries_written,
        drops_written));
    $display("records written: %0d short, %0d full, %0d groups of three short records, %0d users",
      short_records, full_records, three_short_groups, users.size());
    begin
      int low_limit_users;
      low_limit_users = 0;
      foreach (users[u]) begin
        low_limit_users += int'(users[u].info.kind == SLOT_BLOCKACK && users[u].info.retry_limit < 3'd2
          && users[u].info.edge_valid
          && sn_mod(int'(users[u].info.first_unacked) - int'(users[u].info.start))
             <= sn_mod(int'(users[u].info.edge_sn) - int'(users[u].info.start)));
      end
      $display("%0d users with a retry range at limit 0 or 1", low_limit_users);
      check(low_limit_users > 60, "the random rounds reach limits 0 and 1");
    end
    $display("spill held up to %0d records (full for %0d cycles), %0d parked, %0d offers waiting for a clear",
      spill_most, spill_full_cycles, parked, blocked_offers);
    $display("clears: %0d cycles with two or more taken, %0d with four, %0d with the oldest passed, %0d with a younger one refused, %0d entry cycles issued behind an older one",
      taken_together, four_taken, passed_oldest, refused_younger, issued_waiting);
    check(spill_most == 3 && three_short_groups > 0 && frame_checks > 0 && parked > 0 && blocked_offers > 0,
      "the cases reach a full spill, three short records, the park, a waiting offer and frame_write");
    check(taken_together > 0 && four_taken > 0 && passed_oldest > 0 && refused_younger > 0 && issued_waiting > 0,
      "the cases reach clears taken together, four at once, past the oldest, refused, and issued behind an older one");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
