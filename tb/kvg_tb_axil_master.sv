// ============================================================================
// kvg_tb_axil_master.sv  AXI4-Lite master on ctl_clk and slave-side checks
// ============================================================================

module kvg_tb_axil_master (
  input  logic        ctl_clk,
  output logic        s_axil_aresetn,

  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,

  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [11:0] s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  import kvg_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // 0 presents AW and W together, 1 AW one cycle first, -1 W first
  int          write_lead         = 0;
  int unsigned response_delay_max = 0;

  // presents the next transfer while a response is still outstanding
  bit          overlap            = 0;

  // --------------------------------------------------------------------------
  // Control reset, counted in ctl_clk cycles
  // --------------------------------------------------------------------------

  int unsigned reset_request = 0;
  bit          ctl_reset;
  int unsigned ctl_reset_cycles;
  int unsigned ctl_release_cycles = 1000;
  int unsigned ctl_cycles;

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------

  typedef struct {
    int unsigned ticket;
    bit [11:0]   address;
    bit [31:0]   data;
    bit [3:0]    strobe;
  } transaction_t;

  int unsigned next_ticket;

  transaction_t write_queue [$];
  bit           write_presenting;
  transaction_t write_current;
  int unsigned  write_age;
  int unsigned  write_presented_release;
  bit           write_response_due;
  transaction_t write_responding;
  int unsigned  write_ready_wait;
  bit           b_stalled;
  logic [1:0]   b_last;

  transaction_t read_queue [$];
  bit           read_presenting;
  transaction_t read_current;
  int unsigned  read_presented_release;
  bit           read_response_due;
  transaction_t read_responding;
  int unsigned  read_ready_wait;
  bit           r_stalled;
  logic [33:0]  r_last;

  // results by ticket: response, read data, transfer cycle, whether done
  bit [1:0]     result_resp  [int unsigned];
  bit [31:0]    result_data  [int unsigned];
  int unsigned  result_cycle [int unsigned];
  int unsigned  taken_cycle  [int unsigned];
  bit           aborted      [int unsigned];

  initial begin
    s_axil_aresetn = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_bready  = 0;
    s_axil_arvalid = 0;
    s_axil_rready  = 0;
    s_axil_awaddr  = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_araddr  = 0;
    write_lead         = 0;
    response_delay_max = 0;
    overlap            = 0;
    ctl_release_cycles = 1000;
    ctl_reset      = 1;
    ctl_reset_cycles = 0;
    ctl_cycles     = 0;
    next_ticket    = 1;
    write_presenting   = 0;
    write_response_due = 0;
    read_presenting    = 0;
    read_response_due  = 0;
    b_stalled = 0;
    r_stalled = 0;
  end

  function automatic int unsigned queue_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    transaction_t transaction;
    transaction.ticket  = next_ticket++;
    transaction.address = address;
    transaction.data    = data;
    transaction.strobe  = strobe;
    write_queue.push_back(transaction);
    return transaction.ticket;
  endfunction

  function automatic int unsigned queue_read(bit [11:0] address);
    transaction_t transaction;
    transaction.ticket  = next_ticket++;
    transaction.address = address;
    transaction.data    = 0;
    transaction.strobe  = 0;
    read_queue.push_back(transaction);
    return transaction.ticket;
  endfunction

  function automatic bit finished(int unsigned ticket);
    return result_resp.exists(ticket) || aborted.exists(ticket);
  endfunction

  function automatic bit write_idle();
    return write_queue.size() == 0 && !write_presenting && !write_response_due;
  endfunction

  function automatic bit read_idle();
    return read_queue.size() == 0 && !read_presenting && !read_response_due;
  endfunction

  // Transfers under way are lost in a reset; queued ones wait for the
  // release.
  function automatic void abort_all();
    if (write_presenting)
      aborted[write_current.ticket] = 1;
    if (write_response_due)
      aborted[write_responding.ticket] = 1;
    if (read_presenting)
      aborted[read_current.ticket] = 1;
    if (read_response_due)
      aborted[read_responding.ticket] = 1;
    write_presenting   = 0;
    write_response_due = 0;
    read_presenting    = 0;
    read_response_due  = 0;
    b_stalled          = 0;
    r_stalled          = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Drive, in the first clk cycle of each ctl_clk cycle
  // --------------------------------------------------------------------------

  function automatic void drive();
    if (ctl_clk !== 1'b1)
      return;
    ctl_cycles++;

    if (reset_request != 0) begin
      reset_request--;
      if (!ctl_reset)
        ctl_reset_cycles = 0;
      else
        ctl_reset_cycles++;
      ctl_reset = 1;
    end else begin
      if (ctl_reset)
        ctl_release_cycles = 0;
      else
        ctl_release_cycles++;
      ctl_reset = 0;
    end
    s_axil_aresetn = !ctl_reset;

    if (ctl_reset) begin
      abort_all();
      s_axil_awvalid = 0;
      s_axil_wvalid  = 0;
      s_axil_bready  = 0;
      s_axil_arvalid = 0;
      s_axil_rready  = 0;
      return;
    end

    if (!write_presenting && write_queue.size() != 0 && (!write_response_due || overlap)) begin
      write_current    = write_queue.pop_front();
      write_presenting = 1;
      write_age        = 0;
      write_presented_release = ctl_release_cycles;
    end else if (write_presenting) begin
      write_age++;
    end
    s_axil_awvalid = write_presenting && (write_lead != -1 || write_age >= 1);
    s_axil_wvalid  = write_presenting && (write_lead != 1 || write_age >= 1);
    s_axil_awaddr  = s_axil_awvalid ? write_current.address : 12'($urandom);
    s_axil_wdata   = s_axil_wvalid ? write_current.data : $urandom;
    s_axil_wstrb   = s_axil_wvalid ? write_current.strobe : 4'($urandom);

    if (write_response_due && write_ready_wait != 0) begin
      write_ready_wait--;
      s_axil_bready = 0;
    end else begin
      s_axil_bready = 1;
    end

    if (!read_presenting && read_queue.size() != 0 && (!read_response_due || overlap)) begin
      read_current    = read_queue.pop_front();
      read_presenting = 1;
      read_presented_release = ctl_release_cycles;
    end
    s_axil_arvalid = read_presenting;
    s_axil_araddr  = read_presenting ? read_current.address : 12'($urandom);

    if (read_response_due && read_ready_wait != 0) begin
      read_ready_wait--;
      s_axil_rready = 0;
    end else begin
      s_axil_rready = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample, in the second clk cycle of each ctl_clk cycle
  // --------------------------------------------------------------------------

  function automatic void sample();
    bit aw_taken;
    bit w_taken;
    bit ar_taken;

    if (ctl_clk !== 1'b0)
      return;

    if (ctl_reset) begin
      if (ctl_reset_cycles >= 1
          && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0
              || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid output high in s_axil_aresetn");
      return;
    end

    // write response
    if (s_axil_bvalid === 1'b1 && !write_response_due)
      fail("s_axil_bvalid with no write outstanding");
    if (b_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_last))
      fail("write response changed before s_axil_bready");
    b_stalled = s_axil_bvalid === 1'b1 && !s_axil_bready;
    b_last    = s_axil_bresp;
    if (s_axil_bvalid === 1'b1 && s_axil_bready && write_response_due) begin
      result_resp[write_responding.ticket]  = s_axil_bresp;
      result_cycle[write_responding.ticket] = cycle;
      write_response_due = 0;
    end

    // write address and data
    aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
    w_taken  = s_axil_wvalid && s_axil_wready === 1'b1;
    if (aw_taken != w_taken)
      fail($sformatf("write address and data not taken together (awvalid %0d awready %0d wvalid %0d wready %0d)",
                     s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready));
    if ((aw_taken || w_taken) && write_response_due)
      fail("second write taken while a write response is outstanding");
    if (aw_taken || w_taken) begin
      write_presenting   = 0;
      write_response_due = 1;
      write_responding   = write_current;
      write_ready_wait   = response_delay_max == 0 ? 0 : $urandom_range(response_delay_max);
      taken_cycle[write_current.ticket] = cycle;
      if (write_current.address[11:2] == REG_CONTROL[11:2] && write_current.data[0] && write_current.strobe[0]) begin
        start_handshake_cycle = cycle;
        start_handshake_seen  = 1;
        take_start_snapshot();
      end
    end
    if (write_presenting && write_presented_release == 0 && ctl_release_cycles >= 2)
      fail("write presented after s_axil_aresetn not taken within 2 ctl_clk cycles");

    // read response
    if (s_axil_rvalid === 1'b1 && !read_response_due)
      fail("s_axil_rvalid with no read outstanding");
    if (r_stalled && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_last))
      fail("read response changed before s_axil_rready");
    r_stalled = s_axil_rvalid === 1'b1 && !s_axil_rready;
    r_last    = {s_axil_rresp, s_axil_rdata};
    if (s_axil_rvalid === 1'b1 && s_axil_rready && read_response_due) begin
      result_resp[read_responding.ticket]  = s_axil_rresp;
      result_data[read_responding.ticket]  = s_axil_rdata;
      result_cycle[read_responding.ticket] = cycle;
      read_response_due = 0;
    end

    // read address
    ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
    if (ar_taken && read_response_due)
      fail("second read taken while a read response is outstanding");
    if (ar_taken) begin
      read_presenting   = 0;
      read_response_due = 1;
      read_responding   = read_current;
      read_ready_wait   = response_delay_max == 0 ? 0 : $urandom_range(response_delay_max);
      taken_cycle[read_current.ticket] = cycle;
    end
    if (read_presenting && read_presented_release == 0 && ctl_release_cycles >= 2)
      fail("read presented after s_axil_aresetn not taken within 2 ctl_clk cycles");
  endfunction

endmodule
