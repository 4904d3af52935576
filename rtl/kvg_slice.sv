// ============================================================================
// kvg_slice.sv  Slice partition from staging banks to one operand bus
// ============================================================================

module kvg_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         stg_valid,
  input  logic         stg_kind,
  input  logic [7:0]   stg_slot,
  input  logic [127:0] stg_data,

  input  logic         tile_valid,
  input  logic         tile_kind,
  input  logic [2:0]   tile_position,
  input  logic         tile_half,
  input  logic [4:0]   tile_tokens,
  input  logic         tile_error,
  input  logic         tile_last,

  output logic [1:0]   credit_tile,
  output logic         credit_key,
  output logic         credit_value,

  output logic [255:0] op_data,
  output logic         op_valid,
  input  logic         op_ready,
  output logic         op_first,
  output logic         op_kind,
  output logic         op_error
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The chains are stitched by the flow, which replaces this tie-off
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Staging writes and bank pairs
  // --------------------------------------------------------------------------

  logic [1:0]           drain_request;
  logic [1:0]           drain_enable;
  logic [1:0][7:0]      drain_slot;
  logic [1:0]           drain_pair;
  logic [1:0]           scale_request;
  logic [1:0][7:0]      scale_slot;
  logic [1:0]           scale_pair;
  logic [1:0]           scale_grant;
  logic [3:0]           pair_enable;
  logic [3:0]           pair_write;
  logic [3:0][7:0]      pair_address;
  logic [3:0][127:0]    pair_data;
  logic [1:0][255:0]    location;
  logic                 staged_valid;
  logic                 staged_kind;
  logic [7:0]           staged_slot;
  logic [127:0]         staged_data;

  kvg_slice_write u_write (
    .clk           (clk),
    .rst_n         (reset_n),
    .stg_valid     (stg_valid),
    .stg_kind      (stg_kind),
    .stg_slot      (stg_slot),
    .stg_data      (stg_data),
    .drain_request (drain_request),
    .drain_enable  (drain_enable),
    .drain_slot    (drain_slot),
    .drain_pair    (drain_pair),
    .scale_request (scale_request),
    .scale_slot    (scale_slot),
    .scale_pair    (scale_pair),
    .scale_grant   (scale_grant),
    .pair_enable   (pair_enable),
    .pair_write    (pair_write),
    .pair_address  (pair_address),
    .location      (location),
    .staged_valid  (staged_valid),
    .staged_kind   (staged_kind),
    .staged_slot   (staged_slot),
    .staged_data   (staged_data)
  );

  kvg_slice_banks u_banks (
    .clk          (clk),
    .scan_en      (scan_en),
    .pair_enable  (pair_enable),
    .pair_write   (pair_write),
    .pair_address (pair_address),
    .write_data   (staged_data),
    .pair_data    (pair_data)
  );

  // --------------------------------------------------------------------------
  // Read streams
  // --------------------------------------------------------------------------

  logic [1:0]           row_valid;
  logic [1:0][127:0]    row_data;
  logic [1:0]           row_pop;
  logic [1:0][127:0]    info_scale;
  logic [1:0][4:0]      info_tokens;
  logic [1:0]           info_error;
  logic [1:0]           info_pop;

  kvg_slice_read u_read (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_kind     (tile_kind),
    .tile_position (tile_position),
    .tile_half     (tile_half),
    .tile_tokens   (tile_tokens),
    .tile_error    (tile_error),
    .tile_last     (tile_last),
    .credit_tile   (credit_tile),
    .credit_key    (credit_key),
    .credit_value  (credit_value),
    .location      (location),
    .staged_valid  (staged_valid),
    .staged_kind   (staged_kind),
    .staged_slot   (staged_slot),
    .staged_data   (staged_data),
    .drain_request (drain_request),
    .drain_enable  (drain_enable),
    .drain_slot    (drain_slot),
    .drain_pair    (drain_pair),
    .scale_request (scale_request),
    .scale_slot    (scale_slot),
    .scale_pair    (scale_pair),
    .scale_grant   (scale_grant),
    .pair_data     (pair_data),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_pop       (row_pop),
    .info_scale    (info_scale),
    .info_tokens   (info_tokens),
    .info_error    (info_error),
    .info_pop      (info_pop)
  );

  // --------------------------------------------------------------------------
  // Transpose array for key tiles
  // --------------------------------------------------------------------------

  logic         key_valid;
  logic [127:0] key_data;
  logic [7:0]   key_scale;
  logic [4:0]   key_tokens;
  logic         key_error;
  logic         key_pop;

  kvg_slice_transpose u_transpose (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .row_valid   (row_valid[0]),
    .row_data    (row_data[0]),
    .row_pop     (row_pop[0]),
    .info_scale  (info_scale[0]),
    .info_tokens (info_tokens[0]),
    .info_error  (info_error[0]),
    .info_pop    (info_pop[0]),
    .line_ready  (key_valid),
    .line_data   (key_data),
    .line_scale  (key_scale),
    .line_tokens (key_tokens),
    .line_error  (key_error),
    .line_pop    (key_pop)
  );

  // --------------------------------------------------------------------------
  // Conversion
  // --------------------------------------------------------------------------

  logic         line_ready;
  logic         converted_valid;
  logic [255:0] converted_data;
  logic         converted_first;
  logic         converted_kind;
  logic         converted_error;

  kvg_slice_convert u_convert (
    .clk             (clk),
    .rst_n           (reset_n),
    .value_valid     (row_valid[1]),
    .value_data      (row_data[1]),
    .value_scale     (info_scale[1]),
    .value_tokens    (info_tokens[1]),
    .value_error     (info_error[1]),
    .value_pop       (row_pop[1]),
    .value_done      (info_pop[1]),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_scale       (key_scale),
    .key_tokens      (key_tokens),
    .key_error       (key_error),
    .key_pop         (key_pop),
    .line_ready      (line_ready),
    .converted_valid (converted_valid),
    .converted_data  (converted_data),
    .converted_first (converted_first),
    .converted_kind  (converted_kind),
    .converted_error (converted_error)
  );

  // --------------------------------------------------------------------------
  // Skew and operand stream
  // --------------------------------------------------------------------------

  kvg_slice_skew u_skew (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .converted_valid (converted_valid),
    .converted_data  (converted_data),
    .converted_first (converted_first),
    .converted_kind  (converted_kind),
    .converted_error (converted_error),
    .line_ready      (line_ready),
    .op_data         (op_data),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_first        (op_first),
    .op_kind         (op_kind),
    .op_error        (op_error)
  );

endmodule
