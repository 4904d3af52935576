// ============================================================================
// kvg_rf_128x64.sv  Two-port 128x64 register file wrapper
// ============================================================================

module kvg_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Both enables are held low in scan shift so that the macro keeps its
  // contents and draws no current while the chains toggle its inputs.
  logic read_active;
  logic write_active;

  assign read_active  = read_enable & ~scan_en;
  assign write_active = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_active),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_active),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
