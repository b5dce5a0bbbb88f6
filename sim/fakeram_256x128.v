// Behavioural model of the 256x128 single-port macro: registered address,
// read data of the old word on every enabled cycle, plain write, read data
// unknown after every edge with the macro not enabled
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  reg [127:0] idle_noise;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // A two-state simulator turns 'x into one constant for the whole run,
      // so the noise makes the value change on every idle edge there too
      idle_noise <= {idle_noise[126:0], idle_noise[127]} + 128'h9e3779b97f4a7c15_f39cc0605cedc835;
      rd_out <= {128{1'bx}} ^ idle_noise;
    end
  end

endmodule
