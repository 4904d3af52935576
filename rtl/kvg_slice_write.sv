// ============================================================================
// kvg_slice_write.sv  Staging register, write steering and slot locations
// ============================================================================

module kvg_slice_write (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 stg_valid,
  input  logic                 stg_kind,
  input  logic [7:0]           stg_slot,
  input  logic [127:0]         stg_data,

  input  logic [1:0]           drain_request,
  input  logic [1:0]           drain_enable,
  input  logic [1:0][7:0]      drain_slot,
  input  logic [1:0]           drain_pair,
  input  logic [1:0]           scale_request,
  input  logic [1:0][7:0]      scale_slot,
  input  logic [1:0]           scale_pair,
  output logic [1:0]           scale_grant,

  output logic [3:0]           pair_enable,
  output logic [3:0]           pair_write,
  output logic [3:0][7:0]      pair_address,

  output logic [1:0][255:0]    location,
  output logic                 staged_valid,
  output logic                 staged_kind,
  output logic [7:0]           staged_slot,
  output logic [127:0]         staged_data
);

  // --------------------------------------------------------------------------
  // Staging input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= stg_valid;
  end

  always_ff @(posedge clk) begin
    staged_kind <= stg_kind;
    staged_slot <= stg_slot;
    staged_data <= stg_data;
  end

  // --------------------------------------------------------------------------
  // Pair steering
  // --------------------------------------------------------------------------

  // Bank pairs are numbered 2 * kind + side (side 0 ping, 1 pong). Within a
  // kind the drain read takes its pair first, the staging write takes the
  // other pair, and the scale read gets a pair only if both leave it free.
  // Without a drain the write avoids the pair that the scale read wants, or
  // else follows the slot's parity, so that a later drain of the page
  // alternates pairs and leaves every other cycle for a scale read.
  // Steering and addresses follow the drain request. A request that is not
  // issued, because the row queue is full, leaves its pair idle that cycle.
  logic [1:0] kind_write;
  logic [1:0] write_side;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      kind_write[kind] = staged_valid && staged_kind == kind[0];

      if (drain_request[kind])
        write_side[kind] = !drain_pair[kind];
      else if (scale_request[kind])
        write_side[kind] = !scale_pair[kind];
      else
        write_side[kind] = staged_slot[0];

      scale_grant[kind] = scale_request[kind]
                          && (!drain_request[kind]
                              || (scale_pair[kind] != drain_pair[kind] && !kind_write[kind]));
    end
  end

  logic [3:0] drain_here;
  logic [3:0] write_here;
  logic [3:0] scale_here;
  logic [3:0] write_beside;

  // The drain pair arrives last, so it makes the final address choice. A
  // pair that the drain leaves takes the write whenever there is one.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      drain_here[pair] = drain_request[pair / 2] && drain_pair[pair / 2] == pair[0];
      write_here[pair] = kind_write[pair / 2] && write_side[pair / 2] == pair[0];
      scale_here[pair] = scale_grant[pair / 2] && scale_pair[pair / 2] == pair[0];

      pair_enable[pair] = (drain_here[pair] && drain_enable[pair / 2]) || write_here[pair] || scale_here[pair];
      pair_write[pair]  = write_here[pair];

      if (drain_request[pair / 2])
        write_beside[pair] = kind_write[pair / 2];
      else
        write_beside[pair] = write_here[pair];

      if (drain_here[pair])
        pair_address[pair] = drain_slot[pair / 2];
      else if (write_beside[pair])
        pair_address[pair] = staged_slot;
      else
        pair_address[pair] = scale_slot[pair / 2];
    end
  end

  // --------------------------------------------------------------------------
  // Location bits
  // --------------------------------------------------------------------------

  // Slot s of a kind lives at word s of the pair named by its bit. Every
  // slot is written before it is read, so the bits need no reset.
  for (genvar kind = 0; kind < 2; kind++) begin : gen_location
    always_ff @(posedge clk) begin
      if (kind_write[kind])
        location[kind][staged_slot] <= write_side[kind];
    end
  end

endmodule
