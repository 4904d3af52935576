// ============================================================================
// kvg_slice_transpose.sv  16x16 FP8 transpose array for key tiles
// ============================================================================

module kvg_slice_transpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  output logic         row_pop,
  input  logic [127:0] info_scale,
  input  logic [4:0]   info_tokens,
  input  logic         info_error,
  output logic         info_pop,

  output logic         line_ready,
  output logic [127:0] line_data,
  output logic [7:0]   line_scale,
  output logic [4:0]   line_tokens,
  output logic         line_error,
  input  logic         line_pop
);

  // Each step moves every line one place toward row 0, or toward column 0
  // when across is set. A filling tile enters at the far edge while the
  // draining tile leaves at row 0 or column 0. Once a tile is full the
  // direction turns, so it drains along the other axis while the next tile
  // fills behind it. Counted from the exit, the array holds the rest of the
  // draining tile, then empty lines, then the rows of the filling tile.
  logic       across;
  logic [4:0] drain_left;
  logic [3:0] fill_count;
  logic       shift;
  logic       flip;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // A filling tile takes its rows in consecutive steps, so a drain step in
  // mid-fill waits for the next row.
  assign line_ready = drain_left != 5'd0 && (fill_count == 4'd0 || row_valid);
  assign shift      = drain_left != 5'd0 ? line_pop : row_valid;
  assign row_pop    = shift && row_valid;
  assign flip       = row_pop && fill_count == 4'd15;
  assign info_pop   = flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      across     <= 1'b0;
      drain_left <= 5'd0;
      fill_count <= 4'd0;
    end else begin
      if (row_pop)
        fill_count <= fill_count + 4'd1;

      if (flip) begin
        across     <= !across;
        drain_left <= 5'd16;
      end else if (shift && drain_left != 5'd0) begin
        drain_left <= drain_left - 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------

  // Row r holds column c in byte c
  logic [127:0] array_row [16];

  for (genvar r = 0; r < 16; r++) begin : gen_row
    logic         row_clk;
    logic [127:0] cells;
    logic [127:0] from_below;

    kvg_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    if (r == 15) begin : gen_edge
      assign from_below = row_data;
    end else begin : gen_inner
      assign from_below = array_row[r + 1];
    end

    always_ff @(posedge row_clk) begin
      if (across)
        cells <= {row_data[8 * r +: 8], cells[127:8]};
      else
        cells <= from_below;
    end

    assign array_row[r] = cells;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_line
    assign line_data[8 * lane +: 8] = across ? array_row[lane][7:0] : array_row[0][8 * lane +: 8];
  end

  // --------------------------------------------------------------------------
  // Draining tile
  // --------------------------------------------------------------------------

  // The scale register shifts one byte per drained line, so byte 0 always
  // belongs to the line at the exit.
  logic         scale_clk;
  logic [127:0] drain_scale;

  kvg_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (flip || (shift && drain_left != 5'd0)),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (flip)
      drain_scale <= info_scale;
    else
      drain_scale <= {8'h00, drain_scale[127:8]};
  end

  always_ff @(posedge clk) begin
    if (flip) begin
      line_tokens <= info_tokens;
      line_error  <= info_error;
    end
  end

  assign line_scale = drain_scale[7:0];

endmodule
