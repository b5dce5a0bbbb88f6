// Extra testbench of bam: directed cases, selected with +test=NAME
`timescale 1ns/1ps

module bam_directed_tb;
  import bam_env_pkg::*;
  import bam_directed_pkg::*;

  bam_tb_if bus ();

  logic [15:0] scan_out;

  // Inputs of the design, copied from the bench at the falling edge of their
  // clock. Verilator does not always wake the logic behind a port that a class
  // writes through the virtual interface, so only this module writes the ports.
  logic rx_tvalid;
  logic [255:0] rx_tdata;
  logic [31:0] rx_tkeep;
  logic rx_tlast;
  logic [15:0] rx_tuser;
  logic txr_valid;
  logic [63:0] txr_data;
  logic rty_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  always @(negedge bus.clk) begin
    rx_tvalid <= bus.rx_tvalid;
    rx_tdata <= bus.rx_tdata;
    rx_tkeep <= bus.rx_tkeep;
    rx_tlast <= bus.rx_tlast;
    rx_tuser <= bus.rx_tuser;
    txr_valid <= bus.txr_valid;
    txr_data <= bus.txr_data;
    // Late transmit records of the environment, which the monitor must not see
    if (env != null && env.late_valid) begin
      txr_valid <= 1'b1;
      txr_data <= env.late_data;
    end
    rty_ready <= bus.rty_ready;

    // Window record taken while the chosen record waits on the port. The
    // bench copy of rty_ready is raised too, so that the monitor sees the
    // transfer.
    if (env != null && env.pop_armed && env.late_valid && env.late_data == env.wait_data
        && bus.txr_ready === 1'b0 && bus.rty_valid === 1'b1 && bus.rty_data[133]
        && int'(bus.rty_data[150:142]) == env.window_agreement) begin
      rty_ready <= 1'b1;
      bus.rty_ready <= 1'b1;
      env.pop_armed = 1'b0;
    end
  end

  always @(negedge bus.pclk) begin
    apb_psel <= bus.apb_psel;
    apb_penable <= bus.apb_penable;
    apb_pwrite <= bus.apb_pwrite;
    apb_paddr <= bus.apb_paddr;
    apb_pwdata <= bus.apb_pwdata;
  end

  bam dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .rx_tvalid(rx_tvalid),
    .rx_tready(bus.rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .txr_valid(txr_valid),
    .txr_ready(bus.txr_ready),
    .txr_data(txr_data),
    .rty_valid(bus.rty_valid),
    .rty_ready(rty_ready),
    .rty_data(bus.rty_data),
    .pclk(bus.pclk),
    .presetn(bus.presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  bam_directed_env env;
  real period_ns = 1.04167;
  real pclk_phase_ns;
  int seed = 1;

  // Inputs before the first edge
  initial begin
    bus.clk = 1'b0;
    bus.pclk = 1'b0;
    bus.rst_n = 1'b0;
    bus.presetn = 1'b0;
    bus.rx_tvalid = 1'b0;
    bus.rx_tdata = '0;
    bus.rx_tkeep = '0;
    bus.rx_tlast = 1'b0;
    bus.rx_tuser = '0;
    bus.txr_valid = 1'b0;
    bus.txr_data = '0;
    bus.rty_ready = 1'b0;
    bus.apb_psel = 1'b0;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b0;
    bus.apb_paddr = '0;
    bus.apb_pwdata = '0;
    bus.rx_frame_tag = 0;
    bus.rx_first_beat = 1'b0;
  end

  // Clocks: clk from +period_ns, pclk at 10 ns with a random phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pclk_phase_ns = real'($urandom_range(9999)) / 1000.0;
    env = new(bus, period_ns);
    env.seed = seed;
    $timeformat(-9, 3, " ns", 12);
    fork
      forever #(period_ns / 2.0) bus.clk = ~bus.clk;
      begin
        #(pclk_phase_ns);
        forever #5.0 bus.pclk = ~bus.pclk;
      end
      env.run_directed();
    join_none
  end

  // Design assertions
  // They are turned off from time 0 and on again on the given clk edge after
  // the bench drives rst_n low. From a random start state the design's own
  // reset register can hold 1 until the reset has passed the two synchronizer
  // stages, the port stage and the logic stage, so the assertions would judge
  // that state before reset has acted. Edge 8 leaves four edges of margin. A
  // value of 0 keeps them on from time 0.
  int assert_on_edge = 8;

  initial begin
    void'($value$plusargs("assert_on_edge=%d", assert_on_edge));
    if (assert_on_edge > 0) begin
      $assertoff(0, dut);
      wait (bus.rst_n === 1'b0);
      repeat (assert_on_edge) @(posedge bus.clk);
      $asserton(0, dut);
    end
  end

  // Monitor
  always @(posedge bus.clk)
    if (env != null)
      env.monitor_clk();

  always @(negedge bus.rst_n)
    if (env != null)
      env.core_reset_fell();

  always @(posedge bus.rst_n)
    if (env != null)
      env.core_reset_rose();

  // Outputs change on their own clock edge only
  realtime clk_rise_time = -1.0;
  realtime pclk_rise_time = -1.0;

  always @(posedge bus.clk)
    clk_rise_time = $realtime;

  always @(posedge bus.pclk)
    pclk_rise_time = $realtime;

  always @(bus.rx_tready or bus.txr_ready or bus.rty_valid)
    if (env != null && env.xcheck_on && $realtime != clk_rise_time)
      env.fail($sformatf("core handshake changed between clk edges (rx_tready %b txr_ready %b rty_valid %b)",
                         bus.rx_tready, bus.txr_ready, bus.rty_valid));

  always @(bus.apb_pready or bus.apb_pslverr)
    if (env != null && env.xcheck_on && $realtime != pclk_rise_time)
      env.fail("APB response changed between pclk edges");

  // Control outputs known from the end of reset on
  always @(posedge bus.clk or posedge bus.pclk)
    if (env != null && env.xcheck_on &&
        $isunknown({bus.rx_tready, bus.txr_ready, bus.rty_valid, bus.apb_pready, bus.apb_pslverr}))
      env.fail($sformatf("unknown control output: rx_tready %b txr_ready %b rty_valid %b apb_pready %b apb_pslverr %b",
                         bus.rx_tready, bus.txr_ready, bus.rty_valid, bus.apb_pready, bus.apb_pslverr));

endmodule
