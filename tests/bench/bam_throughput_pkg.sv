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

  // One 32-user frame of distribution d with rty_ready high (ready 1) or
  // held low until the frame has ended (ready 0). With fresh 0 the frame
  // keeps the holes of the frame before it.
  task run_frame(int d, bit ready, bit fresh, string name);
    ba_user_t list [$];
    int first;
    int other;
    int count;
    int port;
    int again;
    int a;
    int p;
    int id;

    if (fresh)
      draw_holes(d);

    // Holes and a few MPDUs that will be acknowledged
    rty_mode = 0;
    txr_gap_mode = 0;
    for (int k = 0; k < 32; k++) begin
      a = users[k];
      foreach (positions[k][h])
        transmit(a, sn_at(a, positions[k][h]));
      for (int i = 0; i < 3; i++) begin
        p = $urandom_range(1023);
        if (!(p inside {positions[k]}))
          transmit(a, sn_at(a, p));
      end
    end
    wait_txr_idle();
    repeat (20) @(posedge vif.clk);

    // Frame, with transmit records every other cycle beside it
    list.delete();
    for (int k = 0; k < 32; k++) begin
      a = users[k];
      list.push_back(agreement_user(a, model.window_start(a), 1024, bitmap_without(a, positions[k])));
    end
    txr_gap_mode = 1;
    for (int i = 0; i < 96; i++) begin
      if (d == 4)
        transmit(0, 12'(i % 128));
      else
        transmit(background[$urandom_range(15)], 12'($urandom()));
    end
    rty_mode = ready ? 0 : 2;
    id = send_multi(list);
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

  // Each distribution with rty_ready high and then held low, as the workload
  // run sends them. The holes of the first spread frame are also sent a
  // second time, held low, because that frame was slower than the one with
  // fresh holes.
  task test_throughput();
    string names [5];
    string name;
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

    check_scoreboard(users[0], "throughput");
    check_scoreboard(0, "throughput");
    check_counters("throughput");
    note($sformatf("%0d frames, %0d above %0d cycles", frames_run, frames_over, bound));
  endtask

  task run_throughput();
    test_name = "throughput";
    watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("bound=%d", bound));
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
