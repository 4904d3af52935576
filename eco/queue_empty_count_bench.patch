diff --git a/tb/cooma_kvg_tb.sv b/tb/cooma_kvg_tb.sv
index 3d6b77a..60e9c85 100644
--- a/tb/cooma_kvg_tb.sv
+++ b/tb/cooma_kvg_tb.sv
@@ -704,6 +704,7 @@ module cooma_kvg_tb;
           || cycles_busy > status_cycle - target.start_cycle + 4)
         fail($sformatf("CYCLE_COUNT %0d outside %0d to %0d", cycles_busy,
                        array.last_serve_cycle - target.start_cycle - 4, status_cycle - target.start_cycle + 4));
+      check_queue_empty(target, cycles_busy);
 
       if (fabric.outstanding != 0)
         fail($sformatf("%0d reads outstanding at the end of job %0d", fabric.outstanding, target.number));
@@ -751,6 +752,107 @@ module cooma_kvg_tb;
       wait_cycles(settle);
     endtask
 
+    // ------------------------------------------------------------------------
+    // Queue-empty count
+    // ------------------------------------------------------------------------
+
+    // The range that the interface allows for QUEUE_EMPTY_COUNT: each
+    // interval between page-line reads is counted as the read addresses
+    // give it, or one less where a block-table read appeared in the cycle
+    // before the read that ends it.
+    function void queue_empty_range(kvg_job target, output int low, output int high);
+      int value;
+      low  = 0;
+      high = 0;
+      for (int unsigned read = 0; read < target.read_cycle.size(); read++) begin
+        value = target.interval_count(read);
+        high += value;
+        low  += target.read_after_table[read] && value > 0 ? value - 1 : value;
+      end
+    endfunction
+
+    // Every wait must end with a page's first line, where the walker's
+    // delays from the beat of the page's block-table line put the page,
+    // and only once the ring position that the page's first kind takes
+    // has been freed. A wait anywhere else is outside the table of the
+    // interface and fails rather than being counted.
+    function void check_waits(kvg_job target);
+      int          value;
+      int          due;
+      int          freed;
+      int          shown;
+      int unsigned page;
+      int          kind;
+      for (int unsigned read = 0; read < target.read_cycle.size(); read++) begin
+        value = target.interval_count(read);
+        if (value <= 0)
+          continue;
+        page  = target.read_page[read];
+        kind  = target.read_kind[read];
+        shown = target.read_cycle[read];
+
+        if (read != target.page_first_read(page)) begin
+          fail($sformatf("job %0d: wait of %0d cycles before the %s lines of page %0d in cycle %0d, which are not the page's first lines",
+                         target.number, value, kind == KEY ? "key" : "value", page, shown));
+          continue;
+        end
+
+        due = target.page_due(page);
+        if (due < 0) begin
+          if (target.block_line_required[page / 16])
+            fail($sformatf("job %0d: wait of %0d cycles before page %0d with no beat of its block-table line",
+                           target.number, value, page));
+        end else if (shown != due && !(shown == due + 1 && target.read_after_table[read])) begin
+          fail($sformatf("job %0d: page %0d first on AR in cycle %0d, expected %0d from the beat of block-table line %0d in cycle %0d",
+                         target.number, page, shown, due, page / 16, target.table_beat[page / 16]));
+        end
+
+        if (page >= RING_PAGES) begin
+          freed = target.drained[2 * (page - RING_PAGES) + kind];
+          if (freed < 0 || freed + RING_FREE_CYCLES + QUEUE_TO_ADDRESS > shown)
+            fail($sformatf("job %0d: ring position of page %0d may not be free while it waits (page %0d drained in cycle %0d, page %0d first on AR in cycle %0d)",
+                           target.number, page, page - RING_PAGES, freed, page, shown));
+        end
+      end
+    endfunction
+
+    // Read after DONE: exact in a job that keeps the count's conditions
+    // and unchanged while idle, otherwise within CYCLE_COUNT.
+    task check_queue_empty(kvg_job target, bit [31:0] cycles_busy);
+      bit [31:0]   count;
+      bit [31:0]   count_later;
+      bit [1:0]    resp;
+      int unsigned taken;
+      int          low;
+      int          high;
+
+      read_register(REG_QUEUE_EMPTY_COUNT, count, resp, taken);
+      if (resp != RESP_OKAY) begin
+        fail($sformatf("job %0d: read of QUEUE_EMPTY_COUNT answered %0d with 0x%08h", target.number, resp, count));
+        return;
+      end
+      target.queue_empty_count = count;
+      if (!target.count_checked) begin
+        if (count > cycles_busy)
+          fail($sformatf("job %0d: QUEUE_EMPTY_COUNT %0d above CYCLE_COUNT %0d", target.number, count, cycles_busy));
+        return;
+      end
+
+      queue_empty_range(target, low, high);
+      if (int'(count) < low || int'(count) > high)
+        fail(low == high ? $sformatf("job %0d: QUEUE_EMPTY_COUNT %0d, expected %0d from the read addresses",
+                                     target.number, count, high)
+                         : $sformatf("job %0d: QUEUE_EMPTY_COUNT %0d, expected %0d to %0d from the read addresses",
+                                     target.number, count, low, high));
+      check_waits(target);
+
+      wait_cycles(100);
+      read_register(REG_QUEUE_EMPTY_COUNT, count_later, resp, taken);
+      if (count_later != count)
+        fail($sformatf("job %0d: QUEUE_EMPTY_COUNT went from %0d to %0d while idle",
+                       target.number, count, count_later));
+    endtask
+
     // ------------------------------------------------------------------------
     // Figures
     // ------------------------------------------------------------------------
