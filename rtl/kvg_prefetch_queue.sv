// ============================================================================
// kvg_prefetch_queue.sv  Page base addresses between walker and issuer
// ============================================================================

module kvg_prefetch_queue #(
  parameter int PREFETCH_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [33:0] push_base,
  output logic        push_ready,

  output logic        key_valid,
  output logic [33:0] key_base,
  input  logic        key_take,

  output logic        value_valid,
  output logic [33:0] value_base,
  input  logic        value_take,

  output logic        key_older
);

  localparam int COUNT_WIDTH = $clog2(PREFETCH_DEPTH + 1);

  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(PREFETCH_DEPTH);

  // --------------------------------------------------------------------------
  // Cursors
  // --------------------------------------------------------------------------

  // One write cursor and one read cursor per kind, each one-hot, so that a
  // cursor bit selects the 34 bits of its own entry and the read is an
  // AND-OR tree. An entry is held until both kinds have taken it, so the
  // occupancy is the larger of the two pending counts.

  logic [PREFETCH_DEPTH-1:0] write_select_q;
  logic [PREFETCH_DEPTH-1:0] key_select_q;
  logic [PREFETCH_DEPTH-1:0] value_select_q;
  logic [COUNT_WIDTH-1:0]    key_pending_q;
  logic [COUNT_WIDTH-1:0]    value_pending_q;
  logic [COUNT_WIDTH-1:0]    key_pending_next;
  logic [COUNT_WIDTH-1:0]    value_pending_next;
  logic [COUNT_WIDTH-1:0]    held_next;
  logic                      push_ready_q;
  logic                      push_fire;

  // The full test is made on the counts of the next cycle and registered,
  // so the push enable of every entry starts from a register.
  assign key_pending_next   = key_pending_q + COUNT_WIDTH'(push_fire) - COUNT_WIDTH'(key_take);
  assign value_pending_next = value_pending_q + COUNT_WIDTH'(push_fire) - COUNT_WIDTH'(value_take);
  assign held_next          = (key_pending_next > value_pending_next) ? key_pending_next : value_pending_next;

  assign push_ready = push_ready_q;
  assign push_fire  = push_valid & push_ready_q;

  assign key_valid   = (key_pending_q != '0);
  assign value_valid = (value_pending_q != '0);
  assign key_older   = (key_pending_q >= value_pending_q);

  function automatic logic [PREFETCH_DEPTH-1:0] rotate(input logic [PREFETCH_DEPTH-1:0] select);
    return {select[PREFETCH_DEPTH-2:0], select[PREFETCH_DEPTH-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q  <= PREFETCH_DEPTH'(1);
      key_select_q    <= PREFETCH_DEPTH'(1);
      value_select_q  <= PREFETCH_DEPTH'(1);
      key_pending_q   <= '0;
      value_pending_q <= '0;
      push_ready_q    <= 1'b0;
    end else begin
      if (push_fire) begin
        write_select_q <= rotate(write_select_q);
      end
      if (key_take) begin
        key_select_q <= rotate(key_select_q);
      end
      if (value_take) begin
        value_select_q <= rotate(value_select_q);
      end
      key_pending_q   <= key_pending_next;
      value_pending_q <= value_pending_next;
      push_ready_q    <= (held_next != FULL_COUNT);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Each entry has its own clock gate, which costs less than an enable
  // multiplexer on each of its 34 bits.

  logic [PREFETCH_DEPTH-1:0][33:0] entry_base;

  for (genvar e = 0; e < PREFETCH_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [33:0] base_q;

    kvg_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_fire & write_select_q[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_q <= push_base;
    end

    assign entry_base[e] = base_q;
  end

  always_comb begin
    key_base   = '0;
    value_base = '0;
    for (int e = 0; e < PREFETCH_DEPTH; e++) begin
      key_base   = key_base | (entry_base[e] & {34{key_select_q[e]}});
      value_base = value_base | (entry_base[e] & {34{value_select_q[e]}});
    end
  end

endmodule
