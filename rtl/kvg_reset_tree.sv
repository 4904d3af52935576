// ============================================================================
// kvg_reset_tree.sv  Registered fan-out of the core reset
// ============================================================================

module kvg_reset_tree (
  input  logic       clk,
  input  logic       rst_n,

  output logic       port_enable,
  output logic       bridge_rst_n,
  output logic       walker_rst_n,
  output logic       queue_rst_n,
  output logic       issue_rst_n,
  output logic       tag_rst_n,
  output logic       return_rst_n,
  output logic       dispatch_rst_n,
  output logic [3:0] slice_rst_n
);

  // The pin register also gates the ready and valid outputs of the AXI4 and
  // tile request ports, so they fall one edge after rst_n, before the unit
  // registers behind them are cleared. The slices take the pin register
  // directly and register it once inside, so their flops see the reset
  // after two stages like those of the top.

  logic       pin_q;
  logic       bridge_q;
  logic       walker_q;
  logic       queue_q;
  logic       issue_q;
  logic       tag_q;
  logic       return_q;
  logic       dispatch_q;

  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // Each unit has its own copy, placed next to it. The keep attribute
  // stops synthesis from merging the copies into one register.
  (* keep *) always_ff @(posedge clk) begin
    bridge_q <= pin_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    walker_q <= pin_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    queue_q <= pin_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    issue_q <= pin_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    tag_q <= pin_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    return_q <= pin_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    dispatch_q <= pin_q;
  end

  assign port_enable    = pin_q;
  assign bridge_rst_n   = bridge_q;
  assign walker_rst_n   = walker_q;
  assign queue_rst_n    = queue_q;
  assign issue_rst_n    = issue_q;
  assign tag_rst_n      = tag_q;
  assign return_rst_n   = return_q;
  assign dispatch_rst_n = dispatch_q;
  assign slice_rst_n    = {4{pin_q}};

endmodule
