// Behavioural model of the 256x64 single-port macro, with read data unknown
// after every edge with the macro not enabled
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  reg [63:0] idle_noise;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // A two-state simulator turns 'x into one constant for the whole run,
      // so the noise makes the value change on every idle edge there too
      idle_noise <= {idle_noise[62:0], idle_noise[63]} + 64'h9e3779b97f4a7c15;
      rd_out <= {64{1'bx}} ^ idle_noise;
    end
  end

endmodule
