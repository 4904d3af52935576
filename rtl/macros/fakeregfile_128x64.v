// ============================================================================
// fakeregfile_128x64.v  Behavioural model of the 128x64 register file
// ============================================================================

// One write port and one read port on their own clocks. A write changes
// only the bits set in wmask_in. A read registers the word at the rclk
// edge, returns the old word when the same address is written at that
// edge, and rdata_out holds until the next read.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