@@ -822,6 +924,7 @@ module cooma_kvg_tb;
     // with returns out of order: the line rate with kinds alternating and
     // with keys 4 pages ahead, then the last 7 pages drained from full
     // rings with kinds alternating. Each ring laps more than ten times.
+    // The job keeps the conditions of the queue-empty count.
     task run_workload();
       kvg_job      target;
       int unsigned first_beat;
@@ -840,6 +943,7 @@ module cooma_kvg_tb;
       wait_cycles(16);
 
       target = new_job(2560);
+      target.count_checked = 1;
       load_descriptor(target);
       first_beat = fabric.transfer_cycle.size();
       start_job(target);
@@ -892,6 +996,125 @@ module cooma_kvg_tb;
       end
     endtask
 
+    // ------------------------------------------------------------------------
+    // Run: slow_table
+    // ------------------------------------------------------------------------
+
+    // Block-table lines return 1,500 cycles after their address, beyond
+    // the 582 cycles that the walker's refill hides, and page lines after
+    // 192 to 208 cycles. A job of 40 pages reads 3 block-table lines and
+    // the queue runs dry before the first page of each. A job of 3 pages
+    // then starts the count again, a job of 20 pages has the value lines
+    // of its page 15 wait for a ring position, and rst_n clears the count.
+    task run_slow_table();
+      kvg_job      first;
+      kvg_job      second;
+      int          wait_cycles_counted;
+      int unsigned page;
+
+      watchdog_cycles       = 24000;
+      fabric.latency_min    = 192;
+      fabric.latency_spread = 16;
+      fabric.block_latency  = 1500;
+      wait_cycles(16);
+
+      first = new_job(1280);
+      first.count_checked = 1;
+      run_job(first, "alternate");
+      for (int unsigned line = 0; line < first.block_lines(); line++) begin
+        page = 16 * line;
+        wait_cycles_counted = first.page_wait(page);
+        $display("block-table line %0d: beat in cycle %0d, page %0d first on AR in cycle %0d, %0d cycles counted",
+                 line, first.table_beat[line], page, first.page_shown[page], wait_cycles_counted);
+        if (wait_cycles_counted <= 0)
+          fail($sformatf("block-table line %0d added nothing to QUEUE_EMPTY_COUNT", line));
+      end
+      figure("queue_empty_cycles", $sformatf("%0d", first.queue_empty_count));
+
+      second = new_job(96);
+      second.count_checked = 1;
+      run_job(second, "alternate");
+
+      value_kind_after_ring_wait();
+
+      core_reset_for(4);
+      check_after_core_reset("rst_n after the slow block-table jobs");
+    endtask
+
+    // The value lines of page 15, the last page of block-table line 0,
+    // wait for a ring position while the walker waits for line 1. Value
+    // requests stop after page 7 and keys run on to the lead limit, page
+    // 11, so that only the value ring fills. Once page 15's key lines are
+    // on AR the value requests go on, and page 15's value kind is chosen
+    // after page 8's value tiles are read, with the queue otherwise empty.
+    // The cycles from that choice to its first line must not be counted.
+    task value_kind_after_ring_wait();
+      kvg_job      target;
+      int unsigned held_page;
+      int unsigned blocking_page;
+      int unsigned begin_cycle;
+      int unsigned release_cycle;
+      int          value_read;
+      int          key_end;
+      int          value_begin;
+      int          freed;
+      int          line_beat;
+
+      held_page     = 15;
+      blocking_page = held_page - RING_PAGES;
+
+      target = new_job(640);
+      target.count_checked = 1;
+      load_descriptor(target);
+      start_job(target);
+
+      // both kinds to page 7, then keys to the lead limit
+      queue_requests(target, "alternate", 0, 0, 2 * blocking_page - 1);
+      for (int unsigned index = 2 * blocking_page; index < 2 * (blocking_page + LEAD_PAGES); index++)
+        array.push_request(KEY, index);
+
+      // values on once page 15's key lines have all shown
+      begin_cycle = cycle;
+      while (target.lines_shown[2 * held_page + KEY] < LINES_PER_KIND && cycle - begin_cycle < 6000)
+        @(cycle_done);
+      if (target.lines_shown[2 * held_page + KEY] < LINES_PER_KIND)
+        fail($sformatf("job %0d: key lines of page %0d not all on AR within 6,000 cycles of the start",
+                       target.number, held_page));
+      release_cycle = cycle;
+      queue_requests(target, "alternate", 2 * (blocking_page + LEAD_PAGES), 2 * blocking_page);
+      finish_job(target);
+
+      // the scenario as planned
+      value_read = target.first_read[2 * held_page + VALUE];
+      if (value_read < 1) begin
+        fail($sformatf("job %0d: value lines of page %0d never on AR", target.number, held_page));
+        return;
+      end
+      key_end     = target.read_cycle[value_read - 1];
+      value_begin = target.read_cycle[value_read];
+      freed       = target.drained[2 * blocking_page + VALUE];
+      line_beat   = target.table_beat[1];
+      $display("job %0d: key lines of page %0d end in cycle %0d, value requests go on in cycle %0d, last value tile of page %0d on the buses in cycle %0d, value lines of page %0d from cycle %0d, block-table line 1 beat in cycle %0d",
+               target.number, held_page, key_end, release_cycle, blocking_page, freed, held_page, value_begin, line_beat);
+      $display("job %0d: QUEUE_EMPTY_COUNT %0d, %0d before page 0 and %0d before page %0d",
+               target.number, target.queue_empty_count, target.page_wait(0), target.page_wait(held_page + 1), held_page + 1);
+
+      if (value_read != held_page * LINES_PER_PAGE + LINES_PER_KIND
+          || target.read_page[value_read - 1] != held_page || target.read_kind[value_read - 1] != KEY)
+        fail($sformatf("job %0d: %0d page-line reads before the value lines of page %0d, the last a %s line of page %0d, expected the lines of pages 0 to %0d and the key lines of page %0d",
+                       target.number, value_read, held_page, target.read_kind[value_read - 1] == KEY ? "key" : "value",
+                       target.read_page[value_read - 1], held_page - 1, held_page));
+      if (freed <= key_end)
+        fail($sformatf("job %0d: last value tile of page %0d on the buses in cycle %0d, not after the key lines of page %0d in cycle %0d, so the value ring may not have been full",
+                       target.number, blocking_page, freed, held_page, key_end));
+      if (value_begin <= freed)
+        fail($sformatf("job %0d: value lines of page %0d from cycle %0d, not after the last value tile of page %0d in cycle %0d, so they did not wait for its ring position",
+                       target.number, held_page, value_begin, blocking_page, freed));
+      if (line_beat < 0 || value_begin >= line_beat)
+        fail($sformatf("job %0d: value lines of page %0d from cycle %0d, not before the beat of block-table line 1 in cycle %0d",
+                       target.number, held_page, value_begin, line_beat));
+    endtask
+
     // ------------------------------------------------------------------------
     // Run: latency
     // ------------------------------------------------------------------------
