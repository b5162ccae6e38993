// Bench constants, slot rules and the scoreboards that the bench modules share
`timescale 1ns/1ps
package kayagum_tb_pkg;

  // Node IDs on the modelled ring
  localparam logic [4:0] DUT_ID = 5'd7;
  localparam logic [4:0] DUT_NEW_ID = 5'd9;
  localparam logic [4:0] PEER_ID = 5'd12;
  localparam logic [4:0] ABSENT_ID = 5'd20;
  localparam logic [4:0] ABSENT_OTHER_ID = 5'd25;
  localparam logic [4:0] GHOST_ID = 5'd30;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_NODE_ID = 12'h008;
  localparam logic [11:0] REG_QUOTA = 12'h00C;
  localparam logic [11:0] REG_TOKEN_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_SWEEP_INTERVAL = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_COUNTERS = 12'h100;
  localparam logic [11:0] REG_SENT = 12'h400;
  localparam logic [11:0] REG_RETURNED = 12'h500;
  localparam logic [31:0] ID_VALUE = 32'h4B53_0001;

  // Counter indices (SENT 0 to 31, RETURNED 32 to 63, then the register order)
  localparam int CNT_HDR_CRC = 64;
  localparam int CNT_PAYLOAD_CRC = 65;
  localparam int CNT_UNCLAIMED = 66;
  localparam int CNT_NO_BUFFER = 67;
  localparam int CNT_SEQ_BREAK = 68;
  localparam int CNT_STALE = 69;
  localparam int CNT_CUT = 70;
  localparam int CNT_TOKEN_DROP = 71;
  localparam int CNT_TOKEN_NEW = 72;
  localparam int CNT_SLIP = 73;
  localparam int CNT_IN_DROP = 74;
  localparam int CNT_OUT_DROP = 75;
  localparam int CNT_LOCAL = 76;
  localparam int NUM_COUNTERS = 77;

  localparam int CELL_BYTES = 56;
  localparam int NUM_CELLS = 128;

  // Decision window in ring_clk cycles from the rx pins to the access decision
  localparam int DECIDE_MIN_CYCLES = 3;
  localparam int CONFIG_DELAY_CYCLES = 10;
  localparam int DECIDE_MAX_CYCLES = 32;

  // Errors and progress
  int errors = 0;
  int error_limit = 30;
  realtime ring_period_ns = 13.333;

  function automatic void tb_error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void tb_note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Header fields
  function automatic logic [7:0] header_crc(logic [55:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_step(logic [15:0] crc_in, logic [63:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [127:0] with_crc(logic [127:0] word0);
    word0[71:64] = header_crc(word0[127:72]);
    return word0;
  endfunction

  function automatic bit crc_ok(logic [127:0] word0);
    return header_crc(word0[127:72]) == word0[71:64];
  endfunction

  function automatic logic [127:0] empty_word0(bit token);
    logic [127:0] word0;
    word0 = '0;
    word0[126] = token;
    return with_crc(word0);
  endfunction

  function automatic bit is_full(logic [511:0] slot);
    return slot[127];
  endfunction

  function automatic bit has_token(logic [511:0] slot);
    return slot[126];
  endfunction

  function automatic bit has_monitor(logic [511:0] slot);
    return slot[125];
  endfunction

  function automatic logic [4:0] source_of(logic [511:0] slot);
    return slot[124:120];
  endfunction

  function automatic logic [4:0] dest_of(logic [511:0] slot);
    return slot[119:115];
  endfunction

  function automatic logic [1:0] class_of(logic [511:0] slot);
    return slot[114:113];
  endfunction

  function automatic logic [7:0] seq_of(logic [511:0] slot);
    return slot[112:105];
  endfunction

  function automatic bit first_of(logic [511:0] slot);
    return slot[104];
  endfunction

  function automatic bit last_of(logic [511:0] slot);
    return slot[103];
  endfunction

  function automatic int length_of(logic [511:0] slot);
    return int'(slot[102:97]);
  endfunction

  // Half k of a slot (word 0 bits 63:0, then word 1 low and high, and so on)
  function automatic logic [63:0] half_of(logic [511:0] slot, int k);
    if (k == 0)
      return slot[63:0];
    return slot[64 + 64 * k +: 64];
  endfunction

  function automatic logic [511:0] set_half(logic [511:0] slot, int k, logic [63:0] value);
    if (k == 0)
      slot[63:0] = value;
    else
      slot[64 + 64 * k +: 64] = value;
    return slot;
  endfunction

  function automatic logic [15:0] slot_payload_crc(logic [511:0] slot);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < 7; k++)
      crc = crc16_step(crc, half_of(slot, k));
    return crc;
  endfunction

  function automatic byte unsigned slot_byte(logic [511:0] slot, int index);
    logic [63:0] half;
    half = half_of(slot, index / 8);
    return half[8 * (index % 8) +: 8];
  endfunction

  // Token and monitor change with the CRC refilled
  function automatic logic [511:0] set_token(logic [511:0] slot, bit token);
    slot[126] = token;
    slot[127:0] = with_crc(slot[127:0]);
    return slot;
  endfunction

  function automatic logic [511:0] set_monitor(logic [511:0] slot, bit monitor);
    slot[125] = monitor;
    slot[127:0] = with_crc(slot[127:0]);
    return slot;
  endfunction

  // Identity of a cell on the ring, without token, monitor and CRC
  function automatic logic [511:0] cell_key(logic [511:0] slot);
    slot[126:125] = 2'b00;
    slot[71:64] = 8'h00;
    return slot;
  endfunction

  // Packets
  class tb_packet;
    int id;
    logic [4:0] source;
    logic [4:0] dest;
    logic [1:0] cls;
    byte unsigned data[$];
    bit complete;
    bit may_drop;
    int cells_sent;
    logic [31:0] source_mask;
    realtime stamp;

    function int cell_count();
      return (data.size() + CELL_BYTES - 1) / CELL_BYTES;
    endfunction

    // Cell k with the given sequence number, token and monitor clear
    function logic [511:0] make_cell(int k, logic [7:0] seq, logic [4:0] cell_source);
      logic [511:0] slot;
      int length;
      int count;
      count = cell_count();
      length = data.size() - CELL_BYTES * k;
      if (length > CELL_BYTES)
        length = CELL_BYTES;
      slot = '0;
      for (int i = 0; i < length; i++) begin
        int half;
        int lane;
        half = i / 8;
        lane = i % 8;
        if (half == 0)
          slot[8 * lane +: 8] = data[CELL_BYTES * k + i];
        else
          slot[64 + 64 * half + 8 * lane +: 8] = data[CELL_BYTES * k + i];
      end
      slot[127] = 1'b1;
      slot[124:120] = cell_source;
      slot[119:115] = dest;
      slot[114:113] = cls;
      slot[112:105] = seq;
      slot[104] = (k == 0);
      slot[103] = complete && (k == count - 1);
      slot[102:97] = 6'(length);
      slot[87:72] = slot_payload_crc(slot);
      slot[127:0] = with_crc(slot[127:0]);
      return slot;
    endfunction

    function string describe();
      return $sformatf("packet %0d (source %0d, dest %0d, class %0d, %0d bytes)",
                       id, source, dest, cls, data.size());
    endfunction
  endclass

  int packet_ids = 0;

  function automatic tb_packet new_packet(logic [4:0] source, logic [4:0] dest, logic [1:0] cls);
    tb_packet packet;
    packet = new();
    packet.id = packet_ids++;
    packet.source = source;
    packet.dest = dest;
    packet.cls = cls;
    packet.stamp = $realtime;
    return packet;
  endfunction

  function automatic void fill_random(tb_packet packet, int length);
    for (int i = 0; i < length; i++)
      packet.data.push_back(byte'($urandom));
    packet.complete = 1;
  endfunction

  // Configuration as written by the bench, with the time that it took effect
  typedef struct {
    realtime stamp;
    bit enable;
    bit master;
    logic [4:0] node_id;
    int quota;
    int token_timeout;
    int sweep_interval;
  } config_t;

  config_t config_log[$];

  function automatic config_t config_now();
    return config_log[config_log.size() - 1];
  endfunction

  function automatic config_t reset_config();
    config_t value;
    value.stamp = $realtime;
    value.enable = 0;
    value.master = 0;
    value.node_id = 0;
    value.quota = 4;
    value.token_timeout = 4;
    value.sweep_interval = 256;
    return value;
  endfunction

  // A change is logged CONFIG_LEAD_CYCLES before the bench writes it, so
  // that every slot whose decision it may reach is judged with both values
  localparam int CONFIG_LEAD_CYCLES = DECIDE_MAX_CYCLES + 4;

  function automatic void config_push(config_t value, realtime effective);
    value.stamp = effective;
    config_log.push_back(value);
    while (config_log.size() > 16)
      void'(config_log.pop_front());
  endfunction

  // Node IDs that the node may be using around now
  function automatic logic [31:0] node_ids_near();
    config_t found[$];
    logic [31:0] mask;
    configs_between($realtime - 2 * CONFIG_LEAD_CYCLES * ring_period_ns,
                    $realtime + 2 * CONFIG_LEAD_CYCLES * ring_period_ns, found);
    mask = '0;
    foreach (found[i])
      mask[found[i].node_id] = 1'b1;
    return mask;
  endfunction

  // Every configuration in force in a window of time
  function automatic void configs_between(realtime from, realtime to_time, ref config_t found[$]);
    found.delete();
    for (int i = 0; i < config_log.size(); i++) begin
      realtime end_time;
      end_time = (i + 1 < config_log.size()) ? config_log[i + 1].stamp : to_time + 1.0;
      if (end_time >= from && config_log[i].stamp <= to_time)
        found.push_back(config_log[i]);
    end
    if (found.size() == 0)
      found.push_back(config_now());
  endfunction

  // Expected counters as ranges
  longint expect_min[NUM_COUNTERS];
  longint expect_max[NUM_COUNTERS];

  function automatic void count_certain(int index, int amount = 1);
    expect_min[index] += amount;
    expect_max[index] += amount;
  endfunction

  function automatic void count_maybe(int index, int amount = 1);
    expect_max[index] += amount;
  endfunction

  function automatic void counters_clear();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expect_min[i] = 0;
      expect_max[i] = 0;
    end
  endfunction

  function automatic string counter_name(int index);
    string names[13] = '{"CNT_HDR_CRC", "CNT_PAYLOAD_CRC", "CNT_UNCLAIMED", "CNT_NO_BUFFER",
                         "CNT_SEQ_BREAK", "CNT_STALE", "CNT_CUT", "CNT_TOKEN_DROP", "CNT_TOKEN_NEW",
                         "CNT_SLIP", "CNT_IN_DROP", "CNT_OUT_DROP", "CNT_LOCAL"};
    if (index < 32)
      return $sformatf("SENT[%0d]", index);
    if (index < 64)
      return $sformatf("RETURNED[%0d]", index - 32);
    return names[index - 64];
  endfunction

  function automatic logic [11:0] counter_address(int index);
    if (index < 32)
      return REG_SENT + 12'(4 * index);
    if (index < 64)
      return REG_RETURNED + 12'(4 * (index - 32));
    return REG_COUNTERS + 12'(4 * (index - 64));
  endfunction

  // Segmentation scoreboard of packets taken on s_axis, per destination, in order
  tb_packet seg_pending[32][$];
  logic [7:0] seg_seq_next[32][4];
  int seg_cells_checked = 0;

  function automatic void seg_reset();
    for (int d = 0; d < 32; d++) begin
      seg_pending[d].delete();
      for (int c = 0; c < 4; c++)
        seg_seq_next[d][c] = 0;
    end
  endfunction

  // Packets still in the node when its ingress side was reset may be cut short
  function automatic void seg_mark_may_drop();
    for (int d = 0; d < 32; d++)
      for (int i = 0; i < seg_pending[d].size(); i++)
        seg_pending[d][i].may_drop = 1;
  endfunction

  function automatic void seg_allow_source(logic [4:0] node_id);
    for (int d = 0; d < 32; d++)
      for (int i = 0; i < seg_pending[d].size(); i++)
        seg_pending[d][i].source_mask[node_id] = 1'b1;
  endfunction

  function automatic int seg_outstanding();
    int total;
    total = 0;
    for (int d = 0; d < 32; d++)
      total += seg_pending[d].size();
    return total;
  endfunction

  // One cell that the node inserted; returns 1 when it matched a pending packet
  function automatic bit seg_check_cell(logic [511:0] slot, bit monitor_expected, bit monitor_either);
    logic [4:0] dest;
    logic [511:0] expected;
    tb_packet packet;
    int k;
    dest = dest_of(slot);
    while (seg_pending[dest].size() > 0) begin
      logic [1:0] cls;
      bit ok;
      packet = seg_pending[dest][0];
      cls = packet.cls;
      k = packet.cells_sent;
      ok = packet.source_mask[source_of(slot)] && class_of(slot) == cls;
      if (ok && (packet.data.size() > CELL_BYTES * k)) begin
        expected = packet.make_cell(k, seq_of(slot), source_of(slot));
        ok = cell_key(expected) == cell_key(slot);
        if (seq_of(slot) != seg_seq_next[dest][cls])
          ok = 0;
      end else begin
        ok = 0;
      end
      if (ok) begin
        if (!crc_ok(slot[127:0]))
          tb_error($sformatf("inserted cell of %s has a wrong header CRC", packet.describe()));
        if (!monitor_either && has_monitor(slot) != monitor_expected)
          tb_error($sformatf("inserted cell of %s has monitor %0b", packet.describe(), has_monitor(slot)));
        seg_seq_next[dest][cls] = seq_of(slot) + 8'd1;
        packet.cells_sent++;
        seg_cells_checked++;
        if (packet.complete && packet.cells_sent == packet.cell_count())
          void'(seg_pending[dest].pop_front());
        return 1;
      end
      if (!packet.may_drop)
        break;
      // A packet cut by port_rst_n hands the number of its lost cell to the
      // next cell of its destination and class, so the sequence has no gap
      void'(seg_pending[dest].pop_front());
    end
    if (seg_pending[dest].size() == 0) begin
      tb_error($sformatf("inserted cell to %0d class %0d seq %0d matches no packet taken on s_axis",
                         dest, class_of(slot), seq_of(slot)));
      return 0;
    end

    // Report the fields that differ. A cell whose payload is the expected one
    // still counts as sent, so one fault gives one error.
    packet = seg_pending[dest][0];
    k = packet.cells_sent;
    expected = packet.make_cell(k, seg_seq_next[dest][packet.cls], packet.source);
    tb_error($sformatf("inserted cell %0d of %s: %s", k, packet.describe(), header_diff(expected, slot)));
    seg_seq_next[dest][class_of(slot)] = seq_of(slot) + 8'd1;
    slot[127:64] = expected[127:64];
    if (packet.data.size() > CELL_BYTES * k && cell_key(slot) == cell_key(expected)) begin
      packet.cells_sent++;
      if (packet.complete && packet.cells_sent == packet.cell_count())
        void'(seg_pending[dest].pop_front());
    end
    return 0;
  endfunction

  function automatic string header_diff(logic [511:0] expected, logic [511:0] actual);
    string text;
    text = "";
    if (source_of(expected) != source_of(actual))
      text = {text, $sformatf(" source %0d (expected %0d)", source_of(actual), source_of(expected))};
    if (class_of(expected) != class_of(actual))
      text = {text, $sformatf(" class %0d (expected %0d)", class_of(actual), class_of(expected))};
    if (seq_of(expected) != seq_of(actual))
      text = {text, $sformatf(" seq %0d (expected %0d)", seq_of(actual), seq_of(expected))};
    if (first_of(expected) != first_of(actual))
      text = {text, $sformatf(" first %0b (expected %0b)", first_of(actual), first_of(expected))};
    if (last_of(expected) != last_of(actual))
      text = {text, $sformatf(" last %0b (expected %0b)", last_of(actual), last_of(expected))};
    if (length_of(expected) != length_of(actual))
      text = {text, $sformatf(" length %0d (expected %0d)", length_of(actual), length_of(expected))};
    if (expected[96:88] != actual[96:88])
      text = {text, " reserved bits not zero"};
    if (expected[87:72] != actual[87:72])
      text = {text, $sformatf(" payload CRC %h (expected %h)", actual[87:72], expected[87:72])};
    if (expected[511:128] != actual[511:128] || expected[63:0] != actual[63:0])
      text = {text, " payload differs"};
    if (text == "")
      text = " token, monitor or CRC only";
    return text;
  endfunction

  // Reassembly model after the rules of the interface specification, with ranges
  // where the bench cannot know the node's timing (buffer space, sweep phase,
  // cells lost in a reset)
  class tb_context;
    bit open;
    bit uncertain;
    bit packet_may;
    logic [7:0] seq;
    byte unsigned data[$];
    int cells;
    realtime last_cell;
  endclass

  tb_context contexts[128];
  tb_packet ras_ready[$];
  int ras_occupancy = 0;
  realtime ras_release_time[$];
  int ras_release_cells[$];
  int ras_delivered = 0;
  int ras_dropped_may = 0;

  function automatic void ras_reset();
    for (int i = 0; i < 128; i++) begin
      if (contexts[i] == null)
        contexts[i] = new();
      contexts[i].open = 0;
      contexts[i].uncertain = 0;
      contexts[i].packet_may = 0;
      contexts[i].data.delete();
      contexts[i].cells = 0;
      contexts[i].last_cell = $realtime;
    end
    ras_occupancy = 0;
    ras_release_time.delete();
    ras_release_cells.delete();
  endfunction

  // Cells of a dropped packet go back some time later, as the node walks the chain
  function automatic void ras_release_later(int cells);
    if (cells == 0)
      return;
    ras_release_time.push_back($realtime + 3000.0);
    ras_release_cells.push_back(cells);
  endfunction

  function automatic void ras_release_due();
    while (ras_release_time.size() > 0 && ras_release_time[0] <= $realtime) begin
      void'(ras_release_time.pop_front());
      ras_occupancy -= ras_release_cells.pop_front();
    end
  endfunction

  function automatic void ras_drop_open(tb_context ctx);
    ras_release_later(ctx.cells);
    ctx.open = 0;
    ctx.data.delete();
    ctx.cells = 0;
    ctx.packet_may = 0;
  endfunction

  // Every packet still held may be lost, as after a reset of the egress side
  function automatic void ras_mark_may_drop();
    foreach (ras_ready[i])
      ras_ready[i].may_drop = 1;
  endfunction

  function automatic void ras_cell(logic [511:0] slot, bit certain);
    tb_context ctx;
    int index;
    int sweep;
    bit may_no_buffer;
    bit good_payload;
    config_t cfg;
    ras_release_due();
    index = {source_of(slot), class_of(slot)};
    ctx = contexts[index];
    cfg = config_now();
    sweep = cfg.sweep_interval;

    // A stale context is freed two to three sweep periods after its last cell
    if (ctx.open && sweep != 0) begin
      realtime idle;
      realtime period;
      idle = $realtime - ctx.last_cell;
      period = 128.0 * sweep * ring_period_ns;
      if (idle > 3.0 * period + 2000.0) begin
        count_certain(CNT_STALE);
        ras_drop_open(ctx);
        ctx.uncertain = 0;
      end else if (idle > 2.0 * period - 2000.0) begin
        count_maybe(CNT_STALE);
        ctx.uncertain = 1;
      end
    end
    ctx.last_cell = $realtime;

    may_no_buffer = ras_occupancy >= NUM_CELLS;
    good_payload = slot_payload_crc(slot) == slot[87:72];
    if (!certain || may_no_buffer) begin
      if (may_no_buffer)
        count_maybe(CNT_NO_BUFFER);
      ctx.uncertain = 1;
      ctx.packet_may = 1;
    end

    // A bad payload is counted even when the cell also finds no buffer
    if (!good_payload) begin
      if (certain) begin
        count_certain(CNT_PAYLOAD_CRC);
        ras_drop_open(ctx);
        ctx.uncertain = 0;
      end else begin
        count_maybe(CNT_PAYLOAD_CRC);
        ras_drop_open(ctx);
      end
      return;
    end

    if (first_of(slot)) begin
      if (ctx.open && !ctx.uncertain)
        count_certain(CNT_CUT);
      else if (ctx.open || ctx.uncertain)
        count_maybe(CNT_CUT);
      ras_drop_open(ctx);
      if (certain && !may_no_buffer)
        ctx.uncertain = 0;
      ctx.packet_may = !certain || may_no_buffer;
    end else if (!ctx.open || seq_of(slot) != ctx.seq + 8'd1) begin
      if (ctx.uncertain)
        count_maybe(CNT_SEQ_BREAK);
      else
        count_certain(CNT_SEQ_BREAK);
      ras_drop_open(ctx);
      return;
    end else if (ctx.uncertain) begin
      count_maybe(CNT_SEQ_BREAK);
      ctx.packet_may = 1;
    end

    ctx.open = 1;
    ctx.seq = seq_of(slot);
    for (int i = 0; i < length_of(slot); i++)
      ctx.data.push_back(slot_byte(slot, i));
    ctx.cells++;
    ras_occupancy++;
    if (last_of(slot)) begin
      tb_packet packet;
      packet = new_packet(source_of(slot), DUT_ID, class_of(slot));
      packet.data = ctx.data;
      packet.complete = 1;
      packet.may_drop = ctx.packet_may;
      packet.cells_sent = ctx.cells;
      ras_ready.push_back(packet);
      ctx.open = 0;
      ctx.data.delete();
      ctx.cells = 0;
      ctx.packet_may = 0;
    end
  endfunction

  // Shared knobs of the bench modules, set by the test sequences
  bit bus_checks = 0;               // reset has acted, so outputs are judged
  bit source_run = 0;               // s_axis offers packets
  bit source_always_valid = 0;      // tvalid never drops between beats
  int source_min_length = 25;
  int source_max_length = 200;
  logic [4:0] source_dests[$];      // destinations drawn for s_axis packets
  bit source_sweep = 0;             // every destination and class in turn instead
  int source_single_cell = 0;       // lengths of at most 56 bytes
  int sink_ready_percent = 100;
  bit sink_hold_low = 0;
  bit peer_send = 0;                // the peer inserts its cells into empty slots
  int peer_send_percent = 100;
  int peer_outstanding_limit = 96;
  int peer_single_cell = 0;
  int peer_min_length = 25;
  int peer_max_length = 200;
  logic [4:0] peer_dut_dest = DUT_ID;
  int peer_absent_percent = 0;      // share of peer packets sent to an absent node
  bit peer_master = 0;              // the peer keeps the token
  bit peer_hold_token = 0;          // the peer takes the token off the ring
  int peer_cells_to_dut = 0;
  int peer_cells_removed = 0;

  // Egress delivery bookkeeping, for the peer's rate control
  int cells_delivered = 0;

  // Ring monitor figures
  int mon_tx_slots = 0;
  int mon_tx_inserted = 0;
  int mon_rx_local = 0;
  int mon_tx_tokens = 0;
  int mon_lost_slots = 0;           // full slots that had to pass and were lost in a loss window
  realtime mon_last_latency = 0.0;
  int mon_latency_samples = 0;
  realtime mon_token_departures[$];

endpackage

