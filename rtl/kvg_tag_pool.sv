// ============================================================================
// kvg_tag_pool.sv  Pool of the 256 AXI4 read IDs
// ============================================================================

module kvg_tag_pool (
  input  logic       clk,
  input  logic       rst_n,

  output logic       take_ready,
  output logic [7:0] take_tag,
  input  logic       take,

  input  logic       release_valid,
  input  logic [7:0] release_tag
);

  // --------------------------------------------------------------------------
  // Free search
  // --------------------------------------------------------------------------

  // The tags form four groups by their two low bits, and each group keeps
  // one registered candidate found from the free vector of the previous
  // cycle. A group that gave a tag in the previous cycle still shows that
  // tag, so it is skipped for one cycle while its search catches up.

  logic [255:0]     free_q;
  logic [3:0]       candidate_valid_q;
  logic [3:0][5:0]  candidate_index_q;
  logic [3:0]       taken_last_q;

  logic [3:0]       search_valid;
  logic [3:0][5:0]  search_index;

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    logic [2:0] position;
    position = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        position = 3'(b);
      end
    end
    return position;
  endfunction

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [7:0][7:0] octet;
    logic [7:0]      octet_any;
    logic [2:0]      octet_first;
    logic [2:0]      bit_first;

    for (genvar o = 0; o < 8; o++) begin : g_octet
      for (genvar b = 0; b < 8; b++) begin : g_bit
        assign octet[o][b] = free_q[4 * (8 * o + b) + group];
      end
      assign octet_any[o] = |octet[o];
    end

    assign octet_first         = lowest_set(octet_any);
    assign bit_first           = lowest_set(octet[octet_first]);
    assign search_valid[group] = |octet_any;
    assign search_index[group] = {octet_first, bit_first};
  end

  // --------------------------------------------------------------------------
  // Group choice
  // --------------------------------------------------------------------------

  logic [3:0] fresh;
  logic [3:0] pick;
  logic [1:0] group_pick;

  assign fresh = candidate_valid_q & ~taken_last_q;
  assign pick  = fresh & ~{fresh[2:0], 1'b0} & ~{fresh[1:0], 2'b0} & ~{fresh[0], 3'b0};

  assign group_pick = {pick[3] | pick[2], pick[3] | pick[1]};
  assign take_ready = |fresh;
  assign take_tag   = {candidate_index_q[group_pick], group_pick};

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // The taken bit is decoded from each group's own candidate in parallel
  // with the group choice, which then gates one of four decodes.

  logic [3:0]    group_take;
  logic [255:0]  take_mask;
  logic [255:0]  release_mask;

  assign group_take   = take ? pick : 4'd0;
  assign release_mask = release_valid ? (256'd1 << release_tag) : 256'd0;

  for (genvar group = 0; group < 4; group++) begin : g_take
    logic [63:0] candidate_bit;

    assign candidate_bit = 64'd1 << candidate_index_q[group];

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign take_mask[4 * i + group] = group_take[group] & candidate_bit[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q            <= '1;
      candidate_valid_q <= '0;
      candidate_index_q <= '0;
      taken_last_q      <= '0;
    end else begin
      free_q            <= (free_q & ~take_mask) | release_mask;
      candidate_valid_q <= search_valid;
      candidate_index_q <= search_index;
      taken_last_q      <= group_take;
    end
  end

endmodule
