// Behavioural model of the 64x64 two-port register file, with the pins of
// its abstract: masked write on wclk, registered read on rclk, read data
// unknown after every rclk edge with the read not enabled
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  reg [63:0] idle_noise;

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      // A two-state simulator turns 'x into one constant for the whole run,
      // so the noise makes the value change on every idle edge there too
      idle_noise <= {idle_noise[62:0], idle_noise[63]} + 64'h9e3779b97f4a7c15;
      rdata_out <= {64{1'bx}} ^ idle_noise;
    end
  end

endmodule
