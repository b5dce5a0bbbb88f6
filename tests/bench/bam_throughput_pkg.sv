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
  // queued, and its FRAME line
  task judge_frame(int id, int d, bit ready, string name);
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

  task run_throughput();
    test_name = "throughput";
    watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("even_rounds=%d", even_rounds));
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
    test_throughput();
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
