diff --git a/rtl/cooma_kvg.sv b/rtl/cooma_kvg.sv
index b635a86..7d8087d 100644
--- a/rtl/cooma_kvg.sv
+++ b/rtl/cooma_kvg.sv
@@ -150,48 +150,50 @@ module cooma_kvg #(
   logic [31:0] line_count;
   logic [13:0] tile_count;
   logic [31:0] cycle_count;
+  logic [31:0] queue_empty_count;
 
   kvg_csr u_csr (
-    .ctl_clk          (ctl_clk),
-    .s_axil_aresetn   (s_axil_aresetn),
-    .s_axil_awvalid   (s_axil_awvalid),
-    .s_axil_awready   (s_axil_awready),
-    .s_axil_awaddr    (s_axil_awaddr),
-    .s_axil_wvalid    (s_axil_wvalid),
-    .s_axil_wready    (s_axil_wready),
-    .s_axil_wdata     (s_axil_wdata),
-    .s_axil_wstrb     (s_axil_wstrb),
-    .s_axil_bvalid    (s_axil_bvalid),
-    .s_axil_bready    (s_axil_bready),
-    .s_axil_bresp     (s_axil_bresp),
-    .s_axil_arvalid   (s_axil_arvalid),
-    .s_axil_arready   (s_axil_arready),
-    .s_axil_araddr    (s_axil_araddr),
-    .s_axil_rvalid    (s_axil_rvalid),
-    .s_axil_rready    (s_axil_rready),
-    .s_axil_rdata     (s_axil_rdata),
-    .s_axil_rresp     (s_axil_rresp),
-    .control_reset    (control_reset),
-    .start_toggle     (start_toggle),
-    .flush_toggle     (flush_toggle),
-    .tokens           (tokens),
-    .table_base       (table_base),
-    .cache_base       (cache_base),
-    .page_stride      (page_stride),
-    .core_reset       (core_reset),
-    .busy             (busy),
-    .done             (done),
-    .read_error       (read_error),
-    .tile_error       (tile_error_seen),
-    .error_count      (error_count),
-    .error_address    (error_address),
-    .error_table      (error_table),
-    .tile_error_count (tile_error_count),
-    .tile_error_kind  (tile_error_kind),
-    .tile_error_index (tile_error_index),
-    .line_count       (line_count),
-    .tile_count       (tile_count),
-    .cycle_count      (cycle_count)
+    .ctl_clk           (ctl_clk),
+    .s_axil_aresetn    (s_axil_aresetn),
+    .s_axil_awvalid    (s_axil_awvalid),
+    .s_axil_awready    (s_axil_awready),
+    .s_axil_awaddr     (s_axil_awaddr),
+    .s_axil_wvalid     (s_axil_wvalid),
+    .s_axil_wready     (s_axil_wready),
+    .s_axil_wdata      (s_axil_wdata),
+    .s_axil_wstrb      (s_axil_wstrb),
+    .s_axil_bvalid     (s_axil_bvalid),
+    .s_axil_bready     (s_axil_bready),
+    .s_axil_bresp      (s_axil_bresp),
+    .s_axil_arvalid    (s_axil_arvalid),
+    .s_axil_arready    (s_axil_arready),
+    .s_axil_araddr     (s_axil_araddr),
+    .s_axil_rvalid     (s_axil_rvalid),
+    .s_axil_rready     (s_axil_rready),
+    .s_axil_rdata      (s_axil_rdata),
+    .s_axil_rresp      (s_axil_rresp),
+    .control_reset     (control_reset),
+    .start_toggle      (start_toggle),
+    .flush_toggle      (flush_toggle),
+    .tokens            (tokens),
+    .table_base        (table_base),
+    .cache_base        (cache_base),
+    .page_stride       (page_stride),
+    .core_reset        (core_reset),
+    .busy              (busy),
+    .done              (done),
+    .read_error        (read_error),
+    .tile_error        (tile_error_seen),
+    .error_count       (error_count),
+    .error_address     (error_address),
+    .error_table       (error_table),
+    .tile_error_count  (tile_error_count),
+    .tile_error_kind   (tile_error_kind),
+    .tile_error_index  (tile_error_index),
+    .line_count        (line_count),
+    .tile_count        (tile_count),
+    .cycle_count       (cycle_count),
+    .queue_empty_count (queue_empty_count)
   );
 
   // --------------------------------------------------------------------------
@@ -215,6 +217,7 @@ module cooma_kvg #(
   logic [11:0] refused_index;
   logic        tiles_done;
   logic        credits_idle;
