--- a/tb/kayagum_sar_tb.sv
+++ b/tb/kayagum_sar_tb.sv
@@ -1157,6 +1157,122 @@
     drain("relock");
   endtask
 
+  // Token master cases on a ring of 17 slots. The node becomes master with
+  // the token on every full slot that reaches it, and later, with
+  // TOKEN_TIMEOUT at 1, its token comes back one slot late.
+  task automatic run_token();
+    int rotation;
+    int rotation_after;
+    int tokens;
+    logic [31:0] status;
+    logic [31:0] new_before;
+    logic [31:0] new_after;
+    logic [31:0] drop_before;
+    logic [31:0] drop_after;
+    config_t cfg;
+
+    // Peer FIFO of 13 slots, and the node not yet enabled
+    u_peer.target_depth = 13;
+    u_peer.priming = 1;
+    cfg = config_now();
+    cfg.node_id = DUT_ID;
+    cfg.quota = 4;
+    cfg.token_timeout = 1;
+    configure(cfg);
+
+    // Cells to absent nodes fill the ring and circle, each with the token
+    peer_absent_percent = 100;
+    peer_send_percent = 100;
+    peer_send = 1;
+    u_peer.token_on_full = 1;
+    micro(5.0);
+    cfg.enable = 1;
+    cfg.master = 1;
+    fork
+      config_write(REG_CTRL, 32'h3, cfg);
+      check_master_start("token");
+    join
+    u_peer.token_on_full = 0;
+    peer_send = 0;
+    peer_absent_percent = 0;
+    wait_first_token("token");
+
+    // One slot added to the ring while the token is out
+    traffic_both_ways(40, 90);
+    micro(10.0);
+    check_rotation("token, before the added slot", rotation);
+    read_counter(CNT_TOKEN_NEW, new_before);
+    read_counter(CNT_TOKEN_DROP, drop_before);
+    tokens = mon_tx_tokens;
+    u_peer.add_slot = 1;
+
+    // A regeneration R slots after the last return, then the late token
+    // removed as early and a new measurement
+    count_certain(CNT_TOKEN_NEW);
+    count_certain(CNT_TOKEN_DROP);
+    slots(20 * rotation);
+    if (mon_tx_tokens - tokens > 22)
+      tb_error($sformatf("token: %0d tokens left the node in 20 rotations after a slot was added, 22 at most expected",
+                         mon_tx_tokens - tokens));
+    read_reg(REG_STATUS, status);
+    if (int'(status[31:16]) != rotation && int'(status[31:16]) != rotation + 1)
+      tb_error($sformatf("token: STATUS.ROTATION %0d after a slot was added, %0d or %0d expected", status[31:16],
+                         rotation, rotation + 1));
+    read_counter(CNT_TOKEN_NEW, new_after);
+    read_counter(CNT_TOKEN_DROP, drop_after);
+    if (new_after - new_before != 1 || drop_after - drop_before != 1)
+      tb_error($sformatf("token: %0d tokens regenerated and %0d early tokens removed after a slot was added, one each expected",
+                         new_after - new_before, drop_after - drop_before));
+    check_rotation("token, after the added slot", rotation_after);
+    if (rotation_after != rotation && rotation_after != rotation + 1)
+      tb_error($sformatf("token: token every %0d slots after a slot was added, %0d or %0d expected", rotation_after,
+                         rotation, rotation + 1));
+    drain("token");
+    check_counters("token");
+  endtask
+
+  // Transmitted slots from a CTRL write that makes the node master. Every
+  // slot is full, so the first that leaves with monitor set is the node's
+  // first as master. It and the slots after it must leave without the token.
+  task automatic check_master_start(string label);
+    logic [127:0] header;
+    int forwarded;
+    bit started;
+    forwarded = 0;
+    started = 0;
+    for (int slot = 0; slot < 200; slot++) begin
+      do
+        @(negedge ring_clk);
+      while (tx_start !== 1'b1);
+      header = tx_data;
+      started = header[125];
+      if (started)
+        break;
+      if (!header[127] || !header[126]) begin
+        tb_error($sformatf("%s: slot with full %0b and token %0b left before the node was master, so its first slot as master is unknown",
+                           label, header[127], header[126]));
+        return;
+      end
+      forwarded++;
+    end
+    if (!started) begin
+      tb_error($sformatf("%s: no slot left with monitor set within 200 slots of the CTRL write", label));
+      return;
+    end
+    tb_note($sformatf("%s: first slot as master after %0d forwarded, source %0d dest %0d token %0b monitor %0b", label,
+                      forwarded, header[124:120], header[119:115], header[126], header[125]));
+    if (header[126])
+      tb_error($sformatf("%s: first slot that the node sent as master left with the token: cell from %0d to %0d with token 1, monitor 1",
+                         label, header[124:120], header[119:115]));
+    for (int slot = 1; slot < 64; slot++) begin
+      do
+        @(negedge ring_clk);
+      while (tx_start !== 1'b1);
+      if (tx_data[126])
+        tb_error($sformatf("%s: slot %0d after the node became master left with the token", label, slot));
+    end
+  endtask
+
   // Resets, each alone in mid-traffic
   task automatic start_reset_traffic();
     configure(node_config(1, 8));
@@ -1375,6 +1491,9 @@
     logic [31:0] sent_peer;
     bit error;
     config_t cfg;
+    hrst_cut_packets();
+    peer_master = 0;
+    peer_dut_dest = DUT_ID;
     start_reset_traffic();
 
     // Registers away from their reset values, then hrst_n
@@ -1469,6 +1588,76 @@
     check_counters("reset_h");
   endtask
 
+  // hrst_n while the node is not master and its cells wait for the token,
+  // which the peer holds. A packet to the node itself is cut into cells
+  // across the reset and four more packets follow while NODE_ID reads 0.
+  // Every cell must leave with the ID that software writes back, so the
+  // packet to the node itself arrives whole.
+  task automatic hrst_cut_packets();
+    config_t cfg;
+    int beats;
+    int from_node;
+    int steps;
+
+    // Node 28 in traffic, with the peer as master
+    peer_master = 1;
+    cfg = node_config(0, 8);
+    cfg.node_id = DUT_HRST_ID;
+    configure(cfg);
+    peer_dut_dest = DUT_HRST_ID;
+    traffic_both_ways(50, 90);
+    source_always_valid = 1;
+    micro(10.0);
+
+    // Token held until the credit is spent and cells wait
+    peer_hold_token = 1;
+    micro(3.0);
+    source_run = 0;
+    wait (!u_source.offered);
+    micro(1.0);
+    if (seg_outstanding() == 0)
+      tb_error("reset_h: no cell waited in the queues with the token held");
+
+    // hrst_n for six hclk cycles while s_axis takes the packet to the node
+    from_node = u_sink.packets_from[DUT_HRST_ID];
+    beats = u_source.beats_taken;
+    script_packet(DUT_HRST_ID, 2'd1, 400);
+    script_packet(5'd23, 2'd2, 177);
+    script_packet(5'd23, 2'd0, 170);
+    script_packet(5'd6, 2'd3, 153);
+    script_packet(5'd6, 2'd1, 126);
+    while (u_source.beats_taken == beats)
+      @(posedge port_clk);
+    config_push(reset_config(), $realtime + CONFIG_LEAD_CYCLES * ring_period);
+    ring_cycles(CONFIG_LEAD_CYCLES + 1);
+    if (u_source.taken == null || u_source.taken.dest != DUT_HRST_ID)
+      tb_error("reset_h: the packet to the node itself was not entering when hrst_n fell");
+    hrst_n = 0;
+    repeat (6) @(posedge hclk);
+    #1;
+    hrst_n = 1;
+    while (source_script.size() > 0 || u_source.offered)
+      @(posedge port_clk);
+
+    // Set up again, then the token goes round
+    cfg = config_now();
+    cfg.node_id = DUT_HRST_ID;
+    cfg.quota = 8;
+    cfg.token_timeout = 4;
+    cfg.sweep_interval = 64;
+    cfg.enable = 1;
+    cfg.master = 0;
+    configure(cfg);
+    peer_hold_token = 0;
+    for (steps = 0; steps < 400 && seg_outstanding() > 0; steps++)
+      micro(0.1);
+    drain("reset_h, cells cut across hrst_n");
+    if (u_sink.packets_from[DUT_HRST_ID] != from_node + 1)
+      tb_error($sformatf("reset_h: %0d packets from node %0d left on m_axis, the one cut into cells across hrst_n expected",
+                         u_sink.packets_from[DUT_HRST_ID] - from_node, DUT_HRST_ID));
+    check_counters("reset_h, cells cut across hrst_n");
+  endtask
+
   // hrst_n for eight hclk cycles, released 1 ns after an hclk edge as AHB
   // requires. The configuration goes back to its reset values.
   task automatic hrst_pulse();
@@ -1589,6 +1778,186 @@
     tb_note($sformatf("reset_port: %0d s_axis packets counted as dropped", value));
     read_counter(CNT_OUT_DROP, value);
     tb_note($sformatf("reset_port: %0d m_axis packets counted as cut", value));
+
+    // Resets in the cycle after the first or second beat of a long packet,
+    // and after three one-beat packets back to back, with only the ring
+    // traffic going on
+    drain("reset_port, before the early cuts");
+    traffic_both_ways(50, 100);
+    source_run = 0;
+    source_always_valid = 1;
+    for (int beats = 1; beats <= 2; beats++)
+      for (int round = 0; round < 2; round++)
+        port_reset_ingress($sformatf("reset_port: reset %0.0f ns after beat %0d of a 400-byte packet",
+                                     3.0 + 8.0 * round, beats), 1, 400, beats, 3.0 + 8.0 * round);
+    for (int round = 0; round < 2; round++)
+      port_reset_ingress($sformatf("reset_port: reset %0.0f ns after the last of three one-beat packets", 3.0 + 8.0 * round),
+                         3, 8, 3, 3.0 + 8.0 * round);
+    drain("reset_port, early cuts");
+    check_counters("reset_port, early cuts");
+
+    // Resets at each of the five alignments of port_clk with ring_clk, held
+    // six to eight port_clk cycles, with the MAC offering a new packet from
+    // the release
+    traffic_both_ways(50, 100);
+    source_run = 0;
+    source_always_valid = 1;
+    for (int align = 0; align < 5; align++)
+      for (int low_cycles = 6; low_cycles <= 8; low_cycles++)
+        port_reset_restart(align, low_cycles, 1.0 + 3.5 * ((align + low_cycles) % 4));
+
+    // Shortest resets, rising 14.5 and 15.5 ns after a port_clk edge. The
+    // next edge then comes soon after the release and s_axis takes the new
+    // packet as early as it can, while a release just after a ring_clk edge
+    // leaves the ring side in reset longest. The cut must be counted before
+    // the new packet's start reaches the ring side.
+    for (int align = 0; align < 5; align++)
+      for (int low_cycles = 4; low_cycles <= 5; low_cycles++)
+        for (int late = 0; late < 2; late++)
+          port_reset_restart(align, low_cycles, 14.5 + late);
+    drain("reset_port, restarts");
+    check_counters("reset_port, restarts");
+  endtask
+
+  // port_rst_n for a number of port_clk cycles, falling an offset in ns after
+  // a port_clk edge inside a 400-byte packet and rising the same offset after
+  // another. The edge before the fall is one whose cycle count modulo five is
+  // the given alignment, because port_clk and ring_clk line up again every
+  // five port_clk cycles. The MAC offers a 200-byte packet from the release,
+  // and s_axis must take its first beat in the first cycle of s_axis_tready.
+  // CNT_IN_DROP must count the cut packet and not the new one, which must
+  // reach the ring whole.
+  task automatic port_reset_restart(int align, int low_cycles, realtime offset);
+    tb_packet caught[$];
+    tb_packet first;
+    logic [31:0] drop_before;
+    logic [31:0] drop_after;
+    realtime begun;
+    string label;
+    int start;
+    int cycles;
+    int cut;
+    label = $sformatf("reset_port: reset of %0d cycles at alignment %0d, %0.1f ns after the edges", low_cycles, align,
+                      offset);
+    micro(1.0);
+    read_counter(CNT_IN_DROP, drop_before);
+
+    // Long packet cut after its first beats
+    begun = $realtime;
+    start = u_source.beats_taken;
+    script_packet(PEER_ID, 2'd0, 400);
+    forever begin
+      @(posedge port_clk);
+      #0.5;
+      if (u_source.beats_taken != start && u_source.cycle % 5 == align)
+        break;
+    end
+    #(offset - 0.5);
+    foreach (seg_pending[PEER_ID][i])
+      if (seg_pending[PEER_ID][i].stamp >= begun)
+        caught.push_back(seg_pending[PEER_ID][i]);
+    port_rst_n = 0;
+    repeat (low_cycles) @(posedge port_clk);
+    #(offset);
+    script_packet(PEER_ID, 2'd3, 200);
+    port_rst_n = 1;
+
+    // First beat of the new packet as s_axis_tready rises
+    cycles = 0;
+    do begin
+      @(posedge port_clk);
+      #0.5;
+      cycles++;
+    end while (s_axis_tready !== 1'b1 && cycles < 8);
+    if (s_axis_tready !== 1'b1)
+      tb_error($sformatf("%s: s_axis_tready still low %0d port_clk cycles after the release", label, cycles));
+    else if (s_axis_tvalid !== 1'b1 || u_source.offered_beat != 0)
+      tb_error($sformatf("%s: the MAC was not offering the first beat of its packet as s_axis_tready rose", label));
+    start = u_source.beats_taken;
+    @(posedge port_clk);
+    #0.5;
+    first = u_source.taken;
+    if (u_source.beats_taken != start + 1 || first == null || first.cls != 2'd3 || first.data.size() != 8) begin
+      tb_error($sformatf("%s: s_axis did not take the first beat of the new packet in the first cycle of s_axis_tready",
+                         label));
+      first = null;
+    end
+
+    // Cut packet counted, new packet on the ring whole
+    for (int step = 0; step < 100 && first != null; step++) begin
+      if (first.complete && first.cells_sent == first.cell_count())
+        break;
+      micro(0.1);
+    end
+    cut = 0;
+    foreach (caught[i])
+      if (!caught[i].complete)
+        cut++;
+    read_counter(CNT_IN_DROP, drop_after);
+    tb_note($sformatf("%s: %0d packets cut, CNT_IN_DROP rose by %0d, s_axis_tready high %0d cycles after the release",
+                      label, cut, drop_after - drop_before, cycles));
+    if (caught.size() != 1 || cut != 1)
+      tb_error($sformatf("%s: s_axis took %0d packets before the reset and %0d of them were cut, one expected", label,
+                         caught.size(), cut));
+    if (first != null && !(first.complete && first.cells_sent == first.cell_count()))
+      tb_error($sformatf("%s: the packet taken as s_axis_tready rose reached the ring with %0d of its %0d cells", label,
+                         first.cells_sent, first.cell_count()));
+    if (drop_after - drop_before != cut)
+      tb_error($sformatf("%s: CNT_IN_DROP rose by %0d, %0d expected for the packets cut, and none for the one taken after the reset",
+                         label, drop_after - drop_before, cut));
+  endtask
+
+  // Packets of the given length on s_axis at full rate, and port_rst_n for
+  // about 90 ns from an offset in ns after s_axis took the given number of
+  // their beats. Each packet that s_axis took, in part or whole, and that
+  // does not reach the ring whole must count one in CNT_IN_DROP.
+  task automatic port_reset_ingress(string label, int packets, int length, int beats, realtime offset);
+    tb_packet caught[$];
+    logic [31:0] drop_before;
+    logic [31:0] drop_after;
+    realtime begun;
+    int start;
+    int lost;
+    micro(2.0);
+    read_counter(CNT_IN_DROP, drop_before);
+    begun = $realtime;
+    start = u_source.beats_taken;
+    for (int i = 0; i < packets; i++)
+      script_packet(PEER_ID, 2'(i), length);
+    forever begin
+      @(posedge port_clk);
+      #0.5;
+      if (u_source.beats_taken - start >= beats)
+        break;
+    end
+    #(offset - 0.5);
+    foreach (seg_pending[PEER_ID][i])
+      if (seg_pending[PEER_ID][i].stamp >= begun)
+        caught.push_back(seg_pending[PEER_ID][i]);
+    port_rst_n = 0;
+    #90;
+    port_rst_n = 1;
+
+    // Cells that were queued leave within a few rotations
+    for (int step = 0; step < 100; step++) begin
+      lost = 0;
+      foreach (caught[i])
+        if (!caught[i].complete || caught[i].cells_sent < caught[i].cell_count())
+          lost++;
+      if (lost == 0)
+        break;
+      micro(0.1);
+    end
+    read_counter(CNT_IN_DROP, drop_after);
+    tb_note($sformatf("%s: %0d of %0d packets taken did not reach the ring, CNT_IN_DROP rose by %0d", label, lost,
+                      caught.size(), drop_after - drop_before));
+    if (caught.size() != packets)
+      tb_error($sformatf("%s: s_axis took %0d packets before the reset, %0d expected", label, caught.size(), packets));
+    else if (lost == 0)
+      tb_error($sformatf("%s: every packet reached the ring, so the reset caught none", label));
+    if (drop_after - drop_before != lost)
+      tb_error($sformatf("%s: CNT_IN_DROP rose by %0d, %0d expected for the packets that did not reach the ring",
+                         label, drop_after - drop_before, lost));
   endtask
 
   // Bytes of the packet that m_axis is sending, by the model
@@ -1725,6 +2094,7 @@
       "framing": run_framing();
       "slip": run_slip();
       "peak": run_peak();
+      "token": run_token();
       default: tb_error($sformatf("unknown run %s", test_name));
     endcase
     end_run();
--- a/tb/kayagum_tb_pkg.sv
+++ b/tb/kayagum_tb_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [4:0] ABSENT_ID = 5'd20;
   localparam logic [4:0] ABSENT_OTHER_ID = 5'd25;
   localparam logic [4:0] GHOST_ID = 5'd30;
+  localparam logic [4:0] DUT_HRST_ID = 5'd28;
 
   // Register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -665,6 +666,23 @@
     end
   endfunction
 
+  // A packet that a test sequence has s_axis offer
+  typedef struct {
+    logic [4:0] dest;
+    logic [1:0] cls;
+    int length;
+  } source_packet_t;
+
+  source_packet_t source_script[$];
+
+  function automatic void script_packet(logic [4:0] dest, logic [1:0] cls, int length);
+    source_packet_t packet;
+    packet.dest = dest;
+    packet.cls = cls;
+    packet.length = length;
+    source_script.push_back(packet);
+  endfunction
+
   // Shared knobs of the bench modules, set by the test sequences
   bit bus_checks = 0;               // reset has acted, so outputs are judged
   bit source_run = 0;               // s_axis offers packets
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -9,7 +9,7 @@
 # that design.json lists, because the netlists that sign-off simulates are
 # flat and have no modules to bind them to.
 TB_CHECKS := tb/tb_state_checks.sv
-TB_RUNS := workload reset_ring reset_h reset_rx reset_port errors buffers framing slip peak
+TB_RUNS := workload reset_ring reset_h reset_rx reset_port errors buffers framing slip peak token
 TB_PERIOD_NS ?= 13.333
 TB_JOBS ?= 4
 
--- a/tb/tb_axis_sink.sv
+++ b/tb/tb_axis_sink.sv
@@ -39,6 +39,7 @@
 
   // Results for the test sequences
   int packets_received = 0;
+  int packets_from[32];
   int packets_cut = 0;
   int beats_received = 0;
   int measure_beats = 0;
@@ -122,10 +123,12 @@
       cells_delivered += expected.cells_sent;
       ras_occupancy -= expected.cells_sent;
     end
-    if (cut)
+    if (cut) begin
       packets_cut++;
-    else
+    end else begin
       packets_received++;
+      packets_from[packet_tid]++;
+    end
     ras_delivered++;
     received.delete();
     beats_in_packet = 0;
--- a/tb/tb_axis_source.sv
+++ b/tb/tb_axis_source.sv
@@ -34,6 +34,7 @@
   // Beats taken and packets cut by a reset, for the test sequences
   int measure_beats = 0;
   bit measuring = 0;
+  int beats_taken = 0;
 
   // Port-side packets that a reset may have caught inside the node
   realtime recent_start[$];
@@ -50,15 +51,23 @@
 
   function automatic void draw_packet();
     int length;
-    length = $urandom_range(source_max_length, source_min_length);
-    if (source_single_cell && length > CELL_BYTES)
-      length = $urandom_range(CELL_BYTES, 1);
-    offered_dest = source_dests.size() ? source_dests[$urandom_range(source_dests.size() - 1)] : PEER_ID;
-    offered_class = 2'($urandom_range(3));
-    if (source_sweep) begin
-      offered_dest = 5'(sweep_index);
-      offered_class = 2'(sweep_index >> 5);
-      sweep_index = (sweep_index + 1) % 128;
+    if (source_script.size() > 0) begin
+      source_packet_t next;
+      next = source_script.pop_front();
+      length = next.length;
+      offered_dest = next.dest;
+      offered_class = next.cls;
+    end else begin
+      length = $urandom_range(source_max_length, source_min_length);
+      if (source_single_cell && length > CELL_BYTES)
+        length = $urandom_range(CELL_BYTES, 1);
+      offered_dest = source_dests.size() ? source_dests[$urandom_range(source_dests.size() - 1)] : PEER_ID;
+      offered_class = 2'($urandom_range(3));
+      if (source_sweep) begin
+        offered_dest = 5'(sweep_index);
+        offered_class = 2'(sweep_index >> 5);
+        sweep_index = (sweep_index + 1) % 128;
+      end
     end
     offered_data.delete();
     for (int i = 0; i < length; i++)
@@ -146,6 +155,7 @@
       if (reset_edges > 2)
         tb_error("s_axis beat taken while the port side is in reset");
       record_beat();
+      beats_taken++;
       offered_beat++;
       beat_gone = 1;
       if (tlast)
@@ -157,7 +167,7 @@
       if (beat_gone)
         tvalid = 0;
       beat_gone = 0;
-      if (!offered && source_run)
+      if (!offered && (source_run || source_script.size() > 0))
         draw_packet();
       if (!offered) begin
         tvalid = 0;
--- a/tb/tb_ring_monitor.sv
+++ b/tb/tb_ring_monitor.sv
@@ -262,18 +262,34 @@
     bit enabled;
     bit master_all;
     bit master_any;
+    logic [31:0] node_ids;
     mon_tx_inserted++;
     configs_between(stamp - 2 * CONFIG_DELAY_CYCLES * ring_period_ns, stamp, found);
     enabled = 0;
     master_all = 1;
     master_any = 0;
+    node_ids = '0;
     foreach (found[i]) begin
       enabled |= found[i].enable;
       master_all &= found[i].master;
       master_any |= found[i].master;
+      if (found[i].enable)
+        node_ids[found[i].node_id] = 1'b1;
     end
     if (!enabled)
       tb_error("a cell was inserted while the node is not enabled");
+
+    // The source is NODE_ID as the slot is decided, whenever the cell was cut
+    if (enabled && !node_ids[source_of(slot)]) begin
+      string names;
+      names = "";
+      for (int id = 0; id < 32; id++)
+        if (node_ids[id])
+          names = {names, names == "" ? "" : " or ", $sformatf("%0d", id)};
+      tb_error($sformatf("cell to %0d class %0d seq %0d left with source %0d, NODE_ID %s when its slot was decided",
+                         dest_of(slot), class_of(slot), seq_of(slot), source_of(slot), names));
+    end
+
     if (credit <= 0)
       tb_error($sformatf("cell to %0d inserted with no credit left", dest_of(slot)));
     credit--;
--- a/tb/tb_ring_peer.sv
+++ b/tb/tb_ring_peer.sv
@@ -41,6 +41,13 @@
   bit skip_sequence_next_cell = 0;
   int corrupted_cells = 0;
 
+  // Ring faults, also set by the test sequences. An added slot is an elastic
+  // slip that lengthens the ring by one slot. With token_on_full the peer
+  // sets the token on every full slot that it sends, as a faulty former
+  // master can leave them.
+  bit add_slot = 0;
+  bit token_on_full = 0;
+
   initial begin
     rx_data = '0;
     rx_start = 0;
@@ -163,6 +170,8 @@
       corrupt_token = 0;
       slot[65] = !slot[65];
     end
+    if (token_on_full && is_full(slot) && crc_ok(slot[127:0]))
+      slot = set_token(slot, 1);
     return slot;
   endfunction
 
@@ -175,7 +184,12 @@
       void'(fifo.pop_front());
       peer_slips++;
     end
-    if (!priming && fifo.size() > 0) begin
+    if (!priming && add_slot) begin
+      add_slot = 0;
+      peer_slips++;
+      slot = '0;
+      slot[127:0] = empty_word0(0);
+    end else if (!priming && fifo.size() > 0) begin
       slot = fifo.pop_front();
     end else begin
       slot = '0;
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=buffers",
       "+test=framing",
       "+test=slip",
-      "+test=peak"
+      "+test=peak",
+      "+test=token"
     ]
   },
   "spec": "doc/interface.rst",
