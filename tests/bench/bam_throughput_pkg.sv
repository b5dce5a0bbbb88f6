// Throughput frames of the extra testbench on the top-level environment
`timescale 1ns/1ps

package bam_throughput_pkg;
  import bam_ref_pkg::*;
  import bam_frame_pkg::*;
  import bam_env_pkg::*;

  class bam_throughput_env extends bam_env;

  int bound = 180;
  int users [$];
  int background [$];
  int positions [32][$];
  int frames_run = 0;
  int frames_over = 0;
  int workload [$];
  int even_rounds = 4;

  function new(virtual bam_tb_if bus, real clk_period_ns);
    super.new(bus, clk_period_ns);
  endfunction

  // Holes of one distribution, by scoreboard position
  function void draw_holes(int d);
    int taken [$];
    for (int k = 0; k < 32; k++)
      positions[k].delete();
    case (d)
      1: begin
        taken.delete();
        for (int h = 0; h < 64; h++)
          positions[31].push_back(pick_position(users[31], 0, 1023, taken));
      end
      2: begin
        for (int k = 28; k < 32; k++) begin
          taken.delete();
          for (int h = 0; h < 16; h++)
            positions[k].push_back(pick_position(users[k], 64 * h, 64 * h + 63, taken));
        end
      end
      3: begin
        for (int k = 24; k < 32; k++) begin
          taken.delete();
          for (int w = 0; w < 8; w++)
            positions[k].push_back(pick_position(users[k], 128 * w, 128 * w + 127, taken));
        end
      end
      default: begin
        for (int k = 0; k < 32; k++) begin
          taken.delete();
          for (int h = 0; h < 2; h++)
            positions[k].push_back(pick_position(users[k], 0, 1023, taken));
        end
      end
    endcase
  endfunction

  // Agreements as the workload run sets them up, so that seed 1 draws the
  // workload run's first spread frame exactly
  task setup_users();
    int a;
    for (int k = 0; k < 32; k++) begin
      a = 2 * (k + 1);
      users.push_back(a);
      map_agreement(a, default_aid(a), 4'(a & 7));
    end
    flush_map();
    for (int k = 0; k < 32; k++)
      setup_context(users[k], 12'(3000 + 97 * k), 4'd15);
    for (int k = 0; k < 16; k++)
      background.push_back(101 + 2 * k);
  endtask

  // Transmit records for every hole and for a few other MPDUs of each user,
  // which the frame will acknowledge
  task transmit_holes(int others);
    int a;
    int p;
    rty_mode = 0;
    txr_gap_mode = 0;
    for (int k = 0; k < 32; k++) begin
      a = users[k];
      foreach (positions[k][h])
        transmit(a, sn_at(a, positions[k][h]));
      for (int i = 0; i < others; i++) begin
        p = $urandom_range(1023);
        if (!(p inside {positions[k]}))
          transmit(a, sn_at(a, p));
      end
    end
    wait_txr_idle();
    repeat (20) @(posedge vif.clk);
  endtask

  function void frame_users(ref ba_user_t list [$]);
    int a;
    list.delete();
    for (int k = 0; k < 32; k++) begin
      a = users[k];
      list.push_back(agreement_user(a, model.window_start(a), 1024, bitmap_without(a, positions[k])));
    end
  endfunction

  // One 32-user frame of distribution d with rty_ready high (ready 1) or
  // held low until the frame has ended (ready 0). With fresh 0 the frame
  // keeps the holes of the frame before it.
  task run_frame(int d, bit ready, bit fresh, string name);
    ba_user_t list [$];
    int id;

    if (fresh)
      draw_holes(d);
    transmit_holes(3);

    // Frame, with transmit records every other cycle beside it
    frame_users(list);
    txr_gap_mode = 1;
    for (int i = 0; i < 96; i++) begin
      if (d == 4)
        transmit(0, 12'(i % 128));
      else
        transmit(background[$urandom_range(15)], 12'($urandom()));
    end
    rty_mode = ready ? 0 : 2;
    id = send_multi(list);
    judge_frame(id, d, ready, name);
  endtask

  // Count, records, contexts and scoreboard words of a frame that has been
  // queued, and its FRAME line. With ready 0 and ready_after above 0,
  // rty_ready is first sampled high at the edge ready_after cycles after the
  // first beat.
  task judge_frame(int id, int d, bit ready, string name, int ready_after = 0);
    int first;
    int other;
    int count;
    int port;
    int again;

    wait_rx_idle();

    // Count, against the ports
    port = -1;
    if (ready) begin
      wait_frame_done(id);
      port = int'(frame_done_cycle[id] - frame_first_cycle[id]);
      quiesce(60);
      read_frame_cycles(id, count);
      if (count > port + 1)
        fail($sformatf("frame %s: FRAME_CYCLES %0d, more than 1 past the port count %0d", name, count, port));
    end else if (ready_after > 0) begin
      while (cycle < frame_first_cycle[id] + longint'(ready_after) - 1)
        @(negedge vif.clk);
      if (frame_records_left[id] == 0 || vif.rty_valid !== 1'b1)
        fail($sformatf("frame %s: no record waits at a closed retry port", name));
      rty_mode = 0;
      wait_frame_done(id);
      quiesce(60);
      read_frame_cycles(id, count);
    end else begin
      repeat (300) @(posedge vif.clk);
      read_frame_cycles(id, count);
      if (frame_records_left[id] == 0 || vif.rty_valid !== 1'b1)
        fail($sformatf("frame %s: no record waits at a closed retry port", name));
      rty_mode = 0;
      wait_frame_done(id);
      quiesce(60);
      read_frame_cycles(id, again);
      if (again != count)
        fail($sformatf("frame %s: FRAME_CYCLES read %0d with rty_ready low and %0d after the queue drained",
                       name, count, again));
    end

    // Contexts of every user, and the scoreboard words of the last user and
    // of one other
    check_agreements(users, $sformatf("after frame %s,", name), 1'b0);
    check_scoreboard(users[31], $sformatf("after frame %s,", name));
    first = (d == 2) ? 28 : (d == 3) ? 24 : 0;
    other = first + (seed + 5 * frames_run) % (31 - first);
    check_scoreboard(users[other], $sformatf("after frame %s,", name));
    frames_run++;

    if (ready)
      $display("FRAME %s seed %0d FRAME_CYCLES %0d port %0d", name, seed, count, port);
    else
      $display("FRAME %s seed %0d FRAME_CYCLES %0d", name, seed, count);
    if (count > bound) begin
      frames_over++;
      fail($sformatf("frame %s: FRAME_CYCLES %0d is above %0d", name, count, bound));
    end
  endtask

  // ------------------------------------------------------------------
  // Even agreements

  // Every user here is an even agreement, so the users share context bank 0
  // and scoreboard banks 0 to 7, and every window start lies off the block
  // boundaries. A 33rd even agreement with its window at 0 takes the
  // transmit records, all into its word 0 in bank 0. Agreements 0 to 64 are
  // left to the frames above, and each even agreement from 66 up has a map
  // row of its own (AID[7:0] = a[8:1]).
  int sets_agreement;
  bit mapped [512];

  localparam int FIXED_USERS [32] = '{274, 476, 488, 384, 82, 506, 148, 498, 276, 84, 80, 500, 448, 414, 420, 230,
                                      342, 98, 66, 284, 494, 436, 332, 504, 358, 164, 408, 208, 454, 368, 440, 264};
  localparam int FIXED_STARTS [32] = '{178, 937, 3225, 4013, 889, 4005, 483, 104, 1257, 2651, 1688, 3734, 1998,
                                       389, 1090, 3142, 1672, 2316, 2955, 3675, 922, 1753, 3360, 1988, 3727, 4027,
                                       1721, 416, 114, 3059, 2540, 2833};

  // Holes of users 24 to 31 as offsets from the window start, one in each word
  localparam int FIXED_HOLES [8][8] = '{
    '{421, 561, 726, 850, 925, 110, 221, 282},
    '{192, 268, 329, 544, 692, 733, 846, 995},
    '{354, 571, 708, 759, 840, 978, 156, 321},
    '{651, 748, 917, 1007, 98, 233, 386, 591},
    '{951, 31, 234, 300, 468, 528, 711, 824},
    '{17, 227, 322, 450, 631, 698, 857, 936},
    '{575, 749, 898, 1015, 41, 212, 293, 422},
    '{253, 455, 574, 642, 802, 888, 14, 208}};

  // Map and set up the users and the agreement of the transmit records. SETUP
  // clears the scoreboards, so each frame starts from empty windows.
  task setup_even(int starts [32]);
    foreach (users[k])
      if (!mapped[users[k]]) begin
        map_agreement(users[k], 11'h200 | 11'(users[k] >> 1), 4'(users[k] & 7));
        mapped[users[k]] = 1'b1;
      end
    if (!mapped[sets_agreement]) begin
      map_agreement(sets_agreement, 11'h200 | 11'(sets_agreement >> 1), 4'(sets_agreement & 7));
      mapped[sets_agreement] = 1'b1;
    end
    flush_map();
    for (int k = 0; k < 32; k++)
      setup_context(users[k], 12'(starts[k]), 4'd15);
    setup_context(sets_agreement, 12'd0, 4'd15);
  endtask

  // 33 different even agreements from 66 up, and window starts off the
  // block boundaries
  task draw_even();
    int pool [$];
    int starts [32];
    int j;
    int swap;
    for (int a = 66; a < 512; a += 2)
      pool.push_back(a);
    for (int i = 0; i < 33; i++) begin
      j = i + $urandom_range(pool.size() - 1 - i);
      swap = pool[i];
      pool[i] = pool[j];
      pool[j] = swap;
    end
    users.delete();
    for (int k = 0; k < 32; k++) begin
      users.push_back(pool[k]);
      do
        starts[k] = $urandom_range(4095);
      while (starts[k] % 128 == 0);
    end
    sets_agreement = pool[32];
    setup_even(starts);
  endtask

  // One frame of even agreements: distribution 3 (a hole in every word of
  // users 24 to 31) or 0 (two holes in every user), or with fixed 1 the
  // configuration of the tables above. With late 1 the transmit records
  // start a cycle after the first beat instead of beside it.
  task run_even_frame(int d, bit ready, bit fixed, bit late, string name);
    ba_user_t list [$];
    int id;

    if (fixed) begin
      users.delete();
      foreach (FIXED_USERS[k])
        users.push_back(FIXED_USERS[k]);
      sets_agreement = 86;
      setup_even(FIXED_STARTS);
      for (int k = 0; k < 32; k++)
        positions[k].delete();
      for (int k = 24; k < 32; k++)
        foreach (FIXED_HOLES[k - 24][w])
          positions[k].push_back((FIXED_STARTS[k] + FIXED_HOLES[k - 24][w]) % 1024);
    end else begin
      draw_even();
      draw_holes(d);
    end
    transmit_holes(4);

    // Queued together, the first record and the first beat are taken in one
    // cycle. For the later phase the records are queued a cycle after the
    // frame.
    frame_users(list);
    txr_gap_mode = 1;
    rty_mode = ready ? 0 : 2;
    sets_first_cycle = -1;
    if (late) begin
      id = send_multi(list);
      @(posedge vif.clk);
    end
    for (int i = 0; i < 96; i++)
      transmit(sets_agreement, 12'(i));
    if (!late)
      id = send_multi(list);
    judge_frame(id, d, ready, name);

    if (sets_first_cycle - frame_first_cycle[id] != longint'(late))
      fail($sformatf("frame %s: first transmit record taken %0d cycles after the first beat, expected %0d",
                     name, sets_first_cycle - frame_first_cycle[id], late));
  endtask

  // First transmit record of the set agreement, seen before the environment's
  // monitor moves the cycle count
  longint sets_first_cycle = -1;

  function void monitor_clk();
    if (vif.txr_valid === 1'b1 && vif.txr_ready === 1'b1 && sets_first_cycle < 0 &&
        int'(vif.txr_data[61:53]) == sets_agreement && vif.txr_data[63:62] == 2'd0)
      sets_first_cycle = cycle;
    if (vif.txr_valid === 1'b1 && vif.txr_ready === 1'b1 && own_first_cycle < 0 && own_watch &&
        vif.txr_data[63:26] == own_first_record)
      own_first_cycle = cycle;
    super.monitor_clk();
  endfunction

  // Each distribution with rty_ready high and then held low, as the workload
  // run sends them. The holes of the first spread frame are also sent a
  // second time, held low, because that frame was slower than the one with
  // fresh holes.
  task test_throughput();
    string names [5];
    string name;
    string holes;
    string port;
    names = '{"spread", "last_user", "last_four", "last_eight", "bank0_sets"};
    setup_users();

    // The name is passed in a variable: with a concatenation as the argument
    // of a task that waits, the Verilator build crashed on freeing it.
    for (int d = 0; d < 5; d++) begin
      name = {names[d], "_high"};
      run_frame(d, 1'b1, 1'b1, name);
      if (d == 0) begin
        name = "spread_same_holes";
        run_frame(d, 1'b0, 1'b0, name);
      end
      name = {names[d], "_low"};
      run_frame(d, 1'b0, 1'b1, name);
    end

    // Even agreements, after the frames above so that their draws are
    // unchanged
    workload = users;
    name = "parity_fixed";
    run_even_frame(3, 1'b1, 1'b1, 1'b1, name);
    name = "parity_fixed_first_beat";
    run_even_frame(3, 1'b1, 1'b1, 1'b0, name);
    for (int round = 1; round <= even_rounds; round++)
      for (int d = 0; d < 4; d++) begin
        holes = (d < 2) ? "a" : "b";
        port = d[0] ? "low" : "high";
        name = $sformatf("parity_%s_%s_%0d", holes, port, round);
        run_even_frame((d < 2) ? 3 : 0, !d[0], 1'b0, 1'($urandom_range(1)), name);
      end

    check_scoreboard(workload[0], "throughput");
    check_scoreboard(0, "throughput");
    check_counters("throughput");
    note($sformatf("%0d frames, %0d above %0d cycles", frames_run, frames_over, bound));
  endtask

  // ------------------------------------------------------------------
  // Transmit records of the frame's own agreements

  // While the frame is applied, the TX MAC sends the next SNs of the frame's
  // own stations. Each user acknowledges every offset below its first unsent
  // offset except its holes, and each record takes its agreement's next
  // unsent SN, so it is new, past the acknowledged edge and inside the
  // window. Each user has a map row of its own.

  // Fixed configuration, by user: holes as offsets from the window start,
  // the other SNs sent before the frame, and the first unsent offset
  localparam int OWN_AGREEMENTS [32] = '{320, 83, 396, 361, 372, 379, 430, 461, 254, 447, 118, 25, 72, 47, 510,
                                         243, 146, 307, 354, 79, 340, 435, 30, 55, 26, 423, 346, 475, 64, 349,
                                         214, 121};
  localparam int OWN_AIDS [32] = '{1011, 1350, 1293, 190, 1198, 115, 1398, 278, 885, 445, 1017, 1069, 1994, 494,
                                   246, 1983, 1904, 846, 1096, 1291, 1295, 1872, 1520, 1322, 2007, 273, 732,
                                   225, 1718, 563, 1668, 1248};
  localparam int OWN_TIDS [32] = '{3, 6, 4, 4, 6, 4, 2, 5, 1, 1, 4, 4, 6, 1, 1, 7, 5, 4, 1, 6, 1, 6, 1, 4, 3, 3,
                                   2, 5, 5, 7, 4, 4};
  localparam int OWN_STARTS [32] = '{2354, 4038, 538, 2066, 29, 3683, 59, 2204, 1089, 195, 1864, 3824, 692,
                                     4086, 4023, 4079, 3970, 2297, 1782, 2481, 1286, 2534, 1160, 1453, 32, 2370,
                                     583, 3074, 1559, 2492, 3615, 660};
  localparam int OWN_HOLES [32][2] = '{'{514, 792}, '{233, 749}, '{459, 539}, '{869, 612}, '{1002, 376},
                                       '{143, 511}, '{462, 26}, '{953, 572}, '{208, 718}, '{71, 650},
                                       '{133, 55}, '{352, 332}, '{471, 210}, '{483, 993}, '{447, 94},
                                       '{895, 12}, '{890, 70}, '{420, 542}, '{363, 946}, '{569, 695},
                                       '{424, 148}, '{177, 598}, '{904, 548}, '{874, 175}, '{449, 874},
                                       '{4, 659}, '{486, 601}, '{940, 426}, '{601, 560}, '{35, 201},
                                       '{970, 987}, '{320, 374}};
  localparam int OWN_SENT [32][4] = '{'{2428, 2416, 2867, 2632}, '{4088, 720, 4074, 475},
                                      '{1153, 1124, 974, 1452}, '{2091, 2657, 2704, 2597},
                                      '{289, 109, 382, 978}, '{3824, 3816, 3878, 3788}, '{119, 681, 92, 90},
                                      '{3035, 2728, 3079, 2298}, '{1645, 1805, 1954, 1285},
                                      '{1082, 634, 311, 392}, '{2710, 2245, 2714, 2673},
                                      '{104, 3879, 518, 3938}, '{1431, 815, 1613, 1640}, '{936, 866, 779, 504},
                                      '{185, 170, 488, 366}, '{920, 154, 44, 305}, '{162, 3983, 218, 684},
                                      '{2528, 2904, 2985, 2387}, '{2235, 1947, 1828, 1798},
                                      '{3214, 3233, 3323, 2672}, '{2071, 1450, 1394, 2072},
                                      '{2776, 2789, 3204, 2922}, '{1785, 1720, 1998, 1407},
                                      '{1774, 1532, 2004, 2229}, '{118, 879, 623, 113},
                                      '{2404, 2802, 2856, 2482}, '{1268, 1130, 912, 620},
                                      '{3507, 3992, 3218, 3572}, '{2465, 2136, 2501, 1869},
                                      '{3239, 2609, 2788, 3112}, '{262, 92, 137, 25},
                                      '{1102, 1524, 1572, 1528}};
  localparam int OWN_UNSENT [32] = '{960, 960, 960, 960, 1004, 960, 960, 960, 960, 960, 960, 960, 960, 995, 960,
                                     960, 960, 960, 960, 960, 960, 960, 960, 960, 960, 960, 960, 960, 960, 960,
                                     989, 960};

  // Records of the fixed frame as agreement and SN, in the order sent
  localparam int OWN_RECORDS [58][2] = '{'{346, 1543}, '{447, 1155}, '{79, 3441}, '{26, 992}, '{361, 3026},
                                         '{361, 3027}, '{121, 1620}, '{423, 3330}, '{118, 2824}, '{30, 2120},
                                         '{349, 3452}, '{372, 1033}, '{64, 2519}, '{254, 2049}, '{354, 2742},
                                         '{349, 3453}, '{30, 2121}, '{510, 887}, '{447, 1156}, '{349, 3454},
                                         '{379, 547}, '{447, 1157}, '{372, 1034}, '{55, 2413}, '{64, 2520},
                                         '{64, 2521}, '{430, 1019}, '{461, 3164}, '{254, 2050}, '{30, 2122},
                                         '{243, 943}, '{121, 1621}, '{118, 2825}, '{254, 2051}, '{26, 993},
                                         '{379, 548}, '{146, 834}, '{307, 3257}, '{243, 944}, '{72, 1652},
                                         '{72, 1653}, '{30, 2123}, '{83, 902}, '{121, 1622}, '{30, 2124},
                                         '{340, 2246}, '{72, 1654}, '{361, 3028}, '{83, 903}, '{26, 994},
                                         '{372, 1035}, '{55, 2414}, '{64, 2522}, '{64, 2523}, '{118, 2826},
                                         '{361, 3029}, '{214, 508}, '{83, 904}};

  int own_aids [32];
  int own_tids [32];
  int own_starts [32];
  int own_holes [32][$];
  int own_sent [32][$];
  int own_unsent [32];
  int own_order [$];
  int own_rounds = 1;

  // First record of the frame, seen before the environment's monitor moves
  // the cycle count
  bit own_watch = 1'b0;
  bit [63:26] own_first_record;
  longint own_first_cycle = -1;

  // The drawn frames take their draws from this generator and not from
  // $urandom, so that every simulator draws the same frames for a seed
  int unsigned draw_state = 1;

  function int draw(int range);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return int'(draw_state % 32'(range));
  endfunction

  // Map rows hold this user alone, so that no entry of an earlier frame's
  // station is left on them. SETUP clears the scoreboards.
  task setup_own();
    bit [127:0] row;
    for (int k = 0; k < 32; k++) begin
      agreement_aid[users[k]] = 11'(own_aids[k]);
      agreement_tid[users[k]] = 4'(own_tids[k]);
      row = '0;
      row[16 * own_tids[k] +: 16] = {1'b1, 3'(own_aids[k] >> 8), 3'b000, 9'(users[k])};
      map_pending[own_aids[k] % 256] = row;
    end
    flush_map();
    for (int k = 0; k < 32; k++)
      setup_context(users[k], 12'(own_starts[k]), 4'd15);
  endtask

  function void load_own_fixed();
    int next [32];
    int k;
    users.delete();
    own_order.delete();
    for (int u = 0; u < 32; u++) begin
      users.push_back(OWN_AGREEMENTS[u]);
      own_aids[u] = OWN_AIDS[u];
      own_tids[u] = OWN_TIDS[u];
      own_starts[u] = OWN_STARTS[u];
      own_holes[u].delete();
      for (int h = 0; h < 2; h++)
        own_holes[u].push_back(OWN_HOLES[u][h]);
      own_sent[u].delete();
      for (int i = 0; i < 4; i++)
        own_sent[u].push_back(OWN_SENT[u][i]);
      own_unsent[u] = OWN_UNSENT[u];
      next[u] = OWN_UNSENT[u];
    end

    // The listed records, each checked to be its agreement's next unsent SN
    for (int i = 0; i < 58; i++) begin
      k = 0;
      while (k < 31 && users[k] != OWN_RECORDS[i][0])
        k++;
      if (users[k] != OWN_RECORDS[i][0] || 12'(own_starts[k] + next[k]) != 12'(OWN_RECORDS[i][1]))
        fail($sformatf("fixed record %0d (%0d:%0d) is not the next unsent SN of a user", i,
                       OWN_RECORDS[i][0], OWN_RECORDS[i][1]));
      own_order.push_back(k);
      next[k]++;
    end

    // Then the listed agreements once more, in the same order
    for (int i = 0; own_order.size() < 96; i++)
      if (next[own_order[i]] < 1024) begin
        own_order.push_back(own_order[i]);
        next[own_order[i]]++;
      end
  endfunction

  // A hole by scoreboard position between low and high, as an offset from
  // the window start. Offset 1023 is never a hole, so that an acknowledged
  // offset lies past every hole.
  function int draw_own_hole(int k, int low, int high);
    int offset;
    do
      offset = (low + draw(high - low + 1) - own_starts[k] % 1024 + 1024) % 1024;
    while (offset == 1023 || offset inside {own_holes[k]});
    return offset;
  endfunction

  // A frame of distribution d: agreements of alternate parity from an even
  // first user, or all even, on rows of their own; holes as for the frames
  // above; four other SNs below offset 960 sent before the frame; and 96
  // records, each for a user drawn among those with room left in the window
  function void draw_own_frame(int d, bit even);
    bit agreement_used [512];
    bit row_used [256];
    int room [$];
    int next [32];
    int a;
    int row;
    int high;
    int offset;

    foreach (agreement_used[i])
      agreement_used[i] = 1'b0;
    foreach (row_used[i])
      row_used[i] = 1'b0;
    users.delete();
    for (int k = 0; k < 32; k++) begin
      do
        a = 2 * draw(256) + (even ? 0 : k % 2);
      while (agreement_used[a]);
      agreement_used[a] = 1'b1;
      users.push_back(a);
      do
        row = draw(256);
      while (row_used[row]);
      row_used[row] = 1'b1;
      do
        own_aids[k] = 256 * draw(8) + row;
      while (own_aids[k] == 0 || own_aids[k] > 2007);
      own_tids[k] = draw(8);
      own_starts[k] = draw(4096);
      own_holes[k].delete();
      own_sent[k].delete();
    end

    case (d)
      1:
        for (int h = 0; h < 64; h++)
          own_holes[31].push_back(draw_own_hole(31, 0, 1023));
      2:
        for (int k = 28; k < 32; k++)
          for (int h = 0; h < 16; h++)
            own_holes[k].push_back(draw_own_hole(k, 64 * h, 64 * h + 63));
      3:
        for (int k = 24; k < 32; k++)
          for (int w = 0; w < 8; w++)
            own_holes[k].push_back(draw_own_hole(k, 128 * w, 128 * w + 127));
      default:
        for (int k = 0; k < 32; k++)
          for (int h = 0; h < 2; h++)
            own_holes[k].push_back(draw_own_hole(k, 0, 1023));
    endcase

    for (int k = 0; k < 32; k++) begin
      high = 0;
      foreach (own_holes[k][h])
        if (own_holes[k][h] > high)
          high = own_holes[k][h];
      own_unsent[k] = (high + 2 > 960) ? high + 2 : 960;
      next[k] = own_unsent[k];
      while (own_sent[k].size() < 4) begin
        offset = draw(960);
        if (!(offset inside {own_holes[k]}) && !((own_starts[k] + offset) % 4096 inside {own_sent[k]}))
          own_sent[k].push_back((own_starts[k] + offset) % 4096);
      end
    end

    own_order.delete();
    for (int i = 0; i < 96; i++) begin
      room.delete();
      for (int k = 0; k < 32; k++)
        if (next[k] < 1024)
          room.push_back(k);
      a = room[draw(room.size())];
      own_order.push_back(a);
      next[a]++;
    end
  endfunction

  // One frame of the users and records above. The first record is taken at
  // the edge after the first beat, and one more joins the TX MAC's queue
  // every other cycle. The queue offers them back to back once txr_ready
  // has kept them waiting. With ready 0, rty_ready is low from before the
  // frame until 400 cycles after its first beat.
  task run_own_frame(int d, bit ready, string name);
    ba_user_t list [$];
    bit [63:0] records [$];
    bit [1023:0] bitmap;
    int next [32];
    int count [32];
    int id;
    int k;

    setup_own();

    // Holes and other SNs, then the block idle
    rty_mode = 0;
    txr_gap_mode = 0;
    for (k = 0; k < 32; k++) begin
      foreach (own_holes[k][h])
        transmit(users[k], 12'(own_starts[k] + own_holes[k][h]));
      foreach (own_sent[k][i])
        transmit(users[k], 12'(own_sent[k][i]));
    end
    wait_txr_idle();
    rty_mode = ready ? 0 : 2;
    repeat (200) @(posedge vif.clk);

    // Bitmaps up to the first unsent offset, without the holes
    list.delete();
    for (k = 0; k < 32; k++) begin
      bitmap = ones(own_unsent[k]);
      foreach (own_holes[k][h])
        bitmap[own_holes[k][h]] = 1'b0;
      list.push_back(agreement_user(users[k], 12'(own_starts[k]), 1024, bitmap));
      next[k] = own_unsent[k];
      count[k] = 0;
    end
    foreach (own_order[i]) begin
      k = own_order[i];
      records.push_back(transmit_record(users[k], 12'(own_starts[k] + next[k])));
      next[k]++;
      count[k]++;
    end

    // A set may land before or after its user's words, so the outstanding
    // count may include it
    for (k = 0; k < 32; k++)
      model.outstanding_slack[users[k]] = count[k];

    // The frame is queued at a falling edge, so that the RX driver takes it
    // at the next rising edge and its first beat is taken one edge later
    own_first_record = records[0][63:26];
    own_first_cycle = -1;
    own_watch = 1'b1;
    @(negedge vif.clk);
    id = send_multi(list);
    @(posedge vif.clk);
    foreach (records[i]) begin
      if (i > 0)
        @(negedge vif.clk);
      @(negedge vif.clk);
      txr_queue.push_back(records[i]);
    end
    judge_frame(id, d, ready, name, ready ? 0 : 400);
    own_watch = 1'b0;
    for (k = 0; k < 32; k++)
      model.outstanding_slack[users[k]] = 0;

    if (own_first_cycle - frame_first_cycle[id] != 1)
      fail($sformatf("frame %s: first transmit record taken %0d cycles after the first beat, expected 1",
                     name, own_first_cycle - frame_first_cycle[id]));
  endtask

  task test_own_fixed();
    string name;
    load_own_fixed();
    name = "own_fixed";
    run_own_frame(0, 1'b0, name);
    check_counters("own fixed");
    note($sformatf("%0d frames, %0d above %0d cycles", frames_run, frames_over, bound));
  endtask

  // Each round sends the four distributions with agreements of alternate
  // parity and all even, each with rty_ready high and held low
  task test_own_drawn();
    string names [4];
    string name;
    string parity;
    string port;
    names = '{"spread", "last_user", "last_four", "last_eight"};
    draw_state = 32'(seed) * 32'h9e37_79b9 + 32'h2545_f491;
    if (draw_state == 0)
      draw_state = 1;
    for (int round = 1; round <= own_rounds; round++)
      for (int d = 0; d < 4; d++)
        for (int even = 0; even < 2; even++)
          for (int ready = 1; ready >= 0; ready--) begin
            draw_own_frame(d, 1'(even));
            parity = (even == 1) ? "even" : "alternate";
            port = (ready == 1) ? "high" : "low";
            name = $sformatf("own_%s_%s_%s_%0d", names[d], parity, port, round);
            run_own_frame(d, 1'(ready), name);
          end
    check_counters("own drawn");
    note($sformatf("%0d frames, %0d above %0d cycles", frames_run, frames_over, bound));
  endtask

  task run_throughput();
    string own;
    own = "";
    test_name = "throughput";
    watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("even_rounds=%d", even_rounds));
    void'($value$plusargs("own=%s", own));
    void'($value$plusargs("own_rounds=%d", own_rounds));
    trace = $test$plusargs("trace");
    fork
      watchdog();
      rx_driver();
      txr_driver();
      rty_driver();
    join_none
    #1;
    note($sformatf("run throughput, seed %0d, clk %0.5f ns, bound %0d cycles", seed, period_ns, bound));
    initial_reset();
    case (own)
      "": test_throughput();
      "fixed": test_own_fixed();
      "drawn": test_own_drawn();
      default: fail($sformatf("no frames named own=%s", own));
    endcase
    quiesce();
    if (records_expected() != 0)
      fail("records still expected at the end");
    note($sformatf("%0d transmit records and %0d beats taken, %0d cycles", txr_accepted, rx_accepted, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  endclass

endpackage
