// ============================================================================
// cooma_kvg.sv  Cooma-KVG top level
// ============================================================================

module cooma_kvg #(
  parameter int PREFETCH_DEPTH = 16
) (
  // clocks, resets and scan
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [7:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  // a single-beat read needs no RLAST
  // verilator lint_off UNUSEDSIGNAL
  input  logic         m_axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // tile requests
  input  logic         tile_req_valid,
  output logic         tile_req_ready,
  input  logic         tile_req_kind,
  input  logic [11:0]  tile_req_index,

  // operand bus 0
  output logic [255:0] op0_data,
  output logic         op0_valid,
  input  logic         op0_ready,
  output logic         op0_first,
  output logic         op0_kind,
  output logic         op0_error,

  // operand bus 1
  output logic [255:0] op1_data,
  output logic         op1_valid,
  input  logic         op1_ready,
  output logic         op1_first,
  output logic         op1_kind,
  output logic         op1_error,

  // operand bus 2
  output logic [255:0] op2_data,
  output logic         op2_valid,
  input  logic         op2_ready,
  output logic         op2_first,
  output logic         op2_kind,
  output logic         op2_error,

  // operand bus 3
  output logic [255:0] op3_data,
  output logic         op3_valid,
  input  logic         op3_ready,
  output logic         op3_first,
  output logic         op3_kind,
  output logic         op3_error,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains 16 to 19 pass through the top's own flops once scan is inserted.
  assign scan_out[19:16] = 4'd0;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------

  logic       port_enable;
  logic       bridge_rst_n;
  logic       walker_rst_n;
  logic       queue_rst_n;
  logic       issue_rst_n;
  logic       tag_rst_n;
  logic       return_rst_n;
  logic       dispatch_rst_n;
  logic [3:0] slice_rst_n;

  kvg_reset_tree u_reset_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_enable    (port_enable),
    .bridge_rst_n   (bridge_rst_n),
    .walker_rst_n   (walker_rst_n),
    .queue_rst_n    (queue_rst_n),
    .issue_rst_n    (issue_rst_n),
    .tag_rst_n      (tag_rst_n),
    .return_rst_n   (return_rst_n),
    .dispatch_rst_n (dispatch_rst_n),
    .slice_rst_n    (slice_rst_n)
  );

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic        control_reset;
  logic        start_toggle;
  logic        flush_toggle;
  logic [16:0] tokens;
  logic [33:0] table_base;
  logic [33:0] cache_base;
  logic [25:0] page_stride;

  logic        core_reset;
  logic        busy;
  logic        done;
  logic        read_error;
  logic        tile_error_seen;
  logic [15:0] error_count;
  logic [33:0] error_address;
  logic        error_table;
  logic [15:0] tile_error_count;
  logic        tile_error_kind;
  logic [11:0] tile_error_index;
  logic [31:0] line_count;
  logic [13:0] tile_count;
  logic [31:0] cycle_count;

  kvg_csr u_csr (
    .ctl_clk          (ctl_clk),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .control_reset    (control_reset),
    .start_toggle     (start_toggle),
    .flush_toggle     (flush_toggle),
    .tokens           (tokens),
    .table_base       (table_base),
    .cache_base       (cache_base),
    .page_stride      (page_stride),
    .core_reset       (core_reset),
    .busy             (busy),
    .done             (done),
    .read_error       (read_error),
    .tile_error       (tile_error_seen),
    .error_count      (error_count),
    .error_address    (error_address),
    .error_table      (error_table),
    .tile_error_count (tile_error_count),
    .tile_error_kind  (tile_error_kind),
    .tile_error_index (tile_error_index),
    .line_count       (line_count),
    .tile_count       (tile_count),
    .cycle_count      (cycle_count)
  );

  // --------------------------------------------------------------------------
  // Core side of the control crossing
  // --------------------------------------------------------------------------

  logic        job_start;
  logic        flush;
  logic [16:0] job_tokens;
  logic [33:0] job_table_base;
  logic [33:0] job_cache_base;
  logic [25:0] job_page_stride;

  logic        beat_event;
  logic        error_event;
  logic [33:0] error_event_address;
  logic        error_event_table;
  logic        served_event;
  logic        refused_event;
  logic        refused_kind;
  logic [11:0] refused_index;
  logic        tiles_done;
  logic        credits_idle;

  kvg_ctl_bridge u_ctl_bridge (
    .clk                 (clk),
    .rst_n               (bridge_rst_n),
    .control_reset       (control_reset),
    .start_toggle        (start_toggle),
    .flush_toggle        (flush_toggle),
    .tokens              (tokens),
    .table_base          (table_base),
    .cache_base          (cache_base),
    .page_stride         (page_stride),
    .job_start           (job_start),
    .flush               (flush),
    .job_tokens          (job_tokens),
    .job_table_base      (job_table_base),
    .job_cache_base      (job_cache_base),
    .job_page_stride     (job_page_stride),
    .beat_event          (beat_event),
    .error_event         (error_event),
    .error_event_address (error_event_address),
    .error_event_table   (error_event_table),
    .served_event        (served_event),
    .refused_event       (refused_event),
    .refused_kind        (refused_kind),
    .refused_index       (refused_index),
    .tiles_done          (tiles_done),
    .credits_idle        (credits_idle),
    .core_reset          (core_reset),
    .busy                (busy),
    .done                (done),
    .read_error          (read_error),
    .tile_error          (tile_error_seen),
    .error_count         (error_count),
    .error_address       (error_address),
    .error_table         (error_table),
    .tile_error_count    (tile_error_count),
    .tile_error_kind     (tile_error_kind),
    .tile_error_index    (tile_error_index),
    .line_count          (line_count),
    .tile_count          (tile_count),
    .cycle_count         (cycle_count)
  );

  // --------------------------------------------------------------------------
  // Block-table walk
  // --------------------------------------------------------------------------

  logic         table_read_valid;
  logic [33:0]  table_read_address;
  logic         table_read_taken;
  logic         table_line_valid;
  logic         table_line_error;
  logic [511:0] table_line_data;
  logic         page_valid;
  logic [33:0]  page_base;
  logic         page_ready;

  kvg_walker u_walker (
    .clk                (clk),
    .rst_n              (walker_rst_n),
    .scan_en            (scan_en),
    .job_start          (job_start),
    .flush              (flush),
    .job_tokens         (job_tokens),
    .job_table_base     (job_table_base),
    .job_cache_base     (job_cache_base),
    .job_page_stride    (job_page_stride),
    .table_read_valid   (table_read_valid),
    .table_read_address (table_read_address),
    .table_read_taken   (table_read_taken),
    .table_line_valid   (table_line_valid),
    .table_line_error   (table_line_error),
    .table_line_data    (table_line_data),
    .page_valid         (page_valid),
    .page_base          (page_base),
    .page_ready         (page_ready)
  );

  // --------------------------------------------------------------------------
  // Prefetch queue
  // --------------------------------------------------------------------------

  logic        key_page_valid;
  logic [33:0] key_page_base;
  logic        key_page_take;
  logic        value_page_valid;
  logic [33:0] value_page_base;
  logic        value_page_take;
  logic        key_page_older;

  kvg_prefetch_queue #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_prefetch_queue (
    .clk         (clk),
    .rst_n       (queue_rst_n),
    .scan_en     (scan_en),
    .push_valid  (page_valid),
    .push_base   (page_base),
    .push_ready  (page_ready),
    .key_valid   (key_page_valid),
    .key_base    (key_page_base),
    .key_take    (key_page_take),
    .value_valid (value_page_valid),
    .value_base  (value_page_base),
    .value_take  (value_page_take),
    .key_older   (key_page_older)
  );

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic        tag_ready;
  logic [7:0]  tag;
  logic        tag_take;
  logic        tag_release_valid;
  logic [7:0]  tag_release_tag;

  logic        dest_write_valid;
  logic [7:0]  dest_write_tag;
  logic [63:0] dest_write_entry;
  logic        dest_read_valid;
  logic [7:0]  dest_read_tag;
  logic        dest_read_upper;
  logic [63:0] dest_entry;

  logic [3:0]  credit_key;
  logic [3:0]  credit_value;

  logic        page_start_valid;
  logic        page_start_kind;
  logic [2:0]  page_start_position;
  logic        page_start_lap;

  kvg_read_issue u_read_issue (
    .clk                 (clk),
    .rst_n               (issue_rst_n),
    .port_enable         (port_enable),
    .key_page_valid      (key_page_valid),
    .key_page_base       (key_page_base),
    .value_page_valid    (value_page_valid),
    .value_page_base     (value_page_base),
    .key_page_older      (key_page_older),
    .key_page_take       (key_page_take),
    .value_page_take     (value_page_take),
    .table_read_valid    (table_read_valid),
    .table_read_address  (table_read_address),
    .table_read_taken    (table_read_taken),
    .tag_ready           (tag_ready),
    .tag                 (tag),
    .tag_take            (tag_take),
    .dest_write_valid    (dest_write_valid),
    .dest_write_tag      (dest_write_tag),
    .dest_write_entry    (dest_write_entry),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arid          (m_axi_arid),
    .credit_key          (credit_key),
    .credit_value        (credit_value),
    .page_start_valid    (page_start_valid),
    .page_start_kind     (page_start_kind),
    .page_start_position (page_start_position),
    .page_start_lap      (page_start_lap),
    .credits_idle        (credits_idle)
  );

  kvg_tag_pool u_tag_pool (
    .clk           (clk),
    .rst_n         (tag_rst_n),
    .take_ready    (tag_ready),
    .take_tag      (tag),
    .take          (tag_take),
    .release_valid (tag_release_valid),
    .release_tag   (tag_release_tag)
  );

  kvg_dest_table u_dest_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (dest_write_valid),
    .write_tag   (dest_write_tag),
    .write_entry (dest_write_entry),
    .read_valid  (dest_read_valid),
    .read_tag    (dest_read_tag),
    .read_upper  (dest_read_upper),
    .read_entry  (dest_entry)
  );

  // --------------------------------------------------------------------------
  // Return path
  // --------------------------------------------------------------------------

  logic [1:0][6:0]  position_complete;
  logic             stg_valid;
  logic             stg_kind;
  logic [7:0]       stg_slot;
  logic [3:0][127:0] stg_data;

  kvg_return u_return (
    .clk                 (clk),
    .rst_n               (return_rst_n),
    .port_enable         (port_enable),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rresp         (m_axi_rresp),
    .dest_read_valid     (dest_read_valid),
    .dest_read_tag       (dest_read_tag),
    .dest_read_upper     (dest_read_upper),
    .dest_entry          (dest_entry),
    .tag_release_valid   (tag_release_valid),
    .tag_release_tag     (tag_release_tag),
    .page_start_valid    (page_start_valid),
    .page_start_kind     (page_start_kind),
    .page_start_position (page_start_position),
    .position_complete   (position_complete),
    .stg_valid           (stg_valid),
    .stg_kind            (stg_kind),
    .stg_slot            (stg_slot),
    .stg_data            (stg_data),
    .table_line_valid    (table_line_valid),
    .table_line_error    (table_line_error),
    .table_line_data     (table_line_data),
    .beat_event          (beat_event),
    .error_event         (error_event),
    .error_address       (error_event_address),
    .error_table         (error_event_table)
  );

  // --------------------------------------------------------------------------
  // Tile dispatch
  // --------------------------------------------------------------------------

  logic [3:0][1:0] credit_tile;
  logic            tile_valid;
  logic            tile_kind;
  logic [2:0]      tile_position;
  logic            tile_half;
  logic [4:0]      tile_tokens;
  logic            tile_error;
  logic            tile_last;

  kvg_tile_dispatch u_tile_dispatch (
    .clk                 (clk),
    .rst_n               (dispatch_rst_n),
    .port_enable         (port_enable),
    .tile_req_valid      (tile_req_valid),
    .tile_req_ready      (tile_req_ready),
    .tile_req_kind       (tile_req_kind),
    .tile_req_index      (tile_req_index),
    .job_start           (job_start),
    .job_tokens          (job_tokens),
    .position_complete   (position_complete),
    .page_start_valid    (page_start_valid),
    .page_start_kind     (page_start_kind),
    .page_start_position (page_start_position),
    .page_start_lap      (page_start_lap),
    .credit_tile         (credit_tile),
    .tile_valid          (tile_valid),
    .tile_kind           (tile_kind),
    .tile_position       (tile_position),
    .tile_half           (tile_half),
    .tile_tokens         (tile_tokens),
    .tile_error          (tile_error),
    .tile_last           (tile_last),
    .tiles_done          (tiles_done),
    .served_event        (served_event),
    .refused_event       (refused_event),
    .refused_kind        (refused_kind),
    .refused_index       (refused_index)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  kvg_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .stg_valid     (stg_valid),
    .stg_kind      (stg_kind),
    .stg_slot      (stg_slot),
    .stg_data      (stg_data[0]),
    .tile_valid    (tile_valid),
    .tile_kind     (tile_kind),
    .tile_position (tile_position),
    .tile_half     (tile_half),
    .tile_tokens   (tile_tokens),
    .tile_error    (tile_error),
    .tile_last     (tile_last),
    .credit_tile   (credit_tile[0]),
    .credit_key    (credit_key[0]),
    .credit_value  (credit_value[0]),
    .op_data       (op0_data),
    .op_valid      (op0_valid),
    .op_ready      (op0_ready),
    .op_first      (op0_first),
    .op_kind       (op0_kind),
    .op_error      (op0_error)
  );

  kvg_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .stg_valid     (stg_valid),
    .stg_kind      (stg_kind),
    .stg_slot      (stg_slot),
    .stg_data      (stg_data[1]),
    .tile_valid    (tile_valid),
    .tile_kind     (tile_kind),
    .tile_position (tile_position),
    .tile_half     (tile_half),
    .tile_tokens   (tile_tokens),
    .tile_error    (tile_error),
    .tile_last     (tile_last),
    .credit_tile   (credit_tile[1]),
    .credit_key    (credit_key[1]),
    .credit_value  (credit_value[1]),
    .op_data       (op1_data),
    .op_valid      (op1_valid),
    .op_ready      (op1_ready),
    .op_first      (op1_first),
    .op_kind       (op1_kind),
    .op_error      (op1_error)
  );

  kvg_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .stg_valid     (stg_valid),
    .stg_kind      (stg_kind),
    .stg_slot      (stg_slot),
    .stg_data      (stg_data[2]),
    .tile_valid    (tile_valid),
    .tile_kind     (tile_kind),
    .tile_position (tile_position),
    .tile_half     (tile_half),
    .tile_tokens   (tile_tokens),
    .tile_error    (tile_error),
    .tile_last     (tile_last),
    .credit_tile   (credit_tile[2]),
    .credit_key    (credit_key[2]),
    .credit_value  (credit_value[2]),
    .op_data       (op2_data),
    .op_valid      (op2_valid),
    .op_ready      (op2_ready),
    .op_first      (op2_first),
    .op_kind       (op2_kind),
    .op_error      (op2_error)
  );

  kvg_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .stg_valid     (stg_valid),
    .stg_kind      (stg_kind),
    .stg_slot      (stg_slot),
    .stg_data      (stg_data[3]),
    .tile_valid    (tile_valid),
    .tile_kind     (tile_kind),
    .tile_position (tile_position),
    .tile_half     (tile_half),
    .tile_tokens   (tile_tokens),
    .tile_error    (tile_error),
    .tile_last     (tile_last),
    .credit_tile   (credit_tile[3]),
    .credit_key    (credit_key[3]),
    .credit_value  (credit_value[3]),
    .op_data       (op3_data),
    .op_valid      (op3_valid),
    .op_ready      (op3_ready),
    .op_first      (op3_first),
    .op_kind       (op3_kind),
    .op_error      (op3_error)
  );

endmodule
