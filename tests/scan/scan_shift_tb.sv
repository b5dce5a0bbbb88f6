// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic clk;
  logic pclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int errors;

  bam dut (
    .clk(clk),
    .rst_n(1'b1),
    .rx_tvalid(1'b0),
    .rx_tready(),
    .rx_tdata('0),
    .rx_tkeep('0),
    .rx_tlast(1'b0),
    .rx_tuser('0),
    .txr_valid(1'b0),
    .txr_ready(),
    .txr_data('0),
    .rty_valid(),
    .rty_ready(1'b0),
    .rty_data(),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift at the scan period, in phase
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // Pattern bit of chain c at shift cycle t
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = 32'(cycle) * 32'h9E37_79B9 ^ 32'(chain) * 32'h85EB_CA6B;
    return mixed[17] ^ mixed[5];
  endfunction

  initial begin
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN FAIL no inversion given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // Flush, then shift the pattern and compare each chain's output with its
    // input of length cycles before, inverted once for each SDFH stage and
    // inverter on the way
    scan_in = '0;
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        scan_in[chain] = pattern(chain, cycle);
        source = cycle - length[chain];
        if (source >= 0) begin
          expected = pattern(chain, source) ^ logic'(invert[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (errors < 10) $display("SCAN mismatch chain %0d cycle %0d: got %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
      end
    end

    if (errors == 0) $display("SCAN PASS %0d chains, longest %0d", CHAINS, longest);
    else $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