@@ -1082,27 +1305,29 @@ module cooma_kvg_tb;
       check_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");
 
       // unmapped and read-only offsets
-      check_read_error(12'h044);
+      check_register(REG_QUEUE_EMPTY_COUNT, 0, "QUEUE_EMPTY_COUNT");
       check_read_error(12'h048);
       check_read_error(12'h100);
       check_read_error(12'h800);
       check_read_error(12'hFFC);
       write_register(REG_ID, 32'hFFFF_FFFF);
       write_register(REG_STATUS, 32'hFFFF_FFFF);
-      for (bit [11:0] offset = REG_ERROR_COUNT; offset <= REG_CYCLE_COUNT; offset += 4)
+      for (bit [11:0] offset = REG_ERROR_COUNT; offset <= REG_QUEUE_EMPTY_COUNT; offset += 4)
         write_register(offset, 32'hFFFF_FFFF);
-      write_register(12'h044, 32'h1234_5678);
+      write_register(REG_QUEUE_EMPTY_COUNT, 32'h1234_5678);
+      write_register(12'h048, 32'h1234_5678);
       write_register(12'hFFC, 32'h1234_5678);
       check_register(REG_ID, ID_VALUE, "ID");
       check_register(REG_STATUS, 0, "STATUS");
       check_counters();
       check_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");
+      check_register(REG_QUEUE_EMPTY_COUNT, 0, "QUEUE_EMPTY_COUNT");
 
       // each register offset with one more address bit set above it
-      for (bit [11:0] offset = REG_ID; offset <= REG_CYCLE_COUNT; offset += 4)
+      for (bit [11:0] offset = REG_ID; offset <= REG_QUEUE_EMPTY_COUNT; offset += 4)
         for (int address_bit = 6; address_bit < 12; address_bit++) begin
           alias_offset = offset | (12'd1 << address_bit);
-          if (alias_offset > REG_CYCLE_COUNT) begin
+          if (alias_offset > REG_QUEUE_EMPTY_COUNT) begin
             check_read_error(alias_offset);
             if (register_writable(offset))
               write_register(alias_offset, ~register_value[offset]);
@@ -1416,6 +1641,7 @@ module cooma_kvg_tb;
       end while (taken < release_cycle + STATUS_RESET_CYCLES);
       check_counters();
       check_register(REG_CYCLE_COUNT, 0, "CYCLE_COUNT");
+      check_register(REG_QUEUE_EMPTY_COUNT, 0, "QUEUE_EMPTY_COUNT");
       check_descriptor_registers();
       check_no_job(why);
     endtask
@@ -2137,6 +2363,7 @@ module cooma_kvg_tb;
       "refusals":     runs.run_refusals();
       "cache":        runs.run_cache();
       "review":       runs.run_review();
+      "slow_table":   runs.run_slow_table();
       default:        fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/kvg_tb_array.sv b/tb/kvg_tb_array.sv
index bc4edda..b923058 100644
--- a/tb/kvg_tb_array.sv
+++ b/tb/kvg_tb_array.sv
@@ -271,6 +271,13 @@ module kvg_tb_array (
     end
   end
 
+  function automatic bit on_every_bus(kvg_tile tile);
+    for (int slice = 0; slice < SLICES; slice++)
+      if (tile.lane_zero[slice] < 0)
+        return 0;
+    return 1;
+  endfunction
+
   // Marks a tile whose row 0 has reached lane 0 of a bus.
   function automatic void tile_at_lane_zero(int slice, kvg_tile tile);
     int unsigned page;
@@ -280,6 +287,8 @@ module kvg_tb_array (
     tile.lane_zero[slice] = cycle;
     if (slice == 0 && !tile.error)
       last_at_lane_zero[tile.kind] = tile;
+    if (!tile.error && tile.job.last_tile_of_page(tile.index) && on_every_bus(tile))
+      tile.job.drained[2 * (tile.index / 2) + tile.kind] = cycle;
     if (!tile.error) begin
       page  = tile.index / 2;
       index = 2 * page + tile.kind;
diff --git a/tb/kvg_tb_axi_fabric.sv b/tb/kvg_tb_axi_fabric.sv
index 1fbe9d7..8daa6e6 100644
--- a/tb/kvg_tb_axi_fabric.sv
+++ b/tb/kvg_tb_axi_fabric.sv
@@ -30,6 +30,10 @@ module kvg_tb_axi_fabric (
   int unsigned exokay_percent  = 0;
   bit          scale_last      = 0;
 
+  // Block-table reads return this many cycles after their address when
+  // it is not 0. It is meant for runs outside slot mode.
+  int unsigned block_latency   = 0;
+
   // In slot mode every read opens one return slot latency_min cycles
   // after its address, and each slot returns a read of its own block of
   // slot_block reads, chosen at random. Returns are then out of order
@@ -119,6 +123,7 @@ module kvg_tb_axi_fabric (
     error_percent      = 0;
     exokay_percent     = 0;
     scale_last         = 0;
+    block_latency      = 0;
     slot_mode          = 0;
     slot_block         = 16;
     error_burst_length = 0;
@@ -284,10 +289,13 @@ module kvg_tb_axi_fabric (
       return;
     end
 
-    if (line_address >= job.bt_base && line_address < job.bt_base + 40'(LINE_BYTES * job.block_lines())) begin
+    if (job.is_block_line(line_address)) begin
       block_read[id]  = 1;
       block_line      = int'((line_address - job.bt_base) / LINE_BYTES);
+      line[id]        = block_line;
       job.block_line_read[block_line] = 1;
+      if (block_latency != 0)
+        ready_at[id] = cycle + block_latency;
     end else if (job.line_owner.exists(line_address)) begin
       owner_code = job.line_owner[line_address];
       page[id]   = owner_code / 128;
@@ -327,6 +335,8 @@ module kvg_tb_axi_fabric (
 
     if (block_read[id] && error)
       block_errors[address[id]] = 1;
+    if (block_read[id] && owner[id] != null)
+      owner[id].table_beat[line[id]] = cycle;
     if (owner[id] != null && page[id] >= 0) begin
       index = 2 * page[id] + owner[id].kind_of_line(line[id]);
       owner[id].lines_returned[index]++;
@@ -339,6 +349,64 @@ module kvg_tb_axi_fabric (
     beat_valid = 0;
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Queue-empty count
+  // --------------------------------------------------------------------------
+
+  // Keeps the cycle in which an address first appears with ARVALID: the
+  // last block-table read, and every page-line read with its page and kind.
+  function automatic void address_shown(bit [39:0] line_address);
+    int page_index;
+    int kind;
+    int owner_code;
+    if (job == null)
+      return;
+    if (job.is_block_line(line_address)) begin
+      job.last_table_shown = cycle;
+      return;
+    end
+    if (!job.line_owner.exists(line_address))
+      return;
+    owner_code = job.line_owner[line_address];
+    page_index = owner_code / 128;
+    kind       = job.kind_of_line(owner_code % 128);
+    if (job.page_shown[page_index] < 0)
+      job.page_shown[page_index] = cycle;
+    if (job.first_read[2 * page_index + kind] < 0)
+      job.first_read[2 * page_index + kind] = job.read_cycle.size();
+    job.lines_shown[2 * page_index + kind]++;
+    job.read_cycle.push_back(cycle);
+    job.read_page.push_back(page_index);
+    job.read_kind.push_back(kind);
+    job.read_after_table.push_back(job.last_table_shown == int'(cycle) - 1);
+  endfunction
+
+  // Tags not yet back in the pool: reads outstanding and beats of the
+  // last TAG_HOLD_CYCLES cycles.
+  function automatic int unsigned tags_in_use();
+    int unsigned count;
+    count = outstanding;
+    for (int index = transfer_cycle.size() - 1; index >= 0; index--) begin
+      if (transfer_cycle[index] + TAG_HOLD_CYCLES <= cycle)
+        break;
+      count++;
+    end
+    return count;
+  endfunction
+
+  // The count follows from the addresses only while ARREADY is high and a
+  // tag is free.
+  function automatic void check_count_conditions();
+    if (job == null || !job.count_checked)
+      return;
+    if (m_axi_arvalid === 1'b1 && !m_axi_arready)
+      fail($sformatf("job %0d: m_axi_arvalid without m_axi_arready while its queue-empty count is checked",
+                     job.number));
+    if (tags_in_use() >= TAGS)
+      fail($sformatf("job %0d: all %0d tags in use while its queue-empty count is checked",
+                     job.number, TAGS));
+  endfunction
+
   // --------------------------------------------------------------------------
   // Sample, late in each cycle
   // --------------------------------------------------------------------------
@@ -368,6 +436,9 @@ module kvg_tb_axi_fabric (
     if ($isunknown(m_axi_arvalid) || (m_axi_arvalid && $isunknown({m_axi_araddr, m_axi_arid})))
       fail("unknown value on the read address channel");
 
+    if (m_axi_arvalid === 1'b1 && !ar_waiting)
+      address_shown(m_axi_araddr);
+
     ar_waiting      = m_axi_arvalid === 1'b1 && !m_axi_arready;
     ar_address_held = m_axi_araddr;
     ar_id_held      = m_axi_arid;
@@ -376,6 +447,8 @@ module kvg_tb_axi_fabric (
 
     if (beat_valid && m_axi_rready === 1'b1)
       complete(beat_id);
+
+    check_count_conditions();
   endfunction
 
 endmodule
diff --git a/tb/kvg_tb_pkg.sv b/tb/kvg_tb_pkg.sv
index 74f6686..fe37d86 100644
--- a/tb/kvg_tb_pkg.sv
+++ b/tb/kvg_tb_pkg.sv
@@ -11,12 +11,14 @@ package kvg_tb_pkg;
   localparam int LINE_BYTES       = 64;
   localparam int TOKENS_PER_PAGE  = 32;
   localparam int LINES_PER_PAGE   = 66;
+  localparam int LINES_PER_KIND   = 33;
   localparam int KEY_SCALE_LINE   = 64;
   localparam int VALUE_SCALE_LINE = 65;
   localparam int TILE_ROWS        = 16;
   localparam int LANES            = 16;
   localparam int SLICES           = 4;
   localparam int LEAD_PAGES       = 4;
+  localparam int RING_PAGES       = 7;
   localparam int KEY              = 0;
   localparam int VALUE            = 1;
 
@@ -31,23 +33,24 @@ package kvg_tb_pkg;
   localparam bit [1:0] RESP_SLVERR = 2'd2;
   localparam bit [1:0] RESP_DECERR = 2'd3;
 
-  localparam bit [11:0] REG_ID               = 12'h000;
-  localparam bit [11:0] REG_CONTROL          = 12'h004;
-  localparam bit [11:0] REG_STATUS           = 12'h008;
-  localparam bit [11:0] REG_TOKENS           = 12'h00C;
-  localparam bit [11:0] REG_BT_BASE_LO       = 12'h010;
-  localparam bit [11:0] REG_BT_BASE_HI       = 12'h014;
-  localparam bit [11:0] REG_KV_BASE_LO       = 12'h018;
-  localparam bit [11:0] REG_KV_BASE_HI       = 12'h01C;
-  localparam bit [11:0] REG_PAGE_STRIDE      = 12'h020;
-  localparam bit [11:0] REG_ERROR_COUNT      = 12'h024;
-  localparam bit [11:0] REG_ERROR_ADDR_LO    = 12'h028;
-  localparam bit [11:0] REG_ERROR_ADDR_HI    = 12'h02C;
-  localparam bit [11:0] REG_TILE_ERROR_COUNT = 12'h030;
-  localparam bit [11:0] REG_TILE_ERROR_FIRST = 12'h034;
-  localparam bit [11:0] REG_LINE_COUNT       = 12'h038;
-  localparam bit [11:0] REG_TILE_COUNT       = 12'h03C;
-  localparam bit [11:0] REG_CYCLE_COUNT      = 12'h040;
+  localparam bit [11:0] REG_ID                = 12'h000;
+  localparam bit [11:0] REG_CONTROL           = 12'h004;
+  localparam bit [11:0] REG_STATUS            = 12'h008;
+  localparam bit [11:0] REG_TOKENS            = 12'h00C;
+  localparam bit [11:0] REG_BT_BASE_LO        = 12'h010;
+  localparam bit [11:0] REG_BT_BASE_HI        = 12'h014;
+  localparam bit [11:0] REG_KV_BASE_LO        = 12'h018;
+  localparam bit [11:0] REG_KV_BASE_HI        = 12'h01C;
+  localparam bit [11:0] REG_PAGE_STRIDE       = 12'h020;
+  localparam bit [11:0] REG_ERROR_COUNT       = 12'h024;
+  localparam bit [11:0] REG_ERROR_ADDR_LO     = 12'h028;
+  localparam bit [11:0] REG_ERROR_ADDR_HI     = 12'h02C;
+  localparam bit [11:0] REG_TILE_ERROR_COUNT  = 12'h030;
+  localparam bit [11:0] REG_TILE_ERROR_FIRST  = 12'h034;
+  localparam bit [11:0] REG_LINE_COUNT        = 12'h038;
+  localparam bit [11:0] REG_TILE_COUNT        = 12'h03C;
+  localparam bit [11:0] REG_CYCLE_COUNT       = 12'h040;
+  localparam bit [11:0] REG_QUEUE_EMPTY_COUNT = 12'h044;
 
   localparam bit [31:0] ID_VALUE = 32'h4B56_4701;
 
@@ -63,6 +66,26 @@ package kvg_tb_pkg;
   localparam int CORE_RELEASE_CYCLES = 4;
   localparam int STATUS_RESET_CYCLES = 8;
 
+  // Queue-empty count at the pins: the cycles between the START edge and
+  // the first page line that are not counted, the same between a page's
+  // last line and the next page's first, and the walker's delays from a
+  // block-table beat to its pages in the queue and from there to AR.
+  localparam int START_UNCOUNTED    = 6;
+  localparam int PAGE_UNCOUNTED     = 4;
+  localparam int TABLE_TO_QUEUE     = 39;
+  localparam int QUEUE_PAGE_SPACING = 29;
+  localparam int QUEUE_TO_ADDRESS   = 5;
+
+  // A tag returns to the pool at edge 3 of the return path, so a beat
+  // keeps its tag in the cycle of its transfer and the two after it.
+  localparam int TAG_HOLD_CYCLES    = 3;
+  localparam int TAGS               = 256;
+
+  // Cycles that the bench allows from lane 0 of a page's last tile to its
+  // ring position being free at the issuer: 15 more rows read from the
+  // banks, the credit path, and margin.
+  localparam int RING_FREE_CYCLES   = 32;
+
   // --------------------------------------------------------------------------
   // Run state
   // --------------------------------------------------------------------------
@@ -171,6 +194,7 @@ package kvg_tb_pkg;
     bit [31:0]   page_number [];
     int unsigned number;
     int unsigned start_cycle;
+    bit [31:0]   queue_empty_count;
 
     // reads and returns, by line address and by page and kind
     int          line_owner [bit [39:0]];
@@ -180,6 +204,24 @@ package kvg_tb_pkg;
     bit          block_line_required [];
     bit          block_line_read [];
 
+    // what the queue-empty count is derived from, in cycles: every
+    // page-line read on AR with its page and kind and whether a block-table
+    // read showed in the cycle before it, each page's first line, the index
+    // of the first read of each page and kind, the lines shown of each page
+    // and kind, each block-table line's beat, and the last tile of each
+    // page and kind at lane 0 of every bus
+    bit          count_checked;
+    int          read_cycle [$];
+    int          read_page [$];
+    int          read_kind [$];
+    bit          read_after_table [$];
+    int          page_shown [];
+    int          first_read [];
+    int unsigned lines_shown [];
+    int          last_table_shown;
+    int          table_beat [];
+    int          drained [];
+
     function new(int unsigned tokens, bit [39:0] bt_base, bit [39:0] kv_base, bit [31:0] stride);
       this.tokens  = tokens;
       this.pages   = (tokens + TOKENS_PER_PAGE - 1) / TOKENS_PER_PAGE;
@@ -192,6 +234,12 @@ package kvg_tb_pkg;
       last_return         = new[2 * pages];
       block_line_required = new[block_lines()];
       block_line_read     = new[block_lines()];
+      page_shown          = new[pages];
+      first_read          = new[2 * pages];
+      lines_shown         = new[2 * pages];
+      table_beat          = new[block_lines()];
+      drained             = new[2 * pages];
+      count_checked       = 0;
     endfunction
 
     function int unsigned block_lines();
@@ -222,6 +270,21 @@ package kvg_tb_pkg;
           line_owner[line_address(page, line)] = 128 * page + line;
       foreach (last_return[index])
         last_return[index] = -1;
+      read_cycle.delete();
+      read_page.delete();
+      read_kind.delete();
+      read_after_table.delete();
+      foreach (page_shown[page])
+        page_shown[page] = -1;
+      foreach (first_read[index]) begin
+        first_read[index]  = -1;
+        lines_shown[index] = 0;
+      end
+      foreach (table_beat[line])
+        table_beat[line] = -1;
+      foreach (drained[index])
+        drained[index] = -1;
+      last_table_shown = -1;
     endfunction
 
     function int kind_of_line(int unsigned line);
@@ -229,7 +292,63 @@ package kvg_tb_pkg;
     endfunction
 
     function bit resident(int unsigned page, int kind);
-      return lines_returned[2 * page + kind] >= 33;
+      return lines_returned[2 * page + kind] >= LINES_PER_KIND;
+    endfunction
+
+    function bit is_block_line(bit [39:0] line_address);
+      return line_address >= bt_base && line_address < bt_base + 40'(LINE_BYTES * block_lines());
+    endfunction
+
+    function bit last_tile_of_page(int unsigned index);
+      return index % 2 == 1 || index == tiles - 1;
+    endfunction
+
+    // Index of the page's first line among the page-line reads, or -1.
+    function int page_first_read(int unsigned page);
+      int key_read;
+      int value_read;
+      key_read   = first_read[2 * page + KEY];
+      value_read = first_read[2 * page + VALUE];
+      if (key_read < 0 || (value_read >= 0 && value_read < key_read))
+        return value_read;
+      return key_read;
+    endfunction
+
+    // The interval before read runs from the last line of one kind of a
+    // page to the first line of its other kind.
+    function bit between_kinds(int unsigned read);
+      return read != 0 && read_page[read] == read_page[read - 1] && read_kind[read] != read_kind[read - 1];
+    endfunction
+
+    // Cycles that QUEUE_EMPTY_COUNT adds for the interval that ends with
+    // the given page-line read, as the interface gives them. start_cycle is
+    // the clk cycle in which the bench sees the START transfer, the second
+    // of its ctl_clk cycle, so the ctl_clk edge E that accepts it begins
+    // the next clk cycle.
+    function int interval_count(int unsigned read);
+      int value;
+      if (read == 0)
+        return read_cycle[0] - (int'(start_cycle) + 1) - START_UNCOUNTED;
+      if (between_kinds(read))
+        return 0;
+      value = read_cycle[read] - read_cycle[read - 1] - PAGE_UNCOUNTED;
+      return value > 0 ? value : 0;
+    endfunction
+
+    // The same for the wait before the page's first line.
+    function int page_wait(int unsigned page);
+      if (page_first_read(page) < 0)
+        return 0;
+      return interval_count(page_first_read(page));
+    endfunction
+
+    // The cycle in which the walker's delays put the page's first line on
+    // AR, counted from the beat of its block-table line; -1 when the job
+    // did not read that line.
+    function int page_due(int unsigned page);
+      if (table_beat[page / 16] < 0)
+        return -1;
+      return table_beat[page / 16] + TABLE_TO_QUEUE + QUEUE_PAGE_SPACING * int'(page % 16) + QUEUE_TO_ADDRESS;
     endfunction
   endclass
 
