// ============================================================================
// kvg_slice_stream.sv  Tile queue, bank reads and scales of one kind
// ============================================================================

module kvg_slice_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic [2:0]   command_position,
  input  logic         command_half,
  input  logic [4:0]   command_tokens,
  input  logic         command_error,
  input  logic         command_last,
  output logic         command_taken,
  output logic         position_freed,

  input  logic [255:0] location,
  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [127:0] write_data,

  output logic         drain_request,
  output logic         drain_enable,
  output logic [7:0]   drain_slot,
  output logic         drain_pair,
  output logic         scale_request,
  output logic [7:0]   scale_slot,
  output logic         scale_pair,
  input  logic         scale_grant,
  input  logic [127:0] ping_data,
  input  logic [127:0] pong_data,

  output logic         row_valid,
  output logic [127:0] row_data,
  input  logic         row_pop,
  output logic [127:0] info_scale,
  output logic [4:0]   info_tokens,
  output logic         info_error,
  input  logic         info_pop
);

  // Scale slots are 224 + position
  localparam logic [4:0] SCALE_BASE = 5'b11100;

  typedef struct packed {
    logic [2:0] position;
    logic       half;
    logic [4:0] tokens;
    logic       error;
    logic       last;
  } command_t;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  command_t           incoming;
  command_t [3:0]     queue;
  logic     [3:0]     queue_valid;
  command_t [3:0]     queue_d;
  logic     [3:0]     queue_valid_d;
  logic     [3:0]     queue_tail;
  command_t           candidate;
  logic               candidate_valid;
  logic               take;
  logic               queue_pop;
  logic               queue_push;

  assign incoming        = {command_position, command_half, command_tokens, command_error, command_last};
  assign candidate       = queue_valid[0] ? queue[0] : incoming;
  assign candidate_valid = queue_valid[0] || command_valid;

  // An idle stream takes a command straight from the input register, so
  // its first bank read follows the capture by one cycle.
  assign queue_pop  = take && queue_valid[0];
  assign queue_push = command_valid && !(take && !queue_valid[0]);

  always_comb begin
    queue_d       = queue;
    queue_valid_d = queue_valid;

    if (queue_pop) begin
      queue_d       = {incoming, queue[3:1]};
      queue_valid_d = {1'b0, queue_valid[3:1]};
    end

    queue_tail = ~queue_valid_d & {queue_valid_d[2:0], 1'b1};

    if (queue_push) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (queue_tail[entry])
          queue_d[entry] = incoming;
      end
      queue_valid_d = queue_valid_d | queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_valid <= '0;
    else
      queue_valid <= queue_valid_d;
  end

  always_ff @(posedge clk) begin
    queue <= queue_d;
  end

  // --------------------------------------------------------------------------
  // Scale registers
  // --------------------------------------------------------------------------

  logic         current_valid;
  logic [2:0]   current_position;
  logic [127:0] current_scale;
  logic         next_valid;
  logic [2:0]   next_position;
  logic [127:0] next_scale;
  logic [6:0]   written;
  logic [2:0]   target;

  logic         hit_current;
  logic         hit_next;
  logic         need_scale;
  logic         incoming_held;
  logic         incoming_scale;
  logic         target_held;

  assign hit_current = current_valid && current_position == candidate.position;
  assign hit_next    = next_valid && next_position == candidate.position;
  assign need_scale  = !candidate.error && !hit_current && !hit_next;

  // The queue is empty whenever the stream is idle, so an idle stream
  // decides its first read from the input register alone. This keeps the
  // queue select off the path to the bank address.
  assign incoming_held  = (current_valid && current_position == command_position)
                          || (next_valid && next_position == command_position);
  assign incoming_scale = !command_error && !incoming_held;

  assign target_held = (current_valid && current_position == target)
                       || (next_valid && next_position == target);

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic        busy;
  command_t    tile;
  logic        scale_pending;
  logic [3:0]  row;
  logic [15:0] row_sides;
  logic        scale_side;
  logic [1:0]  pending;

  logic       space;
  logic       read_wanted;
  logic       read_scale;
  logic       read_error;
  logic       issue_scale;
  logic       issue_row;
  logic       last_read;
  logic       free;

  // Rows issued and not yet popped stay within the two-entry row queue
  assign space       = pending != 2'd2 || row_pop;
  assign read_wanted = busy || command_valid;
  assign read_scale  = busy ? scale_pending : incoming_scale;
  assign read_error  = busy ? tile.error : command_error;
  assign issue_scale = read_wanted && read_scale;
  assign issue_row   = read_wanted && !read_scale && space;
  assign last_read   = busy && issue_row && row == 4'd15;
  assign take        = candidate_valid && (!busy || last_read);
  assign free        = last_read && tile.last && !tile.error;

  // Zero tiles pass through the row queue without a bank access. The write
  // steering follows the request, which depends on registers only, and the
  // later issue decision reaches just the chip enable.
  assign drain_request = read_wanted && !read_error;
  assign drain_enable  = (issue_scale || issue_row) && !read_error;

  always_comb begin
    if (busy) begin
      drain_pair = scale_pending ? scale_side : row_sides[row];
      if (scale_pending)
        drain_slot = {SCALE_BASE, tile.position};
      else
        drain_slot = {tile.position, tile.half, row};
    end else begin
      if (incoming_scale) begin
        drain_slot = {SCALE_BASE, command_position};
        drain_pair = location[{SCALE_BASE, command_position}];
      end else begin
        drain_slot = {command_position, command_half, 4'd0};
        drain_pair = location[{command_position, command_half, 4'd0}];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream state
  // --------------------------------------------------------------------------

  logic       busy_d;
  command_t   tile_d;
  logic       scale_pending_d;
  logic [3:0] row_d;

  always_comb begin
    busy_d          = busy;
    tile_d          = tile;
    scale_pending_d = scale_pending;
    row_d           = row;

    if (take) begin
      busy_d          = 1'b1;
      tile_d          = candidate;
      scale_pending_d = busy && need_scale;
      row_d           = {3'b000, !busy && issue_row};
    end else begin
      if (issue_scale)
        scale_pending_d = 1'b0;
      if (issue_row)
        row_d = row + 4'd1;
      if (last_read)
        busy_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      scale_pending <= 1'b0;
      row           <= 4'd0;
      pending       <= 2'd0;
    end else begin
      busy          <= busy_d;
      scale_pending <= scale_pending_d;
      row           <= row_d;
      pending       <= pending + {1'b0, issue_row} - {1'b0, row_pop};
    end
  end

  // The location bits of a tile's rows and scale are copied when it is
  // taken. Its page is resident by then, so the bits no longer change.
  always_ff @(posedge clk) begin
    tile <= tile_d;
    if (take) begin
      row_sides  <= location[{candidate.position, candidate.half, 4'd0} +: 16];
      scale_side <= location[{SCALE_BASE, candidate.position}];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic         flight_valid;
  logic         flight_scale;
  logic         flight_pair;
  logic [127:0] flight_data;
  logic         row_push;
  logic         own_scale;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_valid <= 1'b0;
    else
      flight_valid <= issue_scale || issue_row;
  end

  always_ff @(posedge clk) begin
    flight_scale <= issue_scale;
    flight_pair  <= drain_pair;
  end

  assign flight_data = flight_pair ? pong_data : ping_data;
  assign row_push    = flight_valid && !flight_scale;
  assign own_scale   = flight_valid && flight_scale;

  // --------------------------------------------------------------------------
  // Row queue
  // --------------------------------------------------------------------------

  logic [1:0]   row_queue_valid;
  logic [127:0] row_head;
  logic [127:0] row_tail;

  assign row_valid = row_queue_valid[0];
  assign row_data  = row_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_queue_valid <= 2'b00;
    end else begin
      case ({row_push, row_pop})
        2'b10:   row_queue_valid <= {row_queue_valid[0], 1'b1};
        2'b01:   row_queue_valid <= {1'b0, row_queue_valid[1]};
        default: row_queue_valid <= row_queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (row_pop && row_queue_valid[1])
      row_head <= row_tail;
    else if (row_push && (!row_queue_valid[0] || row_pop))
      row_head <= flight_data;

    if (row_push && (row_queue_valid[1] || (row_queue_valid[0] && !row_pop)))
      row_tail <= flight_data;
  end

  // --------------------------------------------------------------------------
  // Tile information queue
  // --------------------------------------------------------------------------

  // Each tile's scale, token count and error flag enter here when the tile
  // starts, ahead of its rows, and leave with its last row.
  logic         info_push;
  logic [133:0] info_in;
  logic [1:0]   info_valid;
  logic [133:0] info_head;
  logic [133:0] info_tail;
  logic [1:0]   info_load;
  logic [1:0]   info_clk;

  assign info_push = own_scale || (take && !need_scale);

  always_comb begin
    if (own_scale)
      info_in = {flight_data, tile.tokens, 1'b0};
    else if (hit_current)
      info_in = {current_scale, candidate.tokens, candidate.error};
    else
      info_in = {next_scale, candidate.tokens, candidate.error};
  end

  assign info_load[0] = (info_pop && info_valid[1]) || (info_push && (!info_valid[0] || info_pop));
  assign info_load[1] = info_push && (info_valid[1] || (info_valid[0] && !info_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 2'b00;
    end else begin
      case ({info_push, info_pop})
        2'b10:   info_valid <= {info_valid[0], 1'b1};
        2'b01:   info_valid <= {1'b0, info_valid[1]};
        default: info_valid <= info_valid;
      endcase
    end
  end

  kvg_clock_gate u_info_gate0 (
    .clk       (clk),
    .enable    (info_load[0]),
    .scan_en   (scan_en),
    .gated_clk (info_clk[0])
  );

  kvg_clock_gate u_info_gate1 (
    .clk       (clk),
    .enable    (info_load[1]),
    .scan_en   (scan_en),
    .gated_clk (info_clk[1])
  );

  always_ff @(posedge info_clk[0]) begin
    if (info_pop && info_valid[1])
      info_head <= info_tail;
    else
      info_head <= info_in;
  end

  always_ff @(posedge info_clk[1]) begin
    info_tail <= info_in;
  end

  assign info_scale  = info_head[133:6];
  assign info_tokens = info_head[5:1];
  assign info_error  = info_head[0];

  // --------------------------------------------------------------------------
  // Current and next scale
  // --------------------------------------------------------------------------

  logic         promote;
  logic         forward;
  logic         prefetch_valid;
  logic         prefetch_pair;
  logic [2:0]   prefetch_position;
  logic [127:0] prefetch_data;
  logic         current_clk;
  logic         next_clk;

  // A scale line written for the target position goes straight into the
  // next register, so a tile waiting for that line needs no scale read.
  assign promote       = take && !candidate.error && !hit_current && hit_next;
  assign forward       = write_valid && write_slot == {SCALE_BASE, target} && !target_held;
  assign prefetch_data = prefetch_pair ? pong_data : ping_data;

  assign scale_request = written[target] && !target_held && !prefetch_valid;
  assign scale_slot    = {SCALE_BASE, target};
  assign scale_pair    = location[{SCALE_BASE, target}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      next_valid     <= 1'b0;
      prefetch_valid <= 1'b0;
      target         <= 3'd0;
    end else begin
      if (own_scale || promote)
        current_valid <= 1'b1;
      else if (free && current_position == tile.position)
        current_valid <= 1'b0;

      if (prefetch_valid || forward)
        next_valid <= 1'b1;
      else if (promote || (free && next_position == tile.position))
        next_valid <= 1'b0;

      prefetch_valid <= scale_grant;

      if (take && !candidate.error)
        target <= candidate.position == 3'd6 ? 3'd0 : candidate.position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (own_scale)
      current_position <= tile.position;
    else if (promote)
      current_position <= next_position;

    if (prefetch_valid)
      next_position <= prefetch_position;
    else if (forward)
      next_position <= target;

    prefetch_pair     <= scale_pair;
    prefetch_position <= target;
  end

  kvg_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (own_scale || promote),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  kvg_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (prefetch_valid || forward),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge current_clk) begin
    current_scale <= own_scale ? flight_data : next_scale;
  end

  always_ff @(posedge next_clk) begin
    next_scale <= prefetch_valid ? prefetch_data : write_data;
  end

  // --------------------------------------------------------------------------
  // Written flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int position = 0; position < 7; position++) begin
        if (write_valid && write_slot == {SCALE_BASE, position[2:0]})
          written[position] <= 1'b1;
        else if (free && tile.position == position[2:0])
          written[position] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_taken  <= 1'b0;
      position_freed <= 1'b0;
    end else begin
      command_taken  <= take;
      position_freed <= free;
    end
  end

endmodule
