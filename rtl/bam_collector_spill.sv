// Collector spill and queue offer register
//
// Encoded records enter in order, up to two a cycle, and the offer register
// takes whole records from the front: one full record or up to three short
// ones. The rest wait in a three-entry spill in the same order. Every record
// is written into the spill, even one that the offer register takes at once,
// so the writes never wait for the forms.
module bam_collector_spill
  import bam_pkg::*;
#(
  localparam int SHORT_BITS = 3 + 7 * SHORT_POSITIONS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Records from the hand-back stage, in order, a prefix
  input  logic [1:0]              record_valid,
  input  record_head_t            record_head [2],
  input  logic [1:0]              record_short,
  input  logic [SHORT_BITS-1:0]   record_short_bits [2],
  input  logic [WORD_BITS-1:0]    record_map [2],
  input  logic [2:0]              record_slot [2],
  input  logic [2:0]              record_sequence [2],
  input  logic [1:0]              record_blocked,
  output logic [1:0]              room,

  // Clears held after this edge
  input  logic [2:0]              held_head,
  input  logic [2:0]              held_count,

  // Queue words
  output logic [QUEUE_WRITES-1:0] queue_valid,
  output logic [QUEUE_WRITES-1:0] queue_start,
  output logic [63:0]             queue_word [QUEUE_WRITES],
  input  logic                    queue_ready,

  // Records held here
  output logic [SLOTS-1:0]        held_slots,
  output logic                    empty
);

  localparam int DEPTH = 3;
  localparam int SHORT_ZERO = FORM_BIT - SHORT_BITS;

  function automatic logic held_next(logic [2:0] sequence_number);
    return 3'(sequence_number - held_head) < held_count;
  endfunction

  function automatic logic [1:0] wrap(logic [2:0] index);
    return index >= 3'(DEPTH) ? 2'(index - 3'(DEPTH)) : index[1:0];
  endfunction

  // Spill entries, the oldest at first
  logic [1:0] first;
  logic [1:0] count;
  logic [1:0] tail;
  record_head_t entry_head [DEPTH];
  logic [DEPTH-1:0] entry_short;
  logic [SHORT_BITS-1:0] entry_short_bits [DEPTH];
  logic [WORD_BITS-1:0] entry_map [DEPTH];
  logic [2:0] entry_slot [DEPTH];
  logic [2:0] entry_sequence [DEPTH];
  logic [DEPTH-1:0] entry_blocked;
  logic [DEPTH-1:0] entry_valid;
  logic [1:0] arrivals;

  always_comb begin
    room = 2'(DEPTH) - count;
    arrivals = 2'(record_valid[0]) + 2'(record_valid[1]);
    for (int e = 0; e < DEPTH; e++) begin
      entry_valid[e] = wrap(3'(e) + 3'(DEPTH) - 3'(first)) < count;
    end
  end

  // The records in order: spill entries, then this cycle's arrivals
  logic [2:0] line_valid;
  record_head_t line_head [3];
  logic [2:0] line_short;
  logic [SHORT_BITS-1:0] line_short_bits [3];
  logic [WORD_BITS-1:0] line_map [3];
  logic [2:0] line_slot [3];
  logic [2:0] line_sequence [3];
  logic [2:0] line_blocked;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      automatic logic [1:0] e = wrap(3'(first) + 3'(i));
      automatic int k = i - int'(count);
      line_valid[i] = 1'b0;
      line_head[i] = entry_head[e];
      line_short[i] = entry_short[e];
      line_short_bits[i] = entry_short_bits[e];
      line_map[i] = entry_map[e];
      line_slot[i] = entry_slot[e];
      line_sequence[i] = entry_sequence[e];
      line_blocked[i] = entry_blocked[e] && held_next(entry_sequence[e]);
      if (3'(i) < 3'(count)) begin
        line_valid[i] = 1'b1;
      end else if (k < 2) begin
        line_valid[i] = record_valid[k];
        line_head[i] = record_head[k];
        line_short[i] = record_short[k];
        line_short_bits[i] = record_short_bits[k];
        line_map[i] = record_map[k];
        line_slot[i] = record_slot[k];
        line_sequence[i] = record_sequence[k];
        line_blocked[i] = record_blocked[k];
      end
    end
  end

  // Group for the offer register
  logic full;
  logic [2:0] group_valid;
  logic [2:0] group_start;
  logic [1:0] taken;
  logic [63:0] group_word [3];

  // A record placed behind another in a group is short, and a full record
  // fills the group alone, so each word chooses between two forms only.
  function automatic logic [63:0] short_word(record_head_t head, logic [SHORT_BITS-1:0] bits);
    return {head, FORM_SHORT, bits, SHORT_ZERO'(0)};
  endfunction

  always_comb begin
    full = line_valid[0] && !line_short[0];
    group_valid[0] = line_valid[0];
    group_valid[1] = full || (line_valid[0] && line_valid[1] && line_short[1]);
    group_valid[2] = full || (group_valid[1] && line_valid[2] && line_short[2]);
    group_start = full ? 3'b001 : group_valid;
    taken = full ? 2'd1 : 2'(group_valid[0]) + 2'(group_valid[1]) + 2'(group_valid[2]);
    if (line_short[0]) begin
      group_word[0] = short_word(line_head[0], line_short_bits[0]);
    end else begin
      group_word[0] = {line_head[0], FORM_FULL, line_map[0][WORD_BITS-1 -: FORM_BIT]};
    end
    if (full) begin
      group_word[1] = line_map[0][87:24];
      group_word[2] = {line_map[0][23:0], 40'd0};
    end else begin
      group_word[1] = short_word(line_head[1], line_short_bits[1]);
      group_word[2] = short_word(line_head[2], line_short_bits[2]);
    end
  end

  // Offer register
  logic [2:0] offer_held;
  logic [2:0] offer_slot [3];
  logic [2:0] offer_sequence [3];
  logic [2:0] offer_blocked;
  logic accepted;
  logic offer_free;
  logic offer_load;
  logic offer_clk;
  logic [2:0] held_next_offer;
  logic [2:0] blocked_next;

  always_comb begin
    accepted = queue_valid[0] && queue_ready;
    offer_free = offer_held == '0 || accepted;
    offer_load = offer_free && line_valid[0];
    for (int r = 0; r < 3; r++) begin
      held_next_offer[r] = offer_blocked[r] && held_next(offer_sequence[r]);
    end
    if (offer_load) begin
      blocked_next = line_blocked & group_start;
    end else if (accepted) begin
      blocked_next = '0;
    end else begin
      blocked_next = held_next_offer;
    end
  end

  bam_clock_gate u_offer_gate (
    .clk(clk),
    .enable(offer_load),
    .test_enable(test_enable),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    queue_word <= group_word;
    queue_start <= group_start;
    offer_slot <= line_slot;
    offer_sequence <= line_sequence;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_held <= '0;
      offer_blocked <= '0;
      queue_valid <= '0;
    end else begin
      offer_blocked <= blocked_next;
      if (offer_load) begin
        offer_held <= group_valid;
        queue_valid <= group_valid & {3{blocked_next == '0}};
      end else if (accepted) begin
        offer_held <= '0;
        queue_valid <= '0;
      end else begin
        queue_valid <= offer_held & {3{blocked_next == '0}};
      end
    end
  end

  // Spill writes, every arrival at the tail
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [1:0] place;
    logic write;
    logic from_second;
    logic entry_clk;

    assign place = wrap(3'(e) + 3'(DEPTH) - 3'(tail));
    assign write = 2'(place) < arrivals;
    assign from_second = place == 2'd1;

    bam_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    record_head_t stored_head;
    logic stored_short;
    logic [SHORT_BITS-1:0] stored_short_bits;
    logic [WORD_BITS-1:0] stored_map;
    logic [2:0] stored_slot;
    logic [2:0] stored_sequence;

    always_ff @(posedge entry_clk) begin
      stored_head <= record_head[from_second];
      stored_short <= record_short[from_second];
      stored_short_bits <= record_short_bits[from_second];
      stored_map <= record_map[from_second];
      stored_slot <= record_slot[from_second];
      stored_sequence <= record_sequence[from_second];
    end

    assign entry_head[e] = stored_head;
    assign entry_short[e] = stored_short;
    assign entry_short_bits[e] = stored_short_bits;
    assign entry_map[e] = stored_map;
    assign entry_slot[e] = stored_slot;
    assign entry_sequence[e] = stored_sequence;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_blocked[e] <= 1'b0;
      end else if (write) begin
        entry_blocked[e] <= record_blocked[from_second];
      end else begin
        entry_blocked[e] <= entry_blocked[e] && held_next(entry_sequence[e]);
      end
    end
  end

  // Pointers. The tail is kept in its own register, equal to first + count,
  // because the writes that it selects fan out over every entry bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      count <= '0;
      tail <= '0;
    end else begin
      tail <= wrap(3'(tail) + 3'(arrivals));
      first <= offer_load ? wrap(3'(first) + 3'(taken)) : first;
      count <= count + arrivals - (offer_load ? taken : 2'd0);
    end
  end

  // Held records
  always_comb begin
    held_slots = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e]) begin
        held_slots[entry_slot[e]] = 1'b1;
      end
    end
    for (int r = 0; r < 3; r++) begin
      if (offer_held[r] && queue_start[r]) begin
        held_slots[offer_slot[r]] = 1'b1;
      end
    end
    empty = count == '0 && offer_held == '0;
  end

  // Checks
  arrivals_fit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrivals <= room);

  tail_follows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    tail == wrap(3'(first) + 3'(count)));

  offered_is_prefix: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queue_valid == 3'b000 || queue_valid == 3'b001 || queue_valid == 3'b011 || queue_valid == 3'b111);

endmodule
