--- a/rtl/kayagum_sar.sv
+++ b/rtl/kayagum_sar.sv
@@ -199,6 +199,7 @@
     .clk                 (clk_ring),
     .rst_n               (rst_ring_n),
     .scan_en             (scan_en),
+    .cfg_node_id         (cfg_node_id),
     .cfg_enable          (cfg_enable),
     .cfg_master          (cfg_master),
     .cfg_quota           (cfg_quota),
@@ -277,26 +278,29 @@
   logic [31:0]  link_rd_data;
 
   seg_ingress u_seg_ingress (
-    .port_clk     (clk_port),
-    .port_rst_n   (rst_port_x_n),
-    .mac_rst_n    (rst_port_n),
-    .s_axis_tdata (s_axis_tdata),
-    .s_axis_tkeep (s_axis_tkeep),
-    .s_axis_tlast (s_axis_tlast),
-    .s_axis_tvalid(s_axis_tvalid),
-    .s_axis_tready(s_axis_tready),
-    .s_axis_tdest (s_axis_tdest),
-    .s_axis_tuser (s_axis_tuser),
-    .clk          (clk_ring),
-    .rst_n        (rst_ring_port_n),
-    .scan_en      (scan_en),
-    .ig_valid     (ig_valid),
-    .ig_data      (ig_data),
-    .ig_keep      (ig_keep),
-    .ig_last      (ig_last),
-    .ig_dest      (ig_dest),
-    .ig_class     (ig_class),
-    .ig_ready     (ig_ready)
+    .port_clk       (clk_port),
+    .port_rst_n     (rst_port_x_n),
+    .mac_rst_n      (rst_port_n),
+    .count_rst_n    (rst_port_count_n),
+    .s_axis_tdata   (s_axis_tdata),
+    .s_axis_tkeep   (s_axis_tkeep),
+    .s_axis_tlast   (s_axis_tlast),
+    .s_axis_tvalid  (s_axis_tvalid),
+    .s_axis_tready  (s_axis_tready),
+    .s_axis_tdest   (s_axis_tdest),
+    .s_axis_tuser   (s_axis_tuser),
+    .clk            (clk_ring),
+    .rst_n          (rst_ring_port_n),
+    .ring_rst_n     (rst_ring_n),
+    .scan_en        (scan_en),
+    .ig_valid       (ig_valid),
+    .ig_data        (ig_data),
+    .ig_keep        (ig_keep),
+    .ig_last        (ig_last),
+    .ig_dest        (ig_dest),
+    .ig_class       (ig_class),
+    .ig_ready       (ig_ready),
+    .ev_ingress_drop(ev_ingress_drop)
   );
 
   seg_writer u_seg_writer (
@@ -304,7 +308,6 @@
     .rst_n          (rst_ring_n),
     .ingress_rst_n  (rst_ring_port_n),
     .scan_en        (scan_en),
-    .cfg_node_id    (cfg_node_id),
     .ig_valid       (ig_valid),
     .ig_data        (ig_data),
     .ig_keep        (ig_keep),
@@ -325,8 +328,7 @@
     .enq_valid      (enq_valid),
     .enq_cell       (enq_cell),
     .enq_dest       (enq_dest),
-    .enq_ready      (enq_ready),
-    .ev_ingress_drop(ev_ingress_drop)
+    .enq_ready      (enq_ready)
   );
 
   seg_queues #(
--- a/rtl/seg_ingress.sv
+++ b/rtl/seg_ingress.sv
@@ -1,10 +1,14 @@
 // s_axis slave. Beats cross from port_clk to ring_clk through a FIFO. A ring
 // reset clears the FIFO but not the MAC, so the rest of a packet that was
-// entering is taken and dropped up to its tlast once the FIFO is back.
+// entering is taken and dropped up to its tlast once the FIFO is back. The
+// port side counts the packets that it starts and the ring side those whose
+// last beat it reads, so after a port reset the difference is the number of
+// packets that the reset lost.
 module seg_ingress (
   input  logic        port_clk,
   input  logic        port_rst_n,
   input  logic        mac_rst_n,
+  input  logic        count_rst_n,
   input  logic [63:0] s_axis_tdata,
   input  logic [7:0]  s_axis_tkeep,
   input  logic        s_axis_tlast,
@@ -14,6 +18,7 @@
   input  logic [1:0]  s_axis_tuser,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ring_rst_n,
   input  logic        scan_en,
   output logic        ig_valid,
   output logic [63:0] ig_data,
@@ -21,7 +26,8 @@
   output logic        ig_last,
   output logic [4:0]  ig_dest,
   output logic [1:0]  ig_class,
-  input  logic        ig_ready
+  input  logic        ig_ready,
+  output logic        ev_ingress_drop
 );
 
   localparam int BEAT_WIDTH = 64 + 8 + 1 + 5 + 2;
