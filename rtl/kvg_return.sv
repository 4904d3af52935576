// ============================================================================
// kvg_return.sv  Read-data return path to the staging banks
// ============================================================================

module kvg_return (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,

  // AXI4 R channel
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [511:0]          m_axi_rdata,
  input  logic [7:0]            m_axi_rid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            m_axi_rresp,
  // verilator lint_on UNUSEDSIGNAL

  // destination table
  output logic                  dest_read_valid,
  output logic [7:0]            dest_read_tag,
  output logic                  dest_read_upper,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           dest_entry,
  // verilator lint_on UNUSEDSIGNAL

  // tag release
  output logic                  tag_release_valid,
  output logic [7:0]            tag_release_tag,

  // page starts from the read issuer
  input  logic                  page_start_valid,
  input  logic                  page_start_kind,
  input  logic [2:0]            page_start_position,

  // every line of the page at a ring position written
  output logic [1:0][6:0]       position_complete,

  // staging writes, quarter q of the line to slice q
  output logic                  stg_valid,
  output logic                  stg_kind,
  output logic [7:0]            stg_slot,
  output logic [3:0][127:0]     stg_data,

  // block-table line to the walker
  output logic                  table_line_valid,
  output logic                  table_line_error,
  output logic [511:0]          table_line_data,

  // status events
  output logic                  beat_event,
  output logic                  error_event,
  output logic [33:0]           error_address,
  output logic                  error_table
);

  // --------------------------------------------------------------------------
  // Edge 1: input register
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         beat_valid_1;
  logic [7:0]   beat_tag_1;
  logic         beat_error_1;
  logic [511:0] beat_data_1;

  assign m_axi_rready = ready_q & port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      beat_valid_1 <= 1'b0;
      beat_tag_1   <= '0;
      beat_error_1 <= 1'b0;
    end else begin
      ready_q      <= 1'b1;
      beat_valid_1 <= m_axi_rvalid & m_axi_rready;
      beat_tag_1   <= m_axi_rid;
      beat_error_1 <= m_axi_rresp[1];
    end
  end

  always_ff @(posedge clk) begin
    beat_data_1 <= m_axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Edge 2: destination read
  // --------------------------------------------------------------------------

  logic         beat_valid_2;
  logic [7:0]   beat_tag_2;
  logic         beat_error_2;
  logic [511:0] beat_data_2;

  assign dest_read_valid = beat_valid_1;
  assign dest_read_tag   = beat_tag_1;
  assign dest_read_upper = beat_tag_2[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_2 <= 1'b0;
      beat_tag_2   <= '0;
      beat_error_2 <= 1'b0;
    end else begin
      beat_valid_2 <= beat_valid_1;
      beat_tag_2   <= beat_tag_1;
      beat_error_2 <= beat_error_1;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_2 <= beat_data_1;
  end

  // --------------------------------------------------------------------------
  // Edge 3: decoded destination
  // --------------------------------------------------------------------------

  logic [33:0] entry_address;
  logic [7:0]  entry_slot;
  logic        entry_kind;
  logic        entry_table;
  logic [2:0]  entry_position;
  logic        stage_write;

  assign entry_address  = dest_entry[33:0];
  assign entry_slot     = dest_entry[41:34];
  assign entry_kind     = dest_entry[42];
  assign entry_table    = dest_entry[43];
  assign entry_position = (entry_slot[7:5] == 3'd7) ? entry_slot[2:0] : entry_slot[7:5];
  assign stage_write    = beat_valid_2 & ~entry_table;

  assign tag_release_valid = beat_valid_2;
  assign tag_release_tag   = beat_tag_2;

  assign table_line_valid = beat_valid_2 & entry_table;
  assign table_line_error = beat_error_2;
  assign table_line_data  = beat_data_2;

  logic         stg_valid_q;
  logic         stg_kind_q;
  logic [7:0]   stg_slot_q;
  logic [511:0] stg_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_valid_q <= 1'b0;
      stg_kind_q  <= 1'b0;
      stg_slot_q  <= '0;
    end else begin
      stg_valid_q <= stage_write;
      stg_kind_q  <= entry_kind;
      stg_slot_q  <= entry_slot;
    end
  end

  always_ff @(posedge clk) begin
    stg_data_q <= beat_data_2;
  end

  assign stg_valid = stg_valid_q;
  assign stg_kind  = stg_kind_q;
  assign stg_slot  = stg_slot_q;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign stg_data[q] = stg_data_q[128 * q +: 128];
  end

  // --------------------------------------------------------------------------
  // Line counts per kind and ring position
  // --------------------------------------------------------------------------

  // A page of one kind has 33 lines. The count is cleared when the issuer
  // starts a page at the position, which it does only after every slice
  // has freed the position, so no older line can still arrive there.

  logic [1:0][6:0][5:0] line_count_q;
  logic [1:0][6:0]      complete_q;

  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar p = 0; p < 7; p++) begin : g_position
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          line_count_q[k][p] <= '0;
          complete_q[k][p]   <= 1'b0;
        end else if (page_start_valid && page_start_kind == k[0] && page_start_position == 3'(p)) begin
          line_count_q[k][p] <= '0;
          complete_q[k][p]   <= 1'b0;
        end else if (stage_write && entry_kind == k[0] && entry_position == 3'(p)) begin
          line_count_q[k][p] <= line_count_q[k][p] + 6'd1;
          complete_q[k][p]   <= (line_count_q[k][p] == 6'd32);
        end
      end
    end
  end

  assign position_complete = complete_q;

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  logic        error_event_q;
  logic [33:0] error_address_q;
  logic        error_table_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event_q   <= 1'b0;
      error_address_q <= '0;
      error_table_q   <= 1'b0;
    end else begin
      error_event_q   <= beat_valid_2 & beat_error_2;
      error_address_q <= entry_address;
      error_table_q   <= entry_table;
    end
  end

  assign beat_event    = beat_valid_1;
  assign error_event   = error_event_q;
  assign error_address = error_address_q;
  assign error_table   = error_table_q;

endmodule
