// ============================================================================
// kvg_slice_banks.sv  Eight staging SRAMs as four bank pairs
// ============================================================================

module kvg_slice_banks (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic [3:0]            pair_enable,
  input  logic [3:0]            pair_write,
  input  logic [3:0][7:0]       pair_address,
  input  logic [127:0]          write_data,
  output logic [3:0][127:0]     pair_data
);

  // Pair 2 * kind + side, word 0 holds line bits 63:0 and word 1 bits 127:64
  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    for (genvar word = 0; word < 2; word++) begin : gen_word
      kvg_sram_256x64 u_bank (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (pair_enable[pair]),
        .we      (pair_write[pair]),
        .addr    (pair_address[pair]),
        .wdata   (write_data[64 * word +: 64]),
        .rdata   (pair_data[pair][64 * word +: 64])
      );
    end
  end

endmodule
