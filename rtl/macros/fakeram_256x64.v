// ============================================================================
// fakeram_256x64.v  Behavioural model of the 256x64 SRAM macro
// ============================================================================

// A write replaces the word and leaves rd_out unchanged. A read registers
// the word at the clock edge, and rd_out holds until the next read.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [63:0] wd_in,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire        ce_in,
  input  wire        clk
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
