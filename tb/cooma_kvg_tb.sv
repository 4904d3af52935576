// ============================================================================
// cooma_kvg_tb.sv  Self-checking top-level testbench of cooma_kvg
// ============================================================================

module cooma_kvg_tb;

  import kvg_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         s_axil_aresetn;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [7:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         tile_req_valid;
  logic         tile_req_ready;
  logic         tile_req_kind;
  logic [11:0]  tile_req_index;

  logic [255:0] op0_data;
  logic         op0_valid;
  logic         op0_ready;
  logic         op0_first;
  logic         op0_kind;
  logic         op0_error;
  logic [255:0] op1_data;
  logic         op1_valid;
  logic         op1_ready;
  logic         op1_first;
  logic         op1_kind;
  logic         op1_error;
  logic [255:0] op2_data;
  logic         op2_valid;
  logic         op2_ready;
  logic         op2_first;
  logic         op2_kind;
  logic         op2_error;
  logic [255:0] op3_data;
  logic         op3_valid;
  logic         op3_ready;
  logic         op3_first;
  logic         op3_kind;
  logic         op3_error;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  cooma_kvg dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_kind  (tile_req_kind),
    .tile_req_index (tile_req_index),
    .op0_data       (op0_data),
    .op0_valid      (op0_valid),
    .op0_ready      (op0_ready),
    .op0_first      (op0_first),
    .op0_kind       (op0_kind),
    .op0_error      (op0_error),
    .op1_data       (op1_data),
    .op1_valid      (op1_valid),
    .op1_ready      (op1_ready),
    .op1_first      (op1_first),
    .op1_kind       (op1_kind),
    .op1_error      (op1_error),
    .op2_data       (op2_data),
    .op2_valid      (op2_valid),
    .op2_ready      (op2_ready),
    .op2_first      (op2_first),
    .op2_kind       (op2_kind),
    .op2_error      (op2_error),
    .op3_data       (op3_data),
    .op3_valid      (op3_valid),
    .op3_ready      (op3_ready),
    .op3_first      (op3_first),
    .op3_kind       (op3_kind),
    .op3_error      (op3_error),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // --------------------------------------------------------------------------
  // Models around the design
  // --------------------------------------------------------------------------

  kvg_tb_axi_fabric fabric (
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  kvg_tb_array array (
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_kind  (tile_req_kind),
    .tile_req_index (tile_req_index),
    .op0_data       (op0_data),
    .op0_valid      (op0_valid),
    .op0_ready      (op0_ready),
    .op0_first      (op0_first),
    .op0_kind       (op0_kind),
    .op0_error      (op0_error),
    .op1_data       (op1_data),
    .op1_valid      (op1_valid),
    .op1_ready      (op1_ready),
    .op1_first      (op1_first),
    .op1_kind       (op1_kind),
    .op1_error      (op1_error),
    .op2_data       (op2_data),
    .op2_valid      (op2_valid),
    .op2_ready      (op2_ready),
    .op2_first      (op2_first),
    .op2_kind       (op2_kind),
    .op2_error      (op2_error),
    .op3_data       (op3_data),
    .op3_valid      (op3_valid),
    .op3_ready      (op3_ready),
    .op3_first      (op3_first),
    .op3_kind       (op3_kind),
    .op3_error      (op3_error)
  );

  kvg_tb_axil_master axil (
    .ctl_clk        (ctl_clk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // --------------------------------------------------------------------------
  // Clocks and the bench cycle
  // --------------------------------------------------------------------------

  real         period_ns;
  realtime     high_time;
  realtime     low_time;
  realtime     sample_delay;
  int unsigned core_reset_request;
  int unsigned watchdog_cycles;

  // ctl_clk toggles on every rising edge of clk, so its rising edges
  // fall on every second rising edge of clk.
  initial begin : clocks
    int unsigned period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps    = int'(period_ns * 1000.0);
    high_time    = (period_ps / 2) * 1ps;
    low_time     = (period_ps - period_ps / 2) * 1ps;
    sample_delay = (period_ps - period_ps / 2) / 2 * 1ps;
    clk     = 0;
    ctl_clk = 0;
    #(low_time);
    forever begin
      clk     = 1;
      ctl_clk = !ctl_clk;
      #(high_time);
      clk = 0;
      #(low_time);
    end
  end

  // Inputs change at the falling edge of clk and outputs are judged a
  // quarter period later, clear of both edges.
  initial begin : bench_cycle
    forever begin
      @(negedge clk);
      drive_inputs();
      #(sample_delay);
      fabric.sample();
      array.sample();
      axil.sample();
      cycle++;
      -> cycle_done;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  function automatic void drive_inputs();
    bit next_reset;
    next_reset = core_reset_request != 0;
    if (core_reset_request != 0)
      core_reset_request--;
    if (next_reset) begin
      core_reset_cycles = core_reset ? core_reset_cycles + 1 : 0;
      if (!core_reset)
        core_reset_began();
    end else begin
      core_release_cycles = core_reset ? 0 : core_release_cycles + 1;
    end
    core_reset = next_reset;
    rst_n      = !next_reset;

    fabric.ctl_phase = ctl_clk;
    fabric.drive();
    array.drive();
    axil.drive();
  endfunction

  task automatic wait_cycles(int unsigned count);
    repeat (count)
      @(cycle_done);
  endtask

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  int unsigned job_count;
  bit          check_busy_after_start = 1;
  bit [31:0]   used_page_numbers [bit [31:0]];
  bit [39:0]   next_block_table = 40'h80_0000_0000;
  string       figure_lines [$];
  int unsigned start_outcomes [string][2];

  // descriptor registers as the bench has written them
  bit [31:0]   register_value [bit [11:0]];

  // page-number cache as far as the bench can tell: valid entries of
  // each cached block-table line
  int unsigned cache_count [bit [39:0]];

  // Everything that rst_n clears at the block is dropped from the bench.
  function automatic void core_reset_began();
    order = new();
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice][KEY].delete();
      expected[slice][VALUE].delete();
    end
    array.drop_requests();
    job = null;
    cache_count.delete();
    count_from_now();
  endfunction

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (expected_tiles_left() != 0)
      fail($sformatf("%0d expected tiles never delivered", expected_tiles_left()));
    if (!array.requests_idle())
      fail("tile requests never taken");
    foreach (figure_lines[index])
      $display("%s", figure_lines[index]);
    $display("cycles %0d, R beats %0d, tiles %0d served and %0d refused",
             cycle, fabric.r_transfers, total_served, total_refused);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // The runs and the tasks they call are methods of one class. A task of
  // the module would be copied into every caller, and the bench would
  // then take most of an hour to compile.
  class kvg_tb_runs;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task core_reset_for(int unsigned cycles);
      core_reset_request = cycles;
      wait_cycles(cycles);
    endtask

    // Holds s_axil_aresetn low for ctl_cycles from the next ctl_clk cycle
    // and returns after the release.
    task ctl_reset_for(int unsigned ctl_cycles);
      axil.reset_request = ctl_cycles;
      while (!axil.ctl_reset)
        @(cycle_done);
      while (axil.ctl_reset)
        @(cycle_done);
      registers_reset();
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit [31:0] register_mask(bit [11:0] offset);
      case ({offset[11:2], 2'b00})
        REG_TOKENS:      return 32'h0001_FFFF;
        REG_BT_BASE_LO:  return 32'hFFFF_FFC0;
        REG_BT_BASE_HI:  return 32'h0000_00FF;
        REG_KV_BASE_LO:  return 32'hFFFF_FFC0;
        REG_KV_BASE_HI:  return 32'h0000_00FF;
        REG_PAGE_STRIDE: return 32'hFFFF_FFC0;
        default:         return 32'h0;
      endcase
    endfunction

    function bit register_writable(bit [11:0] offset);
      return register_mask(offset) != 0;
    endfunction

    function void registers_reset();
      register_value.delete();
      register_value[REG_TOKENS]      = 0;
      register_value[REG_BT_BASE_LO]  = 0;
      register_value[REG_BT_BASE_HI]  = 0;
      register_value[REG_KV_BASE_LO]  = 0;
      register_value[REG_KV_BASE_HI]  = 0;
      register_value[REG_PAGE_STRIDE] = 0;
    endfunction

    function void register_written(bit [11:0] offset, bit [31:0] data, bit [3:0] strobe);
      bit [11:0] aligned;
      bit [31:0] byte_mask;
      aligned   = {offset[11:2], 2'b00};
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      register_value[aligned] = (register_value[aligned] & ~byte_mask)
                              | (data & byte_mask & register_mask(aligned));
    endfunction

    task wait_ticket(int unsigned ticket, int unsigned limit = 4000);
      int unsigned begin_cycle;
      begin_cycle = cycle;
      while (!axil.finished(ticket)) begin
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("AXI4-Lite transfer %0d not answered in %0d cycles", ticket, limit));
          return;
        end
        @(cycle_done);
      end
    endtask

    // A write of a descriptor register, or of any register with the
    // response that the interface gives for it.
    task write_register(bit [11:0] offset, bit [31:0] data, bit [3:0] strobe = 4'hF);
      int unsigned ticket;
      bit [1:0]    expected_resp;
      ticket = axil.queue_write(offset, data, strobe);
      wait_ticket(ticket);
      if (!axil.result_resp.exists(ticket))
        return;
      expected_resp = register_writable(offset) ? RESP_OKAY : RESP_SLVERR;
      if (axil.result_resp[ticket] != expected_resp)
        fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d",
                       data, offset, axil.result_resp[ticket], expected_resp));
      if (axil.result_resp[ticket] == RESP_OKAY && register_writable(offset))
        register_written(offset, data, strobe);
    endtask

    task write_control(bit [31:0] data, output bit [1:0] resp, output bit taken);
      int unsigned ticket;
      ticket = axil.queue_write(REG_CONTROL, data, 4'hF);
      wait_ticket(ticket);
      taken = axil.taken_cycle.exists(ticket);
      resp  = axil.result_resp.exists(ticket) ? axil.result_resp[ticket] : 2'bxx;
    endtask

    task read_register(bit [11:0] offset, output bit [31:0] data, output bit [1:0] resp,
                                 output int unsigned taken);
      int unsigned ticket;
      ticket = axil.queue_read(offset);
      wait_ticket(ticket);
      data  = axil.result_data.exists(ticket) ? axil.result_data[ticket] : 32'hxxxx_xxxx;
      resp  = axil.result_resp.exists(ticket) ? axil.result_resp[ticket] : 2'bxx;
      taken = axil.taken_cycle.exists(ticket) ? axil.taken_cycle[ticket] : 0;
    endtask

    task check_register(bit [11:0] offset, bit [31:0] expected_data, string name);
      bit [31:0]   data;
      bit [1:0]    resp;
      int unsigned taken;
      read_register(offset, data, resp, taken);
      if (resp != RESP_OKAY)
        fail($sformatf("read of %s answered %0d", name, resp));
      else if (data != expected_data)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected_data));
    endtask

    task read_status(output bit [31:0] status, output int unsigned taken);
      bit [1:0] resp;
      read_register(REG_STATUS, status, resp, taken);
      if (resp != RESP_OKAY)
        fail($sformatf("read of STATUS answered %0d", resp));
      if (status[31:5] != 0)
        fail($sformatf("STATUS reads 0x%08h, with bits above TILE_ERROR set", status));
    endtask

    task check_descriptor_registers();
      check_register(REG_TOKENS,      register_value[REG_TOKENS],      "TOKENS");
      check_register(REG_BT_BASE_LO,  register_value[REG_BT_BASE_LO],  "BT_BASE_LO");
      check_register(REG_BT_BASE_HI,  register_value[REG_BT_BASE_HI],  "BT_BASE_HI");
      check_register(REG_KV_BASE_LO,  register_value[REG_KV_BASE_LO],  "KV_BASE_LO");
      check_register(REG_KV_BASE_HI,  register_value[REG_KV_BASE_HI],  "KV_BASE_HI");
      check_register(REG_PAGE_STRIDE, register_value[REG_PAGE_STRIDE], "PAGE_STRIDE");
    endtask

    // Counters and captures as the bench counts them since the last start
    // or rst_n.
    task check_counters();
      int unsigned errors;
      int unsigned refusals;
      bit [39:0]   error_address;
      bit [31:0]   error_high;
      bit [31:0]   refusal_first;
      errors   = total_errors - base_errors;
      refusals = total_refused - base_refused;
      error_address = errors != 0 ? error_address_log[base_errors] : '0;
      error_high    = errors != 0 ? {1'b1, 22'd0, error_block_log[base_errors], error_address[39:32]} : 32'd0;
      refusal_first = refusals != 0 ? {1'b1, 18'd0, refusal_log[base_refused]} : 32'd0;
      check_register(REG_ERROR_COUNT,      errors > 32'hFFFF ? 32'hFFFF : errors,     "ERROR_COUNT");
      check_register(REG_ERROR_ADDR_LO,    {error_address[31:6], 6'd0},               "ERROR_ADDR_LO");
      check_register(REG_ERROR_ADDR_HI,    error_high,                                "ERROR_ADDR_HI");
      check_register(REG_TILE_ERROR_COUNT, refusals > 32'hFFFF ? 32'hFFFF : refusals, "TILE_ERROR_COUNT");
      check_register(REG_TILE_ERROR_FIRST, refusal_first,                             "TILE_ERROR_FIRST");
      check_register(REG_LINE_COUNT,       total_lines - base_lines,                  "LINE_COUNT");
      check_register(REG_TILE_COUNT,       total_served - base_served,                "TILE_COUNT");
    endtask

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------

    // page-number cache as far as the bench can tell: valid entries of
    // each cached block-table line

    function bit [31:0] fresh_page_number();
      bit [31:0] number;
      do
        number = $urandom_range(32'h000F_FFFF, 1);
      while (used_page_numbers.exists(number));
      used_page_numbers[number] = 1;
      return number;
    endfunction

    function bit [31:0] random_stride();
      return 32'd4224 + 32'(64 * $urandom_range(958));
    endfunction

    function bit [39:0] random_kv_base();
      return {2'b00, 6'($urandom_range(63)), 26'($urandom), 6'd0};
    endfunction

    // A job on a block table of its own, with fresh page numbers written
    // into it.
    function kvg_job new_job(int unsigned tokens, bit [39:0] kv_base = random_kv_base(),
                                       bit [31:0] stride = random_stride());
      kvg_job fresh;
      fresh = new(tokens, next_block_table, kv_base, stride);
      next_block_table += 40'h1_0000;
      fresh.number = job_count++;
      for (int unsigned page = 0; page < fresh.pages; page++)
        block_table[fresh.entry_address(page)] = fresh_page_number();
      return fresh;
    endfunction

    task load_descriptor(kvg_job target);
      write_register(REG_TOKENS,      32'(target.tokens));
      write_register(REG_BT_BASE_LO,  target.bt_base[31:0]);
      write_register(REG_BT_BASE_HI,  {24'd0, target.bt_base[39:32]});
      write_register(REG_KV_BASE_LO,  target.kv_base[31:0]);
      write_register(REG_KV_BASE_HI,  {24'd0, target.kv_base[39:32]});
      write_register(REG_PAGE_STRIDE, target.stride);
    endtask

    function void plan_block_table_reads(kvg_job target);
      bit [39:0]   line_address;
      int unsigned needed;
      for (int unsigned line = 0; line < target.block_lines(); line++) begin
        line_address = target.bt_base + 40'(LINE_BYTES * line);
        needed = target.pages - 16 * line > 16 ? 16 : target.pages - 16 * line;
        target.block_line_required[line] = line == target.block_lines() - 1
                                        || !cache_count.exists(line_address)
                                        || cache_count[line_address] < needed;
      end
    endfunction

    // Starts target with the descriptor registers as they stand, and
    // checks the response against expect_okay.
    task start_job(kvg_job target, bit expect_okay = 1);
      bit [1:0]    resp;
      bit          taken;
      kvg_job      previous;
      bit [31:0]   status;
      int unsigned status_cycle;

      target.snapshot();
      plan_block_table_reads(target);
      fabric.block_errors.delete();
      previous = job;
      job      = target;
      start_handshake_seen = 0;
      write_control(32'h1, resp, taken);

      if (resp == RESP_OKAY) begin
        order.start(target.tiles);
        count_from_start();
        target.start_cycle = start_handshake_cycle;
        array.job_started();
      end else begin
        job = previous;
      end
      if (expect_okay && resp != RESP_OKAY)
        fail($sformatf("start of job %0d answered %0d", target.number, resp));
      if (!expect_okay && resp == RESP_OKAY)
        fail($sformatf("start of job %0d answered OKAY, expected SLVERR", target.number));

      if (resp == RESP_OKAY && check_busy_after_start) begin
        read_status(status, status_cycle);
        if (!status[STATUS_BUSY] || status[STATUS_DONE])
          fail($sformatf("STATUS reads 0x%02h right after a start", status));
      end
    endtask

    // Queues the requests of tiles first_key and first_value up to
    // last_tile in the order that pattern names, each within the lead rule:
    // alternate (K0 V0 K1 V1), keys_lead (keys as far ahead as allowed) or
    // random.
    function void queue_requests(kvg_job target, string pattern,
                                           int unsigned first_key = 0, int unsigned first_value = 0,
                                           int unsigned last_tile = 4095, int unsigned gap_max = 0);
      int unsigned next [2];
      int unsigned limit;
      int          kind;
      bit          allowed [2];
      limit = last_tile + 1 < target.tiles ? last_tile + 1 : target.tiles;
      next  = '{first_key, first_value};

      while (next[KEY] < limit || next[VALUE] < limit) begin
        for (int side = 0; side < 2; side++)
          allowed[side] = next[side] < limit
                       && (next[1 - side] >= target.tiles
                           || next[side] / 2 < next[1 - side] / 2 + LEAD_PAGES);
        if (pattern == "random")
          kind = allowed[KEY] && allowed[VALUE] ? int'($urandom_range(1)) : (allowed[KEY] ? KEY : VALUE);
        else if (pattern == "keys_lead")
          kind = allowed[KEY] ? KEY : VALUE;
        else
          kind = next[KEY] <= next[VALUE] && allowed[KEY] ? KEY : (allowed[VALUE] ? VALUE : KEY);
        array.push_request(kind, next[kind], gap_max == 0 ? 0 : $urandom_range(gap_max));
        next[kind]++;
      end
    endfunction

    task wait_for_tiles(int unsigned limit = 20000);
      int unsigned begin_cycle;
      begin_cycle = cycle;
      while (!(array.requests_idle() && expected_tiles_left() == 0 && array.buses_idle())) begin
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("tiles still outstanding after %0d cycles: %0d requests queued, %0d tiles expected",
                         limit, array.requests.size(), expected_tiles_left()));
          return;
        end
        @(cycle_done);
      end
    endtask

    task wait_for_lines(kvg_job target, int unsigned limit = 20000);
      int unsigned begin_cycle;
      begin_cycle = cycle;
      while (target.reads.size() < target.pages * LINES_PER_PAGE || fabric.outstanding != 0) begin
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("job %0d: %0d of %0d page lines read, %0d reads outstanding after %0d cycles",
                         target.number, target.reads.size(), target.pages * LINES_PER_PAGE,
                         fabric.outstanding, limit));
          return;
        end
        @(cycle_done);
      end
    endtask

    // Waits for the job's end at STATUS and checks the counters, the lines
    // read and the block-table reads.
    task finish_job(kvg_job target, int unsigned limit = 2000);
      bit [31:0]   status;
      int unsigned status_cycle;
      int unsigned idle_cycle;
      int unsigned begin_cycle;
      bit [39:0]   line_address;
      bit [31:0]   cycles_busy;
      bit [1:0]    resp;
      int unsigned taken;

      wait_for_tiles();
      idle_cycle  = cycle;
      begin_cycle = cycle;
      do begin
        read_status(status, status_cycle);
        if (status[STATUS_BUSY] && status_cycle >= idle_cycle + 8)
          fail($sformatf("STATUS.BUSY still set %0d cycles after the last tile left", status_cycle - idle_cycle));
        if (status[STATUS_BUSY] && cycle - begin_cycle > limit) begin
          fail($sformatf("job %0d still busy after %0d cycles", target.number, limit));
          break;
        end
      end while (status[STATUS_BUSY]);

      if (!status[STATUS_DONE])
        fail($sformatf("STATUS reads 0x%02h at the end of job %0d, DONE clear", status, target.number));
      if (status[STATUS_CORE_RESET])
        fail("STATUS.CORE_RESET set outside reset");
      if (status[STATUS_READ_ERROR] != (total_errors != base_errors))
        fail($sformatf("STATUS.READ_ERROR is %0d after %0d error responses",
                       status[STATUS_READ_ERROR], total_errors - base_errors));
      if (status[STATUS_TILE_ERROR] != (total_refused != base_refused))
        fail($sformatf("STATUS.TILE_ERROR is %0d after %0d refused requests",
                       status[STATUS_TILE_ERROR], total_refused - base_refused));

      check_counters();
      read_register(REG_CYCLE_COUNT, cycles_busy, resp, taken);
      if (cycles_busy + 4 < array.last_serve_cycle - target.start_cycle
          || cycles_busy > status_cycle - target.start_cycle + 4)
        fail($sformatf("CYCLE_COUNT %0d outside %0d to %0d", cycles_busy,
                       array.last_serve_cycle - target.start_cycle - 4, status_cycle - target.start_cycle + 4));

      if (fabric.outstanding != 0)
        fail($sformatf("%0d reads outstanding at the end of job %0d", fabric.outstanding, target.number));
      for (int unsigned page = 0; page < target.pages; page++)
        for (int unsigned line = 0; line < LINES_PER_PAGE; line++) begin
          line_address = target.line_address(page, line);
          if (!target.reads.exists(line_address))
            fail($sformatf("job %0d: line %0d of page %0d never read", target.number, line, page));
        end
      for (int unsigned line = 0; line < target.block_lines(); line++) begin
        line_address = target.bt_base + 40'(LINE_BYTES * line);
        if (target.block_line_required[line] && !target.block_line_read[line])
          fail($sformatf("job %0d: block-table line %0d not read, and no valid copy can be cached",
                         target.number, line));
        if (target.block_line_read[line])
          cache_count[line_address] = fabric.block_errors.exists(line_address) ? 0
                                    : (target.pages - 16 * line > 16 ? 16 : target.pages - 16 * line);
      end

    endtask

    task run_job(kvg_job target, string pattern, int unsigned gap_max = 0);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, pattern, 0, 0, 4095, gap_max);
      finish_job(target);
    endtask

    task flush_cache(bit expect_okay = 1);
      bit [1:0] resp;
      bit       taken;
      write_control(32'h2, resp, taken);
      if (resp != (expect_okay ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("FLUSH answered %0d", resp));
      if (resp == RESP_OKAY)
        cache_count.delete();
    endtask

    // Waits until no tile is in flight on any bus and the request port is
    // free, so that the next request sees an idle bus.
    task wait_idle(int unsigned settle = 4);
      wait_for_tiles();
      while (array.holding)
        @(cycle_done);
      wait_cycles(settle);
    endtask

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------

    function void figure(string name, string value);
      figure_lines.push_back($sformatf("FIGURE %s %s", name, value));
    endfunction

    function int minimum(int values [$]);
      int result;
      result = values.size() != 0 ? values[0] : 0;
      foreach (values[index])
        if (values[index] < result)
          result = values[index];
      return result;
    endfunction

    function int maximum(int values [$]);
      int result;
      result = values.size() != 0 ? values[0] : 0;
      foreach (values[index])
        if (values[index] > result)
          result = values[index];
      return result;
    endfunction

    // A value tile takes a cycle more when it is the first tile of its
    // page and its scale was not read ahead. Runs that measure on an idle
    // bus check the latencies exactly, others against the limits.
    function void report_latencies(bit exact);
      int limit;
      if (value_latencies.size() != 0) begin
        foreach (value_latencies[index]) begin
          limit = VALUE_LATENCY + (value_page_first[index] || !exact ? 1 : 0);
          if (value_latencies[index] > limit || (exact && value_latencies[index] < VALUE_LATENCY))
            fail($sformatf("value tile latency %0d cycles, expected %s%0d", value_latencies[index],
                           exact ? "" : "at most ", limit));
        end
        figure("value_tile_latency", $sformatf("%0d", maximum(value_latencies)));
      end
      if (key_latencies.size() != 0) begin
        foreach (key_latencies[index])
          if (exact ? key_latencies[index] != KEY_LATENCY : key_latencies[index] > KEY_LATENCY + 1)
            fail($sformatf("key tile latency %0d cycles, expected %s%0d", key_latencies[index],
                           exact ? "" : "at most ", exact ? KEY_LATENCY : KEY_LATENCY + 1));
        figure("key_tile_latency", $sformatf("%0d", maximum(key_latencies)));
      end
      if (stage_latencies.size() != 0) begin
        foreach (stage_latencies[index])
          if (stage_latencies[index] != STAGE_LATENCY)
            fail($sformatf("staging write latency of %0d cycles seen through a waiting tile, expected %0d",
                           stage_latencies[index], STAGE_LATENCY));
        figure("stage_write_latency", $sformatf("%0d", maximum(stage_latencies)));
      end

      // A waiting tile released by its scale line may first read that
      // scale, so it is allowed one cycle more and kept out of the figure.
      foreach (scale_wait_latencies[index])
        if (scale_wait_latencies[index] < WAITING_LATENCY || scale_wait_latencies[index] > WAITING_LATENCY + 1)
          fail($sformatf("lane 0 of a value tile waiting for its scale line %0d cycles after that line, expected %0d or %0d",
                         scale_wait_latencies[index], WAITING_LATENCY, WAITING_LATENCY + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    // One job of 80 pages against a fabric of 177 to 207 cycles latency
    // with returns out of order: the line rate with kinds alternating and
    // with keys 4 pages ahead, then the last 7 pages drained from full
    // rings with kinds alternating. Each ring laps more than ten times.
    task run_workload();
      kvg_job      target;
      int unsigned first_beat;
      int unsigned window_begin;
      int unsigned window_end;
      real         line_rate;
      int          drain_begin;
      int          drain_end;
      int unsigned drain_rows;
      real         drain_rate;

      watchdog_cycles    = 16000;
      fabric.slot_mode   = 1;
      fabric.latency_min = 192;
      fabric.slot_block  = 16;
      wait_cycles(16);

      target = new_job(2560);
      load_descriptor(target);
      first_beat = fabric.transfer_cycle.size();
      start_job(target);

      queue_requests(target, "alternate", 0, 0, 79);
      queue_requests(target, "keys_lead", 80, 80, 145);
      wait_for_tiles();
      wait_for_lines(target);
      wait_cycles(8);

      array.arm_drain();
      queue_requests(target, "alternate", 146, 146);
      wait_for_tiles();
      array.drain_armed = 0;
      finish_job(target);

      // line rate over beats 1,025 to 5,120 of the job
      if (fabric.transfer_cycle.size() < first_beat + 5120) begin
        fail("workload returned fewer than 5,120 beats");
      end else begin
        window_begin = fabric.transfer_cycle[first_beat + 1024];
        window_end   = fabric.transfer_cycle[first_beat + 5119];
        line_rate    = 100.0 * 4096.0 / real'(window_end - window_begin + 1);
        $display("line rate %0.1f%% with kinds alternating (beats 1,025 to 2,640), %0.1f%% with keys 4 pages ahead (beats 2,641 to 5,120)",
                 100.0 * 1616.0 / real'(fabric.transfer_cycle[first_beat + 2639] - window_begin + 1),
                 100.0 * 2480.0 / real'(window_end - fabric.transfer_cycle[first_beat + 2640] + 1));
        if (line_rate < 100.0)
          fail($sformatf("line rate %0.1f%% over 4,096 beats, below one beat a cycle", line_rate));
        figure("line_rate_pct", $sformatf("%0.1f", line_rate));
      end

      // elements a cycle over the four buses while the last 7 pages drain
      drain_begin = array.drain_first[0];
      drain_end   = array.drain_last[0];
      drain_rows  = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (array.drain_first[slice] < drain_begin)
          drain_begin = array.drain_first[slice];
        if (array.drain_last[slice] > drain_end)
          drain_end = array.drain_last[slice];
        drain_rows += array.drain_rows[slice];
      end
      if (drain_rows != SLICES * 28 * TILE_ROWS) begin
        fail($sformatf("drain carried %0d rows, expected %0d", drain_rows, SLICES * 28 * TILE_ROWS));
      end else begin
        drain_rate = real'(LANES * drain_rows) / real'(drain_end - drain_begin + 1);
        if (drain_rate < 64.0)
          fail($sformatf("drain of %0.2f elements a cycle, below 64", drain_rate));
        figure("drain_elements_per_cycle", $sformatf("%0.2f", drain_rate));
      end
    endtask

    // ------------------------------------------------------------------------
    // Run: latency
    // ------------------------------------------------------------------------

    // Lane 0 of the first tile of a page whose request waits for the page,
    // released by the page's last line of its kind.
    task measure_waiting(kvg_job target, int kind, int unsigned page, bit [39:0] held, int measure);
      int unsigned taken;
      int unsigned begin_cycle;

      begin_cycle = cycle;
      while (!fabric.line_outstanding(held) || target.lines_returned[2 * page + kind] < 32) begin
        if (cycle - begin_cycle > 4000) begin
          fail($sformatf("job %0d: %s lines of page %0d not issued", target.number,
                         kind == KEY ? "key" : "value", page));
          return;
        end
        @(cycle_done);
      end
      wait_idle();
      taken = array.transfers;
      array.push_request(kind, 2 * page, 0, measure);
      while (array.transfers == taken)
        @(cycle_done);
      wait_cycles(12);
      if (!array.holding)
        fail($sformatf("%s request %0d dealt with before its page's last line",
                       kind == KEY ? "key" : "value", 2 * page));
      fabric.release_line(held);
      wait_idle();
    endtask

    // Waits until both kinds of page have been resident for a while, so
    // that an idle slice has read the page's scales ahead.
    task wait_resident(kvg_job target, int unsigned page);
      int unsigned begin_cycle;
      begin_cycle = cycle;
      while (!target.resident(page, KEY) || !target.resident(page, VALUE)) begin
        if (cycle - begin_cycle > 4000) begin
          fail($sformatf("job %0d: page %0d not resident", target.number, page));
          return;
        end
        @(cycle_done);
      end
      wait_cycles(20);
    endtask

    task run_latency();
      kvg_job      first;
      kvg_job      second;
      bit [39:0]   held [6];
      int unsigned page;

      watchdog_cycles       = 14000;
      fabric.latency_min    = 8;
      fabric.latency_spread = 8;
      wait_cycles(16);

      // Request to lane 0, page resident, bus idle. The job laps the ring,
      // so pages 7 and 8 reuse the positions of pages 0 and 1. Only the
      // first page after rst_n may have to read its scale on its own.
      first = new_job(288);
      load_descriptor(first);
      start_job(first);
      for (int unsigned index = 0; index < first.tiles; index++) begin
        wait_resident(first, index / 2);
        wait_idle();
        array.push_request(VALUE, index, 0, index < 2 ? 1 : 5);
        wait_idle();
        array.push_request(KEY, index, 0, index < 2 ? 1 : 5);

        // zero tiles between the halves of the last page before the wrap
        if (index == 12) begin
          request_alone(VALUE, 14, 5);
          request_alone(KEY, 14, 5);
        end
      end
      finish_job(first);

      // The last line of a page's kind held back: the scale line, a data
      // line in the middle, and token 31, for either kind.
      second = new_job(224);
      second.snapshot();
      held[0] = second.line_address(0, VALUE_SCALE_LINE);
      held[1] = second.line_address(1, 32 + 17);
      held[2] = second.line_address(2, 32 + 31);
      held[3] = second.line_address(3, KEY_SCALE_LINE);
      held[4] = second.line_address(4, 5);
      held[5] = second.line_address(5, 31);
      foreach (held[index])
        fabric.hold_line[held[index]] = 1;
      load_descriptor(second);
      start_job(second);
      for (page = 0; page < 3; page++) begin
        measure_waiting(second, VALUE, page, held[page], page == 0 ? 4 : 2);
        array.push_request(VALUE, 2 * page + 1);
        array.push_request(KEY, 2 * page);
        array.push_request(KEY, 2 * page + 1);
      end
      for (page = 3; page < 6; page++) begin
        measure_waiting(second, KEY, page, held[page], 2);
        array.push_request(KEY, 2 * page + 1);
        array.push_request(VALUE, 2 * page);
        array.push_request(VALUE, 2 * page + 1);
      end
      for (int unsigned index = 2 * page; index < second.tiles; index++) begin
        array.push_request(VALUE, index);
        array.push_request(KEY, index);
      end
      finish_job(second);
      fabric.hold_line.delete();

      report_latencies(1);
    endtask

    // ------------------------------------------------------------------------
    // Run: out_of_order
    // ------------------------------------------------------------------------

    task run_out_of_order();
      watchdog_cycles           = 20000;
      fabric.pick_random        = 1;
      fabric.latency_min        = 1;
      fabric.latency_spread     = 300;
      fabric.arready_percent    = 70;
      fabric.gap_percent        = 15;
      axil.response_delay_max   = 3;
      for (int slice = 0; slice < SLICES; slice++) begin
        array.ready_percent[slice] = 85;
        array.stall_burst[slice]   = 4;
      end
      wait_cycles(16);

      run_job(new_job(384), "random", 3);
      axil.write_lead = 1;
      run_job(new_job(297, random_kv_base(), 32'd4224), "random", 6);
      axil.write_lead = -1;
      run_job(new_job(161), "keys_lead", 1);
      axil.write_lead = 0;

      // fabric latency past the 256 tags, so that reads wait for tags
      fabric.latency_min    = 250;
      fabric.latency_spread = 150;
      run_job(new_job(448, random_kv_base(), 32'hFFC0), "random", 2);
    endtask

    // ------------------------------------------------------------------------
    // Run: errors
    // ------------------------------------------------------------------------

    task check_read_error(bit [11:0] offset);
      bit [31:0]   data;
      bit [1:0]    resp;
      int unsigned taken;
      read_register(offset, data, resp, taken);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped 0x%03h answered %0d with 0x%08h", offset, resp, data));
    endtask

    task check_no_job(string why, int unsigned cycles = 60);
      int unsigned reads;
      bit [31:0]   status;
      int unsigned taken;
      reads = fabric.ar_transfers;
      wait_cycles(cycles);
      if (fabric.ar_transfers != reads)
        fail($sformatf("%s: the block read memory with no job started", why));
      read_status(status, taken);
      if (status[STATUS_BUSY])
        fail($sformatf("%s: STATUS.BUSY set with no job started", why));
    endtask

    task register_checks();
      bit [1:0]    resp;
      bit          taken;
      bit [31:0]   data;
      bit [11:0]   alias_offset;
      int unsigned write_ticket;
      int unsigned read_ticket;
      bit [31:0]   old_tokens;

      // identity and idle state
      check_register(REG_ID, ID_VALUE, "ID");
      check_register(REG_CONTROL, 0, "CONTROL");
      check_register(REG_STATUS, 0, "STATUS");
      check_descriptor_registers();
      check_counters();
      check_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");

      // unmapped and read-only offsets
      check_read_error(12'h044);
      check_read_error(12'h048);
      check_read_error(12'h100);
      check_read_error(12'h800);
      check_read_error(12'hFFC);
      write_register(REG_ID, 32'hFFFF_FFFF);
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      for (bit [11:0] offset = REG_ERROR_COUNT; offset <= REG_CYCLE_COUNT; offset += 4)
        write_register(offset, 32'hFFFF_FFFF);
      write_register(12'h044, 32'h1234_5678);
      write_register(12'hFFC, 32'h1234_5678);
      check_register(REG_ID, ID_VALUE, "ID");
      check_register(REG_STATUS, 0, "STATUS");
      check_counters();
      check_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");

      // each register offset with one more address bit set above it
      for (bit [11:0] offset = REG_ID; offset <= REG_CYCLE_COUNT; offset += 4)
        for (int address_bit = 6; address_bit < 12; address_bit++) begin
          alias_offset = offset | (12'd1 << address_bit);
          if (alias_offset > REG_CYCLE_COUNT) begin
            check_read_error(alias_offset);
            if (register_writable(offset))
              write_register(alias_offset, ~register_value[offset]);
          end
        end
      check_descriptor_registers();

      // a walking one through every bit of each descriptor register
      for (bit [11:0] offset = REG_TOKENS; offset <= REG_PAGE_STRIDE; offset += 4)
        for (int position = 0; position < 32; position++) begin
          write_register(offset, 32'd1 << position);
          check_register(offset, register_value[offset], $sformatf("register 0x%03h", offset));
        end

      // field masks, strobes and ignored address bits
      for (bit [11:0] offset = REG_TOKENS; offset <= REG_PAGE_STRIDE; offset += 4)
        write_register(offset, 32'hFFFF_FFFF);
      check_descriptor_registers();
      for (bit [11:0] offset = REG_TOKENS; offset <= REG_PAGE_STRIDE; offset += 4)
        write_register(offset, 32'h0000_0000);
      check_descriptor_registers();
      write_register(REG_TOKENS, 32'hA5A5_A5A5, 4'b0001);
      write_register(REG_TOKENS, 32'h5A5A_5A5A, 4'b0100);
      write_register(REG_KV_BASE_LO, 32'hDEAD_BEEF, 4'b1010);
      write_register(REG_PAGE_STRIDE, 32'h1234_5678, 4'b0110);
      write_register(REG_BT_BASE_HI, 32'h0000_00C3, 4'b1110);
      check_descriptor_registers();
      write_register(REG_TOKENS + 2, 32'h0000_0321);
      write_register(REG_KV_BASE_HI + 1, 32'h0000_0077);
      check_register(REG_TOKENS + 3, register_value[REG_TOKENS], "TOKENS at offset 0x00F");
      check_descriptor_registers();

      // address and data in different cycles, slow responses, and a next
      // transfer presented while a response waits
      axil.write_lead = 1;
      write_register(REG_BT_BASE_LO, 32'h0001_2340);
      axil.write_lead = -1;
      write_register(REG_BT_BASE_LO, 32'h0004_5600);
      axil.write_lead = 0;
      axil.response_delay_max = 5;
      axil.overlap = 1;
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        write_ticket = axil.queue_write(REG_PAGE_STRIDE, 32'(4224 + 64 * repeat_count));
        read_ticket  = axil.queue_read(REG_ID);
      end
      wait_ticket(write_ticket);
      wait_ticket(read_ticket);
      register_value[REG_PAGE_STRIDE] = 32'(4224 + 128);
      axil.overlap = 0;
      axil.response_delay_max = 0;
      check_descriptor_registers();

      // a read and a write of one register presented together
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        old_tokens = register_value[REG_TOKENS];
        while (ctl_clk !== 1'b0)
          @(cycle_done);
        if (repeat_count % 2)
          @(cycle_done);
        write_ticket = axil.queue_write(REG_TOKENS, 32'(100 + repeat_count));
        read_ticket  = axil.queue_read(REG_TOKENS);
        wait_ticket(write_ticket);
        wait_ticket(read_ticket);
        register_value[REG_TOKENS] = 32'(100 + repeat_count);
        data = axil.result_data[read_ticket];
        if (axil.taken_cycle[read_ticket] <= axil.taken_cycle[write_ticket] ? data != old_tokens
                                                                             : data != 32'(100 + repeat_count))
          fail($sformatf("TOKENS read with a write (read taken in cycle %0d, write in %0d) returned 0x%0h",
                         axil.taken_cycle[read_ticket], axil.taken_cycle[write_ticket], data));
      end

      // starts with a descriptor that is not allowed
      write_register(REG_PAGE_STRIDE, 32'd4224);
      write_register(REG_TOKENS, 32'd0);
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("start with TOKENS 0 answered %0d", resp));
      write_register(REG_TOKENS, 32'h0001_0001);
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("start with TOKENS 65,537 answered %0d", resp));
      write_register(REG_TOKENS, 32'd64);
      write_register(REG_PAGE_STRIDE, 32'd4160);
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("start with PAGE_STRIDE 4,160 answered %0d", resp));
      check_no_job("refused starts");
      write_control(32'h0, resp, taken);
      if (resp != RESP_OKAY)
        fail($sformatf("CONTROL write of 0 answered %0d", resp));
      flush_cache();
      check_register(REG_STATUS, 0, "STATUS");
    endtask

    task run_error_burst(int phase, int unsigned length);
      kvg_job      target;
      int unsigned base;
      int unsigned first;

      target = new_job(192);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "alternate");
      base = fabric.r_transfers;
      while (fabric.r_transfers < base + 100)
        @(cycle_done);
      fabric.error_burst_phase  = phase;
      fabric.error_burst_length = length;
      first = total_errors;
      finish_job(target);
      if (total_errors - first != length)
        fail($sformatf("error burst marked %0d beats, expected %0d", total_errors - first, length));
      fabric.error_burst_phase = -1;
    endtask

    task run_errors();
      kvg_job   target;
      bit [1:0] resp;
      bit       taken;

      watchdog_cycles = 14000;
      wait_cycles(20);
      register_checks();

      // random error responses; START and FLUSH together
      fabric.latency_min    = 20;
      fabric.latency_spread = 40;
      fabric.pick_random    = 1;
      fabric.error_percent  = 10;
      fabric.exokay_percent = 10;
      target = new_job(190);
      load_descriptor(target);
      cache_count.delete();
      start_job_with(target, 32'h3);
      queue_requests(target, "random");
      finish_job(target);

      // an error on a block-table line; START, FLUSH and descriptor
      // writes while busy
      fabric.error_percent = 0;
      target = new_job(640);
      target.snapshot();
      fabric.forced_resp[target.bt_base + 40'(LINE_BYTES)] = RESP_SLVERR;
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "alternate", 0, 0, 5);
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("START while busy answered %0d", resp));
      write_control(32'h2, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("FLUSH while busy answered %0d", resp));
      write_register(REG_TOKENS, 32'd99);
      write_register(REG_KV_BASE_LO, 32'h0000_1000);
      write_register(REG_PAGE_STRIDE, 32'd8192);
      check_descriptor_registers();
      queue_requests(target, "alternate", 6, 6);
      finish_job(target);
      fabric.forced_resp.delete();
      check_descriptor_registers();

      // error bursts on consecutive beats from either ctl_clk phase
      fabric.pick_random    = 0;
      fabric.latency_min    = 16;
      fabric.latency_spread = 0;
      run_error_burst(0, 6);
      run_error_burst(1, 5);
      run_error_burst(0, 150);
    endtask

    // START with extra CONTROL bits, for START and FLUSH in one write.
    task start_job_with(kvg_job target, bit [31:0] control);
      bit [1:0] resp;
      bit       taken;
      kvg_job   previous;
      target.snapshot();
      if (control[1])
        cache_count.delete();
      plan_block_table_reads(target);
      fabric.block_errors.delete();
      previous = job;
      job      = target;
      write_control(control, resp, taken);
      if (resp != RESP_OKAY) begin
        fail($sformatf("CONTROL write of 0x%0h answered %0d", control, resp));
        job = previous;
        return;
      end
      order.start(target.tiles);
      count_from_start();
      target.start_cycle = start_handshake_cycle;
      array.job_started();
    endtask

    // ------------------------------------------------------------------------
    // Run: backpressure
    // ------------------------------------------------------------------------

    task run_backpressure();
      kvg_job      target;
      int unsigned rows_before [SLICES];

      watchdog_cycles       = 16000;
      fabric.latency_min    = 20;
      fabric.latency_spread = 20;
      array.ready_percent[0] = 55;
      array.stall_burst[0]   = 10;
      wait_cycles(16);

      run_job(new_job(320), "random", 2);

      // a long stall of bus 0 while a tile starts on every bus
      target = new_job(192);
      load_descriptor(target);
      start_job(target);
      wait_for_lines(target);
      array.ready_percent[0] = 100;
      array.stall_burst[0]   = 0;
      wait_cycles(20);
      foreach (rows_before[slice])
        rows_before[slice] = array.rows_in_stall[slice];
      array.push_request(VALUE, 0);
      while (array.entering[0] == null)
        @(cycle_done);
      array.stall_left[0] = 60;
      wait_cycles(62);
      for (int slice = 1; slice < SLICES; slice++)
        if (array.rows_in_stall[slice] - rows_before[slice] < TILE_ROWS - 1)
          fail($sformatf("op%0d carried %0d rows while op0 stalled, expected the rest of the tile",
                         slice, array.rows_in_stall[slice] - rows_before[slice]));
      array.ready_percent[0] = 50;
      array.stall_burst[0]   = 20;
      queue_requests(target, "alternate", 0, 1);
      finish_job(target);

      read_stall_at_table_line();
    endtask

    // m_axi_arready is held low from the first page line of a 20-page job
    // for 800 cycles, nearly twice the time that the walker takes to queue
    // the 16 pages of its first block-table line. The read of the second
    // line then waits behind the stalled channel, and once the stall ends
    // it must pass the page lines that the issuer still holds. Up to 3
    // reads that had already left the issuer may go first.
    task read_stall_at_table_line();
      kvg_job      target;
      int unsigned reads_before;
      int unsigned begin_cycle;

      array.ready_percent[0] = 100;
      array.stall_burst[0]   = 0;
      target = new_job(640);
      load_descriptor(target);
      start_job(target);
      while (target.reads.size() == 0)
        @(cycle_done);
      fabric.arready_percent = 0;
      wait_cycles(800);

      fabric.arready_percent = 100;
      reads_before = fabric.ar_transfers;
      begin_cycle  = cycle;
      while (!target.block_line_read[1] && cycle - begin_cycle < 200)
        @(cycle_done);
      if (!target.block_line_read[1])
        fail("block-table line 1 not read within 200 cycles of the stall's end");
      else if (fabric.ar_transfers - reads_before > 4)
        fail($sformatf("%0d page lines were read before block-table line 1 after the stall, expected at most 3",
                       fabric.ar_transfers - reads_before - 1));

      queue_requests(target, "alternate");
      finish_job(target);
    endtask

    // ------------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------------

    // A copy of a job's descriptor and pages, to start it again.
    function kvg_job same_job(kvg_job source);
      kvg_job copy;
      copy = new(source.tokens, source.bt_base, source.kv_base, source.stride);
      copy.number = job_count++;
      return copy;
    endfunction

    task wait_for_traffic(int unsigned tiles);
      int unsigned begin_served;
      begin_served = total_served;
      while (total_served < begin_served + tiles || fabric.outstanding == 0 || array.buses_idle())
        @(cycle_done);
    endtask

    // The state that rst_n leaves: no job, status and counters clear,
    // descriptor registers kept.
    // STATUS is read from the release on, and every read taken 8 cycles
    // or more after the release must find CORE_RESET clear.
    task check_after_core_reset(string why);
      bit [31:0]   status;
      int unsigned taken;
      int unsigned release_cycle;
      while (core_reset)
        @(cycle_done);
      release_cycle = cycle - 1 - core_release_cycles;
      do begin
        read_status(status, taken);
        if (taken >= release_cycle + STATUS_RESET_CYCLES && status != 0)
          fail($sformatf("%s: STATUS reads 0x%02h %0d cycles after rst_n", why, status, taken - release_cycle));
        if (taken < release_cycle + STATUS_RESET_CYCLES && status[STATUS_BUSY])
          fail($sformatf("%s: STATUS.BUSY set after rst_n", why));
      end while (taken < release_cycle + STATUS_RESET_CYCLES);
      check_counters();
      check_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");
      check_descriptor_registers();
      check_no_job(why);
    endtask

    task run_resets();
      kvg_job      target;
      kvg_job      again;
      bit [31:0]   status;
      bit [1:0]    resp;
      bit          taken;
      int unsigned ticket;
      int unsigned status_cycle;
      int unsigned release_cycle;

      watchdog_cycles       = 16000;
      fabric.latency_min    = 30;
      fabric.latency_spread = 30;
      fabric.pick_random    = 1;

      // Both resets at their minimum length from the first cycle: an
      // access to each port in the first cycle after its release.
      ticket = axil.queue_read(REG_STATUS);
      array.push_request(KEY, 0);
      wait_ticket(ticket);
      if (axil.result_resp[ticket] != RESP_OKAY)
        fail("STATUS read in the first cycle after reset not answered OKAY");
      wait_cycles(STATUS_RESET_CYCLES);
      check_register(REG_STATUS, 0, "STATUS after the first reset");
      check_descriptor_registers();
      check_counters();

      // rst_n alone in mid-traffic, with a request held
      target = new_job(256);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "alternate", 1, 0);
      wait_for_traffic(5);
      core_reset_for(4);
      array.push_request(VALUE, 0);
      check_after_core_reset("rst_n in mid-job");

      // the same descriptor again, without writing it
      again = same_job(target);
      start_job(again);
      queue_requests(again, "alternate", 0, 1);
      finish_job(again);

      // s_axil_aresetn alone in mid-traffic: the job goes on
      target = new_job(256);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "random");
      wait_for_traffic(6);
      ticket = axil.queue_read(REG_STATUS);
      ctl_reset_for(2);
      wait_ticket(ticket);
      status = axil.result_data[ticket];
      if (axil.result_resp[ticket] != RESP_OKAY || !status[STATUS_BUSY])
        fail($sformatf("STATUS read after s_axil_aresetn in mid-job answered %0d with 0x%02h",
                       axil.result_resp[ticket], status));
      check_descriptor_registers();
      load_descriptor(target);
      finish_job(target);

      // both resets together, at their minimum length, in mid-traffic
      target = new_job(288);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "random", 0, 0, 4095, 3);
      wait_for_traffic(7);
      while (ctl_clk !== 1'b0)
        @(cycle_done);
      core_reset_request = 4;
      axil.reset_request = 2;
      wait_cycles(4);
      registers_reset();
      check_after_core_reset("both resets in mid-job");

      // a long rst_n with a start in it, and a longer s_axil_aresetn during
      // a write
      target = new_job(64);
      load_descriptor(target);
      core_reset_request = 40;
      wait_cycles(12);
      read_status(status, status_cycle);
      if (!status[STATUS_CORE_RESET] || status[STATUS_BUSY])
        fail($sformatf("STATUS reads 0x%02h in rst_n", status));
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("START in rst_n answered %0d", resp));
      wait_cycles(30);
      check_after_core_reset("START in rst_n");

      ticket = axil.queue_write(REG_TOKENS, 32'd77);
      wait_cycles(2);
      ctl_reset_for(5);
      wait_ticket(ticket);
      check_descriptor_registers();

      // a long rst_n in mid-traffic, then a job to the end
      target = new_job(200);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "keys_lead");
      wait_for_traffic(3);
      core_reset_for(11);
      check_after_core_reset("long rst_n in mid-job");
      again = new_job(230);
      load_descriptor(again);
      start_job(again);
      queue_requests(again, "random", 0, 0, 4095, 2);
      finish_job(again);
    endtask

    // ------------------------------------------------------------------------
    // Run: start_resets
    // ------------------------------------------------------------------------

    // One START write with rst_n ("core"), s_axil_aresetn ("control") or
    // both asserted at their minimum length, beginning offset clk cycles
    // after the cycle in which the write is presented.
    task start_with_reset(string which, int offset);
      kvg_job      target;
      int unsigned ticket;
      int unsigned presented;
      int unsigned reset_begin;
      int unsigned written;
      bit          core;
      bit          control;
      bit          taken;
      bit          answered;
      bit [1:0]    resp;
      bit          cleared;
      bit          abandoned;
      bit          expect_job;

      core    = which != "control";
      control = which != "core";
      target  = new_job(32);
      load_descriptor(target);
      target.snapshot();
      plan_block_table_reads(target);
      fabric.block_errors.delete();

      // The write is queued while ctl_clk is low, so that it is presented
      // in the next cycle, and the resets begin in the cycle after they are
      // requested.
      if (offset <= 0) begin
        while ((ctl_clk === 1'b1) != (offset % 2 != 0))
          @(cycle_done);
        if (core)
          core_reset_request = 4;
        if (control)
          axil.reset_request = 2;
        reset_begin = cycle;
        wait_cycles(-offset);
        job       = target;
        ticket    = axil.queue_write(REG_CONTROL, 32'h1);
        presented = cycle;
      end else begin
        while (ctl_clk !== 1'b0)
          @(cycle_done);
        job       = target;
        ticket    = axil.queue_write(REG_CONTROL, 32'h1);
        presented = cycle;
        wait_cycles(offset);
        if (core)
          core_reset_request = 4;
        if (control)
          axil.reset_request = 2;
        reset_begin = cycle;
      end

      wait_ticket(ticket);
      wait_cycles(12);
      if (control)
        registers_reset();
      taken    = axil.taken_cycle.exists(ticket);
      written  = taken ? axil.taken_cycle[ticket] : 0;
      answered = axil.result_resp.exists(ticket);
      resp     = answered ? axil.result_resp[ticket] : RESP_OKAY;

      // s_axil_aresetn before the transfer clears the descriptor, and rst_n
      // that is not over before it abandons the job.
      cleared    = control && (!taken || written >= reset_begin);
      abandoned  = core && reset_begin + 3 >= written;
      expect_job = taken && !cleared && !abandoned && resp == RESP_OKAY;
      if (answered) begin
        if (cleared ? resp != RESP_SLVERR
                    : resp != RESP_OKAY && !(core && written >= reset_begin
                                             && written <= reset_begin + 3 + STATUS_RESET_CYCLES))
          fail($sformatf("%s reset from cycle %0d: START presented in cycle %0d, taken in %0d, answered %0d",
                         which, reset_begin, presented, written, resp));
      end

      if (expect_job)
        start_outcomes[which][1]++;
      else
        start_outcomes[which][0]++;

      if (expect_job) begin
        job = target;
        order.start(target.tiles);
        count_from_start();
        target.start_cycle = start_handshake_cycle;
        queue_requests(target, "alternate");
        finish_job(target);
      end else begin
        job = null;
        order = new();
        check_no_job($sformatf("%s reset at offset %0d from a START presented in cycle %0d", which, offset, presented));
        if (core) begin
          check_counters();
          check_register(REG_STATUS, 0, "STATUS");
        end
      end
    endtask

    task run_start_resets();
      watchdog_cycles       = 16000;
      fabric.latency_min    = 4;
      fabric.latency_spread = 4;
      wait_cycles(16);
      for (int offset = -5; offset <= 8; offset++)
        start_with_reset("core", offset);
      for (int offset = -4; offset <= 6; offset += 2)
        start_with_reset("control", offset);
      for (int offset = -4; offset <= 6; offset += 2)
        start_with_reset("both", offset);
      foreach (start_outcomes[which])
        $display("START with %s reset: %0d offsets gave a job, %0d gave none",
                 which, start_outcomes[which][1], start_outcomes[which][0]);
    endtask

    // ------------------------------------------------------------------------
    // Run: partial
    // ------------------------------------------------------------------------

    task run_partial();
      bit [31:0]   words [8];
      bit [255:0]  rows  [384];
      kvg_job      target;
      kvg_tile     tile;
      bit [255:0]  row_word;
      int unsigned counts [9] = '{1, 17, 33, 100, 250, 16, 31, 48, 96};

      watchdog_cycles       = 16000;
      fabric.latency_min    = 10;
      fabric.latency_spread = 50;
      fabric.pick_random    = 1;
      wait_cycles(16);

      // the 40-token job of tests/cases against the model's rows
      $readmemh("tests/cases/partial_job.hex", words);
      $readmemh("tests/cases/partial_rows.hex", rows);
      target = new(words[0], {words[2][7:0], words[1]}, {words[4][7:0], words[3]}, words[5]);
      target.number = job_count++;
      block_table[target.entry_address(0)] = words[6];
      block_table[target.entry_address(1)] = words[7];
      target.snapshot();
      for (int kind = 0; kind < 2; kind++)
        for (int unsigned index = 0; index < target.tiles; index++) begin
          tile = new(kind, index, 0, target);
          for (int slice = 0; slice < SLICES; slice++)
            for (int row = 0; row < TILE_ROWS; row++) begin
              for (int lane = 0; lane < LANES; lane++)
                row_word[16 * lane +: 16] = tile.rows[slice][row][lane];
              if (row_word != rows[((kind * target.tiles + index) * SLICES + slice) * TILE_ROWS + row])
                fail($sformatf("bench rows differ from the model: %s tile %0d slice %0d row %0d",
                               kind == KEY ? "key" : "value", index, slice, row));
            end
        end
      run_job(target, "random", 2);

      // jobs back to back, so that the rings wrap between jobs
      foreach (counts[index])
        run_job(new_job(counts[index]), "random", 2);

      // page addresses that wrap at 2^40
      run_job(new_job(70, 40'hFF_FFFF_0000, 32'h0001_0000), "alternate");
    endtask

    // ------------------------------------------------------------------------
    // Run: refusals
    // ------------------------------------------------------------------------

    task request_alone(int kind, int unsigned index, int measure = 0);
      wait_idle();
      array.push_request(kind, index, 0, measure);
      wait_idle();
    endtask

    task expect_refusals(int unsigned count, string what);
      if (total_refused - base_refused != count)
        fail($sformatf("%s: the bench counted %0d refusals, the run intends %0d",
                       what, total_refused - base_refused, count));
    endtask

    // The longest job, 65,536 tokens in 2,048 pages, with 150 requests out
    // of order along the way. Near its end keys run 4 pages ahead and then
    // values catch up, so that the lead rule is met at its bound where
    // n(o) / 2 + 4 reaches 2,048.
    task longest_job();
      kvg_job target;

      fabric.latency_min    = 24;
      fabric.latency_spread = 24;
      target = new_job(65536);
      load_descriptor(target);
      start_job(target);

      queue_requests(target, "alternate", 0, 0, 999);
      for (int unsigned count = 0; count < 150; count++)
        array.push_request(count % 2, 3000 + count);
      queue_requests(target, "alternate", 1000, 1000, 4079);
      for (int unsigned index = 4080; index <= 4088; index++)
        array.push_request(KEY, index);
      for (int unsigned index = 4080; index <= 4088; index++)
        array.push_request(VALUE, index);
      array.push_request(KEY, 4088);
      queue_requests(target, "alternate", 4089, 4089);

      wait_for_tiles(150000);
      finish_job(target);
      expect_refusals(151, "longest job");
    endtask

    task run_refusals();
      kvg_job target;

      watchdog_cycles       = 160000;
      fabric.latency_min    = 10;
      fabric.latency_spread = 10;
      wait_cycles(16);

      // a request with no job is held until the start
      target = new_job(192);
      load_descriptor(target);
      array.push_request(KEY, 0);
      wait_cycles(40);
      if (!array.holding)
        fail("request with no job running was not held");
      start_job(target);
      wait_for_lines(target);
      wait_idle();

      request_alone(KEY, 2, 3);
      request_alone(KEY, 1);
      request_alone(KEY, 1, 3);
      request_alone(KEY, 0);
      request_alone(VALUE, 5);
      request_alone(VALUE, 0);
      request_alone(VALUE, 1);
      for (int unsigned index = 2; index <= 9; index++)
        array.push_request(KEY, index);
      request_alone(KEY, 10, 3);
      for (int unsigned index = 2; index <= 11; index++)
        array.push_request(VALUE, index);
      request_alone(VALUE, 12);
      request_alone(VALUE, 4095);
      request_alone(KEY, 10);
      request_alone(KEY, 11);
      expect_refusals(7, "first job");
      array.push_request(KEY, 12);
      finish_job(target);

      // the held request against the next job, and refusals behind tiles
      // of the same kind
      target = new_job(64);
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "alternate", 0, 0, 1);
      array.push_request(VALUE, 1);
      array.push_request(KEY, 0);
      queue_requests(target, "alternate", 2, 2);
      finish_job(target);
      expect_refusals(3, "second job");

      // values 4 pages ahead of keys
      target = new_job(320);
      load_descriptor(target);
      start_job(target);
      for (int unsigned index = 0; index < 8; index++)
        array.push_request(VALUE, index);
      array.push_request(VALUE, 8);
      array.push_request(KEY, 0);
      array.push_request(VALUE, 8);
      array.push_request(KEY, 1);
      array.push_request(VALUE, 8);
      queue_requests(target, "random", 2, 9);
      finish_job(target);
      expect_refusals(2, "third job");

      longest_job();

      report_latencies(0);
      $display("zero tiles for refused requests on an idle bus reached lane 0 after %0d to %0d cycles",
               minimum(zero_latencies), maximum(zero_latencies));
      foreach (zero_latencies[index])
        if (zero_latencies[index] > KEY_LATENCY + 1)
          fail($sformatf("zero tile for a refused request reached lane 0 after %0d cycles", zero_latencies[index]));
    endtask

    // ------------------------------------------------------------------------
    // Run: cache
    // ------------------------------------------------------------------------

    task run_cache();
      kvg_job    first;
      kvg_job    grown;
      kvg_job    target;

      watchdog_cycles       = 14000;
      fabric.latency_min    = 8;
      fabric.latency_spread = 8;
      wait_cycles(16);

      // 4 pages, then grown to 17 across a block-table line boundary
      first = new_job(128);
      run_job(first, "alternate");
      grown = new(544, first.bt_base, first.kv_base, first.stride);
      grown.number = job_count++;
      for (int unsigned page = first.pages; page < grown.pages; page++)
        block_table[grown.entry_address(page)] = fresh_page_number();
      run_job(grown, "random");

      // an entry changed and the cache flushed, with an error response on
      // the first block-table line
      block_table[grown.entry_address(2)] = fresh_page_number();
      flush_cache();
      target = same_job(grown);
      fabric.forced_resp[grown.bt_base] = RESP_SLVERR;
      run_job(target, "keys_lead");
      fabric.forced_resp.delete();

      // the line read with an error is read again, then may be cached
      run_job(same_job(grown), "random");
      run_job(same_job(grown), "alternate");
    endtask

    // ------------------------------------------------------------------------
    // Run: review
    // ------------------------------------------------------------------------

    // The 33 held lines of page come back during the drain of the page
    // before it, even tokens first, from the third or fourth cycle after
    // the first drained tile's request. Token 31 is kept until the drain
    // has left the banks, with the page's first tile waiting for it.
    task burst_during_drain(kvg_job target, int kind, int unsigned page, int phase);
      int unsigned taken;
      int unsigned handshake;
      int unsigned base_line;
      int unsigned begin_cycle;
      bit [39:0]   scale_line;
      bit          all_out;

      base_line  = kind == VALUE ? 32 : 0;
      scale_line = target.line_address(page, kind == VALUE ? VALUE_SCALE_LINE : KEY_SCALE_LINE);
      begin_cycle = cycle;
      do begin
        all_out = fabric.line_outstanding(scale_line) && target.resident(page - 1, kind);
        for (int unsigned token = 0; token < 32; token++)
          all_out &= fabric.line_outstanding(target.line_address(page, base_line + token));
        if (cycle - begin_cycle > 4000) begin
          fail($sformatf("lines of page %0d not issued", page));
          return;
        end
        @(cycle_done);
      end while (!all_out);

      wait_idle();
      taken = array.transfers;
      array.push_request(kind, 2 * page - 2);
      array.push_request(kind, 2 * page - 1);
      while (array.transfers == taken)
        @(cycle_done);
      handshake = array.last_transfer;
      while (cycle < handshake + 3 + phase)
        @(cycle_done);
      for (int unsigned token = 0; token < 32; token += 2)
        fabric.release_line(target.line_address(page, base_line + token));
      for (int unsigned token = 1; token < 31; token += 2)
        fabric.release_line(target.line_address(page, base_line + token));
      fabric.release_line(scale_line);

      while (array.transfers < taken + 2)
        @(cycle_done);
      array.push_request(kind, 2 * page, 0, kind == VALUE ? 2 : 0);
      while (array.transfers < taken + 3 || array.entering[0] != null || expected[0][kind].size() != 1)
        @(cycle_done);
      wait_cycles(2);
      fabric.release_line(target.line_address(page, base_line + 31));
      wait_idle();
      array.push_request(kind, 2 * page + 1);
      wait_idle();
    endtask

    function bit [39:0] kind_line(kvg_job target, int kind, int unsigned page, int unsigned line);
      if (line == 32)
        return target.line_address(page, kind == KEY ? KEY_SCALE_LINE : VALUE_SCALE_LINE);
      return target.line_address(page, kind == KEY ? line : 32 + line);
    endfunction

    // Page 2's lines of each kind come back in one burst of 33 beats while
    // the two tiles of page 0 drain back to back. Page 1 was resident
    // before page 0 started, and its scale can be read ahead only in a
    // cycle that a drain or write of the kind leaves free, which the burst
    // does not. The first tile of page 1 then reads its own scale.
    task burst_without_free_cycle();
      kvg_job      target;
      int unsigned begin_cycle;

      target = new_job(96);
      target.snapshot();
      for (int kind = 0; kind < 2; kind++)
        for (int unsigned line = 0; line < 33; line++)
          fabric.hold_line[kind_line(target, kind, 2, line)] = 1;
      load_descriptor(target);
      start_job(target);

      begin_cycle = cycle;
      while (target.reads.size() < target.pages * LINES_PER_PAGE || fabric.outstanding != 66) begin
        if (cycle - begin_cycle > 4000) begin
          fail("lines of the burst job not issued");
          break;
        end
        @(cycle_done);
      end
      wait_cycles(8);

      for (int kind = 0; kind < 2; kind++) begin
        wait_idle();
        for (int unsigned index = 0; index < 3; index++)
          array.push_request(kind, index);
        for (int unsigned line = 0; line < 33; line++)
          fabric.release_line(kind_line(target, kind, 2, line));
        wait_idle();
      end
      queue_requests(target, "alternate", 3, 3);
      finish_job(target);
      fabric.hold_line.delete();
    endtask

    // From page 7 on, each scale line is held until the first tile of the
    // page before it has reached the bus, for two laps of the ring. The
    // slot still holds the scale of the page seven earlier, which the
    // slice must not take once that page is freed.
    task scale_after_previous_page();
      kvg_job      target;
      int unsigned next_release [2];
      int unsigned begin_cycle;
      kvg_tile     previous;

      target = new_job(512);
      target.snapshot();
      for (int unsigned page = 7; page < target.pages; page++)
        for (int kind = 0; kind < 2; kind++)
          fabric.hold_line[kind_line(target, kind, page, 32)] = 1;
      load_descriptor(target);
      start_job(target);
      queue_requests(target, "alternate");

      next_release = '{7, 7};
      begin_cycle  = cycle;
      while (next_release[KEY] < target.pages || next_release[VALUE] < target.pages) begin
        for (int kind = 0; kind < 2; kind++) begin
          previous = array.last_at_lane_zero[kind];
          if (next_release[kind] < target.pages && previous != null && previous.job == target
              && previous.index >= 2 * (next_release[kind] - 1)) begin
            fabric.release_line(kind_line(target, kind, next_release[kind], 32));
            next_release[kind]++;
          end
        end
        if (cycle - begin_cycle > 8000) begin
          fail($sformatf("scale lines still held: key from page %0d, value from page %0d",
                         next_release[KEY], next_release[VALUE]));
          break;
        end
        @(cycle_done);
      end
      finish_job(target);
      fabric.hold_line.delete();
    endtask

    task run_review();
      kvg_job   target;
      bit [1:0] resp;
      bit       taken;
      bit [31:0] status;
      int unsigned status_cycle;

      watchdog_cycles       = 24000;
      fabric.latency_min    = 16;
      fabric.latency_spread = 8;
      wait_cycles(16);

      // a start while busy, presented right after the first one
      target = new_job(256);
      target.snapshot();
      for (int unsigned page = 1; page < 8; page += 2)
        for (int unsigned line = 0; line < 33; line++)
          fabric.hold_line[target.line_address(page, page < 4 ? (line == 32 ? VALUE_SCALE_LINE : 32 + line)
                                                               : (line == 32 ? KEY_SCALE_LINE : line))] = 1;
      load_descriptor(target);
      check_busy_after_start = 0;
      start_job(target);
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("START right after a start answered %0d", resp));
      check_busy_after_start = 1;

      // even-token bursts during a drain of the same kind, both phases
      burst_during_drain(target, VALUE, 1, 0);
      burst_during_drain(target, VALUE, 3, 1);
      for (int unsigned index = 0; index < 8; index++)
        array.push_request(KEY, index);
      burst_during_drain(target, KEY, 5, 0);
      burst_during_drain(target, KEY, 7, 1);
      queue_requests(target, "alternate", 16, 8);
      finish_job(target);
      fabric.hold_line.delete();

      // a key tile right after a value tile
      target = new_job(128);
      load_descriptor(target);
      start_job(target);
      wait_for_lines(target);
      for (int unsigned index = 0; index < target.tiles; index++) begin
        wait_idle();
        array.push_request(VALUE, index, 0, 1);
        array.push_request(KEY, index, 0, 1);
      end
      finish_job(target);

      // scale lines returned after every data line of their page
      fabric.scale_last     = 1;
      fabric.pick_random    = 1;
      fabric.latency_spread = 60;
      run_job(new_job(320), "random", 3);
      fabric.scale_last     = 0;
      fabric.pick_random    = 0;
      fabric.latency_spread = 8;

      // late scale lines on reused ring positions, and a scale that no
      // free cycle lets the slice read ahead
      scale_after_previous_page();
      burst_without_free_cycle();

      // keys only, from full rings
      target = new_job(320);
      load_descriptor(target);
      start_job(target);
      while (target.reads.size() < 7 * LINES_PER_PAGE || fabric.outstanding != 0)
        @(cycle_done);
      wait_cycles(10);
      for (int unsigned index = 0; index < 8; index++)
        array.push_request(KEY, index);
      queue_requests(target, "alternate", 8, 0);
      finish_job(target);

      // a start during rst_n
      load_descriptor(new_job(64));
      core_reset_request = 24;
      wait_cycles(12);
      read_status(status, status_cycle);
      if (!status[STATUS_CORE_RESET])
        fail($sformatf("STATUS reads 0x%02h in rst_n", status));
      write_control(32'h1, resp, taken);
      if (resp != RESP_SLVERR)
        fail($sformatf("START in rst_n answered %0d", resp));
      wait_cycles(16);
      check_after_core_reset("START in rst_n");

      report_latencies(0);
    endtask

  endclass

  initial begin : main
    string      test;
    kvg_tb_runs runs;

    clear_bench_state();
    rst_n                  = 0;
    job_count              = 0;
    check_busy_after_start = 1;
    next_block_table       = 40'h80_0000_0000;
    watchdog_cycles        = 60000;
    used_page_numbers.delete();
    figure_lines.delete();
    start_outcomes.delete();
    cache_count.delete();
    runs = new();
    runs.registers_reset();

    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // Both resets from the first cycle, at their minimum length for the
    // reset run and longer for the others.
    core_reset_request = test == "resets" ? 4 : 8;
    axil.reset_request = test == "resets" ? 2 : 4;

    $readmemh("tests/cases/convert_vectors.hex", convert_table);
    for (int index = 0; index < 65536; index++)
      if (convert(index[7:0], index[15:8]) != convert_table[index])
        fail($sformatf("conversion vector %0d: model file 0x%04h, bench 0x%04h",
                       index, convert_table[index], convert(index[7:0], index[15:8])));

    case (test)
      "workload":     runs.run_workload();
      "latency":      runs.run_latency();
      "out_of_order": runs.run_out_of_order();
      "errors":       runs.run_errors();
      "backpressure": runs.run_backpressure();
      "resets":       runs.run_resets();
      "start_resets": runs.run_start_resets();
      "partial":      runs.run_partial();
      "refusals":     runs.run_refusals();
      "cache":        runs.run_cache();
      "review":       runs.run_review();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
