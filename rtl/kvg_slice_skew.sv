// ============================================================================
// kvg_slice_skew.sv  Lane skew, operand stream and skid register
// ============================================================================

module kvg_slice_skew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         converted_valid,
  input  logic [255:0] converted_data,
  input  logic         converted_first,
  input  logic         converted_kind,
  input  logic         converted_error,
  output logic         line_ready,

  output logic [255:0] op_data,
  output logic         op_valid,
  input  logic         op_ready,
  output logic         op_first,
  output logic         op_kind,
  output logic         op_error
);

  // --------------------------------------------------------------------------
  // Skew line
  // --------------------------------------------------------------------------

  // Each push forms one beat: lane 0 from the converted row, lane l from
  // the row pushed l beats earlier. slot_valid[l] tells whether that row
  // slot held a row, and empty slots are driven as zero.
  logic [15:1]  slot_valid;
  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_kind;
  logic         beat_error;
  logic         push;
  logic         spill_valid;

  assign beat_valid = converted_valid || slot_valid != 15'd0;
  assign push       = beat_valid && !spill_valid;
  assign line_ready = !spill_valid;

  assign beat_data[15:0] = converted_valid ? converted_data[15:0] : 16'h0000;
  assign beat_first      = converted_valid && converted_first;
  assign beat_kind       = converted_valid && converted_kind;
  assign beat_error      = converted_valid && converted_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= '0;
    else if (push)
      slot_valid <= {slot_valid[14:1], converted_valid};
  end

  for (genvar lane = 1; lane < 16; lane++) begin : gen_lane
    logic        lane_clk;
    logic [15:0] delay [1:lane];

    kvg_clock_gate u_gate (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      delay[1] <= converted_data[16 * lane +: 16];
      for (int stage = 2; stage <= lane; stage++)
        delay[stage] <= delay[stage - 1];
    end

    assign beat_data[16 * lane +: 16] = slot_valid[lane] ? delay[lane] : 16'h0000;
  end

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  // op_ready reaches only the output register's load and the two valid
  // bits. Everything before the skid sees spill_valid, a register, so a
  // beat pushed in the cycle that op_ready falls waits in the spill entry.
  logic         output_free;
  logic [255:0] spill_data;
  logic         spill_first;
  logic         spill_kind;
  logic         spill_error;

  assign output_free = !op_valid || op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid    <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      if (output_free)
        op_valid <= spill_valid || push;
      spill_valid <= !output_free && (spill_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      op_data  <= spill_valid ? spill_data : beat_data;
      op_first <= spill_valid ? spill_first : beat_first;
      op_kind  <= spill_valid ? spill_kind : beat_kind;
      op_error <= spill_valid ? spill_error : beat_error;
    end
  end

  // The spill entry copies every beat while it is empty
  always_ff @(posedge clk) begin
    if (!spill_valid) begin
      spill_data  <= beat_data;
      spill_first <= beat_first;
      spill_kind  <= beat_kind;
      spill_error <= beat_error;
    end
  end

endmodule
