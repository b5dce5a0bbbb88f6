// Behavioural model of the kit's integrated clock gate: the enable is
// latched while the clock is low, and test enable forces the clock on
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // The latch is the cell's own function
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
