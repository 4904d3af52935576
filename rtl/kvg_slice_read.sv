// ============================================================================
// kvg_slice_read.sv  Tile command register and the two read streams
// ============================================================================

module kvg_slice_read (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tile_valid,
  input  logic                 tile_kind,
  input  logic [2:0]           tile_position,
  input  logic                 tile_half,
  input  logic [4:0]           tile_tokens,
  input  logic                 tile_error,
  input  logic                 tile_last,
  output logic [1:0]           credit_tile,
  output logic                 credit_key,
  output logic                 credit_value,

  input  logic [1:0][255:0]    location,
  input  logic                 staged_valid,
  input  logic                 staged_kind,
  input  logic [7:0]           staged_slot,
  input  logic [127:0]         staged_data,

  output logic [1:0]           drain_request,
  output logic [1:0]           drain_enable,
  output logic [1:0][7:0]      drain_slot,
  output logic [1:0]           drain_pair,
  output logic [1:0]           scale_request,
  output logic [1:0][7:0]      scale_slot,
  output logic [1:0]           scale_pair,
  input  logic [1:0]           scale_grant,
  input  logic [3:0][127:0]    pair_data,

  output logic [1:0]           row_valid,
  output logic [1:0][127:0]    row_data,
  input  logic [1:0]           row_pop,
  output logic [1:0][127:0]    info_scale,
  output logic [1:0][4:0]      info_tokens,
  output logic [1:0]           info_error,
  input  logic [1:0]           info_pop
);

  // --------------------------------------------------------------------------
  // Tile command register
  // --------------------------------------------------------------------------

  logic       command_valid;
  logic       command_kind;
  logic [2:0] command_position;
  logic       command_half;
  logic [4:0] command_tokens;
  logic       command_error;
  logic       command_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= tile_valid;
  end

  always_ff @(posedge clk) begin
    command_kind     <= tile_kind;
    command_position <= tile_position;
    command_half     <= tile_half;
    command_tokens   <= tile_tokens;
    command_error    <= tile_error;
    command_last     <= tile_last;
  end

  // --------------------------------------------------------------------------
  // Streams, kind 0 key and kind 1 value
  // --------------------------------------------------------------------------

  logic [1:0] position_freed;

  for (genvar kind = 0; kind < 2; kind++) begin : gen_stream
    kvg_slice_stream u_stream (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .command_valid    (command_valid && command_kind == kind[0]),
      .command_position (command_position),
      .command_half     (command_half),
      .command_tokens   (command_tokens),
      .command_error    (command_error),
      .command_last     (command_last),
      .command_taken    (credit_tile[kind]),
      .position_freed   (position_freed[kind]),
      .location         (location[kind]),
      .write_valid      (staged_valid && staged_kind == kind[0]),
      .write_slot       (staged_slot),
      .write_data       (staged_data),
      .drain_request    (drain_request[kind]),
      .drain_enable     (drain_enable[kind]),
      .drain_slot       (drain_slot[kind]),
      .drain_pair       (drain_pair[kind]),
      .scale_request    (scale_request[kind]),
      .scale_slot       (scale_slot[kind]),
      .scale_pair       (scale_pair[kind]),
      .scale_grant      (scale_grant[kind]),
      .ping_data        (pair_data[2 * kind]),
      .pong_data        (pair_data[2 * kind + 1]),
      .row_valid        (row_valid[kind]),
      .row_data         (row_data[kind]),
      .row_pop          (row_pop[kind]),
      .info_scale       (info_scale[kind]),
      .info_tokens      (info_tokens[kind]),
      .info_error       (info_error[kind]),
      .info_pop         (info_pop[kind])
    );
  end

  assign credit_key   = position_freed[0];
  assign credit_value = position_freed[1];

endmodule