@@ -83,4 +89,105 @@
 
   assign {ig_class, ig_dest, ig_last, ig_keep, ig_data} = ring_beat;
 
+  // Packets started into the FIFO, counted on the port side and carried over
+  // in Gray code. Only ring_rst_n clears the counts on either side.
+  logic       port_start;
+  logic [3:0] start_count;
+  logic [3:0] start_count_next;
+  logic [3:0] start_gray;
+
+  assign port_start = beat_taken && !discard && !in_packet;
+  assign start_count_next = start_count + 4'd1;
+
+  always_ff @(posedge port_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
+      start_count <= 4'd0;
+      start_gray <= 4'd0;
+    end else if (port_start) begin
+      start_count <= start_count_next;
+      start_gray <= start_count_next ^ (start_count_next >> 1);
+    end
+  end
+
+  logic [3:0] start_gray_sync;
+  logic [3:0] start_synced;
+  logic       live_synced;
+
+  for (genvar b = 0; b < 4; b++) begin : g_start_sync
+    sync_cell u_sync (
+      .clk  (clk),
+      .rst_n(ring_rst_n),
+      .d    (start_gray[b]),
+      .q    (start_gray_sync[b])
+    );
+  end
+
+  for (genvar b = 0; b < 4; b++) begin : g_start_binary
+    assign start_synced[b] = ^start_gray_sync[3:b];
+  end
+
+  sync_cell u_live_sync (
+    .clk  (clk),
+    .rst_n(ring_rst_n),
+    .d    (fifo_up),
+    .q    (live_synced)
+  );
+
+  // After a port reset the ring side waits until the port side shows the
+  // reset, and then two more cycles, because the start count and that flag
+  // each pass two stages and may land a cycle apart. The packets started and
+  // not read to their last beat are then counted as drops, one a cycle. The
+  // count is taken once per reset, long before the port side can start a
+  // new packet.
+  logic       packet_read;
+  logic       cut_pending;
+  logic       cut_taken;
+  logic [1:0] settle_count;
+  logic       settled;
+  logic [3:0] read_count;
+  logic [3:0] cut_packets;
+  logic [4:0] drop_left;
+
+  assign packet_read = ig_valid && ig_ready && ig_last;
+  assign settled = settle_count == 2'd2;
+  assign cut_packets = start_synced - read_count;
+
+  always_ff @(posedge clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      cut_pending <= 1'b0;
+      cut_taken <= 1'b0;
+      settle_count <= 2'd0;
+      read_count <= 4'd0;
+      drop_left <= 5'd0;
+      ev_ingress_drop <= 1'b0;
+    end else begin
+      if (settled) begin
+        cut_pending <= 1'b0;
+        cut_taken <= 1'b1;
+      end else begin
+        if (!rst_n && !cut_taken)
+          cut_pending <= 1'b1;
+        if (rst_n)
+          cut_taken <= 1'b0;
+      end
+
+      if (!cut_pending || settled)
+        settle_count <= 2'd0;
+      else if (settle_count != 2'd0 || !live_synced)
+        settle_count <= settle_count + 2'd1;
+
+      if (settled) begin
+        read_count <= start_synced;
+        drop_left <= drop_left + {1'b0, cut_packets} - {4'd0, drop_left != 5'd0};
+      end else begin
+        if (packet_read)
+          read_count <= read_count + 4'd1;
+        if (drop_left != 5'd0)
+          drop_left <= drop_left - 5'd1;
+      end
+
+      ev_ingress_drop <= drop_left != 5'd0;
+    end
+  end
+
 endmodule
--- a/rtl/seg_writer.sv
+++ b/rtl/seg_writer.sv
@@ -11,7 +11,6 @@
   input  logic         rst_n,
   input  logic         ingress_rst_n,
   input  logic         scan_en,
-  input  logic [4:0]   cfg_node_id,
   input  logic         ig_valid,
   input  logic [63:0]  ig_data,
   input  logic [7:0]   ig_keep,
@@ -32,8 +31,7 @@
   output logic         enq_valid,
   output logic [6:0]   enq_cell,
   output logic [4:0]   enq_dest,
-  input  logic         enq_ready,
-  output logic         ev_ingress_drop
+  input  logic         enq_ready
 );
 
   // CRC over zero halves, as constant matrices
@@ -92,7 +90,6 @@
   logic        in_asked;
   logic        in_known;
   logic [7:0]  in_seq;
-  logic        beat_waiting;
 
   // Finish stage
   logic        fin_valid;
@@ -280,12 +277,7 @@
       in_asked <= 1'b0;
       in_known <= 1'b0;
       in_seq <= '0;
-      beat_waiting <= 1'b0;
-      ev_ingress_drop <= 1'b0;
     end else begin
-      beat_waiting <= ig_valid && !ig_ready;
-      ev_ingress_drop <= !ingress_rst_n && (in_packet || beat_waiting);
-
       if (!ingress_rst_n) begin
         beat_index <= '0;
         in_packet <= 1'b0;
@@ -380,13 +372,14 @@
   assign header_write = fin_valid && fin_word[2] && fin_crc_ready && seq_known && (!enq_valid || enq_ready) && port_free;
   assign header_seq = fin_known ? fin_seq : seq_value;
 
+  // Source stays 0 here, and slot access puts in NODE_ID as the cell is inserted
   always_comb begin
     word0 = '0;
     word0[63:0] = fin_low;
     word0[HDR_FULL] = 1'b1;
     word0[HDR_TOKEN] = 1'b0;
     word0[HDR_MONITOR] = 1'b0;
-    word0[HDR_SRC_HI:HDR_SRC_LO] = cfg_node_id;
+    word0[HDR_SRC_HI:HDR_SRC_LO] = '0;
     word0[HDR_DST_HI:HDR_DST_LO] = fin_dest;
     word0[HDR_CLASS_HI:HDR_CLASS_LO] = fin_class;
     word0[HDR_SEQ_HI:HDR_SEQ_LO] = header_seq;
--- a/rtl/slot_access.sv
+++ b/rtl/slot_access.sv
@@ -10,6 +10,7 @@
   input  logic         rst_n,
   input  logic         scan_en,
 
+  input  logic [4:0]   cfg_node_id,
   input  logic         cfg_enable,
   input  logic         cfg_master,
   input  logic [7:0]   cfg_quota,
@@ -71,6 +72,10 @@
   localparam logic [7:0] TOKEN_CRC = header_crc(TOKEN_BIT);
   localparam logic [7:0] MONITOR_CRC = header_crc(MONITOR_BIT);
 
+  function automatic logic [7:0] source_crc(input logic [4:0] source);
+    return header_crc(56'(source) << (HDR_SRC_LO - HDR_PCRC_LO));
+  endfunction
+
   // Token master states
   typedef enum logic [1:0] {
     MASTER_IDLE,
@@ -121,8 +126,8 @@
 
   assign token_arrived = cl_crc_ok && cl_token;
   assign token_back = master_on && token_arrived;
-  assign token_early = token_back && master_state == MASTER_RUN && early_due;
-  assign token_drop = token_early || (token_back && master_state == MASTER_PURGE);
+  assign token_early = token_back && early_due && (master_state == MASTER_RUN || (master_state == MASTER_MEASURE && rotation_valid));
+  assign token_drop = token_early || (token_back && (master_state == MASTER_PURGE || master_state == MASTER_IDLE));
 
   always_comb begin
     token_start = 1'b0;
@@ -229,10 +234,12 @@
 
   assign rm_data = stage2_data;
 
-  // Staged cell, captured with the decision
+  // Staged cell, captured with the decision. The segmentation buffer holds
+  // source 0, so the node's ID goes in here and its CRC columns are added.
   logic         hold_load;
   logic         hold_clk;
   logic [511:0] hold_cell;
+  logic [511:0] staged_cell;
 
   assign hold_load = cl_start && ins_valid;
 
@@ -243,8 +250,14 @@
     .gated_clk  (hold_clk)
   );
 
+  always_comb begin
+    staged_cell = ins_data;
+    staged_cell[HDR_SRC_HI:HDR_SRC_LO] = cfg_node_id;
+    staged_cell[HDR_CRC_HI:HDR_CRC_LO] = ins_data[HDR_CRC_HI:HDR_CRC_LO] ^ source_crc(cfg_node_id);
+  end
+
   always_ff @(posedge hold_clk)
-    hold_cell <= ins_data;
+    hold_cell <= staged_cell;
 
   // Stage 3, the transmit register
   logic [127:0] cell_word;
@@ -326,13 +339,20 @@
     end else if (cl_start) begin
       case (master_state)
         // A token from before the reset or the enable may still be out, so the
-        // master removes every token for 4096 slots before it starts its own.
+        // master removes every token for 4096 slots, this one included, before
+        // it starts its own.
         MASTER_IDLE: begin
           master_state <= MASTER_PURGE;
-          purge_count <= 17'd4096;
+          purge_count <= 17'd4095;
         end
+        // After a regeneration R is still valid, so a token that was only
+        // late is removed as early rather than measured as a short rotation.
         MASTER_MEASURE: begin
-          if (token_back) begin
+          if (token_early) begin
+            master_state <= MASTER_PURGE;
+            rotation_valid <= 1'b0;
+            purge_count <= {rotation, 1'b0};
+          end else if (token_back) begin
             master_state <= MASTER_RUN;
             rotation <= slot_count;
             rotation_valid <= 1'b1;
--- a/model/kayagum_model.py
+++ b/model/kayagum_model.py
@@ -311,6 +311,7 @@
     def __init__(self, timeout_rotations=4):
         self.timeout_rotations = timeout_rotations
         self.rotation = None
+        self.measured = False
         self.measuring = False
         self.since = 0
         self.purge = self.PURGE_SLOTS
@@ -320,7 +321,7 @@
         self.regenerated = 0
 
     def limit(self):
-        if self.rotation is None:
+        if not self.measured:
             return self.UNMEASURED_TIMEOUT
         if self.timeout_rotations == 0:
             return None
@@ -346,22 +347,20 @@
                 self.start_pending = True
             return False
 
-        if token_in and self.measuring:
-            self.rotation = self.since
+        # A return after a regeneration is held to the last R too, so a late
+        # token does not pass for a short rotation
+        if token_in and self.measured and self.since < self.rotation - 1:
+            self.removed += 1
+            self.blank = 2 * self.rotation
+            self.measured = False
             self.measuring = False
-            self.since = 0
-            return True
-        if token_in and self.rotation is not None and self.since >= self.rotation - 1:
+            return False
+        if token_in and (self.measuring or self.measured):
             self.rotation = self.since
+            self.measured = True
+            self.measuring = False
             self.since = 0
             return True
-        if token_in:
-            self.removed += 1
-            self.blank = 2 * (self.rotation or 0)
-            self.measuring = False
-            if not self.blank:
-                self.start_pending = True
-            return False
 
         # A start is put off by one slot when that slot has a header CRC error
         if crc_error:
@@ -423,6 +422,7 @@
         can_insert = case in (EMPTY, LOCAL, RETURNED) and self.enable
         if can_insert and staged is not None and self.credit > 0:
             self.credit -= 1
+            staged.source = self.node_id
             staged.token = token
             staged.monitor = int(self.master)
             self.count("SENT", staged.dest)
--- a/model/test_kayagum_model.py
+++ b/model/test_kayagum_model.py
@@ -152,6 +152,15 @@
     assert node.credit == 1
 
 
+def test_inserted_cell_takes_node_id_of_the_insertion():
+    node = model.Node(28)
+    node.credit = 1
+    cell = model.Cell(0, 23, 2, 0, 1, 0, bytes(56))
+    out, inserted = node.slot([model.empty_word0(0), 0, 0, 0], cell)
+    assert inserted is not None and model.get_field(out[0], "source") == 28
+    assert model.header_crc(out[0]) == model.get_field(out[0], "crc")
+
+
 def test_no_insertion_after_crc_error_or_unclaimed():
     master = model.Node(7, master=True, quota=4)
     master.credit = 4
@@ -207,11 +216,14 @@
 PURGE = model.TokenMaster.PURGE_SLOTS
 
 
-def run_loop(master, length, slots, inject=(), lose=()):
+def run_loop(master, length, slots, inject=(), lose=(), slip=(), loop=None):
     """A loop of `length` slots behind the master; returns the departure slots of tokens."""
-    loop = deque([0] * length)
+    if loop is None:
+        loop = deque([0] * length)
     departures = []
     for index in range(slots):
+        if index in slip:
+            loop.appendleft(0)
         token_in = loop.popleft()
         if index in lose:
             token_in = 0
@@ -276,6 +288,29 @@
     assert master.rotation == 9
 
 
+def test_late_token_after_one_rotation_timeout_removed_as_early():
+    master = model.TokenMaster(1)
+    loop = deque([0] * 17)
+    start = PURGE
+    # The slip delays the token due at +85 to +86, after the timeout at +85
+    departures = run_loop(master, 17, start + 400, slip={start + 85}, loop=loop)
+    assert master.regenerated == 1 and master.removed == 1
+    assert start + 85 in departures
+    # The late token starts 2R = 34 slots of removal, and a new token follows
+    assert start + 86 + 35 in departures
+    tail = departures[departures.index(start + 121):]
+    assert all(b - a == 18 for a, b in zip(tail, tail[1:]))
+    assert master.rotation == 18 and sum(loop) == 1
+
+
+def test_timeout_is_4096_slots_until_measured_again():
+    master = model.TokenMaster(1)
+    start = PURGE
+    departures = run_loop(master, 9, start + 4200, inject={start + 40}, lose=set(range(start + 45, start + 4200)))
+    # Early token at +40, new token at +59 and lost, next start 4096 slots later
+    assert master.removed == 1 and departures[-2:] == [start + 59, start + 59 + 4096]
+
+
 def test_return_one_slot_early_is_accepted():
     master = model.TokenMaster(4)
     master.purge = 1
