// ============================================================================
// kvg_eco_queue_count.sv  Queue-empty counter joined to the 1.0 top
// ============================================================================

// Every input is the QN output of a register of the released top, so each
// is the inverse of the register's value. The outputs drive the D pins of
// the read-data and read-response registers of kvg_csr, and take over the
// nets that drove them.

module kvg_eco_queue_count (
  input  logic        clk,

  // core domain
  input  logic        bridge_rst_n_qn,
  input  logic        core_reset_qn,
  input  logic        start_seen_qn,
  input  logic        busy_qn,
  input  logic        walker_idle_qn,
  input  logic        page_active_qn,
  input  logic        next_valid_qn,
  input  logic [4:0]  key_pending_qn,
  input  logic [4:0]  value_pending_qn,

  // control domain
  input  logic        start_toggle_qn,
  input  logic        control_reset,
  input  logic        read_fire_qn,
  input  logic [9:0]  read_word_qn,

  // read-data and read-response register inputs
  input  logic [31:0] rdata_next,
  input  logic        rresp_next,
  output logic [31:0] rdata_next_eco,
  output logic        rresp_next_eco
);

  localparam logic [9:0] QUEUE_EMPTY_WORD = 10'h011;

  // start and reset as kvg_ctl_bridge sees them
  logic start_event;
  logic clear;

  assign start_event = ~(~core_reset_qn | control_reset) & (start_toggle_qn != start_seen_qn);
  assign clear       = bridge_rst_n_qn | start_event;

  // issuer without a page while the walker is behind
  logic queue_starved;

  assign queue_starved = ~busy_qn & walker_idle_qn & page_active_qn & next_valid_qn
                       & (&key_pending_qn) & (&value_pending_qn);

  // counter
  logic [31:0] queue_empty_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_empty_count <= '0;
    end else if (queue_starved) begin
      queue_empty_count <= queue_empty_count + 32'd1;
    end
  end

  // read of offset 0x044, which answered SLVERR and 0 before
  logic read_select;

  assign read_select = ~control_reset & ~read_fire_qn & (~read_word_qn == QUEUE_EMPTY_WORD);

  assign rdata_next_eco = rdata_next | (queue_empty_count & {32{read_select}});
  assign rresp_next_eco = rresp_next & ~read_select;

endmodule