+  logic        queue_starved;
 
   kvg_ctl_bridge u_ctl_bridge (
     .clk                 (clk),
@@ -242,6 +245,7 @@ module cooma_kvg #(
     .refused_index       (refused_index),
     .tiles_done          (tiles_done),
     .credits_idle        (credits_idle),
+    .queue_starved       (queue_starved),
     .core_reset          (core_reset),
     .busy                (busy),
     .done                (done),
@@ -255,7 +259,8 @@ module cooma_kvg #(
     .tile_error_index    (tile_error_index),
     .line_count          (line_count),
     .tile_count          (tile_count),
-    .cycle_count         (cycle_count)
+    .cycle_count         (cycle_count),
+    .queue_empty_count   (queue_empty_count)
   );
 
   // --------------------------------------------------------------------------
@@ -271,6 +276,7 @@ module cooma_kvg #(
   logic         page_valid;
   logic [33:0]  page_base;
   logic         page_ready;
+  logic         walking;
 
   kvg_walker u_walker (
     .clk                (clk),
@@ -290,7 +296,8 @@ module cooma_kvg #(
     .table_line_data    (table_line_data),
     .page_valid         (page_valid),
     .page_base          (page_base),
-    .page_ready         (page_ready)
+    .page_ready         (page_ready),
+    .walking            (walking)
   );
 
   // --------------------------------------------------------------------------
@@ -348,6 +355,7 @@ module cooma_kvg #(
   logic        page_start_kind;
   logic [2:0]  page_start_position;
   logic        page_start_lap;
+  logic        page_idle;
 
   kvg_read_issue u_read_issue (
     .clk                 (clk),
@@ -379,9 +387,14 @@ module cooma_kvg #(
     .page_start_kind     (page_start_kind),
     .page_start_position (page_start_position),
     .page_start_lap      (page_start_lap),
-    .credits_idle        (credits_idle)
+    .credits_idle        (credits_idle),
+    .page_idle           (page_idle)
   );
 
