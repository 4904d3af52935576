// ============================================================================
// x_after_reset_tb.sv  No unknown control output after reset
// ============================================================================

`timescale 1ps/100fs

module x_after_reset_tb;

  localparam real CLK_HALF      = 471.5;
  localparam int  RESET_CYCLES  = 4;
  localparam int  IDLE_CYCLES   = 300;
  localparam int  AFTER_CYCLES  = 100;
  localparam int  TIMEOUT       = 64;
  localparam int  TOKENS_OFFSET = 12'h00C;
  localparam int  ID_OFFSET     = 12'h000;
  localparam int  BLOCK_ID      = 32'h4B564701;
  localparam int  TOKENS_VALUE  = 32'h00000028;
  localparam int  REPORT_LIMIT  = 20;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk            = 1'b0;
  logic ctl_clk        = 1'b0;
  logic rst_n          = 1'b0;
  logic s_axil_aresetn = 1'b0;

  // ctl_clk rises on every second rising edge of clk, in the same step
  always begin
    #(CLK_HALF);
    clk     = 1'b1;
    ctl_clk = ~ctl_clk;
    #(CLK_HALF);
    clk     = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Ports at idle
  // --------------------------------------------------------------------------

  // Every ready input is held low. A high ready would clear a valid
  // register in its first cycle and hide a reset that is missing.

  logic         scan_en        = 1'b0;
  logic [19:0]  scan_in        = '0;
  wire  [19:0]  scan_out;

  wire          m_axi_arvalid;
  logic         m_axi_arready  = 1'b0;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arid;
  logic         m_axi_rvalid   = 1'b0;
  wire          m_axi_rready;
  logic [511:0] m_axi_rdata    = '0;
  logic [7:0]   m_axi_rid      = '0;
  logic [1:0]   m_axi_rresp    = '0;
  logic         m_axi_rlast    = 1'b1;

  logic         tile_req_valid = 1'b0;
  wire          tile_req_ready;
  logic         tile_req_kind  = 1'b0;
  logic [11:0]  tile_req_index = '0;

  wire  [255:0] op_data  [4];
  wire  [3:0]   op_valid;
  logic [3:0]   op_ready = 4'h0;
  wire  [3:0]   op_first;
  wire  [3:0]   op_kind;
  wire  [3:0]   op_error;

  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  cooma_kvg u_dut (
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
    .op0_data       (op_data[0]),
    .op0_valid      (op_valid[0]),
    .op0_ready      (op_ready[0]),
    .op0_first      (op_first[0]),
    .op0_kind       (op_kind[0]),
    .op0_error      (op_error[0]),
    .op1_data       (op_data[1]),
    .op1_valid      (op_valid[1]),
    .op1_ready      (op_ready[1]),
    .op1_first      (op_first[1]),
    .op1_kind       (op_kind[1]),
    .op1_error      (op_error[1]),
    .op2_data       (op_data[2]),
    .op2_valid      (op_valid[2]),
    .op2_ready      (op_ready[2]),
    .op2_first      (op_first[2]),
    .op2_kind       (op_kind[2]),
    .op2_error      (op_error[2]),
    .op3_data       (op_data[3]),
    .op3_valid      (op_valid[3]),
    .op3_ready      (op_ready[3]),
    .op3_first      (op_first[3]),
    .op3_kind       (op_kind[3]),
    .op3_error      (op_error[3]),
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
  // Unknown outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   cycles   = 0;
  int   unknowns = 0;
  int   errors   = 0;

  task automatic known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("x_after_reset: cycle %0d  %0s is unknown (%0h)", cycles, name, value);
    end
  endtask

  // Address, ID and read data count only while their valid is high.
  // The operand buses are 0 whenever their valid is low, so they are
  // checked in every cycle. In a netlist each scan_out is the last flop
  // of its chain, which may be a data register without reset, so it is
  // checked on the RTL alone.
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      known("m_axi_arvalid", m_axi_arvalid);
      known("m_axi_rready", m_axi_rready);
      known("tile_req_ready", tile_req_ready);
      if (m_axi_arvalid === 1'b1) begin
        known("m_axi_araddr", m_axi_araddr);
        known("m_axi_arid", m_axi_arid);
      end
      for (int bus = 0; bus < 4; bus++) begin
        known($sformatf("op%0d_valid", bus), op_valid[bus]);
        known($sformatf("op%0d_first", bus), op_first[bus]);
        known($sformatf("op%0d_kind", bus), op_kind[bus]);
        known($sformatf("op%0d_error", bus), op_error[bus]);
        known($sformatf("op%0d_data", bus), op_data[bus]);
      end
      known("s_axil_awready", s_axil_awready);
      known("s_axil_wready", s_axil_wready);
      known("s_axil_bvalid", s_axil_bvalid);
      known("s_axil_bresp", s_axil_bresp);
      known("s_axil_arready", s_axil_arready);
      known("s_axil_rvalid", s_axil_rvalid);
      known("s_axil_rresp", s_axil_rresp);
      if (s_axil_rvalid === 1'b1)
        known("s_axil_rdata", s_axil_rdata);
`ifndef NETLIST
      known("scan_out", scan_out);
