// Unit bench of the dispatcher and the sixteen scoreboard banks
module bam_bank_latency_tb;
  import bam_pkg::*;

  parameter int LANES = 4;
  localparam int LATENCY = 3;
  localparam int CLEAR_LANES = LANES < CLEAR_OFFERS ? LANES : CLEAR_OFFERS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_open = 1'b0;
  logic sweep_active = 1'b0;
  logic [7:0] sweep_row = '0;

  logic txr_valid = 1'b0;
  logic txr_ready;
  logic [63:0] txr_data = '0;
  logic advance_valid;
  logic advance_ready = 1'b1;
  advance_t advance;
  logic advance_busy = 1'b0;
  logic [2:0] ba_valid = '0;
  word_op_t ba_op [3];
  logic [2:0] ba_accept;
  logic [BANKS-1:0] ba_banks = '0;
  logic [CLEAR_OFFERS-1:0] clear_valid = '0;
  logic [CLEAR_OFFERS-1:0] clear_ready;
  word_op_t clear_op [CLEAR_OFFERS];
  logic clear_alone;
  logic [LANES-1:0] lane_valid;
  word_op_t lane_op [LANES];
  events_t events;
  logic [LANES-1:0] bank_ret_valid [BANKS];
  word_ret_t bank_ret [BANKS][LANES];

  always #5 clk = ~clk;

  // Entries of the collector's clear queue. The random traffic counts its
  // own queue. A directed case offers every entry that has not issued and
  // names the issued ones still kept behind the oldest.
  int clear_entries = -1;
  int clears_issued_behind = 0;

  assign clear_alone = clear_entries >= 0 ? clear_entries == 1
                     : clear_valid == CLEAR_OFFERS'(1) && clears_issued_behind == 0;

  bam_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .txr_valid(txr_valid),
    .txr_ready(txr_ready),
    .txr_data(txr_data),
    .check_agreement(),
    .check_sn(),
    .check_passed(1'b0),
    .popped_valid(1'b0),
    .popped_agreement('0),
    .popped_start('0),
    .notice_valid(1'b0),
    .notice('0),
    .pending_valid('0),
    .pending_agreement('0),
    .taking_go(1'b0),
    .taking_agreement('0),
    .taking_slot('0),
    .slots_held(),
    .ba_held('0),
    .advance_valid(advance_valid),
    .advance_ready(advance_ready),
    .advance(advance),
    .advance_busy(advance_busy),
    .ba_valid(ba_valid),
    .ba_op(ba_op),
    .ba_accept(ba_accept),
    .ba_banks(ba_banks),
    .clear_valid(clear_valid),
    .clear_alone(clear_alone),
    .clear_ready(clear_ready),
    .clear_op(clear_op),
    .lane_valid(lane_valid),
    .lane_op(lane_op),
    .events(events)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Expected latency, skewed for one bank by plusargs to show a failure
  int skew_bank = 0;
  int skew_latency = LATENCY;

  function automatic int expected_latency(input int bank);
    return bank == skew_bank ? skew_latency : LATENCY;
  endfunction

  // Reference scoreboard, updated in issue order at D0
  typedef struct {
    logic [WORD_BITS-1:0] word;
    int issued;
    logic [2:0] tag;
    int lane;
  } expect_t;

  logic [WORD_BITS-1:0] model [BANKS][256];
  expect_t pending [BANKS][$];
  int cycle = 0;

  typedef struct {
    int cycle;
    word_op_t op;
  } issue_t;

  issue_t issue_log [$];
  logic [BANKS-1:0] last_banks = '0;
  logic [7:0] last_rows [BANKS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Advance busy flag, as the lookup keeps it
  logic last_advance_word = 1'b0;

  always @(posedge clk) begin
    if (advance_valid && advance_ready) begin
      advance_busy <= 1'b1;
    end else if (last_advance_word && ba_valid[0] && ba_accept[0]) begin
      advance_busy <= 1'b0;
    end
  end

  // D0 monitor
  always @(negedge clk) begin
    logic [BANKS-1:0] banks;
    banks = '0;
    if (rst_n && !sweep_active) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k]) begin
          word_op_t op;
          op = lane_op[k];
          if (banks[op.bank]) begin
            check(1'b0, $sformatf("two lanes to bank %0d in cycle %0d", op.bank, cycle));
          end
          if (last_banks[op.bank] && last_rows[op.bank] != op.row) begin
            check(1'b0, $sformatf("bank %0d given a new row right after another in cycle %0d", op.bank, cycle));
          end
          banks[op.bank] = 1'b1;
          last_rows[op.bank] = op.row;
          model[op.bank][op.row] = (model[op.bank][op.row] & ~op.clear) | op.set;
          issue_log.push_back('{cycle, op});
          if (op.ret) begin
            pending[op.bank].push_back('{model[op.bank][op.row], cycle, op.tag, k});
          end
        end
      end
    end
    last_banks = banks;
  end

  // Rules of the clears and the three lookup words, checked once the cycle's
  // inputs have settled. A lookup word left waiting must have been held by
  // its bank, by an earlier word or by the oldest clear, never by the lanes,
  // as long as the oldest clear and the earlier words leave it one.
  int oldest_waited = 0;
  int younger_issued = 0;
  int younger_passed = 0;
  int younger_kept_off = 0;
  int younger_off_word = 0;
  int three_clears = 0;
  int four_clears = 0;
  int oldest_gave_way = 0;
  int oldest_went_late = 0;
  int oldest_went_first = 0;
  int oldest_past_issued = 0;

  function automatic bit row_open(input word_op_t op);
    return !last_banks[op.bank] || last_rows[op.bank] == op.row;
  endfunction

  function automatic bit offered(input logic [3:0] bank);
    for (int i = 0; i < 3; i++) begin
      if (ba_valid[i] && ba_op[i].bank == bank) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The oldest clear gives way while it is alone in its queue, for its first
  // two waiting cycles
  function automatic bit oldest_may_wait();
    return clear_valid[0] && clear_alone && offered(clear_op[0].bank) && oldest_waited < 2;
  endfunction

  function automatic bit word_held(input int i);
    word_op_t op;
    bit held;
    op = ba_op[i];
    held = !row_open(op);
    held = held || (clear_valid[0] && !oldest_may_wait() && clear_op[0].bank == op.bank && clear_op[0].row != op.row);
    for (int j = 0; j < i; j++) begin
      held = held || (ba_valid[j] && ba_op[j].bank == op.bank && ba_op[j].row != op.row);
    end
    if (i == 1) begin
      held = held || (!ba_accept[0] && ba_op[0].tag != op.tag);
    end
    if (i == 2) begin
      held = held || ba_accept[1:0] != 2'b11;
    end
    return held;
  endfunction

  // Banks and lanes taken by the clears and words issued this cycle
  function automatic logic [BANKS-1:0] banks_taken();
    logic [BANKS-1:0] banks;
    banks = '0;
    for (int k = 0; k < CLEAR_OFFERS; k++) begin
      if (clear_ready[k]) begin
        banks[clear_op[k].bank] = 1'b1;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (ba_accept[i]) begin
        banks[ba_op[i].bank] = 1'b1;
      end
    end
    return banks;
  endfunction

  // A younger clear waits only for an offered word on its bank, its bank's
  // history, the oldest clear on its bank, another clear ahead of it on its
  // bank, a bank already taken this cycle, or a lack of lanes
  function automatic bit younger_held(input int k);
    word_op_t op;
    logic [BANKS-1:0] taken;
    bit held;
    op = clear_op[k];
    taken = banks_taken();
    held = offered(op.bank) || !row_open(op) || taken[op.bank] || $countones(taken) >= LANES;
    held = held || (clear_valid[0] && !oldest_may_wait() && clear_op[0].bank == op.bank);
    for (int j = 1; j < k; j++) begin
      held = held || (clear_valid[j] && clear_op[j].bank == op.bank && clear_op[j].row != op.row);
    end
    return held;
  endfunction

  always @(negedge clk) begin
    #3;
    if (rst_n && !sweep_active) begin
      check((clear_ready & ~clear_valid) == '0, $sformatf("clear taken without an offer in cycle %0d", cycle));

      // Oldest clear
      if (clear_valid[0] && !clear_ready[0] && row_open(clear_op[0])) begin
        oldest_gave_way++;
        check(clear_alone, $sformatf("oldest clear waited with another entry in its queue in cycle %0d", cycle));
        check(offered(clear_op[0].bank),
          $sformatf("oldest clear waited with no word offered on bank %0d in cycle %0d", clear_op[0].bank, cycle));
        check(oldest_waited < 2, $sformatf("oldest clear gave way for a third cycle in cycle %0d", cycle));
      end
      if (oldest_may_wait()) begin
        check(!clear_ready[0],
          $sformatf("lone oldest clear took bank %0d of an offered word in cycle %0d", clear_op[0].bank, cycle));
      end
      if (clear_ready[0] && offered(clear_op[0].bank)) begin
        oldest_went_first += !clear_alone;
        oldest_went_late += clear_alone && oldest_waited == 2;
        oldest_past_issued += !clear_alone && !clear_valid[1];
      end

      // Younger clears
      for (int k = 1; k < CLEAR_OFFERS; k++) begin
        if (clear_ready[k]) begin
          younger_issued++;
          younger_passed += clear_valid[0] && !clear_ready[0];
          check(!offered(clear_op[k].bank),
            $sformatf("younger clear %0d to bank %0d of an offered word in cycle %0d", k, clear_op[k].bank, cycle));
          for (int i = 0; i < 3; i++) begin
            if (ba_valid[i] && !ba_accept[i]) begin
              check(word_held(i), $sformatf("younger clear %0d took the lane of lookup word %0d in cycle %0d", k, i, cycle));
            end
          end
        end else if (clear_valid[k]) begin
          younger_kept_off += offered(clear_op[k].bank) && row_open(clear_op[k]);
          for (int i = 0; i < 3; i++) begin
            younger_off_word += ba_accept[i] && ba_op[i].bank == clear_op[k].bank && ba_op[i].row == clear_op[k].row;
          end
          check(younger_held(k), $sformatf("younger clear %0d waited for nothing in cycle %0d", k, cycle));
        end
      end
      three_clears += $countones(clear_ready) >= 3;
      four_clears += clear_ready == '1;

      // Lookup words
      if (ba_accept[1] && !ba_accept[0]) begin
        check(ba_op[0].tag == ba_op[1].tag, $sformatf("word of the next user passed a held word in cycle %0d", cycle));
      end
      if (ba_accept[2]) begin
        check(ba_valid[2] && ba_accept[1:0] == 2'b11,
          $sformatf("third word without the first two in cycle %0d", cycle));
      end
      for (int i = 0; i < 3 && i < LANES - 1; i++) begin
        if (ba_valid[i] && !ba_accept[i]) begin
          check(word_held(i), $sformatf("lookup word %0d lost its lane in cycle %0d", i, cycle));
        end
      end
    end
    oldest_waited = rst_n && clear_valid[0] && !clear_ready[0] ? oldest_waited + 1 : 0;
  end

  // Banks and their return monitors
  int measured [BANKS];
  logic [WORD_BITS-1:0] returned [BANKS];
  int lane_returns [BANKS][LANES];
  int lane_latency [BANKS][LANES];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bam_bank #(
      .LANES(LANES),
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(1'b0),
      .sweep_active(sweep_active),
      .sweep_row(sweep_row),
      .lane_valid(lane_valid),
      .lane_op(lane_op),
      .ret_valid(bank_ret_valid[b]),
      .ret(bank_ret[b])
    );

    always @(negedge clk) begin
      if (rst_n) begin
        for (int k = 0; k < LANES; k++) begin
          if (bank_ret_valid[b][k]) begin
            if (pending[b].size() == 0) begin
              check(1'b0, $sformatf("bank %0d returned a word that was never asked for", b));
            end else begin
              expect_t head;
              head = pending[b].pop_front();
              measured[b] = cycle - head.issued;
              returned[b] = g_bank[b].u_bank.rd_data;
              check(bank_ret[b][k].data == head.word && g_bank[b].u_bank.rd_data == head.word,
                $sformatf("bank %0d merged word", b));
              check(bank_ret[b][k].tag == head.tag && bank_ret[b][k].bank == 4'(b),
                $sformatf("bank %0d tag and bank", b));
              check(k == head.lane, $sformatf("bank %0d returned on lane %0d, issued on lane %0d", b, k, head.lane));
              lane_returns[b][k]++;
              lane_latency[b][k] = measured[b];
              check(measured[b] == expected_latency(b),
                $sformatf("bank %0d latency %0d, expected %0d", b, measured[b], expected_latency(b)));
            end
          end
        end
      end
    end
  end

  // Stimulus helpers, driven on the falling edge
  function automatic word_op_t make_op(input int bank, input int row,
      input logic [WORD_BITS-1:0] clear, input logic [WORD_BITS-1:0] set,
      input logic ret, input logic [2:0] tag);
    word_op_t op;
    op.bank = 4'(bank);
    op.row = 8'(row);
    op.clear = clear;
    op.set = set;
    op.ret = ret;
    op.tag = tag;
    return op;
  endfunction

  function automatic logic [63:0] make_txr(input logic [1:0] kind, input int agreement, input int sn);
    logic [63:0] data;
    data = '0;
    data[TXR_KIND_HI:TXR_KIND_LO] = kind;
    data[TXR_AGR_HI:TXR_AGR_LO] = 9'(agreement);
    data[TXR_AID_HI:TXR_AID_LO] = 11'(agreement + 100);
    data[TXR_TID_HI:TXR_TID_LO] = 4'(agreement % 8);
    data[TXR_SN_HI:TXR_SN_LO] = 12'(sn);
    return data;
  endfunction

  task automatic send_ba(input word_op_t op);
    ba_valid = 3'b001;
    ba_op[0] = op;
    #1;
    while (!ba_accept[0]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ba_valid = 3'b000;
  endtask

  task automatic send_txr(input logic [63:0] data);
    txr_valid = 1'b1;
    txr_data = data;
    #1;
    while (!txr_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    txr_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read_word(input int bank, input int row);
    send_ba(make_op(bank, row, '0, '0, 1'b1, 3'd7));
    idle(LATENCY + 2);
  endtask

  function automatic int issues_to(input int bank, input int row);
    int count;
    count = 0;
    foreach (issue_log[i]) begin
      if (issue_log[i].op.bank == 4'(bank) && issue_log[i].op.row == 8'(row)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_issue(input int bank, input int row);
    foreach (issue_log[i]) begin
      if (issue_log[i].op.bank == 4'(bank) && issue_log[i].op.row == 8'(row)) begin
        return issue_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic int last_issue(input int bank, input int row);
    int found;
    found = -1;
    foreach (issue_log[i]) begin
      if (issue_log[i].op.bank == 4'(bank) && issue_log[i].op.row == 8'(row)) begin
        found = issue_log[i].cycle;
      end
    end
    return found;
  endfunction

  function automatic word_op_t op_to(input int bank, input int row);
    foreach (issue_log[i]) begin
      if (issue_log[i].op.bank == 4'(bank) && issue_log[i].op.row == 8'(row)) begin
        return issue_log[i].op;
      end
    end
    return '0;
  endfunction

  // Agreement and SN of a bit, for transmit records
  function automatic int agreement_of(input int bank, input int row);
    return row * 2 + bank / 8;
  endfunction

  function automatic int sn_of(input int bank, input int bit_index);
    return (bank % 8) * 128 + bit_index;
  endfunction

  // Random traffic on rows 200 to 207 of every bank, after their upper half
  // is set. Lookup words clear bits 64 to 95, hand-back clears bits 96 to
  // 127 and transmit records set bits 0 to 63, so the words must end the
  // same whatever order the dispatcher chose. The lookup side behaves as its
  // queue does: users of eight words, a new user never for an agreement
  // still waiting, up to three waiting words offered, and the second taken
  // alone only when the dispatcher says so. The clear side behaves as the
  // collector's clear queue: four entries, up to two sent a cycle while two
  // are free, every entry that has not issued offered, and issued entries
  // kept until every older one has issued.
  localparam int STRESS_ROW = 200;
  localparam int STRESS_ROWS = 8;

  logic [WORD_BITS-1:0] source_model [BANKS][STRESS_ROWS];

  typedef struct {
    word_op_t op;
    bit issued;
  } queued_clear_t;

  function automatic bit clear_queued(input queued_clear_t list [$], input int bank, input int row);
    foreach (list[i]) begin
      if (list[i].op.bank == 4'(bank) && list[i].op.row == 8'(row)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit agreement_waiting(input word_op_t list [$], input int half, input int row);
    foreach (list[i]) begin
      if (list[i].bank[3] == 1'(half) && list[i].row == 8'(row)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic stress(input int cycles, input int user_odds, input int clear_odds);
    word_op_t words [$];
    queued_clear_t clears [$];
    int users;
    int words_taken;
    int clears_taken;
    int sets_taken;
    int alone;
    int three;
    int third_held;
    logic [2:0] word_accept;
    logic [CLEAR_OFFERS-1:0] clear_accept;
    logic set_accept;

    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < STRESS_ROWS; r++) begin
        source_model[b][r] = model[b][STRESS_ROW + r] | {64'hffff_ffff_ffff_ffff, 64'h0};
        send_ba(make_op(b, STRESS_ROW + r, '0, {64'hffff_ffff_ffff_ffff, 64'h0}, 1'b0, 3'd0));
      end
    end
    idle(LATENCY + 3);

    users = 0;
    words_taken = 0;
    clears_taken = 0;
    sets_taken = 0;
    alone = 0;
    three = 0;
    third_held = 0;
    for (int t = 0; t < cycles || words.size() > 0 || clears.size() > 0 || txr_valid; t++) begin
      // New user, for an agreement with no word waiting
      if (t < cycles && words.size() < 4 && $urandom_range(1, 100) <= user_odds) begin
        int row;
        int half;
        int first;
        row = STRESS_ROW + $urandom_range(0, STRESS_ROWS - 1);
        half = $urandom_range(0, 1);
        first = $urandom_range(0, 7);
        if (!agreement_waiting(words, half, row)) begin
          for (int w = 0; w < 8; w++) begin
            words.push_back(make_op(half * 8 + (first + w) % 8, row, {32'h0, $urandom, 64'h0}, '0, 1'b1, 3'(users)));
          end
          users++;
        end
      end

      // One or two new hand-back clears while two entries are free, never
      // for a word that the queue still holds
      if (t < cycles && clears.size() <= CLEAR_OFFERS - 2 && $urandom_range(1, 100) <= clear_odds) begin
        repeat ($urandom_range(1, 2)) begin
          int bank;
          int row;
          bank = $urandom_range(0, BANKS - 1);
          row = STRESS_ROW + $urandom_range(0, STRESS_ROWS - 1);
          if (!clear_queued(clears, bank, row)) begin
            clears.push_back('{make_op(bank, row, {$urandom, 96'h0}, '0, 1'b0, 3'd0), 1'b0});
          end
        end
      end

      // New transmit record once the last one is taken
      if (t < cycles && !txr_valid && $urandom_range(0, 2) == 0) begin
        int bank;
        txr_valid = 1'b1;
        bank = $urandom_range(0, BANKS - 1);
        txr_data = make_txr(TXR_KIND_TRANSMIT, agreement_of(bank, STRESS_ROW + $urandom_range(0, STRESS_ROWS - 1)),
          sn_of(bank, $urandom_range(0, 63)));
      end

      ba_valid = {words.size() > 2, words.size() > 1, words.size() > 0};
      ba_op[0] = words.size() > 0 ? words[0] : '0;
      ba_op[1] = words.size() > 1 ? words[1] : '0;
      ba_op[2] = words.size() > 2 ? words[2] : '0;
      ba_banks = '0;
      foreach (words[i]) begin
        ba_banks[words[i].bank] = 1'b1;
      end
      for (int k = 0; k < CLEAR_OFFERS; k++) begin
        clear_valid[k] = k < clears.size() && !clears[k].issued;
        clear_op[k] = k < clears.size() ? clears[k].op : '0;
      end
      clear_entries = clears.size();
      #1;
      word_accept = ba_accept & ba_valid;
      clear_accept = clear_ready & clear_valid;
      set_accept = txr_valid & txr_ready;
      @(negedge clk);

      // Taken words leave their lists, issued clears leave from the head, and
      // the source model follows them
      for (int i = 2; i >= 0; i--) begin
        if (word_accept[i]) begin
          source_model[words[i].bank][words[i].row - STRESS_ROW] &= ~words[i].clear;
          words.delete(i);
          words_taken++;
        end
      end
      for (int k = 0; k < CLEAR_OFFERS; k++) begin
        if (clear_accept[k]) begin
          source_model[clears[k].op.bank][clears[k].op.row - STRESS_ROW] &= ~clears[k].op.clear;
          clears[k].issued = 1'b1;
          clears_taken++;
        end
      end
      while (clears.size() > 0 && clears[0].issued) begin
        void'(clears.pop_front());
      end
      alone += word_accept == 3'b010;
      three += word_accept == 3'b111;
      third_held += ba_valid[2] && word_accept == 3'b011;
      if (set_accept) begin
        int bank;
        int row;
        bank = {txr_data[TXR_AGR_LO], txr_data[TXR_SN_LO+9:TXR_SN_LO+7]};
        row = txr_data[TXR_AGR_HI:TXR_AGR_LO+1];
        source_model[bank][row - STRESS_ROW][txr_data[TXR_SN_LO+6:TXR_SN_LO]] = 1'b1;
        txr_valid = 1'b0;
        sets_taken++;
      end
    end
    ba_valid = 3'b000;
    ba_banks = '0;
    clear_valid = '0;
    clear_entries = -1;

    // Waiting sets drain, then every word must match the sources
    idle(40);
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < STRESS_ROWS; r++) begin
        check(model[b][STRESS_ROW + r] == source_model[b][r],
          $sformatf("bank %0d row %0d holds every operation of the random traffic", b, STRESS_ROW + r));
      end
    end
    $display("random traffic, user odds %0d%%, clear odds %0d%%: %0d users, %0d lookup words, %0d clears, %0d sets",
      user_odds, clear_odds, users, words_taken, clears_taken, sets_taken);
    $display("random traffic: %0d second words alone, %0d three words together, %0d third words held",
      alone, three, third_held);
    check(alone > 0 && third_held > 0 && (three > 0 || LANES < 4), "random traffic reached every rule of the words");
  endtask

  int first_latency;
  bit all_equal;

  initial begin
    void'($value$plusargs("expect_bank=%d", skew_bank));
    void'($value$plusargs("expect_latency=%d", skew_latency));
    ba_op[0] = '0;
    ba_op[1] = '0;
    ba_op[2] = '0;
    foreach (clear_op[k]) clear_op[k] = '0;
    foreach (model[b, r]) model[b][r] = '0;

    // Reset and init sweep
    idle(4);
    rst_n = 1'b1;
    sweep_active = 1'b1;
    for (int r = 0; r < 256; r++) begin
      sweep_row = 8'(r);
      @(negedge clk);
      check(!txr_ready, "transmit port closed during the sweep");
    end
    sweep_active = 1'b0;
    port_open = 1'b1;
    idle(2);

    // Latency of every bank in an idle system
    for (int b = 0; b < BANKS; b++) begin
      int row;
      row = (b * 37 + 5) % 256;
      send_ba(make_op(b, row, '0, {64'h0, 64'h1 << b}, 1'b1, 3'(b % 8)));
      idle(LATENCY + 3);
      check(returned[b] == {64'h0, 64'h1 << b}, $sformatf("bank %0d swept row reads as zero before the set", b));
    end
    all_equal = 1'b1;
    first_latency = measured[0];
    for (int b = 0; b < BANKS; b++) begin
      $display("bank %2d latency %0d cycles", b, measured[b]);
      all_equal = all_equal && measured[b] == first_latency;
    end
    check(all_equal, "every bank answers in the same cycle count");

    // Same-word forwarding, three operations back to back
    issue_log.delete();
    send_ba(make_op(6, 40, '0, 128'hff, 1'b1, 3'd1));
    send_ba(make_op(6, 40, 128'h0f, 128'h3 << 100, 1'b1, 3'd2));
    send_ba(make_op(6, 40, 128'h1 << 101, 128'h4, 1'b1, 3'd3));
    idle(LATENCY + 3);
    check(issues_to(6, 40) == 3 && last_issue(6, 40) - first_issue(6, 40) == 2,
      "same-word operations issue on consecutive cycles");
    check(returned[6] == ((128'hf0 | 128'h4) | (128'h1 << 100)), "forwarded operations apply in order");

    // Different words of one bank, every second cycle
    issue_log.delete();
    ba_valid = 3'b011;
    ba_op[0] = make_op(9, 1, '0, 128'h10, 1'b1, 3'd1);
    ba_op[1] = make_op(9, 2, '0, 128'h20, 1'b1, 3'd2);
    #1;
    check(ba_accept == 3'b001, "second word on a busy bank waits");
    @(negedge clk);
    send_ba(make_op(9, 2, '0, 128'h20, 1'b1, 3'd2));
    idle(LATENCY + 3);
    check(first_issue(9, 2) - first_issue(9, 1) == 2, "different word of one bank issues two cycles later");
    check(returned[9] == 128'h20, "second word merged from its own row");
    read_word(9, 1);
    check(returned[9] == 128'h10, "first word kept");

    // Second word of the same user alone past a first word held by its bank
    issue_log.delete();
    send_ba(make_op(10, 1, '0, 128'h10, 1'b1, 3'd1));
    ba_valid = 3'b011;
    ba_op[0] = make_op(10, 2, '0, 128'h20, 1'b1, 3'd2);
    ba_op[1] = make_op(5, 7, '0, 128'h40, 1'b1, 3'd2);
    #1;
    check(ba_accept == 3'b010, "second word issues alone past a held first word");
    @(negedge clk);
    send_ba(make_op(10, 2, '0, 128'h20, 1'b1, 3'd2));
    idle(LATENCY + 3);
    check(first_issue(5, 7) - first_issue(10, 1) == 1 && first_issue(10, 2) - first_issue(10, 1) == 2,
      "held first word follows one cycle later");
    check(issues_to(5, 7) == 1 && issues_to(10, 2) == 1, "each word issues once");

    // A word of the next user never passes a held word
    issue_log.delete();
    send_ba(make_op(10, 3, '0, 128'h10, 1'b1, 3'd1));
    ba_valid = 3'b011;
    ba_op[0] = make_op(10, 4, '0, 128'h20, 1'b1, 3'd1);
    ba_op[1] = make_op(5, 8, '0, 128'h40, 1'b1, 3'd4);
    #1;
    check(ba_accept == 3'b000, "next user's word waits behind a held word");
    @(negedge clk);
    #1;
    check(ba_accept == 3'b011, "both words issue once the bank is free");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(LATENCY + 3);

    // Three words of one user in one cycle
    issue_log.delete();
    ba_valid = 3'b111;
    ba_op[0] = make_op(1, 120, '0, 128'h1, 1'b1, 3'd5);
    ba_op[1] = make_op(2, 120, '0, 128'h2, 1'b1, 3'd5);
    ba_op[2] = make_op(3, 120, '0, 128'h4, 1'b1, 3'd5);
    #1;
    check(ba_accept == 3'b111, "three words issue together");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(LATENCY + 3);
    check(issues_to(1, 120) == 1 && issues_to(2, 120) == 1 && issues_to(3, 120) == 1,
      "each of the three words issues once");
    check(first_issue(2, 120) == first_issue(1, 120) && first_issue(3, 120) == first_issue(1, 120),
      "three words in one D0");
    check(returned[1] == 128'h1 && returned[2] == 128'h2 && returned[3] == 128'h4, "three words merged and returned");

    // The third word waits while the first is held, even for one user
    issue_log.delete();
    send_ba(make_op(4, 121, '0, 128'h1, 1'b1, 3'd6));
    ba_valid = 3'b111;
    ba_op[0] = make_op(4, 122, '0, 128'h2, 1'b1, 3'd6);
    ba_op[1] = make_op(5, 122, '0, 128'h2, 1'b1, 3'd6);
    ba_op[2] = make_op(6, 122, '0, 128'h2, 1'b1, 3'd6);
    #1;
    check(ba_accept == 3'b010, "third word waits while the first is held");
    @(negedge clk);
    ba_valid = 3'b011;
    ba_op[1] = ba_op[2];
    #1;
    check(ba_accept == 3'b011, "first and third words follow together");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(LATENCY + 3);
    check(first_issue(5, 122) - first_issue(4, 121) == 1 && first_issue(4, 122) - first_issue(4, 121) == 2
      && first_issue(6, 122) == first_issue(4, 122), "third word issues beside the held first word");

    // The third word waits while the second is held
    issue_log.delete();
    send_ba(make_op(7, 123, '0, 128'h1, 1'b1, 3'd1));
    ba_valid = 3'b111;
    ba_op[0] = make_op(8, 124, '0, 128'h2, 1'b1, 3'd1);
    ba_op[1] = make_op(7, 124, '0, 128'h2, 1'b1, 3'd1);
    ba_op[2] = make_op(9, 124, '0, 128'h2, 1'b1, 3'd1);
    #1;
    check(ba_accept == 3'b001, "third word waits while the second is held");
    @(negedge clk);
    ba_valid = 3'b011;
    ba_op[0] = ba_op[1];
    ba_op[1] = ba_op[2];
    #1;
    check(ba_accept == 3'b011, "second and third words follow together");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(LATENCY + 3);
    check(first_issue(7, 124) - first_issue(8, 124) == 1 && first_issue(9, 124) == first_issue(7, 124),
      "third word issues beside the held second word");

    // The third word keeps off a bank that the second takes on another row
    issue_log.delete();
    ba_valid = 3'b111;
    ba_op[0] = make_op(10, 125, '0, 128'h1, 1'b1, 3'd2);
    ba_op[1] = make_op(11, 125, '0, 128'h1, 1'b1, 3'd2);
    ba_op[2] = make_op(11, 126, '0, 128'h1, 1'b1, 3'd2);
    #1;
    check(ba_accept == 3'b011, "third word waits for a bank that the second takes");
    @(negedge clk);
    ba_valid = 3'b001;
    ba_op[0] = ba_op[2];
    #1;
    check(ba_accept == 3'b000, "third word then waits for its bank's history");
    @(negedge clk);
    #1;
    check(ba_accept == 3'b001, "third word issues two cycles after the second");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(LATENCY + 3);
    check(first_issue(11, 126) - first_issue(11, 125) == 2 && issues_to(11, 126) == 1,
      "one bank, two rows, two cycles apart");

    // Set wins over clear in one operation
    send_ba(make_op(11, 7, '0, '1, 1'b0, 3'd0));
    send_ba(make_op(11, 7, '1, (128'h1 << 5) | (128'h1 << 9), 1'b1, 3'd4));
    idle(LATENCY + 3);
    check(returned[11] == ((128'h1 << 5) | (128'h1 << 9)), "set wins over clear");

    // Hand-back clear and transmit set meet on one word
    send_ba(make_op(12, 20, '0, 128'hf000, 1'b0, 3'd0));
    idle(3);
    issue_log.delete();
    send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(12, 20), sn_of(12, 3)));
    idle(2);
    clear_valid = 4'b0001;
    clear_op[0] = make_op(12, 20, 128'h3000, '0, 1'b0, 3'd0);
    #1;
    check(clear_ready == 4'b0001, "clear taken");
    @(negedge clk);
    clear_valid = '0;
    idle(3);
    check(issues_to(12, 20) == 1 && issue_log[0].op.set == 128'h8 && issue_log[0].op.clear == 128'h3000,
      "clear and set merged into one operation");
    read_word(12, 20);
    check(returned[12] == 128'hc008, "clear and set both applied");

    // BlockAck word and transmit set meet on one word
    issue_log.delete();
    send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(13, 30), sn_of(13, 77)));
    idle(2);
    send_ba(make_op(13, 30, 128'h1, 128'h0, 1'b1, 3'd5));
    idle(LATENCY + 3);
    check(issues_to(13, 30) == 1 && issue_log[0].op.ret && issue_log[0].op.tag == 3'd5
      && issue_log[0].op.set == (128'h1 << 77), "BlockAck word carries the merged set and its tag");
    check(returned[13] == (128'h1 << 77), "merged word returned");

    // Transmit sets collect into one mask while their bank is taken
    issue_log.delete();
    clear_valid = 4'b0001;
    clear_op[0] = make_op(14, 50, 128'h1, '0, 1'b0, 3'd0);
    for (int i = 0; i < 4; i++) begin
      send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(14, 60), sn_of(14, 10 * i + 1)));
    end
    idle(2);
    clear_valid = '0;
    idle(4);
    check(issues_to(14, 60) == 1, "four records into one word cost one operation");
    read_word(14, 60);
    check(returned[14] == ((128'h1 << 1) | (128'h1 << 11) | (128'h1 << 21) | (128'h1 << 31)),
      "collected mask holds every record");

    // A stream of sets into one word does not hold off a BlockAck word
    issue_log.delete();
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(3, 90), sn_of(3, i)));
        end
      end
      begin
        int offered;
        idle(5);
        offered = cycle;
        send_ba(make_op(3, 91, '0, 128'h1, 1'b1, 3'd6));
        check(cycle - offered <= 3, "BlockAck word issued within two cycles of a set stream");
      end
    join
    idle(6);
    read_word(3, 90);
    check(returned[3] == 128'hfff, "every set of the stream landed");

    // Window advance stalls the port until its words have issued
    issue_log.delete();
    send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(5, 8), sn_of(5, 1)));
    txr_valid = 1'b1;
    txr_data = make_txr(TXR_KIND_ADVANCE, 77, 1234);
    #1;
    check(txr_ready, "advance taken");
    @(negedge clk);
    txr_data = make_txr(TXR_KIND_TRANSMIT, agreement_of(5, 8), sn_of(5, 2));
    #1;
    check(!txr_ready, "port closed behind an advance");
    while (!advance_valid) begin
      @(negedge clk);
      #1;
      check(!txr_ready, "port closed while the advance waits");
    end
    check(advance.agreement == 9'd77 && advance.sn == 12'd1234 && advance.aid == 11'd177 && advance.tid == 4'd5,
      "advance fields");
    check(issues_to(5, 8) == 1, "earlier set issued before the advance is offered");
    @(negedge clk);
    for (int w = 0; w < 8; w++) begin
      #1;
      check(!txr_ready, "port closed while the advance words issue");
      last_advance_word = w == 7;
      send_ba(make_op(8 + w, 8, 128'h2, '0, 1'b1, 3'd1));
    end
    last_advance_word = 1'b0;
    while (!txr_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    txr_valid = 1'b0;
    idle(4);
    check(issues_to(5, 8) == 2 && last_issue(5, 8) > last_issue(15, 8), "set behind the advance lands after its clears");

    // Reserved kinds are discarded and counted
    fork
      send_txr(make_txr(2'd2, 4, 4));
      begin
        @(negedge clk);
        check(events.txr_bad && !events.transmit, "reserved kind counted");
      end
    join
    idle(4);
    check(issues_to(0, 2) == 0, "reserved kind sets no bit");

    // Four clears in one cycle
    issue_log.delete();
    clear_valid = '1;
    for (int k = 0; k < CLEAR_OFFERS; k++) begin
      clear_op[k] = make_op(1 + k, 10, 128'h1 << k, '0, 1'b0, 3'd0);
    end
    #1;
    check(clear_ready == CLEAR_OFFERS'((1 << CLEAR_LANES) - 1), "four clears issue together");
    @(negedge clk);
    clear_valid = '0;
    idle(1);
    check(issues_to(1, 10) == 1 && issues_to(2, 10) == 1 && issues_to(3, 10) == (LANES >= 3)
      && issues_to(4, 10) == (LANES >= 4) && first_issue(2, 10) == first_issue(1, 10)
      && (LANES < 4 || first_issue(4, 10) == first_issue(1, 10)), "every clear in one D0");

    // A younger clear takes a bank in ba_banks while no word is offered there
    issue_log.delete();
    clear_valid = 4'b0011;
    clear_op[0] = make_op(1, 12, 128'h1, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(2, 13, 128'h2, '0, 1'b0, 3'd0);
    ba_banks = 16'h1 << 2;
    #1;
    check(clear_ready == 4'b0011, "younger clear goes to a bank in ba_banks with no word offered there");
    @(negedge clk);
    clear_valid = '0;
    ba_banks = '0;
    idle(1);

    // Younger clears keep off the bank of an offered word even while it is
    // held, and a younger clear passes another one. The word on bank 5 is of
    // the next user, so it waits behind the first word, held by bank 4.
    issue_log.delete();
    send_ba(make_op(4, 1, '0, '0, 1'b1, 3'd2));
    clear_valid = 4'b0111;
    clear_op[0] = make_op(7, 14, 128'h1, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(5, 14, 128'h2, '0, 1'b0, 3'd0);
    clear_op[2] = make_op(8, 14, 128'h4, '0, 1'b0, 3'd0);
    ba_valid = 3'b011;
    ba_op[0] = make_op(4, 2, '0, '0, 1'b1, 3'd3);
    ba_op[1] = make_op(5, 2, '0, '0, 1'b1, 3'd4);
    #1;
    check(ba_accept == 3'b000 && clear_ready == 4'b0101, "younger clear keeps off the bank of a held word, the next one passes it");
    @(negedge clk);
    // As the collector then offers it: the oldest left, and the third, issued,
    // stays in the queue behind the second. The second is now the oldest but
    // not alone, so it goes at once and the word on bank 5 waits.
    clear_valid = 4'b0001;
    clear_op[0] = clear_op[1];
    clears_issued_behind = 1;
    #1;
    check(ba_accept == 3'b001 && clear_ready == 4'b0001, "oldest clear with an issued one behind it goes ahead of the word on its bank");
    @(negedge clk);
    clear_valid = '0;
    clears_issued_behind = 0;
    ba_valid = 3'b001;
    ba_op[0] = ba_op[1];
    #1;
    check(ba_accept == 3'b000, "word waits for its bank's history");
    @(negedge clk);
    #1;
    check(ba_accept == 3'b001, "and goes two cycles after the clear");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(1);
    check(first_issue(8, 14) == first_issue(7, 14) && first_issue(5, 14) - first_issue(7, 14) == 1
      && first_issue(5, 2) - first_issue(5, 14) == 2, "younger clears in any order, the word two cycles after the held one");

    // A younger clear on the word of an offered lookup word waits rather
    // than share its lane. Every other lower candidate is already kept off
    // that bank by the word's own reservation, so only this case shows the
    // rule.
    issue_log.delete();
    clear_valid = 4'b0011;
    clear_op[0] = make_op(1, 70, 128'h1, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(10, 70, 128'h1 << 100, '0, 1'b0, 3'd0);
    ba_valid = 3'b001;
    ba_op[0] = make_op(10, 70, '0, 128'h1 << 100, 1'b1, 3'd6);
    #1;
    check(clear_ready == 4'b0001 && ba_accept == 3'b001, "younger clear keeps off the word of an offered word");
    @(negedge clk);
    ba_valid = 3'b000;
    clear_valid = 4'b0001;
    clear_op[0] = clear_op[1];
    #1;
    check(clear_ready == 4'b0001, "and follows on the same row");
    @(negedge clk);
    clear_valid = '0;
    idle(LATENCY + 3);
    check(issues_to(10, 70) == 2 && last_issue(10, 70) - first_issue(10, 70) == 1 && op_to(10, 70).clear == '0,
      "word and clear in two operations");
    check(returned[10] == (128'h1 << 100), "word returned before the clear");
    read_word(10, 70);
    check(returned[10] == '0, "clear applied after the word");

    // A younger clear passes the oldest, held by its bank
    issue_log.delete();
    send_ba(make_op(6, 1, '0, '0, 1'b1, 3'd2));
    clear_valid = 4'b0011;
    clear_op[0] = make_op(6, 2, 128'h4, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(9, 2, 128'h8, '0, 1'b0, 3'd0);
    #1;
    check(clear_ready == 4'b0010, "younger clear passes the oldest held by its bank");
    @(negedge clk);
    clear_valid = 4'b0001;
    clears_issued_behind = 1;
    #1;
    check(clear_ready == 4'b0001, "oldest clear follows once its bank is free");
    @(negedge clk);
    clear_valid = '0;
    clears_issued_behind = 0;
    idle(1);
    check(first_issue(9, 2) - first_issue(6, 1) == 1 && first_issue(6, 2) - first_issue(6, 1) == 2,
      "younger clear one cycle ahead of the oldest");

    // A younger clear keeps its own bank's row rule
    issue_log.delete();
    ba_valid = 3'b011;
    ba_op[0] = make_op(6, 1, '0, '0, 1'b1, 3'd2);
    ba_op[1] = make_op(7, 0, '0, '0, 1'b1, 3'd2);
    #1;
    check(ba_accept == 3'b011, "two words of one user open the history of banks 6 and 7");
    @(negedge clk);
    ba_valid = 3'b000;
    clear_valid = 4'b0111;
    clear_op[0] = make_op(7, 1, 128'h4, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(6, 2, 128'h8, '0, 1'b0, 3'd0);
    clear_op[2] = make_op(8, 1, 128'h8, '0, 1'b0, 3'd0);
    #1;
    check(clear_ready == 4'b0100, "clears wait for their banks' history while a third one goes");
    @(negedge clk);
    clear_valid = 4'b0011;
    #1;
    check(clear_ready == 4'b0011, "both go the cycle after");
    @(negedge clk);
    clear_valid = '0;
    idle(LATENCY + 3);

    // The oldest clear with another clear waiting goes at once, ahead of the
    // word on its bank. Left alone, it then gives way to that word.
    issue_log.delete();
    clear_valid = 4'b0011;
    clear_op[0] = make_op(6, 50, 128'h10, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(6, 52, 128'h10, '0, 1'b0, 3'd0);
    ba_valid = 3'b001;
    ba_op[0] = make_op(6, 51, '0, '0, 1'b1, 3'd5);
    #1;
    check(clear_ready == 4'b0001 && ba_accept == 3'b000, "oldest clear goes at once beside a waiting clear");
    @(negedge clk);
    clear_valid = 4'b0001;
    clear_op[0] = clear_op[1];
    #1;
    check(clear_ready == 4'b0000 && ba_accept == 3'b000, "word and the now lone clear wait for their bank");
    @(negedge clk);
    #1;
    check(clear_ready == 4'b0000 && ba_accept == 3'b001, "lone clear gives way to the word on its bank");
    @(negedge clk);
    ba_valid = 3'b000;
    #1;
    check(clear_ready == 4'b0000, "then waits for the word's row to pass");
    @(negedge clk);
    #1;
    check(clear_ready == 4'b0001, "and goes");
    @(negedge clk);
    clear_valid = '0;
    idle(LATENCY + 3);
    check(first_issue(6, 51) - first_issue(6, 50) == 2 && first_issue(6, 52) - first_issue(6, 51) == 2,
      "word two cycles after the oldest clear, the next clear two after the word");

    // A lone oldest clear gives way twice to a word on its bank, which is
    // held behind a word of another user, then goes in its third cycle
    issue_log.delete();
    send_ba(make_op(9, 1, '0, '0, 1'b1, 3'd1));
    clear_valid = 4'b0001;
    clear_op[0] = make_op(6, 30, 128'h1, '0, 1'b0, 3'd0);
    ba_valid = 3'b011;
    ba_op[0] = make_op(9, 2, '0, '0, 1'b1, 3'd1);
    ba_op[1] = make_op(6, 30, '0, 128'h1, 1'b1, 3'd2);
    #1;
    check(clear_ready == 4'b0000 && ba_accept == 3'b000, "lone oldest clear gives way to a held word on its bank");
    @(negedge clk);
    #1;
    check(clear_ready == 4'b0000 && ba_accept == 3'b011, "and gives way a second cycle");
    @(negedge clk);
    ba_valid = 3'b001;
    ba_op[0] = make_op(6, 31, '0, 128'h1, 1'b1, 3'd3);
    #1;
    check(clear_ready == 4'b0001 && ba_accept == 3'b000, "then goes in its third cycle, ahead of the next word");
    @(negedge clk);
    clear_valid = '0;
    #1;
    check(ba_accept == 3'b000, "next word waits for the clear's row");
    @(negedge clk);
    #1;
    check(ba_accept == 3'b001, "and issues two cycles after the clear");
    @(negedge clk);
    ba_valid = 3'b000;
    idle(LATENCY + 3);
    check(issues_to(6, 30) == 2 && last_issue(6, 30) - first_issue(6, 30) == 1
      && first_issue(6, 31) - last_issue(6, 30) == 2, "word, clear and next word on bank 6 in turn");
    read_word(6, 30);
    check(returned[6] == '0, "clear after the word takes back the word's set bit");

    // Lanes: the oldest clear, two lookup words, then one younger clear
    issue_log.delete();
    clear_valid = '1;
    clear_op[0] = make_op(8, 20, 128'h10, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(11, 20, 128'h10, '0, 1'b0, 3'd0);
    clear_op[2] = make_op(12, 20, 128'h10, '0, 1'b0, 3'd0);
    clear_op[3] = make_op(13, 20, 128'h10, '0, 1'b0, 3'd0);
    ba_valid = 3'b011;
    ba_op[0] = make_op(9, 20, '0, '0, 1'b1, 3'd3);
    ba_op[1] = make_op(10, 20, '0, '0, 1'b1, 3'd3);
    #1;
    check(ba_accept == 3'b011, "both lookup words issue beside the clears");
    check(clear_ready[0] && $countones(clear_ready[CLEAR_OFFERS-1:1]) == (LANES > 3 ? LANES - 3 : 0),
      "younger clears only in the lanes that the lookup words leave");
    @(negedge clk);
    ba_valid = 3'b000;
    clear_valid = '0;
    idle(LATENCY + 3);

    // The third lookup word ranks above the younger clear
    issue_log.delete();
    clear_valid = 4'b0011;
    clear_op[0] = make_op(12, 127, 128'h10, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(13, 127, 128'h10, '0, 1'b0, 3'd0);
    ba_valid = 3'b111;
    ba_op[0] = make_op(14, 127, '0, '0, 1'b1, 3'd3);
    ba_op[1] = make_op(15, 127, '0, '0, 1'b1, 3'd3);
    ba_op[2] = make_op(0, 127, '0, '0, 1'b1, 3'd3);
    ba_banks = (16'h1 << 14) | (16'h1 << 15) | 16'h1;
    #1;
    check(ba_accept == (LANES >= 4 ? 3'b111 : 3'b011) && clear_ready == (LANES >= 5 ? 4'b0011 : 4'b0001),
      "third lookup word takes the last lane ahead of the younger clear");
    @(negedge clk);
    ba_valid = LANES >= 4 ? 3'b000 : 3'b001;
    ba_op[0] = ba_op[2];
    ba_banks = LANES >= 4 ? '0 : 16'h1;
    clear_valid = LANES >= 5 ? 4'b0000 : 4'b0001;
    clear_op[0] = clear_op[1];
    #1;
    check(clear_ready == clear_valid && ba_accept == ba_valid, "younger clear follows as the oldest");
    @(negedge clk);
    ba_valid = 3'b000;
    ba_banks = '0;
    clear_valid = '0;
    idle(LATENCY + 3);
    check(issues_to(13, 127) == 1 && first_issue(13, 127) - first_issue(12, 127) == (LANES >= 5 ? 0 : 1)
      && first_issue(0, 127) - first_issue(14, 127) == (LANES >= 4 ? 0 : 1),
      "younger clear a cycle after the third word");

    // A waiting set merges into a younger clear on its word. The clear on
    // row 41 is offered again while the record comes in, to keep the set off
    // bank 12.
    issue_log.delete();
    clear_valid = 4'b0001;
    clear_op[0] = make_op(12, 41, 128'h1, '0, 1'b0, 3'd0);
    send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(12, 40), sn_of(12, 9)));
    idle(2);
    check(issues_to(12, 40) == 0, "set waits behind a clear to another row");
    clear_valid = 4'b0011;
    clear_op[0] = make_op(3, 41, 128'h1, '0, 1'b0, 3'd0);
    clear_op[1] = make_op(12, 40, 128'h1 << 70, '0, 1'b0, 3'd0);
    #1;
    check(clear_ready == 4'b0001, "younger clear waits for the row of bank 12");
    @(negedge clk);
    clear_op[0] = make_op(4, 41, 128'h1, '0, 1'b0, 3'd0);
    #1;
    check(clear_ready == 4'b0011, "younger clear goes with the set");
    @(negedge clk);
    clear_valid = '0;
    idle(3);
    check(issues_to(12, 40) == 1 && op_to(12, 40).set == (128'h1 << 9) && op_to(12, 40).clear == (128'h1 << 70),
      "set merged into the younger clear");

    // Every bank on every lane. Clears ask for their word back here only to
    // give the lanes of the clears a return. The fourth lane takes the
    // younger clear and the third lookup word in turn.
    begin
      int sources;
      bit third;
      sources = LANES < 4 ? LANES : 4;
      foreach (lane_returns[b, k]) lane_returns[b][k] = 0;
      for (int r = 0; r < BANKS; r++) begin
        int bank [4];
        for (int k = 0; k < 4; k++) begin
          bank[k] = (r + 4 * k) % BANKS;
        end
        third = sources >= 4 && r % 2 == 1;
        clear_valid = {2'b00, sources >= 4 && !third, 1'b1};
        clear_op[0] = make_op(bank[0], 60 + r, '0, 128'h1 << r, 1'b1, 3'd0);
        ba_valid = {third, sources >= 3, sources >= 2};
        ba_op[0] = make_op(bank[1], 60 + r, '0, 128'h1 << r, 1'b1, 3'd1);
        ba_op[1] = make_op(bank[2], 60 + r, '0, 128'h1 << r, 1'b1, 3'd1);
        ba_op[2] = make_op(bank[3], 60 + r, '0, 128'h1 << r, 1'b1, 3'd1);
        clear_op[1] = make_op(bank[3], 60 + r, '0, 128'h1 << r, 1'b1, 3'd2);
        ba_banks = (16'h1 << bank[1]) | (16'h1 << bank[2]) | (third ? 16'h1 << bank[3] : 16'h0);
        #1;
        check(clear_ready == clear_valid && ba_accept == ba_valid, "every source issues on its own lane");
        @(negedge clk);
      end
      clear_valid = '0;
      ba_valid = 3'b000;
      ba_banks = '0;
      idle(LATENCY + 3);
      for (int b = 0; b < BANKS; b++) begin
        string line;
        line = $sformatf("bank %2d latency by lane:", b);
        for (int k = 0; k < sources; k++) begin
          check(lane_returns[b][k] == 1, $sformatf("bank %0d answered once on lane %0d", b, k));
          line = {line, $sformatf(" %0d", lane_latency[b][k])};
        end
        $display("%s", line);
      end
    end

    // Random traffic from all three sources: the lookup busy, the lookup
    // mostly idle so that younger clears find free banks, and sparse clears
    // beside a busy lookup so that the oldest one often waits alone
    younger_issued = 0;
    younger_passed = 0;
    younger_kept_off = 0;
    younger_off_word = 0;
    three_clears = 0;
    four_clears = 0;
    oldest_gave_way = 0;
    oldest_went_late = 0;
    oldest_went_first = 0;
    oldest_past_issued = 0;
    stress(3000, 75, 67);
    stress(2000, 10, 67);
    stress(2000, 75, 8);
    $display("random traffic: %0d younger clears issued, %0d past a waiting oldest one, %0d kept off an offered bank (%0d off an issued word on their row), %0d cycles with three clears or more, %0d with four",
      younger_issued, younger_passed, younger_kept_off, younger_off_word, three_clears, four_clears);
    $display("random traffic: oldest clear gave way %0d times, went %0d times in its third cycle and %0d times ahead of a word on its bank (%0d with only issued clears behind it)",
      oldest_gave_way, oldest_went_late, oldest_went_first, oldest_past_issued);
    check(younger_issued > 0 && younger_passed > 0 && younger_kept_off > 0 && younger_off_word > 0
      && (three_clears > 0 || LANES < 3)
      && oldest_gave_way > 0 && oldest_went_late > 0 && oldest_went_first > 0 && oldest_past_issued > 0,
      "random traffic reached every rule of the clears");

    // Final read-back of every bank
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (model[b][r] != '0) begin
          read_word(b, r);
        end
      end
    end
    idle(LATENCY + 3);
    for (int b = 0; b < BANKS; b++) begin
      check(pending[b].size() == 0, $sformatf("bank %0d returned every word", b));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
