diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index fe44c5c..a5a1752 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -4,9 +4,13 @@
 // A write lands at the end of its data phase, and a read that follows it
 // directly sees the written value. Unmapped addresses, and ring_clk
 // registers while the ring is in reset, get the two-cycle ERROR response.
+// The bus side leaves reset with the hrst_n pin, whose release is
+// synchronous to hclk, so a transfer right after reset is taken and waits
+// until the registers behind the slave are out of reset.
 module ahb_regs (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        bus_rst_n,
   input  logic        ring_rst_n,
   input  logic        scan_en,
 
@@ -42,6 +46,18 @@ module ahb_regs (
   input  logic [31:0] cnt_data
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   localparam logic [31:0] ID_VALUE = 32'h4B53_0001;
 
   // Word addresses, haddr[11:2]
@@ -85,6 +101,8 @@ module ahb_regs (
   assign hit_counter = hit_event | hit_sent | hit_returned;
   assign hit_ring = hit_status | hit_counter;
 
+  // ring_rst_n is the ring_clk domain's own synchronized reset, so that the
+  // error and the register that it guards change at the same edge
   assign error_request = !(hit_id || hit_config || hit_ring) || (hit_ring && !ring_rst_n);
 
   // Counter index: 0x400 SENT, 0x500 RETURNED, 0x100 events
@@ -98,9 +116,19 @@ module ahb_regs (
   logic write_sweep_interval;
   logic error_first;
   logic error_second;
+  logic okay_open;
+  logic stall;
+  logic front_rst_n;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Bus side reset. It enters reset with the synchronized reset, on an hclk
+  // edge like the registers that it writes, and leaves with the pin.
+  assign front_rst_n = bus_rst_n | rst_n;
+
+  // An OKAY transfer taken while the registers are in reset waits
+  assign stall = okay_open && !rst_n;
+
+  always_ff @(posedge clk or negedge front_rst_n) begin
+    if (!front_rst_n) begin
       write_ctrl <= 1'b0;
       write_node_id <= 1'b0;
       write_quota <= 1'b0;
@@ -108,7 +136,8 @@ module ahb_regs (
       write_sweep_interval <= 1'b0;
       error_first <= 1'b0;
       error_second <= 1'b0;
-    end else begin
+      okay_open <= 1'b0;
+    end else if (!stall) begin
       write_ctrl <= take && ahb_hwrite && word_addr == ADDR_CTRL;
       write_node_id <= take && ahb_hwrite && word_addr == ADDR_NODE_ID;
       write_quota <= take && ahb_hwrite && word_addr == ADDR_QUOTA;
@@ -116,10 +145,11 @@ module ahb_regs (
       write_sweep_interval <= take && ahb_hwrite && word_addr == ADDR_SWEEP_INTERVAL;
       error_first <= take && error_request;
       error_second <= error_first;
+      okay_open <= take && !error_request;
     end
   end
 
-  assign ahb_hreadyout = !error_first;
+  assign ahb_hreadyout = !error_first && !stall;
   assign ahb_hresp = error_first | error_second;
 
   // Configuration values after this edge
@@ -204,8 +234,8 @@ module ahb_regs (
     .gated_clk  (read_clk)
   );
 
-  always_ff @(posedge read_clk or negedge rst_n) begin
-    if (!rst_n)
+  always_ff @(posedge read_clk or negedge front_rst_n) begin
+    if (!front_rst_n)
       read_data <= 32'd0;
     else
       read_data <= read_value;
@@ -214,7 +244,7 @@ module ahb_regs (
   assign ahb_hrdata = read_data;
 
   // Invariants
-  assert property (@(posedge clk) !(error_first === 1'b1 && error_second === 1'b1));
-  assert property (@(posedge clk) !(error_first === 1'b1 && write_ctrl === 1'b1));
+  assert property (@(posedge clk) !reset_seen || !(error_first === 1'b1 && error_second === 1'b1));
+  assert property (@(posedge clk) !reset_seen || !(error_first === 1'b1 && write_ctrl === 1'b1));
 
 endmodule
diff --git a/rtl/clock_reset.sv b/rtl/clock_reset.sv
index 66048f8..6180674 100644
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -16,12 +16,12 @@ module clock_reset (
   output logic clk_port,
   output logic rst_ring_n,
   output logic rst_h_n,
-  output logic rst_h_ring_n,
   output logic rst_rx_n,
   output logic rst_ring_rx_n,
   output logic rst_port_n,
   output logic rst_port_x_n,
-  output logic rst_ring_port_n
+  output logic rst_ring_port_n,
+  output logic rst_port_count_n
 );
 
   // Clock roots
@@ -74,13 +74,6 @@ module clock_reset (
     .rst_out_n(rst_h_n)
   );
 
-  reset_sync u_h_ring_rst (
-    .clk      (clk_h),
-    .rst_in_n (ring_rst_n),
-    .scan_mode(scan_mode),
-    .rst_out_n(rst_h_ring_n)
-  );
-
   reset_sync u_rx_rst (
     .clk      (clk_rx),
     .rst_in_n (rx_ring_rst_n),
@@ -116,4 +109,13 @@ module clock_reset (
     .rst_out_n(rst_ring_port_n)
   );
 
+  // The m_axis packet counts survive a port reset, so their port side
+  // takes ring_rst_n alone
+  reset_sync u_port_count_rst (
+    .clk      (clk_port),
+    .rst_in_n (ring_rst_n),
+    .scan_mode(scan_mode),
+    .rst_out_n(rst_port_count_n)
+  );
+
 endmodule
diff --git a/rtl/insert_stage.sv b/rtl/insert_stage.sv
index aff57b0..662e36d 100644
--- a/rtl/insert_stage.sv
+++ b/rtl/insert_stage.sv
@@ -25,6 +25,18 @@ module insert_stage (
   input  logic         ins_take
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   typedef enum logic [1:0] {
     STAGE_EMPTY,
     STAGE_FILLING,
@@ -170,9 +182,9 @@ module insert_stage (
 
   always_ff @(posedge clk) begin
     if (ins_take)
-      assert (rst_n !== 1'b1 || ins_valid);
+      assert (!reset_seen || rst_n !== 1'b1 || ins_valid);
     if (land_valid)
-      assert (rst_n !== 1'b1 || stage_state[land_stage] == STAGE_FILLING);
+      assert (!reset_seen || rst_n !== 1'b1 || stage_state[land_stage] == STAGE_FILLING);
   end
 
 endmodule
diff --git a/rtl/kayagum_sar.sv b/rtl/kayagum_sar.sv
index f213c6a..3980831 100644
--- a/rtl/kayagum_sar.sv
+++ b/rtl/kayagum_sar.sv
@@ -65,12 +65,12 @@ module kayagum_sar #(
   logic clk_port;
   logic rst_ring_n;
   logic rst_h_n;
-  logic rst_h_ring_n;
   logic rst_rx_n;
   logic rst_ring_rx_n;
   logic rst_port_n;
   logic rst_port_x_n;
   logic rst_ring_port_n;
+  logic rst_port_count_n;
 
   clock_reset u_clock_reset (
     .ring_clk       (ring_clk),
@@ -89,12 +89,12 @@ module kayagum_sar #(
     .clk_port       (clk_port),
     .rst_ring_n     (rst_ring_n),
     .rst_h_n        (rst_h_n),
-    .rst_h_ring_n   (rst_h_ring_n),
     .rst_rx_n       (rst_rx_n),
     .rst_ring_rx_n  (rst_ring_rx_n),
     .rst_port_n     (rst_port_n),
     .rst_port_x_n   (rst_port_x_n),
-    .rst_ring_port_n(rst_ring_port_n)
+    .rst_ring_port_n(rst_ring_port_n),
+    .rst_port_count_n(rst_port_count_n)
   );
 
   // Configuration, hclk registers read by ring_clk logic
@@ -486,6 +486,7 @@ module kayagum_sar #(
     .port_clk       (clk_port),
     .port_rst_n     (rst_port_n),
     .port_fifo_rst_n(rst_port_x_n),
+    .count_rst_n    (rst_port_count_n),
     .m_axis_tdata   (m_axis_tdata),
     .m_axis_tkeep   (m_axis_tkeep),
     .m_axis_tlast   (m_axis_tlast),
@@ -524,7 +525,8 @@ module kayagum_sar #(
   ahb_regs u_ahb_regs (
     .clk               (clk_h),
     .rst_n             (rst_h_n),
-    .ring_rst_n        (rst_h_ring_n),
+    .bus_rst_n         (hrst_n),
+    .ring_rst_n        (rst_ring_n),
     .scan_en           (scan_en),
     .ahb_hsel          (ahb_hsel),
     .ahb_haddr         (ahb_haddr),
diff --git a/rtl/lint.vlt b/rtl/lint.vlt
index 3928f37..53e8941 100644
--- a/rtl/lint.vlt
+++ b/rtl/lint.vlt
@@ -11,5 +11,11 @@ lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*rst_ring_port_n
 // Assertions hold only out of reset, and lint takes that guard for a synchronous use
 lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*'kayagum_sar.rst_ring_n'*"
 lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*'kayagum_sar.rst_ring_rx_n'*"
+lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*'kayagum_sar.rst_h_n'*"
 // Kit cell and macro stand-ins for lint only
 lint_off -file "*build/lint/*"
+
+// The AHB slave's bus side takes hrst_n as its reset, whose release is
+// synchronous to hclk, and the rest of the hclk domain samples it in its
+// reset_sync
+lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*'hrst_n'*"
diff --git a/rtl/ras_context.sv b/rtl/ras_context.sv
index 0ecdd7c..9fb2c47 100644
--- a/rtl/ras_context.sv
+++ b/rtl/ras_context.sv
@@ -43,6 +43,18 @@ module ras_context (
   output logic        ev_cut
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   // Frame phase
   logic [1:0] phase;
 
@@ -619,14 +631,14 @@ module ras_context (
     end else begin
       // Checks wait for a known reset, which the synchronizer gives only
       // after two edges at power-up
-      assert (rst_n !== 1'b1 || !(cd_valid && pend_valid));
-      assert (rst_n !== 1'b1 || (!cell_done || phase == 2'd2));
-      assert (rst_n !== 1'b1 || (!stale_done || phase == 2'd3));
-      assert (rst_n !== 1'b1 || !(ctx_rd_en && ctx_wr_en && ctx_rd_addr == ctx_wr_addr));
-      assert (rst_n !== 1'b1 || (free_set & free_map) == '0);
-      assert (rst_n !== 1'b1 || (!alloc_fire || free_map[alloc_cell]));
-      assert (rst_n !== 1'b1 || !(first_write && (queue_second_valid || queue_stale_valid)));
-      assert (rst_n !== 1'b1 || !(queue_second_valid && queue_stale_valid));
+      assert (!reset_seen || rst_n !== 1'b1 || !(cd_valid && pend_valid));
+      assert (!reset_seen || rst_n !== 1'b1 || (!cell_done || phase == 2'd2));
+      assert (!reset_seen || rst_n !== 1'b1 || (!stale_done || phase == 2'd3));
+      assert (!reset_seen || rst_n !== 1'b1 || !(ctx_rd_en && ctx_wr_en && ctx_rd_addr == ctx_wr_addr));
+      assert (!reset_seen || rst_n !== 1'b1 || (free_set & free_map) == '0);
+      assert (!reset_seen || rst_n !== 1'b1 || (!alloc_fire || free_map[alloc_cell]));
+      assert (!reset_seen || rst_n !== 1'b1 || !(first_write && (queue_second_valid || queue_stale_valid)));
+      assert (!reset_seen || rst_n !== 1'b1 || !(queue_second_valid && queue_stale_valid));
       group_index <= group_first;
       if (alloc_fire) begin
         alloc_valid <= 1'b0;
diff --git a/rtl/ras_egress.sv b/rtl/ras_egress.sv
index b7b428e..7e1b045 100644
--- a/rtl/ras_egress.sv
+++ b/rtl/ras_egress.sv
@@ -5,6 +5,9 @@
 // FIFO to the m_axis register at one per cycle. A taken cell is freed only
 // once its packet has started on m_axis, so that the packets whose beats a
 // port reset clears from the FIFO can be read again from their first cell.
+// The port side counts the packets started and ended on m_axis through a
+// port reset, and the ring side waits for those counts to settle before it
+// decides which packets to send again.
 module ras_egress
   import kayagum_pkg::*;
 (
@@ -24,6 +27,7 @@ module ras_egress
   input  logic         port_clk,
   input  logic         port_rst_n,
   input  logic         port_fifo_rst_n,
+  input  logic         count_rst_n,
   output logic [63:0]  m_axis_tdata,
   output logic [7:0]   m_axis_tkeep,
   output logic         m_axis_tlast,
@@ -33,6 +37,18 @@ module ras_egress
   output logic [2:0]   m_axis_tuser
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   localparam int BEAT_WIDTH = 75;
 
   // Cell fields from word 0: beats, last, keep code of the last beat
@@ -411,9 +427,9 @@ module ras_egress
     end else begin
       // Checks wait for a known reset, which the synchronizer gives only
       // after two edges at power-up
-      assert (rst_n !== 1'b1 || !land_head || (slot_busy[land_slot] && !slot_landed[land_slot]));
-      assert (rst_n !== 1'b1 || !land_body || land_word == 2'd0 || entry_pending[land_word]);
-      assert (rst_n !== 1'b1 || (land_store & entry_full) == 3'b000);
+      assert (!reset_seen || rst_n !== 1'b1 || !land_head || (slot_busy[land_slot] && !slot_landed[land_slot]));
+      assert (!reset_seen || rst_n !== 1'b1 || !land_body || land_word == 2'd0 || entry_pending[land_word]);
+      assert (!reset_seen || rst_n !== 1'b1 || (land_store & entry_full) == 3'b000);
       slot_busy <= busy_next;
       slot_landed <= landed_next;
       slot_body_done <= body_done_next;
@@ -437,7 +453,7 @@ module ras_egress
   assign free_ready = keep_head != keep_done && packet_started(keep_packet[keep_head[3:0]], started_count);
   assign pipeline_idle = slot_busy == 2'b00 && !ras_rd_en && !wait_valid && !land_valid
                       && entry_full == 3'b000 && entry_pending == 3'b000;
-  assign rewind = rewind_pending && !take_allowed && pipeline_idle && !free_ready;
+  assign rewind = rewind_pending && settled && !take_allowed && pipeline_idle && !free_ready;
 
   always_ff @(posedge clk) begin
     if (take_new)
@@ -462,10 +478,10 @@ module ras_egress
       land_packet <= started_count;
       rewind_pending <= !fifo_live;
     end else begin
-      assert (rst_n !== 1'b1 || 5'(keep_tail - keep_head) <= 5'(KEEP_DEPTH));
-      assert (rst_n !== 1'b1 || 5'(keep_done - keep_head) <= 5'(keep_landed - keep_head));
-      assert (rst_n !== 1'b1 || 5'(keep_landed - keep_head) <= 5'(keep_replay - keep_head));
-      assert (rst_n !== 1'b1 || 5'(keep_replay - keep_head) <= 5'(keep_tail - keep_head));
+      assert (!reset_seen || rst_n !== 1'b1 || 5'(keep_tail - keep_head) <= 5'(KEEP_DEPTH));
+      assert (!reset_seen || rst_n !== 1'b1 || 5'(keep_done - keep_head) <= 5'(keep_landed - keep_head));
+      assert (!reset_seen || rst_n !== 1'b1 || 5'(keep_landed - keep_head) <= 5'(keep_replay - keep_head));
+      assert (!reset_seen || rst_n !== 1'b1 || 5'(keep_replay - keep_head) <= 5'(keep_tail - keep_head));
       if (free_ready)
         keep_head <= keep_head + 5'd1;
       if (body_finish)
@@ -511,44 +527,64 @@ module ras_egress
     end
   end
 
-  // One drop is counted for a FIFO reset that catches a packet that has
-  // started on m_axis. The port side's open flag is carried over and held for
-  // four cycles, long enough to be seen even when the port side enters reset
-  // first.
-  logic       fifo_live_seen;
-  logic       fifo_fall;
-  logic       port_open;
-  logic       port_open_sync;
-  logic [2:0] busy_hold;
-
-  assign fifo_fall = fifo_live_seen && !fifo_live;
+  // Port side state, carried over. The port side's FIFO flag shows when it
+  // can start no more packets. The start count, the end toggle and that flag
+  // each pass two stages and may land two cycles apart, and started_count
+  // adds one more, so the counts are final four cycles after the flag shows
+  // the reset. The rewind waits five.
+  logic       port_fifo_live;
+  logic       port_live_synced;
+  logic       end_toggle;
+  logic       end_synced;
+  logic [2:0] settle_count;
+  logic       settled;
+
+  sync_cell u_quiet_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .d    (port_fifo_live),
+    .q    (port_live_synced)
+  );
 
-  sync_cell u_busy_sync (
+  sync_cell u_end_sync (
     .clk  (clk),
     .rst_n(rst_n),
-    .d    (port_open),
-    .q    (port_open_sync)
+    .d    (end_toggle),
+    .q    (end_synced)
   );
 
+  assign settled = settle_count == 3'd5;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      settle_count <= 3'd0;
+    else if (!rewind_pending)
+      settle_count <= 3'd0;
+    else if (settle_count != 3'd0 ? !settled : !port_live_synced)
+      settle_count <= settle_count + 3'd1;
+  end
+
+  // One drop is counted for a packet that started on m_axis and had not
+  // ended when the port reset came. Every rewind of one reset sees the same
+  // counts, so the cut is remembered in cut_parity.
+  logic packet_open;
+  logic cut_parity;
+
+  assign packet_open = started_count[0] ^ end_synced ^ cut_parity;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fifo_live_seen <= 1'b0;
-      busy_hold <= 3'd0;
+      cut_parity <= 1'b0;
       ev_egress_drop <= 1'b0;
     end else begin
-      fifo_live_seen <= fifo_live;
-      if (port_open_sync)
-        busy_hold <= 3'd4;
-      else if (busy_hold != 3'd0)
-        busy_hold <= busy_hold - 3'd1;
-      ev_egress_drop <= fifo_fall && busy_hold != 3'd0;
+      ev_egress_drop <= rewind && packet_open;
+      if (rewind && packet_open)
+        cut_parity <= !cut_parity;
     end
   end
 
   // Packets started on m_axis, counted on the port side and carried over in
-  // Gray code. The ring side holds its count while the FIFO is in reset, so a
-  // packet whose first beat is taken in about the last two cycles before a
-  // port reset reaches the ring side is not counted, and is sent again whole.
+  // Gray code. Only ring_rst_n clears the counts on either side.
   logic [4:0] start_gray;
   logic [4:0] start_gray_sync;
   logic [4:0] start_synced;
@@ -557,7 +593,7 @@ module ras_egress
   for (genvar b = 0; b < 5; b++) begin : g_start_sync
     sync_cell u_sync (
       .clk  (clk),
-      .rst_n(fifo_rst_n),
+      .rst_n(rst_n),
       .d    (start_gray[b]),
       .q    (start_gray_sync[b])
     );
@@ -565,8 +601,8 @@ module ras_egress
 
   assign start_synced = gray_to_binary(start_gray_sync);
 
-  always_ff @(posedge clk or negedge fifo_rst_n) begin
-    if (!fifo_rst_n)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
       start_seen <= 5'd0;
     else
       start_seen <= start_synced;
@@ -575,7 +611,7 @@ module ras_egress
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       started_count <= 5'd0;
-    else if (fifo_live)
+    else
       started_count <= started_count + 5'(start_synced - start_seen);
   end
 
@@ -616,8 +652,6 @@ module ras_egress
   assign {port_class, port_src, port_last, port_keep_code, port_data} = fifo_rd_data;
 
   // FIFO read side out of reset
-  logic port_fifo_live;
-
   always_ff @(posedge port_clk or negedge port_fifo_rst_n) begin
     if (!port_fifo_rst_n)
       port_fifo_live <= 1'b0;
@@ -630,6 +664,7 @@ module ras_egress
   logic port_load;
   logic port_pop;
   logic port_close;
+  logic port_open;
   logic open_out;
   logic cut_pending;
 
@@ -677,16 +712,31 @@ module ras_egress
     end
   end
 
-  // Start count. The closing beat of a cut packet starts nothing.
+  // The beat on offer came from the FIFO since its last reset. A beat left on
+  // offer across a ring reset belongs to packets that the ring side has
+  // forgotten, so it is not counted.
+  logic offer_current;
+
+  always_ff @(posedge port_clk or negedge port_fifo_rst_n) begin
+    if (!port_fifo_rst_n)
+      offer_current <= 1'b0;
+    else if (port_pop)
+      offer_current <= 1'b1;
+  end
+
+  // Start count and end toggle. The closing beat of a cut packet starts and
+  // ends nothing.
   logic       port_start;
+  logic       port_end;
   logic [4:0] start_count;
   logic [4:0] start_count_next;
 
-  assign port_start = m_axis_tvalid && m_axis_tready && !port_open && !m_axis_tuser[2];
+  assign port_start = m_axis_tvalid && m_axis_tready && !port_open && !m_axis_tuser[2] && offer_current;
+  assign port_end = m_axis_tvalid && m_axis_tready && m_axis_tlast && !m_axis_tuser[2] && offer_current;
   assign start_count_next = start_count + 5'd1;
 
-  always_ff @(posedge port_clk or negedge port_fifo_rst_n) begin
-    if (!port_fifo_rst_n) begin
+  always_ff @(posedge port_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       start_count <= 5'd0;
       start_gray <= 5'd0;
     end else if (port_start) begin
@@ -695,4 +745,11 @@ module ras_egress
     end
   end
 
+  always_ff @(posedge port_clk or negedge count_rst_n) begin
+    if (!count_rst_n)
+      end_toggle <= 1'b0;
+    else if (port_end)
+      end_toggle <= !end_toggle;
+  end
+
 endmodule
diff --git a/rtl/ras_writer.sv b/rtl/ras_writer.sv
index a83eea0..b6c45b1 100644
--- a/rtl/ras_writer.sv
+++ b/rtl/ras_writer.sv
@@ -29,6 +29,18 @@ module ras_writer
   output logic         ev_no_buffer
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   // Word position
   logic       word_zero;
   logic       word_other;
@@ -173,7 +185,7 @@ module ras_writer
     end else begin
       // Checks wait for a known reset, which the synchronizer gives only
       // after two edges at power-up
-      assert (rst_n !== 1'b1 || (!word_zero || word_index == 2'd0));
+      assert (!reset_seen || rst_n !== 1'b1 || (!word_zero || word_index == 2'd0));
       cd_valid <= word_three;
       ev_payload_crc_error <= word_three && !crc_match;
       ev_no_buffer <= word_three && !cd_has_cell;
diff --git a/rtl/ring_rx_buffer.sv b/rtl/ring_rx_buffer.sv
index e14f54e..87a10fe 100644
--- a/rtl/ring_rx_buffer.sv
+++ b/rtl/ring_rx_buffer.sv
@@ -21,6 +21,18 @@ module ring_rx_buffer (
   output logic         ev_slip
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   localparam int DEPTH = 16;
 
   // Fill is counted in words held from word 0 on. The synchronized write pointer trails the
@@ -266,7 +278,7 @@ module ring_rx_buffer (
   // Every word read must already be visible through the synchronized pointer
   always_ff @(posedge clk) begin
     if (read_word)
-      assert (rst_n !== 1'b1 || (fill_seen != 5'd0 && fill_seen <= 5'(DEPTH + 3)));
+      assert (!reset_seen || rst_n !== 1'b1 || (fill_seen != 5'd0 && fill_seen <= 5'(DEPTH + 3)));
   end
 
 endmodule
diff --git a/rtl/seg_queues.sv b/rtl/seg_queues.sv
index b2cbf0f..4dee439 100644
--- a/rtl/seg_queues.sv
+++ b/rtl/seg_queues.sv
@@ -49,6 +49,18 @@ module seg_queues
   /* verilator lint_on UNUSEDSIGNAL */
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   localparam int QUEUE_BITS = (NUM_DEST > 16) ? 5 : 4;
   localparam int NUM_SEQ = 128;
 
@@ -116,9 +128,9 @@ module seg_queues
       free_map <= free_map_next;
       alloc_valid <= |free_map_next;
       alloc_cell <= lowest_set(free_map_next);
-      assert (rst_n !== 1'b1 || !free_valid || !free_map[free_cell]);
-      assert (rst_n !== 1'b1 || !alloc_take || alloc_valid);
-      assert (rst_n !== 1'b1 || !enq_valid || !free_map[enq_cell]);
+      assert (!reset_seen || rst_n !== 1'b1 || !free_valid || !free_map[free_cell]);
+      assert (!reset_seen || rst_n !== 1'b1 || !alloc_take || alloc_valid);
+      assert (!reset_seen || rst_n !== 1'b1 || !enq_valid || !free_map[enq_cell]);
     end
   end
 
@@ -324,7 +336,7 @@ module seg_queues
       read3_valid <= read2_valid;
       read3_seq <= read2_seq;
       read3_queue <= read2_queue;
-      assert (rst_n !== 1'b1 || !take_fire || !waiting[take_queue]);
+      assert (!reset_seen || rst_n !== 1'b1 || !take_fire || !waiting[take_queue]);
     end
   end
 
@@ -336,8 +348,8 @@ module seg_queues
       link_wr_data <= '0;
       seq_wr_pending <= 1'b0;
     end else begin
-      assert (rst_n !== 1'b1 || !seq_wr_pending || !seq_return);
-      assert (rst_n !== 1'b1 || !(link_rd_en && link_wr_en && (link_rd_addr == link_wr_addr)));
+      assert (!reset_seen || rst_n !== 1'b1 || !seq_wr_pending || !seq_return);
+      assert (!reset_seen || rst_n !== 1'b1 || !(link_rd_en && link_wr_en && (link_rd_addr == link_wr_addr)));
       link_wr_en <= seq_wr_pending || enq_link_write || seq_return;
       seq_wr_pending <= enq_link_write && seq_return;
       if (seq_wr_pending) begin
diff --git a/rtl/slot_access.sv b/rtl/slot_access.sv
index 971d16c..b67b97b 100644
--- a/rtl/slot_access.sv
+++ b/rtl/slot_access.sv
@@ -53,6 +53,18 @@ module slot_access
   output logic         ev_token_regenerated
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   // CRC change for one header bit, from the linearity of the header CRC
   localparam logic [55:0] TOKEN_BIT = 56'(1) << (HDR_TOKEN - HDR_PCRC_LO);
   localparam logic [55:0] MONITOR_BIT = 56'(1) << (HDR_MONITOR - HDR_PCRC_LO);
@@ -457,9 +469,9 @@ module slot_access
   // Contract of the classify flags
   always_ff @(posedge clk) begin
     if (cl_start) begin
-      assert (!(cl_local && cl_returned));
-      assert (!cl_returned || cl_src != cl_dst);
-      assert (cl_crc_ok || !(cl_local || cl_returned));
+      assert (!reset_seen || !(cl_local && cl_returned));
+      assert (!reset_seen || !cl_returned || cl_src != cl_dst);
+      assert (!reset_seen || cl_crc_ok || !(cl_local || cl_returned));
     end
   end
 
diff --git a/rtl/slot_classify.sv b/rtl/slot_classify.sv
index 1e148c4..d455d1f 100644
--- a/rtl/slot_classify.sv
+++ b/rtl/slot_classify.sv
@@ -23,6 +23,18 @@ module slot_classify
   output logic [4:0]   cl_dst
 );
 
+  // Checks wait for a reset of this module, because a two-state start can
+  // set the reset synchronizer to 1 while the pin is still low. Synthesis
+  // drops the flag, which nothing else reads.
+  bit reset_seen;
+
+  initial
+    reset_seen = 1'b0;
+
+  always @(posedge clk)
+    if (rst_n == 1'b0)
+      reset_seen <= 1'b1;
+
   // Header of word 0
   logic       crc_match;
   logic       full;
@@ -51,7 +63,7 @@ module slot_classify
       // Filler words are an empty slot with the token clear. The check waits
       // for a known reset, which the synchronizer gives only after two edges
       // at power-up.
-      assert (rst_n !== 1'b1 || eb_live || eb_data == '0);
+      assert (!reset_seen || rst_n !== 1'b1 || eb_live || eb_data == '0);
     end
   end
 
