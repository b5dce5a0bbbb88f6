// Collector hand-back clears: four clears in order, each offered until issued
//
// The clears of a pair of words enter together, in word order, and only while
// the queue has two free entries before this cycle's acceptances, so what
// enters never waits for clear_ready. The dispatcher takes any of the waiting
// clears, and issued ones leave from the head in order, so a clear issued
// early keeps its entry until every older one has issued. Every clear gets a
// sequence number modulo 8, and a record whose word's clear still holds an
// entry is held back.
module bam_collector_clears
  import bam_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Clears of the two words of a pair, each where its word has one
  input  logic [1:0]       send_valid,
  // The set mask and return flag of a clear are zero and go unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_op_t         send_op [2],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]       free,
  output logic [2:0]       tail,

  // Dispatcher
  output logic [CLEAR_OFFERS-1:0] clear_valid,
  output logic             clear_alone,
  input  logic [CLEAR_OFFERS-1:0] clear_ready,
  output word_op_t         clear_op [CLEAR_OFFERS],

  // Clears sent before this cycle and still held after this edge, as the
  // sequence numbers held_head to held_head + held_count. Clears sent in this
  // cycle are left out, because no record refers to them yet.
  output logic [2:0]       held_head,
  output logic [2:0]       held_count,

  // Slots with a clear held now
  output logic [SLOTS-1:0] held_slots
);

  localparam int DEPTH = 4;

  // Entries in order, the oldest in entry 0. A clear sets no bit and asks for
  // no word, so only its address, mask and slot are kept.
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] row;
    logic [WORD_BITS-1:0] mask;
    logic [2:0] tag;
  } clear_t;

  clear_t entry [DEPTH];
  clear_t send [2];
  logic [2:0] count;
  logic [2:0] head;
  logic [2:0] accepted;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] issued_now;
  logic [1:0] sent;
  logic [2:0] count_next;

  always_comb begin
    issued_now = issued;
    for (int k = 0; k < CLEAR_OFFERS; k++) begin
      if (clear_valid[k] && clear_ready[k]) begin
        issued_now[k] = 1'b1;
      end
    end
    accepted = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (3'(k) < count && issued_now[k] && accepted == 3'(k)) begin
        accepted = 3'(k + 1);
      end
    end
    sent = 2'(send_valid[0]) + 2'(send_valid[1]);
    count_next = count - 3'(accepted) + 3'(sent);
    free = 3'(DEPTH) - count;
    tail = head + count;
    held_head = head + 3'(accepted);
    held_count = count - 3'(accepted);
  end

  // Entry i takes the clear i + accepted places further on, among the held
  // clears followed by the ones sent in this cycle. The second word's clear
  // lands one place later when the first word sends one too, and each entry
  // picks between the two words itself, to keep the late flags of the words
  // to one level of selection.
  clear_t entry_next [DEPTH];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      send[k].bank = send_op[k].bank;
      send[k].row = send_op[k].row;
      send[k].mask = send_op[k].clear;
      send[k].tag = send_op[k].tag;
    end
    for (int i = 0; i < DEPTH; i++) begin
      automatic logic [2:0] from = 3'(i) + 3'(accepted);
      entry_next[i] = entry[i];
      if (from < count) begin
        entry_next[i] = entry[from[1:0]];
      end else if (from == count && send_valid[0]) begin
        entry_next[i] = send[0];
      end else if (from == count + 3'(send_valid[0])) begin
        entry_next[i] = send[1];
      end
    end
  end

  // Entries clock while any clear is held or sent
  logic entry_clk;

  bam_clock_gate u_entry_gate (
    .clk(clk),
    .enable(count != '0 || send_valid != '0),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // Issued entries wait for the older ones, so the held range and the
  // slots' order stay as with clears taken in order
  logic [DEPTH-1:0] issued_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      automatic logic [2:0] from = 3'(i) + 3'(accepted);
      issued_next[i] = from < count ? issued_now[from[1:0]] : 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      issued <= '0;
      clear_valid <= '0;
      clear_alone <= 1'b0;
    end else begin
      count <= count_next;
      head <= head + 3'(accepted);
      issued <= issued_next;
      clear_alone <= count_next == 3'd1;
      for (int k = 0; k < CLEAR_OFFERS; k++) begin
        clear_valid[k] <= count_next > 3'(k) && !issued_next[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CLEAR_OFFERS; k++) begin
      clear_op[k].bank = entry[k].bank;
      clear_op[k].row = entry[k].row;
      clear_op[k].clear = entry[k].mask;
      clear_op[k].set = '0;
      clear_op[k].ret = 1'b0;
      clear_op[k].tag = entry[k].tag;
    end
    held_slots = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) < count) begin
        held_slots[entry[i].tag] = 1'b1;
      end
    end
  end

  // Checks
  sends_fit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    3'(sent) <= free);

  offers_unissued: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (clear_valid & issued[CLEAR_OFFERS-1:0]) == '0);

  two_clears_two_words: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !clear_valid[1] || clear_op[0].bank != clear_op[1].bank || clear_op[0].row != clear_op[1].row);

endmodule
