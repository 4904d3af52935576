// ============================================================================
// kvg_tb_pkg.sv  Shared model, memory contents and records of the testbench
// ============================================================================

package kvg_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int LINE_BYTES       = 64;
  localparam int TOKENS_PER_PAGE  = 32;
  localparam int LINES_PER_PAGE   = 66;
  localparam int KEY_SCALE_LINE   = 64;
  localparam int VALUE_SCALE_LINE = 65;
  localparam int TILE_ROWS        = 16;
  localparam int LANES            = 16;
  localparam int SLICES           = 4;
  localparam int LEAD_PAGES       = 4;
  localparam int KEY              = 0;
  localparam int VALUE            = 1;

  localparam int VALUE_LATENCY    = 7;
  localparam int KEY_LATENCY      = 23;
  localparam int KEY_FILL         = KEY_LATENCY - VALUE_LATENCY;
  localparam int WAITING_LATENCY  = 9;
  localparam int STAGE_LATENCY    = 5;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_EXOKAY = 2'd1;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  localparam bit [11:0] REG_ID               = 12'h000;
  localparam bit [11:0] REG_CONTROL          = 12'h004;
  localparam bit [11:0] REG_STATUS           = 12'h008;
  localparam bit [11:0] REG_TOKENS           = 12'h00C;
  localparam bit [11:0] REG_BT_BASE_LO       = 12'h010;
  localparam bit [11:0] REG_BT_BASE_HI       = 12'h014;
  localparam bit [11:0] REG_KV_BASE_LO       = 12'h018;
  localparam bit [11:0] REG_KV_BASE_HI       = 12'h01C;
  localparam bit [11:0] REG_PAGE_STRIDE      = 12'h020;
  localparam bit [11:0] REG_ERROR_COUNT      = 12'h024;
  localparam bit [11:0] REG_ERROR_ADDR_LO    = 12'h028;
  localparam bit [11:0] REG_ERROR_ADDR_HI    = 12'h02C;
  localparam bit [11:0] REG_TILE_ERROR_COUNT = 12'h030;
  localparam bit [11:0] REG_TILE_ERROR_FIRST = 12'h034;
  localparam bit [11:0] REG_LINE_COUNT       = 12'h038;
  localparam bit [11:0] REG_TILE_COUNT       = 12'h03C;
  localparam bit [11:0] REG_CYCLE_COUNT      = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h4B56_4701;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_READ_ERROR = 3;
  localparam int STATUS_TILE_ERROR = 4;

  // Cycles that the outputs of a domain may take to follow its reset
  // pin, from the register stages that the reset passes.
  localparam int CORE_RESET_GRACE    = 3;
  localparam int CORE_RELEASE_CYCLES = 4;
  localparam int STATUS_RESET_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int unsigned cycle;
  int unsigned failures;
  event        cycle_done;

  // rst_n as driven in this cycle, and the cycles since its last edge
  bit          core_reset;
  int unsigned core_reset_cycles;
  int unsigned core_release_cycles = 1000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Core-domain outputs are judged only once the reset has reached them.
  function automatic bit core_outputs_unknown();
    return core_reset && core_reset_cycles < CORE_RESET_GRACE;
  endfunction

  // --------------------------------------------------------------------------
  // Conversion
  // --------------------------------------------------------------------------

  bit [15:0] convert_table [65536];

  function automatic bit [15:0] convert(bit [7:0] element, bit [7:0] scale);
    bit        sign;
    bit [3:0]  exponent;
    bit [2:0]  mantissa;
    int        biased;
    bit [6:0]  fraction;
    sign     = element[7];
    exponent = element[6:3];
    mantissa = element[2:0];
    if (scale == 8'd255 || (exponent == 4'd15 && mantissa == 3'd7))
      return {sign, 15'h7FC0};
    if (exponent == 0 && mantissa == 0)
      return {sign, 15'h0000};
    if (exponent != 0) begin
      biased   = int'(scale) + int'(exponent) - 7;
      fraction = {mantissa, 4'b0000};
    end else if (mantissa[2]) begin
      biased   = int'(scale) + 2 - 9;
      fraction = {mantissa[1:0], 5'b00000};
    end else if (mantissa[1]) begin
      biased   = int'(scale) + 1 - 9;
      fraction = {mantissa[0], 6'b000000};
    end else begin
      biased   = int'(scale) - 9;
      fraction = 7'd0;
    end
    if (biased >= 255)
      return {sign, 15'h7F80};
    if (biased <= 0)
      return {sign, 15'h0000};
    return {sign, biased[7:0], fraction};
  endfunction

  // --------------------------------------------------------------------------
  // Memory contents
  // --------------------------------------------------------------------------

  // Page numbers that tests have written, by entry address. Every other
  // word of memory is a hash of its address.
  bit [31:0] block_table [bit [39:0]];

  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [31:0] memory_word(bit [39:0] address);
    bit [37:0] word_index;
    word_index = address[39:2];
    return block_table.exists({address[39:2], 2'b00}) ? block_table[{address[39:2], 2'b00}]
         : mix32(word_index[31:0] ^ mix32({26'd0, word_index[37:32]} ^ 32'h4B564701));
  endfunction

  function automatic bit [511:0] memory_line(bit [39:0] address);
    bit [511:0] line;
    for (int word = 0; word < 16; word++)
      line[32*word +: 32] = memory_word({address[39:6], 6'd0} + 40'(4 * word));
    return line;
  endfunction

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------

  class kvg_job;
    int unsigned tokens;
    int unsigned pages;
    int unsigned tiles;
    bit [39:0]   bt_base;
    bit [39:0]   kv_base;
    bit [31:0]   stride;
    bit [31:0]   page_number [];
    int unsigned number;
    int unsigned start_cycle;

    // reads and returns, by line address and by page and kind
    int          line_owner [bit [39:0]];
    int unsigned reads [bit [39:0]];
    int unsigned lines_returned [];
    int          last_return [];
    bit          block_line_required [];
    bit          block_line_read [];

    function new(int unsigned tokens, bit [39:0] bt_base, bit [39:0] kv_base, bit [31:0] stride);
      this.tokens  = tokens;
      this.pages   = (tokens + TOKENS_PER_PAGE - 1) / TOKENS_PER_PAGE;
      this.tiles   = (tokens + TILE_ROWS - 1) / TILE_ROWS;
      this.bt_base = bt_base;
      this.kv_base = kv_base;
      this.stride  = stride;
      page_number         = new[pages];
      lines_returned      = new[2 * pages];
      last_return         = new[2 * pages];
      block_line_required = new[block_lines()];
      block_line_read     = new[block_lines()];
    endfunction

    function int unsigned block_lines();
      return (pages + 15) / 16;
    endfunction

    function bit [39:0] entry_address(int unsigned page);
      return bt_base + 40'(4 * page);
    endfunction

    function bit [39:0] page_base(int unsigned page);
      bit [71:0] product;
      product = {40'd0, page_number[page]} * {40'd0, stride};
      return kv_base + product[39:0];
    endfunction

    function bit [39:0] line_address(int unsigned page, int unsigned line);
      return page_base(page) + 40'(LINE_BYTES * line);
    endfunction

    // Takes the page numbers from the block table as memory holds it now.
    function void snapshot();
      foreach (page_number[page])
        page_number[page] = memory_word(entry_address(page));
      line_owner.delete();
      for (int unsigned page = 0; page < pages; page++)
        for (int unsigned line = 0; line < LINES_PER_PAGE; line++)
          line_owner[line_address(page, line)] = 128 * page + line;
      foreach (last_return[index])
        last_return[index] = -1;
    endfunction

    function int kind_of_line(int unsigned line);
      return (line < 32 || line == KEY_SCALE_LINE) ? KEY : VALUE;
    endfunction

    function bit resident(int unsigned page, int kind);
      return lines_returned[2 * page + kind] >= 33;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  class kvg_tile;
    int          kind;
    int unsigned index;
    bit          error;
    kvg_job      job;
    int unsigned serial;
    bit [15:0]   rows [SLICES][TILE_ROWS][LANES];

    // measurement: the request's first cycle, and what is to be measured
    // (1 request to lane 0, 2 lane 0 after the page's last line, 3 zero
    // tile, 4 value lane 0 after a held scale line, 5 request to lane 0
    // with the page's scale read ahead)
    int unsigned presented;
    int          measure;
    int          lane_zero [SLICES];

    function new(int kind, int unsigned index, bit error, kvg_job job);
      this.kind  = kind;
      this.index = index;
      this.error = error;
      this.job   = job;
      measure    = 0;
      foreach (lane_zero[slice])
        lane_zero[slice] = -1;
      if (!error)
        fill();
    endfunction

    function void fill();
      int unsigned page;
      bit [511:0]  scale_line;
      bit [511:0]  data_line;
      int unsigned token;
      page       = index / 2;
      scale_line = memory_line(job.line_address(page, kind == KEY ? KEY_SCALE_LINE : VALUE_SCALE_LINE));
      for (int unsigned position = 0; position < TILE_ROWS; position++) begin
        token     = TILE_ROWS * index + position;
        data_line = memory_line(job.line_address(page, token % TOKENS_PER_PAGE + (kind == VALUE ? 32 : 0)));
        for (int slice = 0; slice < SLICES; slice++)
          for (int dimension = 0; dimension < LANES; dimension++) begin
            bit [15:0] code;
            int        byte_index;
            byte_index = 16 * slice + dimension;
            code = token >= job.tokens ? 16'h0000
                 : convert_table[{scale_line[8*byte_index +: 8], data_line[8*byte_index +: 8]}];
            if (kind == VALUE)
              rows[slice][position][dimension] = code;
            else
              rows[slice][dimension][position] = code;
          end
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tile order
  // --------------------------------------------------------------------------

  localparam int SERVE  = 0;
  localparam int REFUSE = 1;
  localparam int HOLD   = 2;

  class kvg_tile_order;
    int unsigned tiles;
    bit          running;
    int unsigned next [2];

    function new();
      running = 0;
      tiles   = 0;
      next    = '{0, 0};
    endfunction

    function void start(int unsigned tiles);
      this.tiles = tiles;
      running    = 1;
      next       = '{0, 0};
    endfunction

    function bit lead_allows(int kind, int unsigned index);
      int unsigned other;
      other = next[1 - kind];
      if (other >= tiles)
        return 1;
      return index / 2 < other / 2 + LEAD_PAGES;
    endfunction

    function int decide(int kind, int unsigned index);
      if (!running)
        return HOLD;
      if (index == next[kind] && index < tiles && lead_allows(kind, index))
        return SERVE;
      return REFUSE;
    endfunction

    function int take(int kind, int unsigned index);
      int outcome;
      outcome = decide(kind, index);
      if (outcome == SERVE) begin
        next[kind]++;
        if (next[KEY] >= tiles && next[VALUE] >= tiles)
          running = 0;
      end
      return outcome;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Shared records
  // --------------------------------------------------------------------------

  kvg_job        job;
  kvg_tile_order order = new();
  kvg_tile       expected [SLICES][2][$];
  int unsigned   tile_serial;

  // Running totals, with the totals as they stood at the last START
  // transfer and at the start or reset that the counters now count from.
  int unsigned   total_lines;
  int unsigned   total_errors;
  int unsigned   total_served;
  int unsigned   total_refused;
  bit [39:0]     error_address_log [$];
  bit            error_block_log   [$];
  bit [12:0]     refusal_log       [$];

  int unsigned   start_lines;
  int unsigned   start_errors;
  int unsigned   start_served;
  int unsigned   start_refused;

  int unsigned   base_lines;
  int unsigned   base_errors;
  int unsigned   base_served;
  int unsigned   base_refused;

  // start writes: the cycle of the last W transfer with START set
  int unsigned   start_handshake_cycle;
  bit            start_handshake_seen;

  // measured latencies in cycles
  int            value_latencies [$];
  bit            value_page_first [$];
  int            key_latencies   [$];
  int            stage_latencies [$];
  int            zero_latencies  [$];
  int            scale_wait_latencies [$];

  function automatic void take_start_snapshot();
    start_lines   = total_lines;
    start_errors  = total_errors;
    start_served  = total_served;
    start_refused = total_refused;
  endfunction

  function automatic void count_from_start();
    base_lines   = start_lines;
    base_errors  = start_errors;
    base_served  = start_served;
    base_refused = start_refused;
  endfunction

  function automatic void count_from_now();
    base_lines   = total_lines;
    base_errors  = total_errors;
    base_served  = total_served;
    base_refused = total_refused;
  endfunction

  function automatic void clear_bench_state();
    cycle                 = 0;
    failures              = 0;
    core_reset            = 1;
    core_reset_cycles     = 0;
    core_release_cycles   = 1000;
    job                   = null;
    order                 = new();
    tile_serial           = 0;
    total_lines           = 0;
    total_errors          = 0;
    total_served          = 0;
    total_refused         = 0;
    start_handshake_cycle = 0;
    start_handshake_seen  = 0;
    block_table.delete();
    error_address_log.delete();
    error_block_log.delete();
    refusal_log.delete();
    value_latencies.delete();
    value_page_first.delete();
    key_latencies.delete();
    stage_latencies.delete();
    zero_latencies.delete();
    scale_wait_latencies.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice][KEY].delete();
      expected[slice][VALUE].delete();
    end
    take_start_snapshot();
    count_from_now();
  endfunction

  function automatic int unsigned expected_tiles_left();
    int unsigned count;
    count = 0;
    for (int slice = 0; slice < SLICES; slice++)
      count += expected[slice][KEY].size() + expected[slice][VALUE].size();
    return count;
  endfunction

endpackage
