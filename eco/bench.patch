diff --git a/tb/kayagum_sar_tb.sv b/tb/kayagum_sar_tb.sv
index 63bced0..56062e0 100644
--- a/tb/kayagum_sar_tb.sv
+++ b/tb/kayagum_sar_tb.sv
@@ -69,6 +69,11 @@ module kayagum_sar_tb;
     if (tx_start)
       tx_start_hclk <= hclk;
 
+  realtime hclk_rise = 0.0;
+
+  always @(posedge hclk)
+    hclk_rise = $realtime;
+
   // ring_clk, with hclk divided from it in the same step so that the edges align.
   // Edges are placed from the start time, so rounding to 1 ps never accumulates.
   initial begin : ring_clock
@@ -162,6 +167,7 @@ module kayagum_sar_tb;
   // The rest of the system
   tb_ahb_master u_ahb (
     .hclk     (hclk),
+    .hrst_n   (hrst_n),
     .hsel     (ahb_hsel),
     .haddr    (ahb_haddr),
     .htrans   (ahb_htrans),
@@ -865,9 +871,37 @@ module kayagum_sar_tb;
     source_always_valid = 0;
     micro(15.0);
     drain("buffers");
+
+    // A two-cell packet to each destination on its own, so that every queue
+    // is taken while no other queue is ready. The round robin then has only
+    // that queue to look at, and it must not offer the head just taken again.
+    source_single_cell = 0;
+    source_min_length = CELL_BYTES + 1;
+    source_max_length = 2 * CELL_BYTES;
+    source_always_valid = 1;
+    for (int d = 0; d < 32; d++)
+      send_alone("buffers", 5'(d));
+    drain("buffers, lone queues");
     check_counters("buffers");
   endtask
 
+  // One packet from s_axis to the given destination, with nothing else in
+  // the segmentation queues, and a wait until its last cell is on the ring
+  task automatic send_alone(string label, logic [4:0] dest);
+    int steps;
+    source_dests.delete();
+    source_dests.push_back(dest);
+    source_run = 1;
+    wait (u_source.offered);
+    source_run = 0;
+    wait (!u_source.offered);
+    for (steps = 0; steps < 200 && seg_outstanding() > 0; steps++)
+      micro(0.1);
+    if (seg_outstanding() > 0)
+      tb_error($sformatf("%s: packet to %0d still in the node after 20 us", label, dest));
+    micro(1.0);
+  endtask
+
   // Peak load, with a local cell in every slot while the node has cells to send
   task automatic run_peak();
     int slots_before;
@@ -1149,6 +1183,68 @@ module kayagum_sar_tb;
     u_peer.queue_packet(packet);
   endtask
 
+  // A transfer whose address phase the slave samples at the given hclk edge
+  // from now, driven 1 ns after the edge before it. The first edge's
+  // address goes out at once, so that it is on the bus when a reset pin
+  // released just now lets the slave sample it.
+  task automatic transfer_at_edge(int edge_number, logic [11:0] address, bit write, logic [31:0] wdata,
+                                  output logic [31:0] rdata, output bit error);
+    if ($realtime - hclk_rise < 0.5)
+      #1;
+    repeat (edge_number - 1) @(posedge hclk);
+    if (edge_number > 1)
+      #1;
+    u_ahb.transfer(address, write, wdata, rdata, error, 3'b010, 1);
+  endtask
+
+  // One access right after ring_rst_n or port_rst_n rose. Kind 0 writes
+  // TOKEN_TIMEOUT, 1 reads NODE_ID, and 2 reads CNT_OUT_DROP, which may
+  // answer ERROR or OKAY with a value in the given range, as allowed.
+  task automatic access_after_release(string label, int kind, int edge_number, bit error_allowed,
+                                      bit okay_allowed, logic [31:0] drop_low, logic [31:0] drop_high);
+    logic [31:0] value;
+    logic [31:0] written;
+    bit error;
+    string what;
+    string response;
+    config_t cfg;
+    cfg = config_now();
+    written = (cfg.token_timeout == 4) ? 32'd5 : 32'd4;
+    case (kind)
+      0: begin
+        what = "TOKEN_TIMEOUT write";
+        transfer_at_edge(edge_number, REG_TOKEN_TIMEOUT, 1, written, value, error);
+        cfg.token_timeout = int'(written);
+        config_push(cfg, $realtime);
+      end
+      1: begin
+        what = "NODE_ID read";
+        transfer_at_edge(edge_number, REG_NODE_ID, 0, '0, value, error);
+      end
+      default: begin
+        what = "CNT_OUT_DROP read";
+        transfer_at_edge(edge_number, counter_address(CNT_OUT_DROP), 0, '0, value, error);
+      end
+    endcase
+    what = $sformatf("%s: %s sampled at hclk edge %0d after the release", label, what, edge_number);
+    response = error ? "ERROR" : "OKAY";
+    tb_note($sformatf("%s: %s after %0d wait cycles", what, response, u_ahb.transfer_waits));
+    if (kind == 2 && error) begin
+      if (!error_allowed)
+        tb_error($sformatf("%s answered ERROR", what));
+    end else if (kind == 2 && !okay_allowed) begin
+      tb_error($sformatf("%s answered OKAY with %h, ERROR expected", what, value));
+    end else if (error) begin
+      tb_error($sformatf("%s answered ERROR", what));
+    end else if (kind == 0) begin
+      expect_reg(REG_TOKEN_TIMEOUT, 32'hF, written, what);
+    end else if (kind == 1 && value[4:0] !== cfg.node_id) begin
+      tb_error($sformatf("%s gave %h, %h expected", what, value, cfg.node_id));
+    end else if (kind == 2 && (value < drop_low || value > drop_high)) begin
+      tb_error($sformatf("%s gave %0d, %0d to %0d expected", what, value, drop_low, drop_high));
+    end
+  endtask
+
   task automatic run_reset_ring();
     logic [31:0] value;
     bit error;
@@ -1222,10 +1318,61 @@ module kayagum_sar_tb;
     check_counters("reset_ring");
     if (u_sink.packets_cut == 0)
       tb_error("reset_ring: no m_axis packet was closed with tuser[2]");
+
+    // Accesses at the first three hclk edges after ring_rst_n falls and after
+    // it rises, with the traffic stopped. Configuration registers answer at
+    // once. A ring_clk register gives ERROR while the ring_clk logic is in
+    // reset. With the pin changed 1 ns after an hclk edge, that logic enters
+    // and leaves reset at the next hclk edge, its second ring_clk edge, and a
+    // transfer sampled there may see either side.
+    for (int kind = 0; kind < 3; kind++)
+      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
+        ring_reset_pulse(edge_number);
+        access_after_release("reset_ring", kind, edge_number, edge_number == 1, 1, 0, 0);
+        micro(1.0);
+      end
+    micro(5.0);
+    check_counters("reset_ring, after the short resets");
+  endtask
+
+  // ring_rst_n for about ten hclk cycles, from and to 1 ns after an hclk
+  // edge, with a counter read sampled at the given edge after it falls
+  task automatic ring_reset_pulse(int edge_number);
+    logic [31:0] local_before;
+    logic [31:0] value;
+    bit error;
+    string what;
+    string response;
+    open_loss_window();
+    read_counter(CNT_LOCAL, local_before);
+    @(posedge hclk);
+    #1;
+    ring_rst_n = 0;
+    seg_mark_may_drop();
+    ras_mark_may_drop();
+    transfer_at_edge(edge_number, counter_address(CNT_LOCAL), 0, '0, value, error);
+    what = $sformatf("reset_ring: CNT_LOCAL read sampled at hclk edge %0d after ring_rst_n fell", edge_number);
+    response = error ? "ERROR" : $sformatf("OKAY with %0d", value);
+    tb_note($sformatf("%s: %s, %0d before", what, response, local_before));
+    if (!error && edge_number > 1)
+      tb_error($sformatf("%s answered OKAY with %0d, ERROR expected", what, value));
+    else if (!error && value != local_before)
+      tb_error($sformatf("%s answered OKAY with %0d, ERROR or %0d expected", what, value, local_before));
+    ring_cycles(2);
+    counters_clear();
+    ras_reset();
+    u_monitor.forget();
+    repeat (8) @(posedge hclk);
+    #1;
+    ring_rst_n = 1;
+    seg_reset();
+    u_monitor.loss_until = $realtime + 1500.0;
+    count_maybe(CNT_SLIP, 3);
   endtask
 
   task automatic run_reset_h();
     logic [31:0] value;
+    logic [31:0] sent_peer;
     bit error;
     config_t cfg;
     start_reset_traffic();
@@ -1247,28 +1394,74 @@ module kayagum_sar_tb;
       tb_error("reset_h: access during hrst_n answered ERROR");
     micro(5.0);
 
-    // The slave takes address phases from the third rising hclk edge after
-    // release. A write sampled at the first edge has no effect, and one
-    // sampled at the third must take effect.
-    @(posedge hclk);
-    #0.5;
-    hrst_n = 1;
-    queue_ring_cell();
-    u_ahb.transfer(REG_QUOTA, 1, 32'd6, value, error, 3'b010, 1);
-    if (error)
-      tb_error("reset_h: write at the first edge after hrst_n answered ERROR");
-    #0.5;
-    u_ahb.transfer(REG_QUOTA, 1, 32'd5, value, error, 3'b010, 1);
-    if (error)
-      tb_error("reset_h: write at the third edge after hrst_n answered ERROR");
-    expect_reg(REG_QUOTA, 32'hFF, 32'd5, "QUOTA written at the third edge after hrst_n");
-    expect_reg(REG_NODE_ID, 32'h1F, 32'h0, "NODE_ID after hrst_n");
-    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after hrst_n");
-    expect_reg(REG_TOKEN_TIMEOUT, 32'hF, 32'h4, "TOKEN_TIMEOUT after hrst_n");
-    expect_reg(REG_SWEEP_INTERVAL, 32'hFFFF, 32'd256, "SWEEP_INTERVAL after hrst_n");
-    cfg = config_now();
-    cfg.quota = 5;
-    config_push(cfg, $realtime);
+    // Writes sampled at the first, second and third hclk edges after hrst_n
+    // rises. The first waits while the configuration registers are still in
+    // reset, and each takes effect.
+    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
+      logic [31:0] quota;
+      quota = 32'(16 + edge_number);
+      hrst_pulse();
+      if (edge_number == 1)
+        queue_ring_cell();
+      transfer_at_edge(edge_number, REG_QUOTA, 1, quota, value, error);
+      if (error)
+        tb_error($sformatf("reset_h: write sampled at hclk edge %0d after hrst_n answered ERROR", edge_number));
+      tb_note($sformatf("reset_h: write sampled at hclk edge %0d after hrst_n waited %0d cycles", edge_number,
+                        u_ahb.transfer_waits));
+      expect_reg(REG_QUOTA, 32'hFF, quota, $sformatf("reset_h: QUOTA written at hclk edge %0d after hrst_n",
+                                                     edge_number));
+      cfg = config_now();
+      cfg.quota = int'(quota);
+      config_push(cfg, $realtime);
+      if (edge_number == 1) begin
+        expect_reg(REG_NODE_ID, 32'h1F, 32'h0, "NODE_ID after hrst_n");
+        expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after hrst_n");
+        expect_reg(REG_TOKEN_TIMEOUT, 32'hF, 32'h4, "TOKEN_TIMEOUT after hrst_n");
+        expect_reg(REG_SWEEP_INTERVAL, 32'hFFFF, 32'd256, "SWEEP_INTERVAL after hrst_n");
+      end
+    end
+
+    // Reads at the same edges. QUOTA, written just before, gives its reset
+    // value. SENT for the peer is ring state, which hrst_n keeps, and stays
+    // still while the node is disabled.
+    for (int edge_number = 1; edge_number <= 3; edge_number++)
+      for (int kind = 0; kind < 3; kind++) begin
+        logic [11:0] address;
+        logic [31:0] expected;
+        string name;
+        case (kind)
+          0: begin
+            address = REG_QUOTA;
+            expected = 32'd4;
+            name = "QUOTA";
+            u_ahb.write_ok(REG_QUOTA, 32'h21);
+            cfg = config_now();
+            cfg.quota = 32'h21;
+            config_push(cfg, $realtime);
+          end
+          1: begin
+            address = REG_ID;
+            expected = ID_VALUE;
+            name = "ID";
+          end
+          default: begin
+            address = counter_address(PEER_ID);
+            read_reg(address, expected);
+            sent_peer = expected;
+            name = $sformatf("SENT[%0d]", PEER_ID);
+          end
+        endcase
+        hrst_pulse();
+        transfer_at_edge(edge_number, address, 0, '0, value, error);
+        if (error)
+          tb_error($sformatf("reset_h: %s read sampled at hclk edge %0d after hrst_n answered ERROR", name,
+                             edge_number));
+        else if (value !== expected)
+          tb_error($sformatf("reset_h: %s read sampled at hclk edge %0d after hrst_n gave %h, %h expected", name,
+                             edge_number, value, expected));
+      end
+    if (sent_peer == 0)
+      tb_error("reset_h: SENT for the peer was zero, so its reads after hrst_n prove little");
     micro(5.0);
     configure(node_config(1, 8));
     micro(20.0);
@@ -1276,6 +1469,20 @@ module kayagum_sar_tb;
     check_counters("reset_h");
   endtask
 
+  // hrst_n for eight hclk cycles, released 1 ns after an hclk edge as AHB
+  // requires. The configuration goes back to its reset values.
+  task automatic hrst_pulse();
+    if (hrst_n) begin
+      config_push(reset_config(), $realtime);
+      @(posedge hclk);
+      #1;
+      hrst_n = 0;
+    end
+    repeat (8) @(posedge hclk);
+    #1;
+    hrst_n = 1;
+  endtask
+
   task automatic run_reset_rx();
     logic [31:0] value;
     bit error;
@@ -1309,7 +1516,15 @@ module kayagum_sar_tb;
   task automatic run_reset_port();
     logic [31:0] value;
     bit error;
+    int capacity_before;
+    int capacity_after;
+    int access;
     start_reset_traffic();
+    measure_capacity("reset_port, before", capacity_before);
+    traffic_both_ways(50, 80);
+    source_always_valid = 1;
+    add_self_traffic();
+    micro(15.0);
 
     // Stall m_axis inside a packet with complete packets queued behind it, so
     // that the egress FIFO holds their beats when port_rst_n arrives
@@ -1335,10 +1550,162 @@ module kayagum_sar_tb;
       u_ahb.read(REG_ID, value, error);
     join_none
     micro(25.0);
-    drain("reset_port");
+
+    // Resets in each of the first port_clk cycles after m_axis took the
+    // first beat of a long packet, at three points in the cycle, in the
+    // first two cycles at four more, and once well into a packet
+    peer_min_length = 100;
+    source_min_length = 100;
+    sink_ready_percent = 100;
+    micro(5.0);
+    access = 0;
+    for (int round = 0; round < 3; round++)
+      for (int cycles = 0; cycles <= 5; cycles++)
+        port_reset_timed(0, cycles, 3.0 + 5.0 * round, access++);
+    for (int round = 0; round < 4; round++)
+      for (int cycles = 0; cycles <= 1; cycles++)
+        port_reset_timed(0, cycles, 1.0 + 4.5 * round, access++);
+    port_reset_timed(0, 9, 3.0, access++);
+
+    // Resets just after the last beat of a packet, with the next held back
+    for (int round = 0; round < 2; round++)
+      for (int cycles = 0; cycles <= 3; cycles++)
+        port_reset_timed(1, cycles, 3.0 + 8.0 * round, access++);
+
+    // Shortest resets while a cell asks for its sequence number
+    for (int round = 0; round < 3; round++)
+      for (int cycles = 0; cycles <= 4; cycles++)
+        port_reset_short(cycles, 3.0 + 5.0 * round);
+    peer_min_length = 25;
+    source_min_length = 25;
+
+    // Cells of the cut packets must all be free again
+    measure_capacity("reset_port, after", capacity_after);
+    if (capacity_after != capacity_before)
+      tb_error($sformatf("reset_port: reassembly buffer took %0d cells after the resets, %0d before", capacity_after,
+                         capacity_before));
     check_counters("reset_port");
     read_counter(CNT_IN_DROP, value);
     tb_note($sformatf("reset_port: %0d s_axis packets counted as dropped", value));
+    read_counter(CNT_OUT_DROP, value);
+    tb_note($sformatf("reset_port: %0d m_axis packets counted as cut", value));
+  endtask
+
+  // Bytes of the packet that m_axis is sending, by the model
+  function automatic int egress_packet_bytes();
+    foreach (ras_ready[i])
+      if (ras_ready[i].source == u_sink.packet_tid && ras_ready[i].cls == u_sink.packet_tuser[1:0])
+        return ras_ready[i].data.size();
+    return 0;
+  endfunction
+
+  // port_rst_n a number of port_clk cycles and an offset in ns after m_axis
+  // took the first beat of a long packet, or after it took the last beat of
+  // a packet while the next one is held back. CNT_OUT_DROP must count the
+  // first case once and the second never. One register access follows the
+  // release.
+  task automatic port_reset_timed(bit after_last, int cycles, realtime offset, int access);
+    logic [31:0] drop_before;
+    logic [31:0] drop_after;
+    int expected;
+    string label;
+    string beat;
+    beat = after_last ? "last" : "first";
+    label = $sformatf("reset_port: reset %0d cycles and %0.0f ns after the %s beat", cycles, offset, beat);
+    expected = after_last ? 0 : 1;
+    read_counter(CNT_OUT_DROP, drop_before);
+    if (after_last) begin
+      @(u_sink.packet_ended);
+      sink_hold_low = 1;
+    end else begin
+      forever begin
+        @(u_sink.packet_started);
+        if (egress_packet_bytes() > 8 * (cycles + 2))
+          break;
+      end
+    end
+    repeat (cycles) @(posedge port_clk);
+    #(offset);
+    if ((u_sink.beats_in_packet > 0) != !after_last)
+      tb_error($sformatf("%s: m_axis has %0d beats of a packet open at the reset", label, u_sink.beats_in_packet));
+    tb_note($sformatf("%s: port_rst_n falls with %0d beats of the packet taken", label,
+                      after_last ? 0 : u_sink.beats_in_packet));
+    port_rst_n = 0;
+    sink_hold_low = 0;
+    repeat (8) @(posedge port_clk);
+    #3;
+    port_rst_n = 1;
+    access_after_release(label, access % 3, access / 3 % 3 + 1, 0, 1, drop_before, drop_before + expected);
+    micro(2.0);
+    read_counter(CNT_OUT_DROP, drop_after);
+    if (drop_after - drop_before != expected)
+      tb_error($sformatf("%s: CNT_OUT_DROP rose by %0d, %0d expected", label, drop_after - drop_before, expected));
+    micro(2.0);
+  endtask
+
+  // port_rst_n for the shortest time allowed, four port_clk cycles, falling
+  // a number of cycles and an offset in ns after s_axis took the first beat
+  // of a long packet. That beat's cell is then asking for its sequence
+  // number, and the MAC offers a one-beat packet as the port is released.
+  // The model checks the numbers and contents of the cells that follow, and
+  // the one-beat packet must reach m_axis or the peer.
+  task automatic port_reset_short(int cycles, realtime offset);
+    forever begin
+      @(posedge port_clk);
+      #0.5;
+      if (u_source.taken != null && u_source.cycle == u_source.taken_first_cycle)
+        break;
+    end
+    repeat (cycles) @(posedge port_clk);
+    #(offset - 0.5);
+    port_rst_n = 0;
+    repeat (4) @(posedge port_clk);
+    #3;
+    source_min_length = 1;
+    source_max_length = 8;
+    port_rst_n = 1;
+    #1;
+    source_min_length = 100;
+    source_max_length = 200;
+    micro(3.0);
+  endtask
+
+  // Cells that the reassembly buffer takes from empty while m_axis is
+  // stalled, from single-cell packets of 56 bytes. Cells already on the
+  // egress side could add to the 128, so two measurements are compared
+  // rather than one with the buffer's size.
+  task automatic measure_capacity(string label, output int accepted);
+    int sent_before;
+    int sent;
+    int delivered_before;
+    logic [31:0] dropped_before;
+    logic [31:0] dropped;
+    drain(label);
+    read_counter(CNT_NO_BUFFER, dropped_before);
+    sink_hold_low = 1;
+    peer_single_cell = 1;
+    peer_min_length = CELL_BYTES;
+    peer_max_length = CELL_BYTES;
+    peer_outstanding_limit = 100000;
+    peer_send_percent = 100;
+    sent_before = peer_cells_to_dut;
+    delivered_before = u_sink.packets_received;
+    peer_send = 1;
+    wait (peer_cells_to_dut - sent_before >= NUM_CELLS + 40);
+    peer_send = 0;
+    micro(3.0);
+    read_counter(CNT_NO_BUFFER, dropped);
+    sent = peer_cells_to_dut - sent_before;
+    accepted = sent - int'(dropped - dropped_before);
+    sink_hold_low = 0;
+    drain(label);
+    if (u_sink.packets_received - delivered_before != accepted)
+      tb_error($sformatf("%s: %0d packets delivered, %0d cells taken", label,
+                         u_sink.packets_received - delivered_before, accepted));
+    tb_note($sformatf("%s: %0d of %0d cells taken with m_axis stalled", label, accepted, sent));
+    peer_single_cell = 0;
+    peer_max_length = 200;
+    peer_outstanding_limit = 40;
   endtask
 
   initial begin : main
diff --git a/tb/kayagum_tb_pkg.sv b/tb/kayagum_tb_pkg.sv
index b0f2306..da74398 100644
--- a/tb/kayagum_tb_pkg.sv
+++ b/tb/kayagum_tb_pkg.sv
@@ -377,11 +377,19 @@ package kayagum_tb_pkg;
   logic [7:0] seg_seq_next[32][4];
   int seg_cells_checked = 0;
 
+  // Port resets since the last cell of each destination and class, counted
+  // from the first that may have cut one of its packets. Cells that were
+  // built before the cut do not end the count. From the second reset on,
+  // one sequence number can be left unused.
+  int seg_cuts[32][4];
+
   function automatic void seg_reset();
     for (int d = 0; d < 32; d++) begin
       seg_pending[d].delete();
-      for (int c = 0; c < 4; c++)
+      for (int c = 0; c < 4; c++) begin
         seg_seq_next[d][c] = 0;
+        seg_cuts[d][c] = 0;
+      end
     end
   endfunction
 
@@ -423,7 +431,8 @@ package kayagum_tb_pkg;
       if (ok && (packet.data.size() > CELL_BYTES * k)) begin
         expected = packet.make_cell(k, seq_of(slot), source_of(slot));
         ok = cell_key(expected) == cell_key(slot);
-        if (seq_of(slot) != seg_seq_next[dest][cls])
+        if (seq_of(slot) != seg_seq_next[dest][cls] &&
+            !(seg_cuts[dest][cls] >= 2 && seq_of(slot) == seg_seq_next[dest][cls] + 8'd1))
           ok = 0;
       end else begin
         ok = 0;
@@ -434,6 +443,8 @@ package kayagum_tb_pkg;
         if (!monitor_either && has_monitor(slot) != monitor_expected)
           tb_error($sformatf("inserted cell of %s has monitor %0b", packet.describe(), has_monitor(slot)));
         seg_seq_next[dest][cls] = seq_of(slot) + 8'd1;
+        if (!packet.may_drop)
+          seg_cuts[dest][cls] = 0;
         packet.cells_sent++;
         seg_cells_checked++;
         if (packet.complete && packet.cells_sent == packet.cell_count())
diff --git a/tb/tb_ahb_master.sv b/tb/tb_ahb_master.sv
index 8637203..b79b447 100644
--- a/tb/tb_ahb_master.sv
+++ b/tb/tb_ahb_master.sv
@@ -2,6 +2,7 @@
 `timescale 1ns/1ps
 module tb_ahb_master (
   input  logic        hclk,
+  input  logic        hrst_n,
   output logic        hsel,
   output logic [11:0] haddr,
   output logic [1:0]  htrans,
@@ -17,8 +18,16 @@ module tb_ahb_master (
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] NONSEQ = 2'b10;
 
-  bit data_phase = 0;
+  // Bus state as the slave samples it at each hclk edge
+  int release_edges = 0;
+  bit in_data = 0;
   bit error_second = 0;
+  int waits_seen = 0;
+  int waits_expected = 0;
+  int address_edge = 0;
+
+  // Wait cycles of the last transfer, for the test sequences
+  int transfer_waits = 0;
 
   initial begin
     hsel = 0;
@@ -29,24 +38,49 @@ module tb_ahb_master (
     hwdata = '0;
   end
 
-  // OKAY with no wait state, or ERROR over two cycles
+  // OKAY after its wait states, or ERROR over two cycles. Only an OKAY
+  // transfer sampled at the first edge after hrst_n rises waits, for one
+  // cycle, because the configuration registers are still in reset.
   always @(posedge hclk) begin
+    release_edges = hrst_n ? release_edges + 1 : 0;
     if (!bus_checks) begin
-      error_second <= 0;
+      in_data = 0;
+      error_second = 0;
+    end else if ($isunknown({hreadyout, hresp})) begin
+      tb_error($sformatf("AHB hreadyout %b hresp %b unknown", hreadyout, hresp));
     end else if (error_second) begin
       if (!(hresp && hreadyout))
         tb_error($sformatf("AHB ERROR response: second cycle has hresp %b hreadyout %b", hresp, hreadyout));
-      error_second <= 0;
-    end else if ($isunknown({hreadyout, hresp})) begin
-      tb_error($sformatf("AHB hreadyout %b hresp %b unknown", hreadyout, hresp));
-    end else if (data_phase) begin
-      if (hresp && !hreadyout)
-        error_second <= 1;
-      else if (hresp || !hreadyout)
-        tb_error($sformatf("AHB data phase ended with hresp %b hreadyout %b", hresp, hreadyout));
+      error_second = 0;
+      in_data = 0;
+    end else if (in_data) begin
+      if (hresp && !hreadyout) begin
+        error_second = 1;
+      end else if (hresp) begin
+        tb_error("AHB data phase ended with hresp 1 and no first ERROR cycle");
+        in_data = 0;
+      end else if (!hreadyout) begin
+        waits_seen++;
+        if (waits_seen == waits_expected + 1)
+          tb_error($sformatf("AHB transfer sampled at edge %0d after hrst_n rose waits more than %0d cycles",
+                             address_edge, waits_expected));
+      end else begin
+        if (waits_seen != waits_expected)
+          tb_error($sformatf("AHB transfer sampled at edge %0d after hrst_n rose ended OKAY after %0d wait cycles, %0d expected",
+                             address_edge, waits_seen, waits_expected));
+        in_data = 0;
+      end
     end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
       tb_error($sformatf("AHB idle bus shows hreadyout %b hresp %b", hreadyout, hresp));
     end
+
+    // A new address phase, taken when the bus is ready
+    if (bus_checks && !in_data && hsel && htrans == NONSEQ && hreadyout === 1'b1) begin
+      in_data = 1;
+      waits_seen = 0;
+      address_edge = release_edges;
+      waits_expected = (release_edges == 1) ? 1 : 0;
+    end
   end
 
   // Address phase, then the data phase until hreadyout
@@ -63,22 +97,23 @@ module tb_ahb_master (
     hwrite = write;
     hsize = size;
     @(posedge hclk);
-    data_phase = 1;
     #1;
     hsel = 0;
     htrans = IDLE;
     hwrite = 0;
     hwdata = wdata;
     error = 0;
+    transfer_waits = 0;
     forever begin
       @(posedge hclk);
       if (hreadyout)
         break;
       error = hresp;
+      if (!hresp)
+        transfer_waits++;
     end
     error = error | hresp;
     rdata = hrdata;
-    data_phase = 0;
   endtask
 
   task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error);
diff --git a/tb/tb_axis_sink.sv b/tb/tb_axis_sink.sv
index 2b63135..65025d7 100644
--- a/tb/tb_axis_sink.sv
+++ b/tb/tb_axis_sink.sv
@@ -27,6 +27,15 @@ module tb_axis_sink (
   int ring_reset_edges = 0;
   int port_reset_edges = 0;
   int beats_after_ring_reset = 0;
+  bit offered_before_reset = 0;
+
+  // Packets that port_rst_n cut, which must never arrive again
+  tb_packet cut_by_reset[$];
+  realtime cut_time[$];
+
+  // Packet boundaries, for the test sequences
+  event packet_started;
+  event packet_ended;
 
   // Results for the test sequences
   int packets_received = 0;
@@ -82,8 +91,25 @@ module tb_axis_sink (
     return mask;
   endfunction
 
-  function automatic void finish_packet(bit cut);
+  // A whole packet with the source, class and bytes of one that a port reset cut
+  function automatic void check_not_cut(bit cut);
+    bit same;
+    if (cut)
+      return;
+    foreach (cut_by_reset[i]) begin
+      same = cut_by_reset[i].source == packet_tid && cut_by_reset[i].cls == packet_tuser[1:0] &&
+             cut_by_reset[i].data.size() == received.size();
+      for (int b = 0; same && b < received.size(); b++)
+        same = received[b] == cut_by_reset[i].data[b];
+      if (same)
+        tb_error($sformatf("m_axis sent %s from %0d again after port_rst_n cut it at %0.1f ns",
+                           cut_by_reset[i].describe(), cut_by_reset[i].source, cut_time[i]));
+    end
+  endfunction
+
+  function automatic tb_packet finish_packet(bit cut);
     tb_packet expected;
+    check_not_cut(cut);
     expected = match_packet(cut);
     if (expected == null) begin
       string head;
@@ -103,6 +129,7 @@ module tb_axis_sink (
     ras_delivered++;
     received.delete();
     beats_in_packet = 0;
+    return expected;
   endfunction
 
   always @(posedge port_clk) begin
@@ -129,8 +156,10 @@ module tb_axis_sink (
       if (measuring)
         measure_beats++;
 
+      // A first beat that was on offer before ring_rst_n may still be taken,
+      // and the closing beat follows
       if (beats_in_packet == 0) begin
-        if (ring_reset_edges > 3)
+        if (ring_reset_edges > 3 && !offered_before_reset)
           tb_error("m_axis packet started while ring_rst_n is asserted");
         if (tuser[2])
           tb_error("m_axis closing beat with tuser[2] outside a cut packet");
@@ -147,7 +176,7 @@ module tb_axis_sink (
           tb_error($sformatf("m_axis closing beat has tlast %b tkeep %h tdata %h", tlast, tkeep, tdata));
         if (beats_in_packet == 0)
           tb_error("m_axis closing beat with no packet in progress");
-        finish_packet(1);
+        void'(finish_packet(1));
       end else begin
         if (!keep_ok(tkeep, tlast))
           tb_error($sformatf("m_axis tkeep %h with tlast %b", tkeep, tlast));
@@ -160,23 +189,36 @@ module tb_axis_sink (
           if (tkeep[lane])
             received.push_back(tdata[8 * lane +: 8]);
         beats_in_packet++;
-        if (tlast)
-          finish_packet(0);
+        if (beats_in_packet == 1 && !tlast)
+          -> packet_started;
+        if (tlast) begin
+          void'(finish_packet(0));
+          -> packet_ended;
+        end
       end
     end
 
+    offered_before_reset = held && (offered_before_reset || ring_reset_edges <= 3);
+
     #1;
-    if (sink_hold_low)
+    if (sink_hold_low || !port_rst_n)
       tready = 0;
     else
       tready = $urandom_range(99) < sink_ready_percent;
   end
 
-  // The MAC is reset with port_rst_n and drops what it has of a packet
+  // The MAC is reset with port_rst_n, so it stops taking beats at once and
+  // drops what it has of a packet
   always @(negedge port_rst_n) begin
+    tready = 0;
     if (bus_checks && beats_in_packet > 0) begin
+      tb_packet cut;
       count_certain(CNT_OUT_DROP);
-      finish_packet(1);
+      cut = finish_packet(1);
+      if (cut != null) begin
+        cut_by_reset.push_back(cut);
+        cut_time.push_back($realtime);
+      end
     end
     received.delete();
     beats_in_packet = 0;
diff --git a/tb/tb_axis_source.sv b/tb/tb_axis_source.sv
index 589ea21..56b1eae 100644
--- a/tb/tb_axis_source.sv
+++ b/tb/tb_axis_source.sv
@@ -200,12 +200,22 @@ module tb_axis_source (
   // writer when port_rst_n hit may be cut short, and one or more is counted
   function automatic void port_reset_catch();
     int open_long;
+    bit caught[32][4];
     open_long = (taken != null) && (cycle - taken_first_cycle >= 20) && ring_rst_n;
-    foreach (recent[i])
+    foreach (caught[d, c])
+      caught[d][c] = 0;
+    foreach (recent[i]) begin
       recent[i].may_drop = 1;
-    if (taken != null)
+      caught[recent[i].dest][recent[i].cls] = 1;
+    end
+    if (taken != null) begin
       taken.may_drop = 1;
+      caught[taken.dest][taken.cls] = 1;
+    end
     if (ring_rst_n) begin
+      foreach (caught[d, c])
+        if (caught[d][c] || seg_cuts[d][c] > 0)
+          seg_cuts[d][c]++;
       if (open_long)
         count_certain(CNT_IN_DROP);
       count_maybe(CNT_IN_DROP, recent.size() + 1 - open_long);
