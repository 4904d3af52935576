// ============================================================================
// kvg_tb_axi_fabric.sv  AXI4 read fabric model and read-port checks
// ============================================================================

module kvg_tb_axi_fabric (
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arid,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [511:0] m_axi_rdata,
  output logic [7:0]   m_axi_rid,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  import kvg_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int unsigned latency_min     = 12;
  int unsigned latency_spread  = 8;
  bit          pick_random     = 0;
  int unsigned arready_percent = 100;
  int unsigned gap_percent     = 0;
  int unsigned error_percent   = 0;
  int unsigned exokay_percent  = 0;
  bit          scale_last      = 0;

  // In slot mode every read opens one return slot latency_min cycles
  // after its address, and each slot returns a read of its own block of
  // slot_block reads, chosen at random. Returns are then out of order
  // but gapless wherever the addresses were.
  bit          slot_mode       = 0;
  int unsigned slot_block      = 16;

  // An armed burst starts on the first beat in a cycle of the given
  // ctl_clk phase and marks that many beats in a row with errors.
  int unsigned error_burst_length = 0;
  int          error_burst_phase  = -1;
  bit          error_burst_active = 0;

  bit          hold_line     [bit [39:0]];
  bit [1:0]    forced_resp   [bit [39:0]];
  bit [39:0]   release_queue [$];

  // ctl_clk rose at the edge that starts this cycle
  bit          ctl_phase;

  // --------------------------------------------------------------------------
  // Outstanding reads, by ID
  // --------------------------------------------------------------------------

  bit          busy        [256];
  bit [39:0]   address     [256];
  int unsigned ready_at    [256];
  bit          held        [256];
  bit          block_read  [256];
  int          page        [256];
  int          line        [256];
  kvg_job      owner       [256];
  int unsigned serial      [256];
  int unsigned outstanding;
  int unsigned accepted;
  int unsigned slots_used;
  int unsigned slot_time   [$];

  bit          beat_valid;
  int          beat_id;
  bit [1:0]    beat_resp;

  bit          ar_waiting;
  bit [39:0]   ar_address_held;
  bit [7:0]    ar_id_held;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  int unsigned r_transfers;
  int unsigned ar_transfers;
  int unsigned transfer_cycle [$];
  int unsigned block_errors [bit [39:0]];

  function automatic void clear_reads();
    foreach (busy[id]) begin
      busy[id] = 0;
      held[id] = 0;
    end
    outstanding   = 0;
    beat_valid    = 0;
    slots_used    = accepted;
    slot_time.delete();
    ar_waiting    = 0;
    release_queue.delete();
    error_burst_active = 0;
  endfunction

  function automatic bit line_outstanding(bit [39:0] line_address);
    foreach (busy[id])
      if (busy[id] && address[id] == line_address)
        return 1;
    return 0;
  endfunction

  function automatic void release_line(bit [39:0] line_address);
    release_queue.push_back(line_address);
  endfunction

  initial begin
    latency_min        = 12;
    latency_spread     = 8;
    pick_random        = 0;
    arready_percent    = 100;
    gap_percent        = 0;
    error_percent      = 0;
    exokay_percent     = 0;
    scale_last         = 0;
    slot_mode          = 0;
    slot_block         = 16;
    error_burst_length = 0;
    error_burst_phase  = -1;
    r_transfers        = 0;
    ar_transfers       = 0;
    accepted           = 0;
    clear_reads();
    m_axi_arready  = 0;
    m_axi_rvalid   = 0;
    m_axi_rdata    = '0;
    m_axi_rid      = '0;
    m_axi_rresp    = '0;
    m_axi_rlast    = 0;
  end

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------

  function automatic bit eligible(int id);
    int index;
    if (!busy[id] || held[id] || ready_at[id] > cycle)
      return 0;
    if (scale_last && !block_read[id] && owner[id] != null
        && (line[id] == KEY_SCALE_LINE || line[id] == VALUE_SCALE_LINE)) begin
      index = 2 * page[id] + (line[id] == VALUE_SCALE_LINE ? VALUE : KEY);
      if (owner[id].lines_returned[index] < 32)
        return 0;
    end
    return 1;
  endfunction

  function automatic int choose_slot_beat();
    int unsigned block_end;
    int          candidates [$];
    if (slot_time.size() == 0 || slot_time[0] > cycle)
      return -1;
    block_end = (slots_used / slot_block + 1) * slot_block;
    foreach (busy[id])
      if (busy[id] && !held[id] && serial[id] < block_end)
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    void'(slot_time.pop_front());
    slots_used++;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int choose_beat();
    int chosen;
    int candidates [$];

    if (slot_mode)
      return choose_slot_beat();

    // released lines go first, in the order of release
    while (release_queue.size() != 0) begin
      chosen = -1;
      foreach (busy[id])
        if (busy[id] && held[id] && address[id] == release_queue[0])
          chosen = id;
      if (chosen < 0)
        break;
      void'(release_queue.pop_front());
      held[chosen] = 0;
      return chosen;
    end

    chosen = -1;
    foreach (busy[id])
      if (eligible(id)) begin
        candidates.push_back(id);
        if (chosen < 0 || ready_at[id] < ready_at[chosen])
          chosen = id;
      end
    if (pick_random && candidates.size() != 0)
      chosen = candidates[$urandom_range(candidates.size() - 1)];
    return chosen;
  endfunction

  function automatic bit [1:0] choose_resp(int id);
    if (forced_resp.exists(address[id]))
      return forced_resp[address[id]];
    if (error_burst_length != 0 && !error_burst_active && error_burst_phase >= 0
        && int'(ctl_phase) == error_burst_phase)
      error_burst_active = 1;
    if (error_burst_active)
      return error_burst_length % 2 ? RESP_SLVERR : RESP_DECERR;
    if ($urandom_range(99) < error_percent)
      return $urandom_range(1) ? RESP_SLVERR : RESP_DECERR;
    if ($urandom_range(99) < exokay_percent)
      return RESP_EXOKAY;
    return RESP_OKAY;
  endfunction

  // --------------------------------------------------------------------------
  // Drive, in the middle of each cycle
  // --------------------------------------------------------------------------

  function automatic void drive();
    if (core_reset) begin
      if (core_reset_cycles == 0)
        clear_reads();
      m_axi_arready = 0;
      m_axi_rvalid  = 0;
      m_axi_rdata   = '0;
      return;
    end

    m_axi_arready = $urandom_range(99) < arready_percent;

    if (!beat_valid && $urandom_range(99) >= gap_percent) begin
      beat_id = choose_beat();
      if (beat_id >= 0) begin
        beat_valid = 1;
        beat_resp  = choose_resp(beat_id);
      end
    end

    m_axi_rvalid = beat_valid;
    m_axi_rlast  = 1;
    if (beat_valid) begin
      m_axi_rid   = 8'(beat_id);
      m_axi_rresp = beat_resp;
      m_axi_rdata = memory_line(address[beat_id]);
    end else begin
      m_axi_rid   = 8'($urandom);
      m_axi_rresp = 2'($urandom);
      m_axi_rdata = {16{$urandom}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read address accepted
  // --------------------------------------------------------------------------

  function automatic void accept(bit [39:0] line_address, bit [7:0] id);
    int owner_code;
    int block_line;

    ar_transfers++;
    if (busy[id])
      fail($sformatf("m_axi_arid 0x%0h reused while its read of 0x%0h is outstanding", id, address[id]));
    if (line_address[5:0] != 0)
      fail($sformatf("m_axi_araddr 0x%0h is not a multiple of 64", line_address));

    busy[id]        = 1;
    address[id]     = line_address;
    ready_at[id]    = cycle + latency_min + $urandom_range(latency_spread);
    held[id]        = hold_line.exists(line_address);
    block_read[id]  = 0;
    page[id]        = -1;
    line[id]        = -1;
    owner[id]       = job;
    serial[id]      = accepted++;
    outstanding++;
    if (slot_mode)
      slot_time.push_back(cycle + latency_min);

    if (job == null) begin
      fail($sformatf("read of 0x%0h with no job started", line_address));
      return;
    end

    if (line_address >= job.bt_base && line_address < job.bt_base + 40'(LINE_BYTES * job.block_lines())) begin
      block_read[id]  = 1;
      block_line      = int'((line_address - job.bt_base) / LINE_BYTES);
      job.block_line_read[block_line] = 1;
    end else if (job.line_owner.exists(line_address)) begin
      owner_code = job.line_owner[line_address];
      page[id]   = owner_code / 128;
      line[id]   = owner_code % 128;
      if (job.reads.exists(line_address))
        fail($sformatf("line %0d of page %0d (0x%0h) read twice in job %0d",
                       line[id], page[id], line_address, job.number));
      job.reads[line_address] = 1;
    end else begin
      fail($sformatf("m_axi_araddr 0x%0h is outside the pages and block table of job %0d",
                     line_address, job.number));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read data accepted
  // --------------------------------------------------------------------------

  function automatic void complete(int id);
    int index;
    bit error;

    error = beat_resp == RESP_SLVERR || beat_resp == RESP_DECERR;
    r_transfers++;
    total_lines++;
    transfer_cycle.push_back(cycle);
    if (error) begin
      total_errors++;
      error_address_log.push_back(address[id]);
      error_block_log.push_back(block_read[id]);
    end
    if (error_burst_active) begin
      error_burst_length--;
      if (error_burst_length == 0)
        error_burst_active = 0;
    end

    if (block_read[id] && error)
      block_errors[address[id]] = 1;
    if (owner[id] != null && page[id] >= 0) begin
      index = 2 * page[id] + owner[id].kind_of_line(line[id]);
      owner[id].lines_returned[index]++;
      owner[id].last_return[index] = cycle;
    end

    busy[id]   = 0;
    owner[id]  = null;
    outstanding--;
    beat_valid = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Sample, late in each cycle
  // --------------------------------------------------------------------------

  function automatic void sample();
    if (core_outputs_unknown())
      return;

    if (core_reset) begin
      if (m_axi_arvalid !== 1'b0)
        fail("m_axi_arvalid high in reset");
      if (m_axi_rready !== 1'b0)
        fail("m_axi_rready high in reset");
      return;
    end

    if (core_release_cycles >= CORE_RELEASE_CYCLES && m_axi_rready !== 1'b1)
      fail("m_axi_rready low outside reset");

    if (ar_waiting) begin
      if (m_axi_arvalid !== 1'b1)
        fail("m_axi_arvalid fell before m_axi_arready");
      else if (m_axi_araddr !== ar_address_held || m_axi_arid !== ar_id_held)
        fail($sformatf("read address changed while waiting: 0x%0h id %0d became 0x%0h id %0d",
                       ar_address_held, ar_id_held, m_axi_araddr, m_axi_arid));
    end
    if ($isunknown(m_axi_arvalid) || (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arid})))
      fail("unknown value on the read address channel");

    ar_waiting      = m_axi_arvalid === 1'b1 && !m_axi_arready;
    ar_address_held = m_axi_araddr;
    ar_id_held      = m_axi_arid;
    if (m_axi_arvalid === 1'b1 && m_axi_arready)
      accept(m_axi_araddr, m_axi_arid);

    if (beat_valid && m_axi_rready === 1'b1)
      complete(beat_id);
  endfunction

endmodule
