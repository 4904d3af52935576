// ============================================================================
// kvg_sram_256x64.sv  Single-port 256x64 SRAM wrapper
// ============================================================================

module kvg_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The chip enable is held low in scan shift so that the macro keeps its
  // contents while the chains toggle its inputs.
  logic enable;

  assign enable = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
