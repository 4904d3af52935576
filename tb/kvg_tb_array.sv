// ============================================================================
// kvg_tb_array.sv  Systolic array model: tile requests and operand-bus checks
// ============================================================================

module kvg_tb_array (
  output logic         tile_req_valid,
  input  logic         tile_req_ready,
  output logic         tile_req_kind,
  output logic [11:0]  tile_req_index,

  input  logic [255:0] op0_data,
  input  logic         op0_valid,
  output logic         op0_ready,
  input  logic         op0_first,
  input  logic         op0_kind,
  input  logic         op0_error,

  input  logic [255:0] op1_data,
  input  logic         op1_valid,
  output logic         op1_ready,
  input  logic         op1_first,
  input  logic         op1_kind,
  input  logic         op1_error,

  input  logic [255:0] op2_data,
  input  logic         op2_valid,
  output logic         op2_ready,
  input  logic         op2_first,
  input  logic         op2_kind,
  input  logic         op2_error,

  input  logic [255:0] op3_data,
  input  logic         op3_valid,
  output logic         op3_ready,
  input  logic         op3_first,
  input  logic         op3_kind,
  input  logic         op3_error
);

  import kvg_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Bus views
  // --------------------------------------------------------------------------

  logic [255:0] bus_data  [SLICES];
  logic         bus_valid [SLICES];
  logic         bus_first [SLICES];
  logic         bus_kind  [SLICES];
  logic         bus_error [SLICES];
  logic         bus_ready [SLICES];

  assign bus_data[0]  = op0_data;
  assign bus_data[1]  = op1_data;
  assign bus_data[2]  = op2_data;
  assign bus_data[3]  = op3_data;
  assign bus_valid[0] = op0_valid;
  assign bus_valid[1] = op1_valid;
  assign bus_valid[2] = op2_valid;
  assign bus_valid[3] = op3_valid;
  assign bus_first[0] = op0_first;
  assign bus_first[1] = op1_first;
  assign bus_first[2] = op2_first;
  assign bus_first[3] = op3_first;
  assign bus_kind[0]  = op0_kind;
  assign bus_kind[1]  = op1_kind;
  assign bus_kind[2]  = op2_kind;
  assign bus_kind[3]  = op3_kind;
  assign bus_error[0] = op0_error;
  assign bus_error[1] = op1_error;
  assign bus_error[2] = op2_error;
  assign bus_error[3] = op3_error;
  assign op0_ready    = bus_ready[0];
  assign op1_ready    = bus_ready[1];
  assign op2_ready    = bus_ready[2];
  assign op3_ready    = bus_ready[3];

  // --------------------------------------------------------------------------
  // Tile requests
  // --------------------------------------------------------------------------

  typedef struct {
    int          kind;
    int unsigned index;
    int unsigned gap;
    int          measure;
  } request_t;

  request_t    requests [$];
  request_t    current;
  bit          presenting;
  int unsigned presented_at;
  int unsigned last_transfer;

  // the request that the block holds, from its transfer until ready rises
  bit          holding;
  request_t    held_request;
  int          held_outcome;
  kvg_tile     held_tile;
  int unsigned held_since;

  // a request taken while no job ran, decided at the next start
  bit          waiting_for_start;
  request_t    waiting_request;
  int unsigned waiting_presented;

  int unsigned transfers;
  int unsigned last_serve_cycle;

  // the last tile of each kind, zero tiles aside, whose row 0 reached
  // lane 0 of op0
  kvg_tile     last_at_lane_zero [2];

  function automatic void push_request(int kind, int unsigned index, int unsigned gap = 0, int measure = 0);
    request_t request;
    request.kind    = kind;
    request.index   = index;
    request.gap     = gap;
    request.measure = measure;
    requests.push_back(request);
  endfunction

  function automatic bit requests_idle();
    return requests.size() == 0 && !presenting;
  endfunction

  function automatic void issue_tile(request_t request, int outcome, int unsigned presented);
    kvg_tile tile;
    tile           = new(request.kind, request.index, outcome == REFUSE, job);
    tile.serial    = tile_serial++;
    tile.presented = presented;
    tile.measure   = request.measure;
    for (int slice = 0; slice < SLICES; slice++)
      expected[slice][request.kind].push_back(tile);
    if (outcome == SERVE) begin
      total_served++;
      last_serve_cycle = cycle;
    end else begin
      total_refused++;
      refusal_log.push_back({1'(request.kind), 12'(request.index)});
    end
    held_tile = tile;
  endfunction

  function automatic void take_request(request_t request, int unsigned presented);
    int outcome;
    outcome      = order.take(request.kind, request.index);
    held_request = request;
    held_outcome = outcome;
    held_tile    = null;
    if (outcome == HOLD) begin
      waiting_for_start = 1;
      waiting_request   = request;
      waiting_presented = presented;
    end else begin
      issue_tile(request, outcome, presented);
    end
  endfunction

  // Called once a start has been answered with OKAY.
  function automatic void job_started();
    int outcome;
    if (!waiting_for_start)
      return;
    waiting_for_start = 0;
    outcome = order.take(waiting_request.kind, waiting_request.index);
    if (outcome == HOLD)
      fail("request held across a start");
    issue_tile(waiting_request, outcome, waiting_presented);
    if (holding) begin
      held_outcome = outcome;
      held_since   = start_handshake_cycle > held_since ? start_handshake_cycle : held_since;
    end
  endfunction

  function automatic void drop_requests();
    requests.delete();
    presenting        = 0;
    holding           = 0;
    waiting_for_start = 0;
  endfunction

  // The earliest cycle in which the held request can have been dealt with.
  function automatic bit release_allowed();
    int unsigned page;
    int          kind;
    if (cycle < held_since + 2)
      return 0;
    if (held_outcome == HOLD)
      return start_handshake_seen && start_handshake_cycle >= held_since;
    if (held_outcome == REFUSE || held_tile == null)
      return 1;
    page = held_tile.index / 2;
    kind = held_tile.kind;
    return held_tile.job.resident(page, kind)
        && cycle >= held_tile.job.last_return[2 * page + kind] + 4;
  endfunction

  // --------------------------------------------------------------------------
  // Operand buses
  // --------------------------------------------------------------------------

  int unsigned ready_percent [SLICES];
  int unsigned stall_burst   [SLICES];
  int unsigned stall_left    [SLICES];

  bit          slot_valid   [SLICES][LANES];
  kvg_tile     slot_tile    [SLICES][LANES];
  int          slot_row     [SLICES][LANES];
  kvg_tile     entering     [SLICES];
  int          entering_row [SLICES];
  bit          stalled      [SLICES];

  logic [255:0] last_data  [SLICES];
  logic         last_valid [SLICES];
  logic         last_first [SLICES];
  logic         last_kind  [SLICES];
  logic         last_error [SLICES];

  int unsigned mismatches    [SLICES];
  int unsigned rows_in_stall [SLICES];

  bit          drain_armed;
  int          drain_first [SLICES];
  int          drain_last  [SLICES];
  int unsigned drain_rows  [SLICES];

  function automatic void clear_bus(int slice);
    for (int lane = 0; lane < LANES; lane++) begin
      slot_valid[slice][lane] = 0;
      slot_tile[slice][lane]  = null;
    end
    entering[slice] = null;
    stalled[slice]  = 0;
  endfunction

  function automatic void arm_drain();
    drain_armed = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      drain_first[slice] = -1;
      drain_last[slice]  = -1;
      drain_rows[slice]  = 0;
    end
  endfunction

  function automatic bit buses_idle();
    for (int slice = 0; slice < SLICES; slice++)
      if (bus_valid[slice] !== 1'b0 || entering[slice] != null)
        return 0;
    return 1;
  endfunction

  initial begin
    tile_req_valid = 0;
    tile_req_kind  = 0;
    tile_req_index = 0;
    presenting     = 0;
    holding        = 0;
    transfers      = 0;
    last_transfer  = 0;
    drain_armed    = 0;
    waiting_for_start = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      ready_percent[slice] = 100;
      stall_burst[slice]   = 0;
      stall_left[slice]    = 0;
      bus_ready[slice]     = 1;
      mismatches[slice]    = 0;
      rows_in_stall[slice] = 0;
      clear_bus(slice);
    end
  end

  // Marks a tile whose row 0 has reached lane 0 of a bus.
  function automatic void tile_at_lane_zero(int slice, kvg_tile tile);
    int unsigned page;
    int          index;
    int          latency;

    tile.lane_zero[slice] = cycle;
    if (slice == 0 && !tile.error)
      last_at_lane_zero[tile.kind] = tile;
    if (!tile.error) begin
      page  = tile.index / 2;
      index = 2 * page + tile.kind;
      if (!tile.job.resident(page, tile.kind))
        fail($sformatf("op%0d: %s tile %0d of job %0d sent before its page was resident",
                       slice, tile.kind == KEY ? "key" : "value", tile.index, tile.job.number));
      else if (cycle < tile.job.last_return[index] + WAITING_LATENCY)
        fail($sformatf("op%0d: %s tile %0d on the bus %0d cycles after its page's last line, below %0d",
                       slice, tile.kind == KEY ? "key" : "value", tile.index,
                       cycle - tile.job.last_return[index], WAITING_LATENCY));
    end
    if (tile.measure == 0)
      return;
    if (slice != 0) begin
      if (tile.lane_zero[0] != int'(cycle))
        fail($sformatf("op%0d: measured tile reached lane 0 in cycle %0d, op0 in cycle %0d",
                       slice, cycle, tile.lane_zero[0]));
      return;
    end
    case (tile.measure)
      1, 5: begin
        latency = cycle - tile.presented;
        if (tile.kind == VALUE) begin
          value_latencies.push_back(latency);
          value_page_first.push_back(tile.measure == 1 && tile.index % 2 == 0);
        end else
          key_latencies.push_back(latency);
      end

      // A waiting key tile reaches lane 0 one transpose fill after a value
      // tile would. Neither reads its own scale when its page's last line
      // is the scale line, which loads the next-page register directly.
      2: begin
        page  = tile.index / 2;
        latency = cycle - tile.job.last_return[2 * page + tile.kind] - (WAITING_LATENCY - STAGE_LATENCY)
                - (tile.kind == KEY ? KEY_FILL : 0);
        stage_latencies.push_back(latency);
      end
      3: zero_latencies.push_back(cycle - tile.presented);
      4: begin
        page = tile.index / 2;
        scale_wait_latencies.push_back(cycle - tile.job.last_return[2 * page + tile.kind]);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_bus(int slice);
    bit        new_valid;
    kvg_tile   new_tile;
    int        new_row;
    kvg_tile   tile;
    bit        expect_valid;
    bit [15:0] expect_code;
    bit [15:0] seen_code;
    int        kind;

    if (core_outputs_unknown()) begin
      clear_bus(slice);
      return;
    end
    if (core_reset) begin
      if (bus_valid[slice] !== 1'b0)
        fail($sformatf("op%0d_valid high in reset", slice));
      clear_bus(slice);
      return;
    end

    if (stalled[slice]) begin
      if (bus_data[slice] !== last_data[slice] || bus_valid[slice] !== last_valid[slice]
          || bus_first[slice] !== last_first[slice] || bus_kind[slice] !== last_kind[slice]
          || bus_error[slice] !== last_error[slice])
        fail($sformatf("op%0d outputs changed while op%0d_valid was high without op%0d_ready",
                       slice, slice, slice));
    end else begin
      for (int lane = LANES - 1; lane > 0; lane--) begin
        slot_valid[slice][lane] = slot_valid[slice][lane - 1];
        slot_tile[slice][lane]  = slot_tile[slice][lane - 1];
        slot_row[slice][lane]   = slot_row[slice][lane - 1];
      end

      new_valid = 0;
      new_tile  = null;
      new_row   = 0;
      if (entering[slice] != null) begin
        if (bus_first[slice] !== 1'b0)
          fail($sformatf("op%0d_first high at row %0d of a tile", slice, entering_row[slice]));
        new_valid = 1;
        new_tile  = entering[slice];
        new_row   = entering_row[slice];
        entering_row[slice]++;
        if (entering_row[slice] == TILE_ROWS)
          entering[slice] = null;
      end else if (bus_first[slice] === 1'b1) begin
        kind = int'(bus_kind[slice]);
        if (expected[slice][kind].size() == 0) begin
          fail($sformatf("op%0d: %s tile with no request outstanding", slice, kind == KEY ? "key" : "value"));
        end else begin
          tile = expected[slice][kind].pop_front();
          if (bus_error[slice] !== tile.error)
            fail($sformatf("op%0d_error %0d on %s tile %0d, expected %0d",
                           slice, bus_error[slice], kind == KEY ? "key" : "value", tile.index, tile.error));
          new_valid           = 1;
          new_tile            = tile;
          new_row             = 0;
          entering[slice]     = tile;
          entering_row[slice] = 1;
          tile_at_lane_zero(slice, tile);
        end
      end else if (bus_kind[slice] !== 1'b0 || bus_error[slice] !== 1'b0) begin
        fail($sformatf("op%0d_kind or op%0d_error high without op%0d_first", slice, slice, slice));
      end

      slot_valid[slice][0] = new_valid;
      slot_tile[slice][0]  = new_tile;
      slot_row[slice][0]   = new_row;
      if (new_valid) begin
        if (bus_valid[0] === 1'b1 && bus_ready[0] === 1'b0 && slice != 0)
          rows_in_stall[slice]++;
        if (drain_armed) begin
          if (drain_first[slice] < 0)
            drain_first[slice] = cycle;
          drain_last[slice] = cycle;
          drain_rows[slice]++;
        end
      end
    end

    expect_valid = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_valid |= slot_valid[slice][lane];
      expect_code = slot_valid[slice][lane] ? slot_tile[slice][lane].rows[slice][slot_row[slice][lane]][lane] : 16'h0000;
      seen_code   = bus_data[slice][16 * lane +: 16];
      if (seen_code !== expect_code) begin
        mismatches[slice]++;
        if (mismatches[slice] <= 8) begin
          if (slot_valid[slice][lane])
            fail($sformatf("op%0d lane %0d: %s tile %0d row %0d of job %0d is 0x%04h, expected 0x%04h",
                           slice, lane, slot_tile[slice][lane].kind == KEY ? "key" : "value",
                           slot_tile[slice][lane].index, slot_row[slice][lane],
                           slot_tile[slice][lane].job.number, seen_code, expect_code));
          else
            fail($sformatf("op%0d lane %0d: empty slot carries 0x%04h", slice, lane, seen_code));
        end else begin
          failures++;
        end
      end
    end
    if (bus_valid[slice] !== expect_valid)
      fail($sformatf("op%0d_valid is %0d, expected %0d", slice, bus_valid[slice], expect_valid));

    stalled[slice]    = bus_valid[slice] === 1'b1 && bus_ready[slice] === 1'b0;
    last_data[slice]  = bus_data[slice];
    last_valid[slice] = bus_valid[slice];
    last_first[slice] = bus_first[slice];
    last_kind[slice]  = bus_kind[slice];
    last_error[slice] = bus_error[slice];
  endfunction

  // --------------------------------------------------------------------------
  // Drive, in the middle of each cycle
  // --------------------------------------------------------------------------

  function automatic void drive();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (stall_left[slice] != 0) begin
        bus_ready[slice] = 0;
        stall_left[slice]--;
      end else if ($urandom_range(99) >= ready_percent[slice]) begin
        bus_ready[slice] = 0;
        if (stall_burst[slice] != 0)
          stall_left[slice] = $urandom_range(stall_burst[slice]);
      end else begin
        bus_ready[slice] = 1;
      end
    end

    if (core_reset) begin
      presenting     = 0;
      tile_req_valid = 0;
      tile_req_kind  = 1'($urandom);
      tile_req_index = 12'($urandom);
      return;
    end

    if (!presenting && requests.size() != 0 && cycle >= last_transfer + 1 + requests[0].gap) begin
      current      = requests.pop_front();
      presenting   = 1;
      presented_at = cycle;
    end

    tile_req_valid = presenting;
    if (presenting) begin
      tile_req_kind  = 1'(current.kind);
      tile_req_index = 12'(current.index);
    end else begin
      tile_req_kind  = 1'($urandom);
      tile_req_index = 12'($urandom);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample, late in each cycle
  // --------------------------------------------------------------------------

  function automatic void sample();
    for (int slice = 0; slice < SLICES; slice++)
      check_bus(slice);

    if (core_outputs_unknown()) begin
      holding = 0;
      return;
    end
    if (core_reset) begin
      if (tile_req_ready !== 1'b0)
        fail("tile_req_ready high in reset");
      holding = 0;
      return;
    end

    if (tile_req_ready === 1'b1) begin
      if (holding && !release_allowed())
        fail($sformatf("tile_req_ready high %0d cycles after taking %s request %0d, before it can have been dealt with",
                       cycle - held_since, held_request.kind == KEY ? "key" : "value", held_request.index));
      holding = 0;
    end else if (!holding && core_release_cycles >= CORE_RELEASE_CYCLES) begin
      fail("tile_req_ready low with no request held");
    end

    if (presenting && tile_req_ready === 1'b1) begin
      transfers++;
      presenting    = 0;
      last_transfer = cycle;
      holding       = 1;
      held_since    = cycle;
      take_request(current, presented_at);
    end
  endfunction

endmodule