+  // The issuer has nothing to issue and the walker is still behind: the
+  // prefetch queue has not covered the block-table read
+  assign queue_starved = walking & page_idle & ~key_page_valid & ~value_page_valid;
+
   kvg_tag_pool u_tag_pool (
     .clk           (clk),
     .rst_n         (tag_rst_n),
diff --git a/rtl/kvg_csr.sv b/rtl/kvg_csr.sv
index bd44170..73819a2 100644
--- a/rtl/kvg_csr.sv
+++ b/rtl/kvg_csr.sv
@@ -52,7 +52,8 @@ module kvg_csr (
   input  logic [11:0] tile_error_index,
   input  logic [31:0] line_count,
   input  logic [13:0] tile_count,
-  input  logic [31:0] cycle_count
+  input  logic [31:0] cycle_count,
+  input  logic [31:0] queue_empty_count
 );
 
   // register offsets
@@ -73,6 +74,7 @@ module kvg_csr (
   localparam logic [9:0] LINE_COUNT_WORD       = 10'h00E;
   localparam logic [9:0] TILE_COUNT_WORD       = 10'h00F;
   localparam logic [9:0] CYCLE_COUNT_WORD      = 10'h010;
+  localparam logic [9:0] QUEUE_EMPTY_WORD      = 10'h011;
 
   localparam logic [31:0] BLOCK_ID      = 32'h4B564701;
   localparam logic [16:0] TOKENS_LIMIT  = 17'h10000;
@@ -284,6 +286,7 @@ module kvg_csr (
       LINE_COUNT_WORD:       read_value = line_count;
       TILE_COUNT_WORD:       read_value = {18'd0, tile_count};
       CYCLE_COUNT_WORD:      read_value = cycle_count;
+      QUEUE_EMPTY_WORD:      read_value = queue_empty_count;
       default:               read_mapped = 1'b0;
     endcase
   end
diff --git a/rtl/kvg_ctl_bridge.sv b/rtl/kvg_ctl_bridge.sv
index f828bf5..6a5854a 100644
--- a/rtl/kvg_ctl_bridge.sv
+++ b/rtl/kvg_ctl_bridge.sv
@@ -34,6 +34,7 @@ module kvg_ctl_bridge (
   input  logic [11:0] refused_index,
   input  logic        tiles_done,
   input  logic        credits_idle,
+  input  logic        queue_starved,
 
   // levels to kvg_csr
   output logic        core_reset,
@@ -49,7 +50,8 @@ module kvg_ctl_bridge (
   output logic [11:0] tile_error_index,
   output logic [31:0] line_count,
   output logic [13:0] tile_count,
-  output logic [31:0] cycle_count
+  output logic [31:0] cycle_count,
+  output logic [31:0] queue_empty_count
 );
 
   // --------------------------------------------------------------------------
@@ -171,20 +173,22 @@ module kvg_ctl_bridge (
   logic [31:0] line_count_q;
   logic [13:0] tile_count_q;
   logic [31:0] cycle_count_q;
+  logic [31:0] queue_empty_count_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n || start_event) begin
-      error_count_q      <= '0;
-      error_valid_q      <= 1'b0;
-      error_address_q    <= '0;
-      error_table_q      <= 1'b0;
-      tile_error_count_q <= '0;
-      tile_error_valid_q <= 1'b0;
-      tile_error_kind_q  <= 1'b0;
-      tile_error_index_q <= '0;
-      line_count_q       <= '0;
-      tile_count_q       <= '0;
-      cycle_count_q      <= '0;
+      error_count_q       <= '0;
+      error_valid_q       <= 1'b0;
+      error_address_q     <= '0;
+      error_table_q       <= 1'b0;
+      tile_error_count_q  <= '0;
+      tile_error_valid_q  <= 1'b0;
+      tile_error_kind_q   <= 1'b0;
+      tile_error_index_q  <= '0;
+      line_count_q        <= '0;
+      tile_count_q        <= '0;
+      cycle_count_q       <= '0;
+      queue_empty_count_q <= '0;
     end else begin
       if (error_event && error_count_q != 16'hFFFF) begin
         error_count_q <= error_count_q + 16'd1;
@@ -217,22 +221,27 @@ module kvg_ctl_bridge (
       if (busy_q) begin
         cycle_count_q <= cycle_count_q + 32'd1;
       end
+
+      if (busy_q && queue_starved) begin
+        queue_empty_count_q <= queue_empty_count_q + 32'd1;
+      end
     end
   end
 
-  assign core_reset       = core_reset_q;
-  assign busy             = busy_q;
-  assign done             = done_q;
-  assign read_error       = error_valid_q;
-  assign tile_error       = tile_error_valid_q;
-  assign error_count      = error_count_q;
-  assign error_address    = error_address_q;
-  assign error_table      = error_table_q;
-  assign tile_error_count = tile_error_count_q;
-  assign tile_error_kind  = tile_error_kind_q;
-  assign tile_error_index = tile_error_index_q;
-  assign line_count       = line_count_q;
-  assign tile_count       = tile_count_q;
-  assign cycle_count      = cycle_count_q;
+  assign core_reset        = core_reset_q;
+  assign busy              = busy_q;
+  assign done              = done_q;
+  assign read_error        = error_valid_q;
+  assign tile_error        = tile_error_valid_q;
+  assign error_count       = error_count_q;
+  assign error_address     = error_address_q;
+  assign error_table       = error_table_q;
+  assign tile_error_count  = tile_error_count_q;
+  assign tile_error_kind   = tile_error_kind_q;
+  assign tile_error_index  = tile_error_index_q;
+  assign line_count        = line_count_q;
+  assign tile_count        = tile_count_q;
+  assign cycle_count       = cycle_count_q;
+  assign queue_empty_count = queue_empty_count_q;
 
 endmodule
diff --git a/rtl/kvg_read_issue.sv b/rtl/kvg_read_issue.sv
index 5d8b304..429c0c3 100644
--- a/rtl/kvg_read_issue.sv
+++ b/rtl/kvg_read_issue.sv
@@ -47,7 +47,8 @@ module kvg_read_issue (
   output logic [2:0]       page_start_position,
   output logic             page_start_lap,
 
-  output logic             credits_idle
+  output logic             credits_idle,
+  output logic             page_idle
 );
 
   // --------------------------------------------------------------------------
@@ -188,6 +189,8 @@ module kvg_read_issue (
   assign key_page_take   = choose_key;
   assign value_page_take = choose_value;
 
+  assign page_idle = ~page_active_q & ~next_valid_q;
+
   assign page_start_valid    = page_start;
   assign page_start_kind     = start_kind;
   assign page_start_position = start_position;
diff --git a/rtl/kvg_walker.sv b/rtl/kvg_walker.sv
index 6bd358b..caf85d9 100644
--- a/rtl/kvg_walker.sv
+++ b/rtl/kvg_walker.sv
@@ -27,7 +27,10 @@ module kvg_walker (
   // pages to the prefetch queue
   output logic         page_valid,
   output logic [33:0]  page_base,
-  input  logic         page_ready
+  input  logic         page_ready,
+
+  // pages of the job still to be queued
+  output logic         walking
 );
 
   typedef enum logic [3:0] {
@@ -287,6 +290,10 @@ module kvg_walker (
   assign table_read_valid   = (state_q == REQUEST);
   assign table_read_address = line_address_q;
 
+  // Written as a negated compare, because Yosys does not recode a state
+  // register that a != compare reads, and the walk state stays one-hot
+  assign walking = ~(state_q == IDLE);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state_q        <= IDLE;
