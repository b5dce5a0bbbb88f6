// Unit bench of the retry queue, driven with queue words and checked against a model of records
module bam_retry_queue_tb;
  import bam_pkg::*;

  // Cycles from the write of a record to rty_valid in an idle queue, as in release 1.2
  localparam int LATENCY = 3;
  localparam int NOTICES = 36;
  localparam int K = SHORT_POSITIONS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_open = 1'b0;
  logic [QUEUE_WRITES-1:0] queue_valid = '0;
  logic [QUEUE_WRITES-1:0] queue_start = '0;
  logic [63:0] queue_word [QUEUE_WRITES];
  logic queue_ready;
  logic notice_valid = 1'b0;
  logic notice_ready;
  window_notice_t notice = '0;
  logic rty_valid;
  logic rty_ready = 1'b0;
  logic [151:0] rty_data;
  logic empty;

  always #5 clk = ~clk;

  bam_retry_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .queue_valid(queue_valid),
    .queue_start(queue_start),
    .queue_word(queue_word),
    .queue_ready(queue_ready),
    .notice_valid(notice_valid),
    .notice_ready(notice_ready),
    .notice(notice),
    .rty_valid(rty_valid),
    .rty_ready(rty_ready),
    .rty_data(rty_data),
    .empty(empty)
  );

  int cycle = 0;
  int first_cycle_after_reset = -1;

  // Results
  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  int printed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Figures of coverage and latency are shown as well
  function automatic void check_shown(input bit condition, input string name);
    check(condition, name);
    if (condition) begin
      $display("pass %s", name);
    end
  endfunction

  // Per-cycle comparisons are summed into the case that runs them
  function automatic void expect_equal(input logic [151:0] seen, input logic [151:0] wanted, input string name);
    if (seen !== wanted) begin
      mismatches++;
      if (printed < 20) begin
        printed++;
        $display("FAIL %s in cycle %0d: got %h, expected %h", name, cycle, seen, wanted);
      end
    end
  endfunction

  int case_cycle = 0;

  function automatic void end_case(input string name, inout int mismatches_before);
    check_shown(mismatches == mismatches_before, $sformatf("%s, %0d cycles", name, cycle - case_cycle));
    mismatches_before = mismatches;
    case_cycle = cycle;
  endfunction

  // Records offered by the bench
  typedef struct {
    record_head_t head;
    bit short_form;
    int count;
    int position [K];
    logic [WORD_BITS-1:0] map;
  } source_t;

  // Entries of the model: records in the ring, notices in the FIFO, and
  // whatever is read, in the output register or in the skid register
  typedef struct {
    bit is_notice;
    int number;
    int records_before;
    bit short_form;
    int count;
    int phase;
    int accept_cycle;
    logic [151:0] data;
  } item_t;

  int expect_fault = -1;

  source_t pending [$];
  item_t ring [$];
  item_t notices [$];
  bit reading_valid = 0;
  item_t reading_item;
  bit out_valid = 0;
  item_t out_item;
  bit skid_valid = 0;
  item_t skid_item;
  bit room_valid = 0;
  bit notice_ready_model = 0;
  int tail_words = 0;

  // Transfers and order
  int records_accepted = 0;
  int records_sent = 0;
  int notices_accepted = 0;
  int notices_sent = 0;
  int words_accepted = 0;
  int last_latency = -1;
  int out_seen_number = -1;
  bit out_seen_notice = 0;
  bit stall_before = 0;
  logic [151:0] data_before;

  // Driver knobs
  int offer_rate = 100;
  int ready_rate = 100;
  int notice_rate = 0;
  int reform_rate = 30;
  int group;
  bit refused_before = 0;
  bit offer_taken = 0;

  // Coverage
  bit [K-1:0][127:0] position_seen;
  int count_seen [K + 1];
  int groups_seen [4][3];
  int reads_seen [2][3];
  int boundary_accepts [4];
  int boundary_refusals [4];
  int full_mixed = 0;
  int notice_full = 0;
  int notices_behind = 0;
  int resets_with_records = 0;
  int first_cycle_offers = 0;
  int longest_stall = 0;
  int stall_length = 0;

  // Encoding
  function automatic logic [151:0] expected_record(input source_t source);
    retry_record_t record;
    record.kind = source.head.kind;
    record.agreement = source.head.agreement;
    record.block = source.head.block;
    record.retry_count = source.head.retry_count;
    record.window = 1'b0;
    record.serial = source.head.serial;
    record.map = source.map;
    return record;
  endfunction

  function automatic logic [151:0] expected_window(input window_notice_t entry);
    retry_record_t record;
    record.kind = RECORD_RETRY;
    record.agreement = entry.agreement;
    record.block = entry.window_start[11:7];
    record.retry_count = entry.retry_count;
    record.window = 1'b1;
    record.serial = entry.serial;
    record.map = '0;
    record.map[entry.window_start[6:0]] = 1'b1;
    return record;
  endfunction

  function automatic logic [63:0] short_encode(input source_t source);
    short_word_t word;
    word = '0;
    word.head = source.head;
    word.form = FORM_SHORT;
    word.count = 3'(source.count);
    for (int k = 0; k < source.count; k++) begin
      word.position[k] = 7'(source.position[k]);
    end
    return word;
  endfunction

  function automatic logic [191:0] full_encode(input source_t source);
    full_words_t words;
    words = '0;
    words.head = source.head;
    words.form = FORM_FULL;
    words.map = source.map;
    return words;
  endfunction

  // Record sources
  function automatic record_head_t random_head();
    record_head_t head;
    head.kind = 1'($urandom);
    head.agreement = 9'($urandom);
    head.block = 5'($urandom);
    head.retry_count = 3'($urandom);
    head.serial = 5'($urandom);
    return head;
  endfunction

  // Short record with count positions, position slot at value when slot >= 0
  function automatic source_t short_source(input int count, input int slot, input int value);
    source_t source;
    bit [127:0] used;
    int low;
    int high;
    int candidate;
    source.head = random_head();
    source.short_form = 1'b1;
    source.count = count;
    used = '0;
    if (slot >= 0) begin
      used[value] = 1'b1;
    end
    for (int k = 0; k < count; k++) begin
      if (k == slot) begin
        continue;
      end
      low = slot < 0 ? 0 : k < slot ? 0 : value + 1;
      high = slot < 0 ? 127 : k < slot ? value - 1 : 127;
      do begin
        candidate = low + int'($urandom_range(high - low));
      end while (used[candidate]);
      used[candidate] = 1'b1;
    end
    source.map = used;
    candidate = 0;
    for (int b = 0; b < 128; b++) begin
      if (used[b]) begin
        source.position[candidate] = b;
        candidate++;
      end
    end
    for (int k = count; k < K; k++) begin
      source.position[k] = 0;
    end
    return source;
  endfunction

  function automatic source_t full_source();
    source_t source;
    int shape;
    source.head = random_head();
    source.short_form = 1'b0;
    source.count = 0;
    for (int k = 0; k < K; k++) begin
      source.position[k] = 0;
    end
    shape = int'($urandom_range(9));
    source.map = '0;
    if (shape == 0) begin
      source.map = '1;
    end else if (shape <= 3) begin
      source.map = {$urandom, $urandom, $urandom, $urandom};
    end else if (shape == 4) begin
      // Few bits in full form, which the queue must carry as well
      source.map[$urandom_range(127)] = 1'b1;
    end else begin
      while ($countones(source.map) <= K) begin
        source.map[$urandom_range(127)] = 1'b1;
      end
    end
    return source;
  endfunction

  function automatic source_t random_source(input int short_percent);
    if (int'($urandom_range(99)) < short_percent) begin
      return short_source(1 + int'($urandom_range(K - 1)), -1, 0);
    end
    return full_source();
  endfunction

  // Drive the next cycle's inputs
  task automatic drive();
    int run;
    if (offer_taken) begin
      queue_valid = '0;
      offer_taken = 0;
    end
    if (rst_n && queue_valid != '0 && refused_before && int'($urandom_range(99)) < reform_rate) begin
      queue_valid = '0;
    end
    if (!rst_n) begin
      queue_valid = '0;
    end else if (queue_valid == '0 && pending.size() != 0 && int'($urandom_range(99)) < offer_rate) begin
      queue_start = '0;
      if (!pending[0].short_form) begin
        logic [191:0] words;
        words = full_encode(pending[0]);
        queue_valid = 3'b111;
        queue_start = 3'b001;
        queue_word[0] = words[191:128];
        queue_word[1] = words[127:64];
        queue_word[2] = words[63:0];
        group = 1;
      end else begin
        run = 1;
        while (run < 3 && run < pending.size() && pending[run].short_form) begin
          run++;
        end
        group = int'($urandom_range(9)) < 5 ? run : 1 + int'($urandom_range(run - 1));
        for (int w = 0; w < QUEUE_WRITES; w++) begin
          queue_valid[w] = w < group;
          queue_start[w] = w < group;
          queue_word[w] = w < group ? short_encode(pending[w]) : 64'($urandom);
        end
      end
    end

    notice_valid = 1'b0;
    if (rst_n && notice_ready && int'($urandom_range(999)) < notice_rate) begin
      notice_valid = 1'b1;
      notice = window_notice_t'($urandom);
    end

    rty_ready = int'($urandom_range(99)) < ready_rate;
  endtask

  // Check the outputs of this cycle and step the model over the next edge
  task automatic check_and_step();
    int starts;
    bit wanted_ready;
    bit wanted_valid;
    bit wanted_empty;
    bit pop;
    bit load_out;
    bit two_held;
    bit read;
    bit take;
    bit accept;
    int notice_count;
    item_t item;

    starts = $countones(queue_start & queue_valid);
    wanted_ready = room_valid && ring.size() + starts <= QUEUE_RECORDS;
    wanted_valid = out_valid && port_open;
    wanted_empty = ring.size() == 0 && !reading_valid && !out_valid && !skid_valid && notices.size() == 0;
    expect_equal(152'(queue_ready), 152'(wanted_ready), "queue_ready");
    expect_equal(152'(rty_valid), 152'(wanted_valid), "rty_valid");
    expect_equal(152'(empty), 152'(wanted_empty), "empty");
    expect_equal(152'(notice_ready), 152'(notice_ready_model), "notice_ready");
    if (wanted_valid) begin
      expect_equal(rty_data, out_item.data, out_item.is_notice ? $sformatf("window record %0d", out_item.number) : $sformatf("record %0d", out_item.number));
      if (out_seen_number != out_item.number || out_seen_notice != out_item.is_notice) begin
        out_seen_number = out_item.number;
        out_seen_notice = out_item.is_notice;
        last_latency = cycle - out_item.accept_cycle;
      end
    end

    // A stalled record stays with its data
    if (stall_before && port_open && rst_n) begin
      expect_equal(152'(rty_valid), 152'(1), "rty_valid held");
      expect_equal(rty_data, data_before, "rty_data held");
    end
    stall_before = rty_valid && !rty_ready;
    data_before = rty_data;
    stall_length = rty_ready ? 0 : stall_length + 1;
    if (stall_length > longest_stall) begin
      longest_stall = stall_length;
    end

    // Capacity boundary
    if (rst_n && room_valid && starts != 0 && ring.size() + starts == QUEUE_RECORDS) begin
      boundary_accepts[starts]++;
    end
    if (rst_n && room_valid && starts != 0 && ring.size() + starts == QUEUE_RECORDS + 1) begin
      boundary_refusals[starts]++;
    end

    if (!rst_n) begin
      ring.delete();
      notices.delete();
      reading_valid = 0;
      out_valid = 0;
      skid_valid = 0;
      room_valid = 0;
      notice_ready_model = 0;
      tail_words = 0;
      records_sent = records_accepted;
      notices_sent = notices_accepted;
      stall_before = 0;
      refused_before = 0;
      cycle++;
      return;
    end

    pop = wanted_valid && rty_ready;
    load_out = !out_valid || pop;
    two_held = int'(out_valid) + int'(skid_valid) + int'(reading_valid) >= 2;
    read = ring.size() != 0 && (!two_held || pop);
    take = load_out && ring.size() == 0 && !reading_valid && !skid_valid && notices.size() != 0;
    notice_count = notices.size();

    // Independent order checks on what leaves
    if (pop) begin
      if (out_item.is_notice) begin
        expect_equal(152'(out_item.number), 152'(notices_sent), "window record order");
        expect_equal(152'(records_sent >= out_item.records_before), 152'(1), "window record behind its records");
        notices_sent++;
      end else begin
        expect_equal(152'(out_item.number), 152'(records_sent), "record order");
        records_sent++;
        reads_seen[out_item.short_form][out_item.phase]++;
        if (out_item.short_form) begin
          count_seen[out_item.count]++;
        end
      end
    end

    if (load_out) begin
      out_valid = skid_valid | reading_valid | take;
      if (skid_valid) begin
        out_item = skid_item;
      end else if (reading_valid) begin
        out_item = reading_item;
      end else if (take) begin
        out_item = notices.pop_front();
      end
    end
    if (!load_out && reading_valid) begin
      skid_item = reading_item;
    end
    skid_valid = (skid_valid | reading_valid) & !load_out;
    reading_valid = read;
    if (read) begin
      reading_item = ring.pop_front();
    end

    // Writes
    accept = queue_valid != '0 && queue_ready;
    offer_taken = accept;
    refused_before = queue_valid != '0 && !queue_ready;
    if (queue_valid != '0 && cycle == first_cycle_after_reset) begin
      first_cycle_offers++;
    end
    if (accept) begin
      groups_seen[pending[0].short_form ? group : 0][tail_words % 3]++;
      for (int r = 0; r < group; r++) begin
        source_t source;
        source = pending.pop_front();
        item.is_notice = 0;
        item.number = records_accepted;
        item.records_before = 0;
        item.short_form = source.short_form;
        item.count = source.count;
        item.phase = tail_words % 3;
        item.accept_cycle = cycle;
        item.data = expected_record(source);
        if (records_accepted == expect_fault) begin
          item.data[records_accepted % 128] = ~item.data[records_accepted % 128];
        end
        if (source.short_form) begin
          for (int k = 0; k < source.count; k++) begin
            position_seen[k][source.position[k]] = 1'b1;
          end
        end
        ring.push_back(item);
        records_accepted++;
        tail_words += source.short_form ? 1 : 3;
        words_accepted += source.short_form ? 1 : 3;
      end
    end
    if (ring.size() == QUEUE_RECORDS) begin
      bit forms [2];
      forms[0] = 0;
      forms[1] = 0;
      foreach (ring[i]) begin
        forms[ring[i].short_form] = 1;
      end
      if (forms[0] && forms[1]) begin
        full_mixed++;
      end
    end

    // Notices
    if (notice_valid) begin
      item.is_notice = 1;
      item.number = notices_accepted;
      item.records_before = records_accepted;
      item.short_form = 0;
      item.count = 0;
      item.phase = 0;
      item.accept_cycle = cycle;
      item.data = expected_window(notice);
      notices.push_back(item);
      notices_accepted++;
      if (records_accepted > records_sent) begin
        notices_behind++;
      end
    end
    notice_ready_model = notice_count + int'(notice_valid) <= NOTICES - 2;
    if (!notice_ready_model) begin
      notice_full++;
    end
    room_valid = 1;
    cycle++;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) begin
      drive();
      #1;
      check_and_step();
      @(negedge clk);
    end
  endtask

  // Port closes, then the reset, then the port opens after a sweep
  task automatic reset_queue(input int length, input int sweep);
    port_open = 1'b0;
    queue_valid = '0;
    step(1);
    if (ring.size() != 0) begin
      resets_with_records++;
    end
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
    first_cycle_after_reset = cycle;
    step(1);
    check(empty && !rty_valid, "empty after reset");
    step(sweep);
    port_open = 1'b1;
  endtask

  // An offer is withdrawn with the records it holds
  task automatic clear_pending();
    queue_valid = '0;
    pending.delete();
  endtask

  task automatic drain();
    int guard;
    int saved_offer;
    int saved_ready;
    int saved_notice;
    saved_offer = offer_rate;
    saved_ready = ready_rate;
    saved_notice = notice_rate;
    offer_rate = 100;
    ready_rate = 100;
    notice_rate = 0;
    guard = 0;
    while ((pending.size() != 0 || queue_valid != '0 || !empty) && guard < 100000) begin
      step(1);
      guard++;
    end
    step(2);
    offer_rate = saved_offer;
    ready_rate = saved_ready;
    notice_rate = saved_notice;
  endtask

  // Idle write-to-valid latency of one record
  task automatic latency_case(input bit short_form, input string name);
    drain();
    pending.push_back(short_form ? short_source(1 + int'($urandom_range(K - 1)), -1, 0) : full_source());
    drain();
    check_shown(last_latency == LATENCY, $sformatf("%s latency %0d cycles, expected %0d", name, last_latency, LATENCY));
  endtask

  int seed = 1;
  int cycles = 200000;
  int case_start = 0;
  int phase_target;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("expect_fault=%d", expect_fault));
    void'($urandom(seed));
    for (int w = 0; w < QUEUE_WRITES; w++) begin
      queue_word[w] = '0;
    end
    position_seen = '0;
    foreach (count_seen[i]) count_seen[i] = 0;
    foreach (groups_seen[i, j]) groups_seen[i][j] = 0;
    foreach (reads_seen[i, j]) reads_seen[i][j] = 0;
    foreach (boundary_accepts[i]) boundary_accepts[i] = 0;
    foreach (boundary_refusals[i]) boundary_refusals[i] = 0;

    @(negedge clk);
    reset_queue(4, 3);
    step(3);

    // Latency of an idle queue, each form at each phase of the ring
    for (int p = 0; p < 3; p++) begin
      latency_case(1'b1, $sformatf("short record at ring phase %0d", tail_words % 3));
      latency_case(1'b0, $sformatf("full record at ring phase %0d", tail_words % 3));
      pending.push_back(short_source(1, -1, 0));
      drain();
    end
    end_case("idle latency run", case_start);

    // Every position value in every slot, with three shorts a cycle
    ready_rate = 100;
    for (int k = 0; k < K; k++) begin
      for (int v = k; v <= 127 - (K - 1 - k); v++) begin
        pending.push_back(short_source(K, k, v));
      end
    end
    for (int c = 1; c <= K; c++) begin
      for (int v = 0; v < 128; v++) begin
        int low;
        int high;
        low = c - 1 - (127 - v) > 0 ? c - 1 - (127 - v) : 0;
        high = v < c - 1 ? v : c - 1;
        pending.push_back(short_source(c, low + int'($urandom_range(high - low)), v));
      end
    end
    drain();
    ready_rate = 70;
    for (int n = 0; n < 600; n++) begin
      pending.push_back(short_source(1 + int'($urandom_range(K - 1)), -1, 0));
    end
    drain();
    end_case("short records, every position", case_start);

    // Full records, alone and mixed
    ready_rate = 80;
    for (int n = 0; n < 300; n++) begin
      pending.push_back(full_source());
    end
    for (int n = 0; n < 600; n++) begin
      pending.push_back(random_source(50));
    end
    drain();
    end_case("full and mixed records", case_start);

    // Fill to 64 records with mixed forms, rty_ready held low, then drain
    for (int round = 0; round < 40; round++) begin
      ready_rate = 0;
      offer_rate = 100;
      reform_rate = 50;
      for (int n = 0; n < 80; n++) begin
        pending.push_back(random_source(70));
      end
      step(150 + int'($urandom_range(200)));
      check(ring.size() == QUEUE_RECORDS || pending.size() == 0, $sformatf("queue filled to %0d records, round %0d", ring.size(), round));
      ready_rate = int'($urandom_range(100));
      step(int'($urandom_range(60)));
    end
    drain();
    reform_rate = 30;
    end_case("full queue, rty_ready low", case_start);

    // Window notices behind records, with the window FIFO filled
    notice_rate = 300;
    ready_rate = 0;
    for (int n = 0; n < 30; n++) begin
      pending.push_back(random_source(60));
    end
    step(400);
    notice_rate = 100;
    ready_rate = 50;
    step(2000);
    drain();
    end_case("window notices", case_start);

    // Random traffic with resets and long stalls
    phase_target = cycle + cycles;
    while (cycle < phase_target) begin
      int mode;
      int span;
      mode = int'($urandom_range(9));
      span = 1 + int'($urandom_range(400));
      offer_rate = 40 + int'($urandom_range(60));
      notice_rate = int'($urandom_range(150));
      case (mode)
        0: ready_rate = 0;
        1: ready_rate = 100;
        2: ready_rate = 10;
        3: ready_rate = 90;
        default: ready_rate = int'($urandom_range(100));
      endcase
      if (mode == 0 && int'($urandom_range(9)) == 0) begin
        span = 2000;
      end
      while (pending.size() < 200) begin
        pending.push_back(random_source(int'($urandom_range(100))));
      end
      if (int'($urandom_range(99)) == 0) begin
        reset_queue(1 + int'($urandom_range(5)), int'($urandom_range(20)));
      end
      step(span);
    end
    clear_pending();
    drain();
    check(records_sent == records_accepted && notices_sent == notices_accepted, "every record and window record sent");
    end_case("random traffic", case_start);

    // Reset with records stored and a write in the first cycle after it
    ready_rate = 0;
    for (int n = 0; n < 40; n++) begin
      pending.push_back(random_source(50));
    end
    step(60);
    reset_queue(4, 0);
    check(empty, "nothing left after a reset");
    ready_rate = 100;
    clear_pending();
    pending.push_back(short_source(2, -1, 0));
    drain();
    check(records_sent == records_accepted, "record written after a reset sent");
    end_case("reset with records stored", case_start);

    // Coverage
    for (int k = 0; k < K; k++) begin
      bit all;
      all = 1;
      for (int v = k; v <= 127 - (K - 1 - k); v++) begin
        all &= position_seen[k][v];
      end
      check_shown(all, $sformatf("position slot %0d reached every value it can hold", k));
    end
    for (int c = 1; c <= K; c++) begin
      check_shown(count_seen[c] > 0, $sformatf("short records with %0d positions sent", c));
    end
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 3; p++) begin
        check_shown(groups_seen[g][p] > 0, $sformatf("groups of %0d short or one full (0) written at ring phase %0d: %0d", g, p, groups_seen[g][p]));
      end
    end
    for (int f = 0; f < 2; f++) begin
      for (int p = 0; p < 3; p++) begin
        check_shown(reads_seen[f][p] > 0, $sformatf("records of form %0d (1 short) read at ring phase %0d: %0d", f, p, reads_seen[f][p]));
      end
    end
    for (int s = 1; s <= 3; s++) begin
      check_shown(boundary_accepts[s] > 0 && boundary_refusals[s] > 0, $sformatf("%0d starts at the full boundary: %0d taken at 64, %0d refused at 65", s, boundary_accepts[s], boundary_refusals[s]));
    end
    check_shown(full_mixed > 0, $sformatf("64 records of both forms stored (%0d cycles)", full_mixed));
    check_shown(words_accepted >= 100 * QUEUE_WORDS, $sformatf("%0d passes over the ring", words_accepted / QUEUE_WORDS));
    check_shown(longest_stall >= 2000, $sformatf("rty_ready held low for %0d cycles", longest_stall));
    check_shown(notice_full > 0 && notices_behind > 0, $sformatf("window FIFO full in %0d cycles, %0d window records behind records", notice_full, notices_behind));
    check_shown(resets_with_records > 0, $sformatf("%0d resets with records stored", resets_with_records));
    check_shown(first_cycle_offers > 0, $sformatf("%0d writes offered in the first cycle after a reset", first_cycle_offers));

    $display("%0d records, %0d window records, %0d cycles, K %0d", records_accepted, notices_accepted, cycle, K);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
