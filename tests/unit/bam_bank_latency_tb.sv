// Unit bench of the dispatcher and the sixteen scoreboard banks
module bam_bank_latency_tb;
  import bam_pkg::*;

  localparam int LANES = 3;
  localparam int LATENCY = 3;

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
  logic [1:0] ba_valid = '0;
  word_op_t ba_op [2];
  logic [1:0] ba_accept;
  logic [BANKS-1:0] ba_banks = '0;
  logic clear_valid = 1'b0;
  logic clear_ready;
  word_op_t clear_op;
  logic [LANES-1:0] lane_valid;
  word_op_t lane_op [LANES];
  events_t events;
  logic [LANES-1:0] bank_ret_valid [BANKS];
  word_ret_t bank_ret [BANKS][LANES];

  always #5 clk = ~clk;

  bam_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .txr_valid(txr_valid),
    .txr_ready(txr_ready),
    .txr_data(txr_data),
    .advance_valid(advance_valid),
    .advance_ready(advance_ready),
    .advance(advance),
    .advance_busy(advance_busy),
    .ba_valid(ba_valid),
    .ba_op(ba_op),
    .ba_accept(ba_accept),
    .ba_banks(ba_banks),
    .clear_valid(clear_valid),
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
            pending[op.bank].push_back('{model[op.bank][op.row], cycle, op.tag});
          end
        end
      end
    end
    last_banks = banks;
  end

  // Banks and their return monitors
  int measured [BANKS];
  logic [WORD_BITS-1:0] returned [BANKS];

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
    ba_valid = 2'b01;
    ba_op[0] = op;
    #1;
    while (!ba_accept[0]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ba_valid = 2'b00;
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

  // Agreement and SN of a bit, for transmit records
  function automatic int agreement_of(input int bank, input int row);
    return row * 2 + bank / 8;
  endfunction

  function automatic int sn_of(input int bank, input int bit_index);
    return (bank % 8) * 128 + bit_index;
  endfunction

  int first_latency;
  bit all_equal;

  initial begin
    void'($value$plusargs("expect_bank=%d", skew_bank));
    void'($value$plusargs("expect_latency=%d", skew_latency));
    ba_op[0] = '0;
    ba_op[1] = '0;
    clear_op = '0;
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
    ba_valid = 2'b11;
    ba_op[0] = make_op(9, 1, '0, 128'h10, 1'b1, 3'd1);
    ba_op[1] = make_op(9, 2, '0, 128'h20, 1'b1, 3'd2);
    #1;
    check(ba_accept == 2'b01, "second word on a busy bank waits");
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
    ba_valid = 2'b11;
    ba_op[0] = make_op(10, 2, '0, 128'h20, 1'b1, 3'd2);
    ba_op[1] = make_op(5, 7, '0, 128'h40, 1'b1, 3'd2);
    #1;
    check(ba_accept == 2'b10, "second word issues alone past a held first word");
    @(negedge clk);
    send_ba(make_op(10, 2, '0, 128'h20, 1'b1, 3'd2));
    idle(LATENCY + 3);
    check(first_issue(5, 7) - first_issue(10, 1) == 1 && first_issue(10, 2) - first_issue(10, 1) == 2,
      "held first word follows one cycle later");
    check(issues_to(5, 7) == 1 && issues_to(10, 2) == 1, "each word issues once");

    // A word of the next user never passes a held word
    issue_log.delete();
    send_ba(make_op(10, 3, '0, 128'h10, 1'b1, 3'd1));
    ba_valid = 2'b11;
    ba_op[0] = make_op(10, 4, '0, 128'h20, 1'b1, 3'd1);
    ba_op[1] = make_op(5, 8, '0, 128'h40, 1'b1, 3'd4);
    #1;
    check(ba_accept == 2'b00, "next user's word waits behind a held word");
    @(negedge clk);
    #1;
    check(ba_accept == 2'b11, "both words issue once the bank is free");
    @(negedge clk);
    ba_valid = 2'b00;
    idle(LATENCY + 3);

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
    idle(1);
    clear_valid = 1'b1;
    clear_op = make_op(12, 20, 128'h3000, '0, 1'b0, 3'd0);
    #1;
    check(clear_ready, "clear taken");
    @(negedge clk);
    clear_valid = 1'b0;
    idle(3);
    check(issues_to(12, 20) == 1 && issue_log[0].op.set == 128'h8 && issue_log[0].op.clear == 128'h3000,
      "clear and set merged into one operation");
    read_word(12, 20);
    check(returned[12] == 128'hc008, "clear and set both applied");

    // BlockAck word and transmit set meet on one word
    issue_log.delete();
    send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(13, 30), sn_of(13, 77)));
    idle(1);
    send_ba(make_op(13, 30, 128'h1, 128'h0, 1'b1, 3'd5));
    idle(LATENCY + 3);
    check(issues_to(13, 30) == 1 && issue_log[0].op.ret && issue_log[0].op.tag == 3'd5
      && issue_log[0].op.set == (128'h1 << 77), "BlockAck word carries the merged set and its tag");
    check(returned[13] == (128'h1 << 77), "merged word returned");

    // Transmit sets collect into one mask while their bank is taken
    issue_log.delete();
    clear_valid = 1'b1;
    clear_op = make_op(14, 50, 128'h1, '0, 1'b0, 3'd0);
    for (int i = 0; i < 4; i++) begin
      send_txr(make_txr(TXR_KIND_TRANSMIT, agreement_of(14, 60), sn_of(14, 10 * i + 1)));
    end
    idle(2);
    clear_valid = 1'b0;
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
