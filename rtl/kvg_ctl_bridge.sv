// ============================================================================
// kvg_ctl_bridge.sv  Core ends of the control toggles, status
// ============================================================================

module kvg_ctl_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // from kvg_csr
  input  logic        control_reset,
  input  logic        start_toggle,
  input  logic        flush_toggle,
  input  logic [16:0] tokens,
  input  logic [33:0] table_base,
  input  logic [33:0] cache_base,
  input  logic [25:0] page_stride,

  // job to the core units
  output logic        job_start,
  output logic        flush,
  output logic [16:0] job_tokens,
  output logic [33:0] job_table_base,
  output logic [33:0] job_cache_base,
  output logic [25:0] job_page_stride,

  // events from the core units
  input  logic        beat_event,
  input  logic        error_event,
  input  logic [33:0] error_event_address,
  input  logic        error_event_table,
  input  logic        served_event,
  input  logic        refused_event,
  input  logic        refused_kind,
  input  logic [11:0] refused_index,
  input  logic        tiles_done,
  input  logic        credits_idle,

  // levels to kvg_csr
  output logic        core_reset,
  output logic        busy,
  output logic        done,
  output logic        read_error,
  output logic        tile_error,
  output logic [15:0] error_count,
  output logic [33:0] error_address,
  output logic        error_table,
  output logic [15:0] tile_error_count,
  output logic        tile_error_kind,
  output logic [11:0] tile_error_index,
  output logic [31:0] line_count,
  output logic [13:0] tile_count,
  output logic [31:0] cycle_count
);

  // --------------------------------------------------------------------------
  // Toggle ends
  // --------------------------------------------------------------------------

  // core_reset_q stays set for one edge after the reset releases. Together
  // with the control reset it clears the core ends while kvg_csr clears
  // its own, so neither reset alone can leave the two ends unequal.

  logic core_reset_q;
  logic start_seen_q;
  logic flush_seen_q;
  logic clear;
  logic start_event;
  logic flush_event;

  assign clear       = core_reset_q | control_reset;
  assign start_event = ~clear & (start_toggle != start_seen_q);
  assign flush_event = ~clear & (flush_toggle != flush_seen_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
      start_seen_q <= 1'b0;
      flush_seen_q <= 1'b0;
    end else begin
      core_reset_q <= 1'b0;
      if (clear) begin
        start_seen_q <= 1'b0;
        flush_seen_q <= 1'b0;
      end else begin
        start_seen_q <= start_toggle;
        flush_seen_q <= flush_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job descriptor
  // --------------------------------------------------------------------------

  // The descriptor is copied in the cycle that sees the toggle. kvg_csr
  // cannot complete another write before the next control edge, so the
  // registers are stable for the copy.

  logic        job_start_q;
  logic        flush_q;
  logic [16:0] job_tokens_q;
  logic [33:0] job_table_base_q;
  logic [33:0] job_cache_base_q;
  logic [25:0] job_page_stride_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start_q       <= 1'b0;
      flush_q           <= 1'b0;
      job_tokens_q      <= '0;
      job_table_base_q  <= '0;
      job_cache_base_q  <= '0;
      job_page_stride_q <= '0;
    end else begin
      job_start_q <= start_event;
      flush_q     <= flush_event;
      if (start_event) begin
        job_tokens_q      <= tokens;
        job_table_base_q  <= table_base;
        job_cache_base_q  <= cache_base;
        job_page_stride_q <= page_stride;
      end
    end
  end

  assign job_start       = job_start_q;
  assign flush           = flush_q;
  assign job_tokens      = job_tokens_q;
  assign job_table_base  = job_table_base_q;
  assign job_cache_base  = job_cache_base_q;
  assign job_page_stride = job_page_stride_q;

  // --------------------------------------------------------------------------
  // Busy and done
  // --------------------------------------------------------------------------

  // The units take the job one edge after busy is set, so the end test
  // waits for job_start_q to pass before it reads their idle levels.

  logic busy_q;
  logic done_q;
  logic job_end;

  assign job_end = busy_q & ~job_start_q & tiles_done & credits_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start_event) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (job_end) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Counters and captures
  // --------------------------------------------------------------------------

  logic [15:0] error_count_q;
  logic        error_valid_q;
  logic [33:0] error_address_q;
  logic        error_table_q;
  logic [15:0] tile_error_count_q;
  logic        tile_error_valid_q;
  logic        tile_error_kind_q;
  logic [11:0] tile_error_index_q;
  logic [31:0] line_count_q;
  logic [13:0] tile_count_q;
  logic [31:0] cycle_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start_event) begin
      error_count_q      <= '0;
      error_valid_q      <= 1'b0;
      error_address_q    <= '0;
      error_table_q      <= 1'b0;
      tile_error_count_q <= '0;
      tile_error_valid_q <= 1'b0;
      tile_error_kind_q  <= 1'b0;
      tile_error_index_q <= '0;
      line_count_q       <= '0;
      tile_count_q       <= '0;
      cycle_count_q      <= '0;
    end else begin
      if (error_event && error_count_q != 16'hFFFF) begin
        error_count_q <= error_count_q + 16'd1;
      end
      if (error_event && !error_valid_q) begin
        error_valid_q   <= 1'b1;
        error_address_q <= error_event_address;
        error_table_q   <= error_event_table;
      end

      if (refused_event && tile_error_count_q != 16'hFFFF) begin
        tile_error_count_q <= tile_error_count_q + 16'd1;
      end
      if (refused_event && !tile_error_valid_q) begin
        tile_error_valid_q <= 1'b1;
        tile_error_kind_q  <= refused_kind;
        tile_error_index_q <= refused_index;
      end

      // At most 8,192 tiles are served in a job, so this count cannot
      // reach its limit before the next start clears it.
      if (served_event) begin
        tile_count_q <= tile_count_q + 14'd1;
      end

      if (beat_event) begin
        line_count_q <= line_count_q + 32'd1;
      end

      if (busy_q) begin
        cycle_count_q <= cycle_count_q + 32'd1;
      end
    end
  end

  assign core_reset       = core_reset_q;
  assign busy             = busy_q;
  assign done             = done_q;
  assign read_error       = error_valid_q;
  assign tile_error       = tile_error_valid_q;
  assign error_count      = error_count_q;
  assign error_address    = error_address_q;
  assign error_table      = error_table_q;
  assign tile_error_count = tile_error_count_q;
  assign tile_error_kind  = tile_error_kind_q;
  assign tile_error_index = tile_error_index_q;
  assign line_count       = line_count_q;
  assign tile_count       = tile_count_q;
  assign cycle_count      = cycle_count_q;

endmodule