`endif
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite transfers
  // --------------------------------------------------------------------------

  localparam int WRITE    = 0;
  localparam int RESPONSE = 1;
  localparam int ADDRESS  = 2;
  localparam int DATA     = 3;

  function automatic logic handshake(input int channel);
    case (channel)
      WRITE:    return s_axil_awready & s_axil_wready;
      RESPONSE: return s_axil_bvalid;
      ADDRESS:  return s_axil_arready;
      default:  return s_axil_rvalid;
    endcase
  endfunction

  // Inputs change 100 ps after a ctl_clk edge, and a handshake is seen
  // at the edge from the values before it
  task automatic wait_for(input int channel, input string name);
    int waited;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (handshake(channel) !== 1'b1 && waited < TIMEOUT);
    if (handshake(channel) !== 1'b1) begin
      $display("x_after_reset: no %0s within %0d cycles of ctl_clk", name, TIMEOUT);
      errors++;
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response);
    @(posedge ctl_clk);
    #100;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    wait_for(WRITE, "s_axil_awready and s_axil_wready");
    #100;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    wait_for(RESPONSE, "s_axil_bvalid");
    response = s_axil_bresp;
    #100;
    s_axil_bready  = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address,
                           output logic [31:0] data, output logic [1:0] response);
    @(posedge ctl_clk);
    #100;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    wait_for(ADDRESS, "s_axil_arready");
    #100;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    wait_for(DATA, "s_axil_rvalid");
    data     = s_axil_rdata;
    response = s_axil_rresp;
    #100;
    s_axil_rready  = 1'b0;
  endtask

  task automatic expect_word(input string what, input logic [31:0] value, input logic [31:0] wanted);
    if (value !== wanted) begin
      $display("x_after_reset: %0s is %h, expected %h", what, value, wanted);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    // Both resets are held for their minimum, 4 edges of clk and 2 of
    // ctl_clk, from the unknown start state
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    checking       = 1'b1;

    repeat (IDLE_CYCLES)
      @(negedge clk);

    axil_write(TOKENS_OFFSET, TOKENS_VALUE, response);
    expect_word("write response", response, 0);
    axil_read(TOKENS_OFFSET, data, response);
    $display("x_after_reset: TOKENS written %h, read %h", TOKENS_VALUE, data);
    expect_word("TOKENS", data, TOKENS_VALUE);
    expect_word("read response", response, 0);
    axil_read(ID_OFFSET, data, response);
    $display("x_after_reset: ID read %h", data);
    expect_word("ID", data, BLOCK_ID);
    expect_word("read response", response, 0);

    repeat (AFTER_CYCLES)
      @(negedge clk);
    @(posedge clk);

    $display("x_after_reset: %0d cycles checked, %0d unknown outputs, %0d transfer errors",
             cycles, unknowns, errors);
    $display("x_after_reset: %s", unknowns == 0 && errors == 0 && cycles > IDLE_CYCLES ? "PASS" : "FAIL");
    $finish;
  end

endmodule
