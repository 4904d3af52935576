// ============================================================================
// kvg_walker.sv  Block-table walk and page-number cache
// ============================================================================

module kvg_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // job
  input  logic         job_start,
  input  logic         flush,
  input  logic [16:0]  job_tokens,
  input  logic [33:0]  job_table_base,
  input  logic [33:0]  job_cache_base,
  input  logic [25:0]  job_page_stride,

  // block-table reads
  output logic         table_read_valid,
  output logic [33:0]  table_read_address,
  input  logic         table_read_taken,

  input  logic         table_line_valid,
  input  logic         table_line_error,
  input  logic [511:0] table_line_data,

  // pages to the prefetch queue
  output logic         page_valid,
  output logic [33:0]  page_base,
  input  logic         page_ready
);

  typedef enum logic [3:0] {
    IDLE,
    ADDRESS,
    LOOKUP,
    REQUEST,
    WAIT,
    FILL,
    READ,
    CATCH,
    MULTIPLY,
    PUSH
  } walk_state_t;

  walk_state_t state_q;

  // --------------------------------------------------------------------------
  // Line position
  // --------------------------------------------------------------------------

  logic [6:0]  line_index_q;
  logic [6:0]  last_line_q;
  logic [3:0]  last_entry_q;
  logic [33:0] line_address_q;
  logic [3:0]  entry_q;
  logic [2:0]  word_q;
  logic        way_q;
  logic        line_error_q;

  logic [10:0] page_last;
  logic [4:0]  set;
  logic [28:0] line_tag;
  logic        line_final;
  logic [3:0]  needed_last;
  logic        entry_final;

  assign page_last   = 11'((job_tokens - 17'd1) >> 5);
  assign set         = line_address_q[4:0];
  assign line_tag    = line_address_q[33:5];
  assign line_final  = (line_index_q == last_line_q);
  assign needed_last = line_final ? last_entry_q : 4'd15;
  assign entry_final = (entry_q == needed_last);

  // --------------------------------------------------------------------------
  // Cache directory
  // --------------------------------------------------------------------------

  // The tags and counts of each way sit in a ring of registers that turns
  // one set a step, and only the set at the head is read or written. The
  // walk takes consecutive lines, so the ring usually turns once a line. A
  // lookup after a jump waits at most 31 steps, against about 1,000 cycles
  // of issue for each line. A count is the number of leading entries that
  // may be used.

  logic [31:0][1:0][28:0] tag_q;
  logic [31:0][1:0][4:0]  count_q;
  logic [31:0]            victim_q;
  logic [4:0]             head_set_q;

  logic       at_set;
  logic [1:0] match;
  logic [1:0] hit;
  logic       lookup_hit;
  logic       hit_way;
  logic       victim_way;
  logic       fill_done;
  logic       hit_turn;
  logic       seek_turn;
  logic       turn;
  logic       count_clear;
  logic [4:0] fill_count;

  logic [1:0][28:0] tail_tag;
  logic [1:0][4:0]  tail_count;
  logic             tail_victim;

  assign at_set = (head_set_q == set);

  for (genvar w = 0; w < 2; w++) begin : g_way_match
    assign match[w] = (tag_q[0][w] == line_tag);
    assign hit[w]   = match[w] & (count_q[0][w] > {1'b0, needed_last}) & ~line_final;
  end

  assign lookup_hit = |hit;
  assign hit_way    = hit[1];

  always_comb begin
    if (match[0]) begin
      victim_way = 1'b0;
    end else if (match[1]) begin
      victim_way = 1'b1;
    end else if (count_q[0][0] == 5'd0) begin
      victim_way = 1'b0;
    end else if (count_q[0][1] == 5'd0) begin
      victim_way = 1'b1;
    end else begin
      victim_way = victim_q[0];
    end
  end

  assign fill_done   = (state_q == FILL) && (word_q == 3'd7);
  assign fill_count  = line_error_q ? 5'd0 : {1'b0, needed_last} + 5'd1;
  assign seek_turn   = (state_q == LOOKUP) && !at_set;
  assign hit_turn    = (state_q == LOOKUP) && at_set && lookup_hit;
  assign turn        = seek_turn | hit_turn | fill_done;
  assign count_clear = flush | ~rst_n;

  for (genvar w = 0; w < 2; w++) begin : g_tail
    assign tail_tag[w]   = (fill_done && way_q == w[0]) ? line_tag : tag_q[0][w];
    assign tail_count[w] = (fill_done && way_q == w[0]) ? fill_count : count_q[0][w];
  end

  always_comb begin
    if (hit_turn) begin
      tail_victim = ~hit_way;
    end else if (fill_done) begin
      tail_victim = ~way_q;
    end else begin
      tail_victim = victim_q[0];
    end
  end

  logic tag_clk;
  logic count_clk;

  kvg_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (turn),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  kvg_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (turn | count_clear),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q    <= {tail_tag, tag_q[31:1]};
    victim_q <= {tail_victim, victim_q[31:1]};
  end

  always_ff @(posedge count_clk) begin
    if (count_clear) begin
      count_q <= '0;
    end else begin
      count_q <= {tail_count, count_q[31:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_set_q <= '0;
    end else if (turn) begin
      head_set_q <= head_set_q + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Cache ways
  // --------------------------------------------------------------------------

  logic [511:0]     line_q;
  logic [1:0][63:0] way_data;
  logic             sram_access;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [63:0]      sram_write_data;
  logic [63:0]      sram_read_data;
  logic [7:0]       word_select_q;
  logic             line_clk;

  kvg_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (table_line_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= table_line_data;
  end

  // A one-hot word select keeps the fill data two gates from registers.
  always_comb begin
    sram_write_data = '0;
    for (int w = 0; w < 8; w++) begin
      sram_write_data = sram_write_data | (line_q[64 * w +: 64] & {64{word_select_q[w]}});
    end
  end

  assign sram_write     = (state_q == FILL);
  assign sram_access    = sram_write | (state_q == READ);
  assign sram_address   = sram_write ? {set, word_q} : {set, entry_q[3:1]};
  assign sram_read_data = way_data[way_q];

  for (genvar w = 0; w < 2; w++) begin : g_way
    kvg_sram_256x64 u_way (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_access & (way_q == w[0])),
      .we      (sram_write),
      .addr    (sram_address),
      .wdata   (sram_write_data),
      .rdata   (way_data[w])
    );
  end

  // --------------------------------------------------------------------------
  // Page base
  // --------------------------------------------------------------------------

  // Base line = cache base + page number * stride, modulo 2^34 lines,
  // formed by shift and add over the 26 stride bits.

  logic [33:0] product_q;
  logic [33:0] multiplicand_q;
  logic [4:0]  step_q;
  logic        stride_bit_q;
  logic [31:0] stride_bits;
  logic [33:0] addend;

  assign stride_bits = {6'd0, job_page_stride};

  // The stride bit of each step is picked one cycle ahead.
  assign addend = stride_bit_q ? multiplicand_q : 34'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_q      <= '0;
      multiplicand_q <= '0;
      step_q         <= '0;
      stride_bit_q   <= 1'b0;
    end else if (state_q == CATCH) begin
      product_q      <= job_cache_base;
      multiplicand_q <= {2'b00, entry_q[0] ? sram_read_data[63:32] : sram_read_data[31:0]};
      step_q         <= '0;
      stride_bit_q   <= job_page_stride[0];
    end else if (state_q == MULTIPLY) begin
      product_q      <= product_q + addend;
      multiplicand_q <= {multiplicand_q[32:0], 1'b0};
      step_q         <= step_q + 5'd1;
      stride_bit_q   <= stride_bits[step_q + 5'd1];
    end
  end

  assign page_valid = (state_q == PUSH);
  assign page_base  = product_q;

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  assign table_read_valid   = (state_q == REQUEST);
  assign table_read_address = line_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      line_index_q   <= '0;
      last_line_q    <= '0;
      last_entry_q   <= '0;
      line_address_q <= '0;
      entry_q        <= '0;
      word_q         <= '0;
      word_select_q  <= 8'd1;
      way_q          <= 1'b0;
      line_error_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (job_start) begin
            line_index_q <= '0;
            last_line_q  <= page_last[10:4];
            last_entry_q <= page_last[3:0];
            state_q      <= ADDRESS;
          end
        end

        ADDRESS: begin
          line_address_q <= job_table_base + 34'(line_index_q);
          state_q        <= LOOKUP;
        end

        LOOKUP: begin
          entry_q       <= '0;
          word_q        <= '0;
          word_select_q <= 8'd1;
          if (at_set && lookup_hit) begin
            way_q   <= hit_way;
            state_q <= READ;
          end else if (at_set) begin
            way_q   <= victim_way;
            state_q <= REQUEST;
          end
        end

        REQUEST: begin
          if (table_read_taken) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (table_line_valid) begin
            line_error_q <= table_line_error;
            state_q      <= FILL;
          end
        end

        FILL: begin
          word_q        <= word_q + 3'd1;
          word_select_q <= {word_select_q[6:0], word_select_q[7]};
          if (word_q == 3'd7) begin
            state_q <= READ;
          end
        end

        READ: begin
          state_q <= CATCH;
        end

        CATCH: begin
          state_q <= MULTIPLY;
        end

        MULTIPLY: begin
          if (step_q == 5'd25) begin
            state_q <= PUSH;
          end
        end

        PUSH: begin
          if (page_ready) begin
            if (!entry_final) begin
              entry_q <= entry_q + 4'd1;
              state_q <= READ;
            end else if (!line_final) begin
              line_index_q <= line_index_q + 7'd1;
              state_q      <= ADDRESS;
            end else begin
              state_q <= IDLE;
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
