// ============================================================================
// kvg_csr.sv  AXI4-Lite register slave on the control clock
// ============================================================================

module kvg_csr (
  input  logic        ctl_clk,
  input  logic        s_axil_aresetn,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // toggles and descriptor to the core domain
  output logic        control_reset,
  output logic        start_toggle,
  output logic        flush_toggle,
  output logic [16:0] tokens,
  output logic [33:0] table_base,
  output logic [33:0] cache_base,
  output logic [25:0] page_stride,

  // levels held in the core domain
  input  logic        core_reset,
  input  logic        busy,
  input  logic        done,
  input  logic        read_error,
  input  logic        tile_error,
  input  logic [15:0] error_count,
  input  logic [33:0] error_address,
  input  logic        error_table,
  input  logic [15:0] tile_error_count,
  input  logic        tile_error_kind,
  input  logic [11:0] tile_error_index,
  input  logic [31:0] line_count,
  input  logic [13:0] tile_count,
  input  logic [31:0] cycle_count
);

  // register offsets
  localparam logic [9:0] ID_WORD               = 10'h000;
  localparam logic [9:0] CONTROL_WORD          = 10'h001;
  localparam logic [9:0] STATUS_WORD           = 10'h002;
  localparam logic [9:0] TOKENS_WORD           = 10'h003;
  localparam logic [9:0] BT_BASE_LO_WORD       = 10'h004;
  localparam logic [9:0] BT_BASE_HI_WORD       = 10'h005;
  localparam logic [9:0] KV_BASE_LO_WORD       = 10'h006;
  localparam logic [9:0] KV_BASE_HI_WORD       = 10'h007;
  localparam logic [9:0] PAGE_STRIDE_WORD      = 10'h008;
  localparam logic [9:0] ERROR_COUNT_WORD      = 10'h009;
  localparam logic [9:0] ERROR_ADDR_LO_WORD    = 10'h00A;
  localparam logic [9:0] ERROR_ADDR_HI_WORD    = 10'h00B;
  localparam logic [9:0] TILE_ERROR_COUNT_WORD = 10'h00C;
  localparam logic [9:0] TILE_ERROR_FIRST_WORD = 10'h00D;
  localparam logic [9:0] LINE_COUNT_WORD       = 10'h00E;
  localparam logic [9:0] TILE_COUNT_WORD       = 10'h00F;
  localparam logic [9:0] CYCLE_COUNT_WORD      = 10'h010;

  localparam logic [31:0] BLOCK_ID      = 32'h4B564701;
  localparam logic [16:0] TOKENS_LIMIT  = 17'h10000;
  localparam logic [25:0] STRIDE_LIMIT  = 26'd66;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  // reset register at the pin
  logic aresetn_q;

  always_ff @(posedge ctl_clk) begin
    aresetn_q <= s_axil_aresetn;
  end

  assign control_reset = ~aresetn_q;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Ready is raised for one cycle after both the address and the data are
  // seen valid, and both are registered at that edge. AXI4 holds them
  // until the handshake, so the write takes effect from registers and the
  // late AXI4-Lite inputs reach no decode logic.

  logic        write_ready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [9:0]  write_word;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        write_fire;

  assign s_axil_awready = write_ready_q & aresetn_q;
  assign s_axil_wready  = write_ready_q & aresetn_q;
  assign s_axil_bvalid  = bvalid_q & aresetn_q;
  assign s_axil_bresp   = bresp_q;

  assign write_fire = write_ready_q;

  // descriptor and toggles
  logic [16:0] tokens_q;
  logic [31:6] table_low_q;
  logic [7:0]  table_high_q;
  logic [31:6] cache_low_q;
  logic [7:0]  cache_high_q;
  logic [31:6] stride_q;
  logic        start_toggle_q;
  logic        flush_toggle_q;

  logic        start_request;
  logic        flush_request;
  logic        start_refused;
  logic        flush_refused;
  logic        control_refused;
  logic        descriptor_write;
  logic        write_error;

  assign start_request = write_value[0];
  assign flush_request = write_value[1];

  assign start_refused = busy | core_reset
                       | (tokens_q == 17'd0) | (tokens_q > TOKENS_LIMIT)
                       | (stride_q < STRIDE_LIMIT);
  assign flush_refused = busy;

  // A write with both bits set is refused whole if either part is refused.
  assign control_refused = (start_request & start_refused) | (flush_request & flush_refused);

  always_comb begin
    case (write_word)
      TOKENS_WORD,
      BT_BASE_LO_WORD,
      BT_BASE_HI_WORD,
      KV_BASE_LO_WORD,
      KV_BASE_HI_WORD,
      PAGE_STRIDE_WORD: descriptor_write = 1'b1;
      default:          descriptor_write = 1'b0;
    endcase
  end

  assign write_error = (write_word == CONTROL_WORD) ? control_refused : ~descriptor_write;

  // A start or flush written while the core domain is in reset is dropped,
  // because the reset clears both ends of each toggle.
  always_ff @(posedge ctl_clk) begin
    if (!aresetn_q || core_reset) begin
      start_toggle_q <= 1'b0;
      flush_toggle_q <= 1'b0;
    end else if (write_fire && write_word == CONTROL_WORD && !control_refused) begin
      if (start_request) begin
        start_toggle_q <= ~start_toggle_q;
      end
      if (flush_request) begin
        flush_toggle_q <= ~flush_toggle_q;
      end
    end
  end

  // Byte strobes merge the written bytes into the register's present value.
  logic [31:0] strobe_mask;
  logic [16:0] tokens_merged;
  logic [31:6] table_low_merged;
  logic [7:0]  table_high_merged;
  logic [31:6] cache_low_merged;
  logic [7:0]  cache_high_merged;
  logic [31:6] stride_merged;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign tokens_merged     = (tokens_q & ~strobe_mask[16:0]) | (write_value[16:0] & strobe_mask[16:0]);
  assign table_low_merged  = (table_low_q & ~strobe_mask[31:6]) | (write_value[31:6] & strobe_mask[31:6]);
  assign table_high_merged = (table_high_q & ~strobe_mask[7:0]) | (write_value[7:0] & strobe_mask[7:0]);
  assign cache_low_merged  = (cache_low_q & ~strobe_mask[31:6]) | (write_value[31:6] & strobe_mask[31:6]);
  assign cache_high_merged = (cache_high_q & ~strobe_mask[7:0]) | (write_value[7:0] & strobe_mask[7:0]);
  assign stride_merged     = (stride_q & ~strobe_mask[31:6]) | (write_value[31:6] & strobe_mask[31:6]);

  always_ff @(posedge ctl_clk) begin
    if (!aresetn_q) begin
      tokens_q     <= '0;
      table_low_q  <= '0;
      table_high_q <= '0;
      cache_low_q  <= '0;
      cache_high_q <= '0;
      stride_q     <= '0;
    end else if (write_fire) begin
      case (write_word)
        TOKENS_WORD:      tokens_q     <= tokens_merged;
        BT_BASE_LO_WORD:  table_low_q  <= table_low_merged;
        BT_BASE_HI_WORD:  table_high_q <= table_high_merged;
        KV_BASE_LO_WORD:  cache_low_q  <= cache_low_merged;
        KV_BASE_HI_WORD:  cache_high_q <= cache_high_merged;
        PAGE_STRIDE_WORD: stride_q     <= stride_merged;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!aresetn_q) begin
      write_ready_q <= 1'b0;
      write_word    <= '0;
      write_value   <= '0;
      write_strobe  <= '0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
    end else begin
      write_ready_q <= s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~bvalid_q;
      if (!write_ready_q) begin
        write_word   <= s_axil_awaddr[11:2];
        write_value  <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign start_toggle = start_toggle_q;
  assign flush_toggle = flush_toggle_q;
  assign tokens       = tokens_q;
  assign table_base   = {table_high_q, table_low_q};
  assign cache_base   = {cache_high_q, cache_low_q};
  assign page_stride  = stride_q;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_ready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_fire;

  assign s_axil_arready = read_ready_q & aresetn_q;
  assign s_axil_rvalid  = rvalid_q & aresetn_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

  assign read_fire = read_ready_q;

  always_comb begin
    read_mapped = 1'b1;
    read_value  = 32'd0;
    case (read_word)
      ID_WORD:               read_value = BLOCK_ID;
      CONTROL_WORD:          read_value = 32'd0;
      STATUS_WORD:           read_value = {27'd0, tile_error, read_error, core_reset, done, busy};
      TOKENS_WORD:           read_value = {15'd0, tokens_q};
      BT_BASE_LO_WORD:       read_value = {table_low_q, 6'd0};
      BT_BASE_HI_WORD:       read_value = {24'd0, table_high_q};
      KV_BASE_LO_WORD:       read_value = {cache_low_q, 6'd0};
      KV_BASE_HI_WORD:       read_value = {24'd0, cache_high_q};
      PAGE_STRIDE_WORD:      read_value = {stride_q, 6'd0};
      ERROR_COUNT_WORD:      read_value = {16'd0, error_count};
      ERROR_ADDR_LO_WORD:    read_value = {error_address[25:0], 6'd0};
      ERROR_ADDR_HI_WORD:    read_value = {read_error, 22'd0, error_table, error_address[33:26]};
      TILE_ERROR_COUNT_WORD: read_value = {16'd0, tile_error_count};
      TILE_ERROR_FIRST_WORD: read_value = {tile_error, 18'd0, tile_error_kind, tile_error_index};
      LINE_COUNT_WORD:       read_value = line_count;
      TILE_COUNT_WORD:       read_value = {18'd0, tile_count};
      CYCLE_COUNT_WORD:      read_value = cycle_count;
      default:               read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!aresetn_q) begin
      read_ready_q <= 1'b0;
      read_word    <= '0;
      rvalid_q     <= 1'b0;
      rdata_q      <= '0;
      rresp_q      <= RESP_OKAY;
    end else begin
      read_ready_q <= s_axil_arvalid & ~read_ready_q & ~rvalid_q;
      if (!read_ready_q) begin
        read_word <= s_axil_araddr[11:2];
      end
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rdata_q  <= read_value;
        rresp_q  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

endmodule
