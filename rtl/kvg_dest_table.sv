// ============================================================================
// kvg_dest_table.sv  Destination entry of every outstanding read
// ============================================================================

module kvg_dest_table (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [7:0]  write_tag,
  input  logic [63:0] write_entry,

  input  logic        read_valid,
  input  logic [7:0]  read_tag,
  input  logic        read_upper,
  output logic [63:0] read_entry
);

  // Tags 0 to 127 in the lower macro, 128 to 255 in the upper one.
  // read_upper is bit 7 of the tag that was read one edge earlier.

  logic [63:0] lower_data;
  logic [63:0] upper_data;

  kvg_rf_128x64 u_lower (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid & ~read_tag[7]),
    .read_address  (read_tag[6:0]),
    .read_data     (lower_data),
    .write_enable  (write_valid & ~write_tag[7]),
    .write_address (write_tag[6:0]),
    .write_data    (write_entry),
    .write_mask    ({64{1'b1}})
  );

  kvg_rf_128x64 u_upper (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid & read_tag[7]),
    .read_address  (read_tag[6:0]),
    .read_data     (upper_data),
    .write_enable  (write_valid & write_tag[7]),
    .write_address (write_tag[6:0]),
    .write_data    (write_entry),
    .write_mask    ({64{1'b1}})
  );

  assign read_entry = read_upper ? upper_data : lower_data;

endmodule
