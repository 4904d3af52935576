// ============================================================================
// kvg_read_issue.sv  Page-line and block-table read issue
// ============================================================================

module kvg_read_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,

  // prefetch queue
  input  logic             key_page_valid,
  input  logic [33:0]      key_page_base,
  input  logic             value_page_valid,
  input  logic [33:0]      value_page_base,
  input  logic             key_page_older,
  output logic             key_page_take,
  output logic             value_page_take,

  // block-table reads of the walker
  input  logic             table_read_valid,
  input  logic [33:0]      table_read_address,
  output logic             table_read_taken,

  // tag pool
  input  logic             tag_ready,
  input  logic [7:0]       tag,
  output logic             tag_take,

  // destination table
  output logic             dest_write_valid,
  output logic [7:0]       dest_write_tag,
  output logic [63:0]      dest_write_entry,

  // AXI4 AR channel
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arid,

  // drain credits of the slices
  input  logic [3:0]       credit_key,
  input  logic [3:0]       credit_value,

  // page starts
  output logic             page_start_valid,
  output logic             page_start_kind,
  output logic [2:0]       page_start_position,
  output logic             page_start_lap,

  output logic             credits_idle
);

  // --------------------------------------------------------------------------
  // Ring occupancy per kind and slice
  // --------------------------------------------------------------------------

  // Each count is the pages of a kind issued to a slice's ring and not yet
  // freed by it. A kind may start a page only while every slice holds at
  // most 6 of its 7 positions.

  logic [1:0][3:0]      credit_q;
  logic [1:0][3:0][2:0] occupancy_q;
  logic [1:0]           position_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q[0] <= credit_key;
      credit_q[1] <= credit_value;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_free
    assign position_free[k] = (occupancy_q[k][0] != 3'd7) & (occupancy_q[k][1] != 3'd7)
                            & (occupancy_q[k][2] != 3'd7) & (occupancy_q[k][3] != 3'd7);
  end

  assign credits_idle = (occupancy_q == '0);

  // --------------------------------------------------------------------------
  // Request choice
  // --------------------------------------------------------------------------

  logic        page_active_q;
  logic        page_kind_q;
  logic [33:0] page_base_q;
  logic [33:7] page_high_next_q;
  logic [5:0]  page_line_q;
  logic [2:0]  page_position_q;

  logic        skid_valid_q;

  logic        push;
  logic        push_table;
  logic        push_line;
  logic        scale_line;
  logic [33:0] line_address_q;
  logic [7:0]  line_slot;
  logic [33:0] push_address;
  logic [7:0]  push_slot;

  assign push       = ~skid_valid_q & tag_ready & (table_read_valid | page_active_q);
  assign push_table = push & table_read_valid;
  assign push_line  = push & ~table_read_valid;

  assign scale_line = page_line_q[5];
  assign line_slot  = scale_line ? {5'b11100, page_position_q} : {page_position_q, page_line_q[4:0]};

  assign push_address = table_read_valid ? table_read_address : line_address_q;
  assign push_slot    = table_read_valid ? 8'd0 : line_slot;

  assign table_read_taken = push_table;
  assign tag_take         = push;

  // --------------------------------------------------------------------------
  // Line address
  // --------------------------------------------------------------------------

  // A key page reads lines 0 to 31 and 64, a value page 32 to 63 and 65.
  // The offset is added to the low 7 bits of the base, and the carry picks
  // the upper bits or the upper bits plus one. Each line address is formed
  // a cycle ahead, which keeps adders off the path from the tag pool.

  function automatic logic [33:0] line_address(input logic [33:0] base,
                                               input logic [33:7] high_next,
                                               input logic        kind,
                                               input logic [5:0]  line);
    logic [6:0] offset;
    logic [7:0] low;
    offset = line[5] ? {6'b100000, kind} : {1'b0, kind, line[4:0]};
    low    = {1'b0, base[6:0]} + {1'b0, offset};
    return {low[7] ? high_next : base[33:7], low[6:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Page choice
  // --------------------------------------------------------------------------

  // The next page waits in its own register and is taken over with the
  // scale line of the current one, so pages follow without a gap and the
  // choice does not wait for the tag pool. Choosing a page reserves its
  // ring position. next_ready_q allows one cycle to form next_high_q.

  logic [1:0][2:0] issue_position_q;
  logic [1:0]      issue_lap_q;

  logic        next_valid_q;
  logic        next_ready_q;
  logic        next_kind_q;
  logic [33:0] next_base_q;
  logic [33:7] next_high_q;
  logic [2:0]  next_position_q;

  logic        page_done;
  logic        take_next;
  logic        key_ok;
  logic        value_ok;
  logic        choose_key;
  logic        choose_value;
  logic        page_start;
  logic        start_kind;
  logic [2:0]  start_position;
  logic [2:0]  following_position;
  logic [33:0] start_base;

  logic [5:0]  following_line;
  logic [33:0] following_address;
  logic [33:0] first_address;

  assign following_line    = page_line_q + 6'd1;
  assign following_address = line_address(page_base_q, page_high_next_q, page_kind_q, following_line);
  assign first_address     = line_address(next_base_q, next_high_q, next_kind_q, 6'd0);

  assign page_done    = push_line & scale_line;
  assign take_next    = next_ready_q & (~page_active_q | page_done);
  assign key_ok       = key_page_valid & position_free[0];
  assign value_ok     = value_page_valid & position_free[1];
  assign choose_key   = ~next_valid_q & key_ok & (key_page_older | ~value_ok);
  assign choose_value = ~next_valid_q & value_ok & ~choose_key;
  assign page_start   = choose_key | choose_value;

  assign start_kind         = choose_value;
  assign start_base         = start_kind ? value_page_base : key_page_base;
  assign start_position     = issue_position_q[start_kind];
  assign following_position = (start_position == 3'd6) ? 3'd0 : start_position + 3'd1;

  assign key_page_take   = choose_key;
  assign value_page_take = choose_value;

  assign page_start_valid    = page_start;
  assign page_start_kind     = start_kind;
  assign page_start_position = start_position;
  assign page_start_lap      = issue_lap_q[start_kind];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q     <= 1'b0;
      next_ready_q     <= 1'b0;
      next_kind_q      <= 1'b0;
      next_base_q      <= '0;
      next_high_q      <= '0;
      next_position_q  <= '0;
      issue_position_q <= '0;
      issue_lap_q      <= '0;
    end else begin
      next_ready_q <= next_valid_q & ~take_next;
      next_high_q  <= next_base_q[33:7] + 27'd1;
      if (page_start) begin
        next_valid_q                 <= 1'b1;
        next_kind_q                  <= start_kind;
        next_base_q                  <= start_base;
        next_position_q              <= start_position;
        issue_position_q[start_kind] <= following_position;
        if (start_position == 3'd6) begin
          issue_lap_q[start_kind] <= ~issue_lap_q[start_kind];
        end
      end else if (take_next) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active_q    <= 1'b0;
      page_kind_q      <= 1'b0;
      page_base_q      <= '0;
      page_high_next_q <= '0;
      page_line_q      <= '0;
      page_position_q  <= '0;
      line_address_q   <= '0;
    end else begin
      if (take_next) begin
        page_active_q    <= 1'b1;
        page_kind_q      <= next_kind_q;
        page_base_q      <= next_base_q;
        page_high_next_q <= next_high_q;
        page_line_q      <= '0;
        page_position_q  <= next_position_q;
        line_address_q   <= first_address;
      end else if (page_done) begin
        page_active_q <= 1'b0;
      end else if (push_line) begin
        page_line_q    <= following_line;
        line_address_q <= following_address;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar s = 0; s < 4; s++) begin : g_slice
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupancy_q[k][s] <= '0;
        end else begin
          occupancy_q[k][s] <= occupancy_q[k][s]
                               + 3'(page_start && start_kind == k[0])
                               - 3'(credit_q[k][s]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AR output register with skid entry
  // --------------------------------------------------------------------------

  // The skid entry takes a request that arrives while the output waits for
  // m_axi_arready, so the late ready input drives only these registers and
  // not the issue logic behind them.

  logic        ar_valid_q;
  logic [33:0] ar_address_q;
  logic [7:0]  ar_tag_q;
  logic [33:0] skid_address_q;
  logic [7:0]  skid_tag_q;
  logic        ar_open;

  assign m_axi_arvalid = ar_valid_q & port_enable;
  assign m_axi_araddr  = {ar_address_q, 6'd0};
  assign m_axi_arid    = ar_tag_q;
  assign ar_open       = ~ar_valid_q | m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q     <= 1'b0;
      ar_address_q   <= '0;
      ar_tag_q       <= '0;
      skid_valid_q   <= 1'b0;
      skid_address_q <= '0;
      skid_tag_q     <= '0;
    end else begin
      if (ar_open) begin
        ar_valid_q <= skid_valid_q | push;
        if (skid_valid_q) begin
          ar_address_q <= skid_address_q;
          ar_tag_q     <= skid_tag_q;
          skid_valid_q <= 1'b0;
        end else if (push) begin
          ar_address_q <= push_address;
          ar_tag_q     <= tag;
        end
      end else if (push) begin
        skid_valid_q   <= 1'b1;
        skid_address_q <= push_address;
        skid_tag_q     <= tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Destination entry
  // --------------------------------------------------------------------------

  // Written one edge after the tag is taken, from registers, and long before
  // the earliest beat for the tag can reach the table read.

  logic        dest_valid_q;
  logic [7:0]  dest_tag_q;
  logic [33:0] dest_address_q;
  logic [7:0]  dest_slot_q;
  logic        dest_kind_q;
  logic        dest_table_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_valid_q   <= 1'b0;
      dest_tag_q     <= '0;
      dest_address_q <= '0;
      dest_slot_q    <= '0;
      dest_kind_q    <= 1'b0;
      dest_table_q   <= 1'b0;
    end else begin
      dest_valid_q <= push;
      if (push) begin
        dest_tag_q     <= tag;
        dest_address_q <= push_address;
        dest_slot_q    <= push_slot;
        dest_kind_q    <= page_kind_q & ~table_read_valid;
        dest_table_q   <= table_read_valid;
      end
    end
  end

  assign dest_write_valid = dest_valid_q;
  assign dest_write_tag   = dest_tag_q;
  assign dest_write_entry = {20'd0, dest_table_q, dest_kind_q, dest_slot_q, dest_address_q};

endmodule
