// Top-level testbench of the node on a modelled ring, with MAC and host models
`timescale 1ns/1ps
module kayagum_sar_tb;
  import kayagum_tb_pkg::*;

  // Clocks and resets
  logic ring_clk = 0;
  logic hclk = 0;
  logic rx_clk = 0;
  logic port_clk = 0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic ring_rst_n = 0;
  logic hrst_n = 0;
  logic rx_rst_n = 0;
  logic port_rst_n = 0;

  realtime ring_period = 13.333;
  realtime port_period = 16.0;
  realtime rx_phase = 4.1;
  realtime rx_scale = 1.0;
  bit rx_rebase = 0;

  // Ring pins
  logic [127:0] rx_data;
  logic         rx_start;
  logic [127:0] tx_data;
  logic         tx_start;

  // Packet ports
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [4:0]  s_axis_tdest;
  logic [1:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [4:0]  m_axis_tid;
  logic [2:0]  m_axis_tuser;

  // Control
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [15:0] scan_out;

  // A single slave, so the bus's hready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  string test_name;
  realtime watchdog_ns = 2_000_000.0;
  logic release_hclk = '0;
  logic tx_start_hclk = '0;

  always @(posedge ring_clk)
    if (tx_start)
      tx_start_hclk <= hclk;

  // ring_clk, with hclk divided from it in the same step so that the edges align.
  // Edges are placed from the start time, so rounding to 1 ps never accumulates.
  initial begin : ring_clock
    real period;
    longint count;
    if ($value$plusargs("period_ns=%f", period))
      ring_period = period;
    ring_period_ns = ring_period;
    count = 0;
    forever begin
      count++;
      #(count * ring_period / 2.0 - $realtime);
      ring_clk = !ring_clk;
      if (ring_clk)
        hclk = !hclk;
    end
  end

  // rx_clk at the nominal period with a phase offset, scaled in the slip run
  initial begin : rx_clock
    realtime start;
    longint count;
    start = rx_phase;
    count = 0;
    #(rx_phase);
    forever begin
      if (rx_rebase) begin
        rx_rebase = 0;
        start = $realtime;
        count = 0;
      end
      count++;
      #(start + count * ring_period * rx_scale / 2.0 - $realtime);
      rx_clk = !rx_clk;
    end
  end

  initial begin : port_clock
    #1.7;
    forever begin
      #(port_period / 2.0);
      port_clk = !port_clk;
    end
  end

  // The node
  kayagum_sar dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_start     (rx_start),
    .tx_data      (tx_data),
    .tx_start     (tx_start),
    .ring_clk     (ring_clk),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .ring_rst_n   (ring_rst_n),
    .hrst_n       (hrst_n),
    .port_clk     (port_clk),
    .port_rst_n   (port_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdest (s_axis_tdest),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tuser (m_axis_tuser),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_mode    (scan_mode),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // The rest of the system
  tb_ahb_master u_ahb (
    .hclk     (hclk),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hwdata   (ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata   (ahb_hrdata),
    .hresp    (ahb_hresp)
  );

  tb_axis_source u_source (
    .port_clk  (port_clk),
    .port_rst_n(port_rst_n),
    .ring_rst_n(ring_rst_n),
    .tdata     (s_axis_tdata),
    .tkeep     (s_axis_tkeep),
    .tlast     (s_axis_tlast),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready),
    .tdest     (s_axis_tdest),
    .tuser     (s_axis_tuser)
  );

  tb_axis_sink u_sink (
    .port_clk  (port_clk),
    .port_rst_n(port_rst_n),
    .ring_rst_n(ring_rst_n),
    .tdata     (m_axis_tdata),
    .tkeep     (m_axis_tkeep),
    .tlast     (m_axis_tlast),
    .tvalid    (m_axis_tvalid),
    .tready    (m_axis_tready),
    .tid       (m_axis_tid),
    .tuser     (m_axis_tuser)
  );

  tb_ring_peer u_peer (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .tx_data   (tx_data),
    .tx_start  (tx_start),
    .rx_clk    (rx_clk),
    .rx_data   (rx_data),
    .rx_start  (rx_start)
  );

  tb_ring_monitor u_monitor (
    .rx_clk    (rx_clk),
    .rx_data   (rx_data),
    .rx_start  (rx_start),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .tx_data   (tx_data),
    .tx_start  (tx_start)
  );

  // Waiting
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic slots(int count);
    repeat (4 * count) @(posedge ring_clk);
  endtask

  task automatic micro(real us);
    #(us * 1000.0);
  endtask

  // Register access
  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    u_ahb.read_ok(address, value);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] read_value;
    u_ahb.read_ok(address, read_value);
    if ((read_value & mask) !== (value & mask))
      tb_error($sformatf("%s: register %h reads %h, %h expected", what, address, read_value, value));
  endtask

  // A configuration write, logged ahead of time so the monitor can judge the
  // slots that it may reach by both values
  task automatic config_write(logic [11:0] address, logic [31:0] data, config_t value);
    config_push(value, $realtime + CONFIG_LEAD_CYCLES * ring_period);
    ring_cycles(CONFIG_LEAD_CYCLES + 1);
    u_ahb.write_ok(address, data);
  endtask

  // Writes every configuration register, CTRL last
  task automatic configure(config_t target);
    config_t now;
    now = config_now();
    if (target.node_id != now.node_id) begin
      now.node_id = target.node_id;
      seg_allow_source(target.node_id);
    end
    config_write(REG_NODE_ID, 32'(target.node_id), now);
    now.quota = target.quota;
    config_write(REG_QUOTA, 32'(target.quota), now);
    now.token_timeout = target.token_timeout;
    config_write(REG_TOKEN_TIMEOUT, 32'(target.token_timeout), now);
    now.sweep_interval = target.sweep_interval;
    config_write(REG_SWEEP_INTERVAL, 32'(target.sweep_interval), now);
    now.enable = target.enable;
    now.master = target.master;
    config_write(REG_CTRL, {30'b0, target.master, target.enable}, now);
  endtask

  function automatic config_t node_config(bit master, int quota);
    config_t value;
    value = config_now();
    value.enable = 1;
    value.master = master;
    value.node_id = DUT_ID;
    value.quota = quota;
    return value;
  endfunction

  // Counters against the model's ranges
  task automatic check_counters(string label);
    logic [31:0] value;
    int bad;
    bad = 0;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_reg(counter_address(i), value);
      if (value < expect_min[i] || value > expect_max[i]) begin
        bad++;
        tb_error($sformatf("%s: %s reads %0d, expected %0d to %0d", label, counter_name(i), value,
                           expect_min[i], expect_max[i]));
      end else if (value != 0) begin
        tb_note($sformatf("%s: %s = %0d", label, counter_name(i), value));
      end
    end
    if (bad == 0)
      tb_note($sformatf("%s: all %0d counters within the model's ranges", label, NUM_COUNTERS));
  endtask

  task automatic check_counter(int index, string label);
    logic [31:0] value;
    read_reg(counter_address(index), value);
    if (value < expect_min[index] || value > expect_max[index])
      tb_error($sformatf("%s: %s reads %0d, expected %0d to %0d", label, counter_name(index), value,
                         expect_min[index], expect_max[index]));
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    read_reg(counter_address(index), value);
  endtask

  // Stops new traffic and waits until every packet has gone where it must
  task automatic drain(string label, real timeout_us = 400.0);
    realtime limit;
    int quiet;
    source_run = 0;
    peer_send = 0;
    sink_hold_low = 0;
    sink_ready_percent = 100;
    limit = $realtime + timeout_us * 1000.0;
    quiet = 0;
    while ($realtime < limit && quiet < 5) begin
      int beats;
      beats = u_sink.beats_received;
      micro(1.0);
      if (!u_source.offered && u_peer.cells.size() == 0 && !pending_must() &&
          u_sink.beats_in_packet == 0 && u_sink.beats_received == beats)
        quiet++;
      else
        quiet = 0;
    end
    if (pending_must()) begin
      for (int d = 0; d < 32; d++)
        for (int i = 0; i < seg_pending[d].size(); i++)
          if (!seg_pending[d][i].may_drop)
            tb_error($sformatf("%s: %s never fully left the node (%0d cells sent)", label,
                               seg_pending[d][i].describe(), seg_pending[d][i].cells_sent));
      foreach (ras_ready[i])
        if (!ras_ready[i].may_drop)
          tb_error($sformatf("%s: %s from %0d never left on m_axis", label, ras_ready[i].describe(),
                             ras_ready[i].source));
    end
    for (int d = 0; d < 32; d++)
      seg_pending[d].delete();
    ras_dropped_may += ras_ready.size();
    ras_ready.delete();
  endtask

  function automatic bit pending_must();
    for (int d = 0; d < 32; d++)
      for (int i = 0; i < seg_pending[d].size(); i++)
        if (!seg_pending[d][i].may_drop)
          return 1;
    foreach (ras_ready[i])
      if (!ras_ready[i].may_drop)
        return 1;
    return 0;
  endfunction

  // Slots that arrive from now on may be lost. The window opens ahead of the
  // event so that the monitor knows it before it judges those slots.
  task automatic open_loss_window();
    u_monitor.loss_from = $realtime;
    u_monitor.loss_until = $realtime + 1.0e9;
    count_maybe(CNT_PAYLOAD_CRC, 2);
    ring_cycles(DECIDE_MAX_CYCLES + 4);
  endtask

  // The master removes every token for 4096 slots after ring_rst_n or an
  // enable, and then starts its own
  task automatic wait_first_token(string label);
    int tokens;
    tokens = mon_tx_tokens;
    for (int slot = 0; slot < 4200 && mon_tx_tokens == tokens; slot++)
      slots(1);
    if (mon_tx_tokens == tokens)
      tb_error($sformatf("%s: no token from the master within 4200 slots", label));
  endtask

  // Token departures from the transmit pins, as spacings in slots
  function automatic int last_spacing(int back);
    int n;
    n = mon_token_departures.size();
    if (n < back + 2)
      return -1;
    return int'((mon_token_departures[n - 1 - back] - mon_token_departures[n - 2 - back]) /
                (4.0 * ring_period));
  endfunction

  // One token in steady rotation, with equal spacings that STATUS.ROTATION shows
  task automatic check_rotation(string label, output int rotation);
    logic [31:0] status;
    int spacing;
    rotation = last_spacing(0);
    for (int back = 1; back < 3; back++) begin
      spacing = last_spacing(back);
      if (spacing != rotation)
        tb_error($sformatf("%s: token spacings %0d and %0d slots, one steady rotation expected", label,
                           rotation, spacing));
    end
    read_reg(REG_STATUS, status);
    if (config_now().master && config_now().enable &&
        (int'(status[31:16]) < rotation - 1 || int'(status[31:16]) > rotation + 1))
      tb_error($sformatf("%s: STATUS.ROTATION %0d, token spacing %0d slots", label, status[31:16], rotation));
    tb_note($sformatf("%s: token every %0d slots, STATUS %h", label, rotation, status));
  endtask

  // Vectors written by the reference model
  task automatic check_vectors();
    logic [63:0] headers[0:63];
    logic [511:0] cells[0:127];
    int checked;
    int index;
    for (int i = 0; i < 64; i++)
      headers[i] = '1;
    for (int i = 0; i < 128; i++)
      cells[i] = '1;
    $readmemh("tests/cases/header_crc.hex", headers);
    $readmemh("tests/cases/cells.hex", cells);
    checked = 0;
    for (int i = 0; i < 64 && headers[i] !== '1; i++) begin
      if (header_crc(headers[i][63:8]) !== headers[i][7:0])
        tb_error($sformatf("header CRC vector %0d: %h", i, headers[i]));
      checked++;
    end
    if (checked < 8)
      tb_error("tests/cases/header_crc.hex is missing or short");
    index = 0;
    while (index < 128 && cells[index] !== '1 && cells[index] != '0) begin
      tb_packet packet;
      logic [47:0] descriptor;
      int length;
      int seed;
      descriptor = cells[index][47:0];
      length = int'(descriptor[47:40]);
      seed = int'(descriptor[7:0]);
      packet = new_packet(descriptor[36:32], descriptor[28:24], descriptor[17:16]);
      for (int i = 0; i < length; i++)
        packet.data.push_back(byte'((seed * 29 + i * 7 + (i >> 3)) & 255));
      packet.complete = 1;
      index++;
      for (int k = 0; k < packet.cell_count(); k++) begin
        if (packet.make_cell(k, 8'(descriptor[15:8] + k), packet.source) !== cells[index])
          tb_error($sformatf("cell vector %0d of packet of %0d bytes differs", k, length));
        index++;
        checked++;
      end
    end
    if (index < 10)
      tb_error("tests/cases/cells.hex is missing or short");
    tb_note($sformatf("%0d model vectors agree with the bench's rules", checked));
  endtask

  // Reset release and the register reset values
  task automatic bring_up();
    config_log.delete();
    config_push(reset_config(), 0.0);
    counters_clear();
    seg_reset();
    ras_reset();
    #200;
    port_rst_n = 1;
    rx_rst_n = 1;
    hrst_n = 1;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1;
    release_hclk = hclk;
    ring_cycles(20);
    bus_checks = 1;
    expect_reg(REG_ID, '1, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL reset value");
    expect_reg(REG_NODE_ID, 32'h1F, 32'h0, "NODE_ID reset value");
    expect_reg(REG_QUOTA, 32'hFF, 32'h4, "QUOTA reset value");
    expect_reg(REG_TOKEN_TIMEOUT, 32'hF, 32'h4, "TOKEN_TIMEOUT reset value");
    expect_reg(REG_SWEEP_INTERVAL, 32'hFFFF, 32'd256, "SWEEP_INTERVAL reset value");
    expect_reg(REG_STATUS, 32'hFFFF_0002, 32'h0, "STATUS reset value");
  endtask

  // Unmapped addresses, writes to read-only registers and hsize
  localparam logic [11:0] UNMAPPED_COUNTER_ADDRESSES[3] = '{12'h134, 12'h140, 12'h180};

  task automatic check_register_map();
    logic [31:0] value;
    bit error;
    u_ahb.read(12'h01C, value, error);
    if (!error)
      tb_error("read of unmapped 0x01C answered OKAY");
    u_ahb.write(12'h200, 32'h1234, error);
    if (!error)
      tb_error("write of unmapped 0x200 answered OKAY");
    foreach (UNMAPPED_COUNTER_ADDRESSES[i]) begin
      u_ahb.read(UNMAPPED_COUNTER_ADDRESSES[i], value, error);
      if (!error)
        tb_error($sformatf("read of unmapped %h answered OKAY", UNMAPPED_COUNTER_ADDRESSES[i]));
    end
    u_ahb.write_ok(REG_ID, 32'h0);
    expect_reg(REG_ID, '1, ID_VALUE, "ID after a write");
    u_ahb.write_ok(REG_COUNTERS, 32'h55);
    expect_reg(REG_COUNTERS, '1, 32'h0, "CNT_HDR_CRC after a write");
    u_ahb.transfer(REG_QUOTA + 12'h1, 1, 32'h0000_0011, value, error, 3'b000);
    if (error)
      tb_error("byte write to QUOTA answered ERROR");
    expect_reg(REG_QUOTA, 32'hFF, 32'h11, "QUOTA after a byte-sized write");
    u_ahb.write_ok(REG_QUOTA, 32'h4);
  endtask

  // Traffic presets
  task automatic traffic_both_ways(int peer_percent, int ready_percent);
    source_dests.delete();
    source_dests.push_back(PEER_ID);
    source_run = 1;
    source_always_valid = 0;
    peer_send = 1;
    peer_send_percent = peer_percent;
    peer_outstanding_limit = 40;
    sink_ready_percent = ready_percent;
  endtask

  // Packets to the node itself go round the ring, a quarter of the traffic
  task automatic add_self_traffic();
    source_dests.push_back(PEER_ID);
    source_dests.push_back(PEER_ID);
    source_dests.push_back(DUT_ID);
  endtask

  // Run outcome
  task automatic end_run();
    if (errors == 0) begin
      $display("run %s: %0d cells checked on the ring, %0d packets delivered", test_name,
               seg_cells_checked, ras_delivered);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(errors)
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      end_run();
    end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    tb_error($sformatf("watchdog: run %s did not finish in %0.0f us", test_name, watchdog_ns / 1000.0));
    end_run();
  end

  // Workload at full rate both ways, for the figures and the power activity
  task automatic run_workload();
    int rotation;
    int window;
    int fill;
    int pins_cycles;
    int transit;
    real ingress;
    real egress;
    logic [31:0] status;
    check_register_map();
    configure(node_config(1, 255));
    wait_first_token("workload");
    peer_min_length = 25;
    peer_max_length = 200;
    peer_absent_percent = 2;
    peer_outstanding_limit = 96;
    peer_send_percent = 100;
    peer_send = 1;
    source_dests.delete();
    source_dests.push_back(PEER_ID);
    source_min_length = 25;
    source_max_length = 200;
    source_always_valid = 1;
    source_run = 1;
    sink_ready_percent = 100;
    micro(20.0);

    // Measuring window in port_clk cycles, after the warm-up
    window = 2500;
    @(posedge port_clk);
    #0.5;
    u_source.measure_beats = 0;
    u_sink.measure_beats = 0;
    u_source.measuring = 1;
    u_sink.measuring = 1;
    repeat (window) @(posedge port_clk);
    #0.5;
    u_source.measuring = 0;
    u_sink.measuring = 0;
    ingress = 64.0 * u_source.measure_beats / window;
    egress = 64.0 * u_sink.measure_beats / window;
    $display("FIGURE ingress_bits_per_clock %0.2f", ingress);
    $display("FIGURE egress_bits_per_clock %0.2f", egress);

    // The monitor times passing cells from the rx edge that loads the
    // input register to the ring_clk edge that shows the word on tx_data, one
    // edge after the transmit register loads. The input register adds one
    // cycle before the write into the elastic buffer, and the word then waits
    // behind STATUS.FILL words before it reaches the read register.
    read_reg(REG_STATUS, status);
    fill = int'(status[7:4]);
    if (u_monitor.latency_samples.size() == 0) begin
      tb_error("workload: no cell passed the node, so transit was not measured");
    end else begin
      pins_cycles = int'(u_monitor.latency_samples[$] / ring_period) - 1;
      transit = pins_cycles - 1 - fill;
      tb_note($sformatf("transit: %0d cycles pin to pin, fill %0d words, %0d samples", pins_cycles, fill,
                        u_monitor.latency_samples.size()));
      $display("FIGURE transit_cycles %0d", transit);
    end
    check_rotation("workload", rotation);
    drain("workload");
    expect_reg(REG_STATUS, 32'h3, 32'h3, "STATUS LOCKED and TOKEN_SEEN");
    check_counters("workload");
  endtask

  // Error cases on the ring, with the node as token master
  task automatic run_errors();
    int rotation;
    int spacing;
    int tokens;
    config_t cfg;
    configure(node_config(1, 8));
    wait_first_token("errors");
    peer_absent_percent = 5;
    traffic_both_ways(50, 70);
    source_dests.push_back(ABSENT_ID);
    source_dests.push_back(ABSENT_OTHER_ID);
    source_dests.push_back(DUT_ID);
    micro(15.0);
    check_rotation("errors, before", rotation);

    // Header CRC errors on two peer cells
    u_peer.corrupt_next_cell = 1;
    micro(2.0);
    u_peer.corrupt_next_cell = 1;
    micro(3.0);
    if (u_peer.corrupted_cells != 2)
      tb_error("errors: the peer did not send two corrupted cells");

    // Token lost to a CRC error, regenerated after TOKEN_TIMEOUT rotations
    u_peer.corrupt_token = 1;
    slots(8 * rotation);
    count_certain(CNT_TOKEN_NEW);
    spacing = -1;
    for (int back = 0; back < 8; back++)
      if (last_spacing(back) > rotation + 1) begin
        spacing = last_spacing(back);
        break;
      end
    if (spacing < 4 * rotation - 2 || spacing > 4 * rotation + 2)
      tb_error($sformatf("errors: token regenerated after %0d slots, 4 x %0d expected", spacing, rotation));
    else
      tb_note($sformatf("errors: token regenerated %0d slots after the last departure", spacing));
    check_rotation("errors, after regeneration", rotation);

    // With TOKEN_TIMEOUT at zero a lost token stays lost. Once it is set
    // again, far more rotations than that have passed, so a token starts at once.
    cfg = config_now();
    cfg.token_timeout = 0;
    config_write(REG_TOKEN_TIMEOUT, 32'd0, cfg);
    u_peer.corrupt_token = 1;
    wait (u_peer.corrupt_token == 0);
    tokens = mon_tx_tokens;
    slots(20 * rotation);
    if (mon_tx_tokens != tokens)
      tb_error($sformatf("errors: %0d tokens left with TOKEN_TIMEOUT at zero", mon_tx_tokens - tokens));
    cfg.token_timeout = 4;
    config_write(REG_TOKEN_TIMEOUT, 32'd4, cfg);
    count_certain(CNT_TOKEN_NEW);
    slots(8);
    if (mon_tx_tokens == tokens)
      tb_error("errors: no token within 8 slots of setting TOKEN_TIMEOUT again");
    slots(4 * rotation);
    check_rotation("errors, after TOKEN_TIMEOUT was zero", rotation);

    // Payload CRC error on a peer cell
    u_peer.payload_error_next_cell = 1;
    micro(3.0);

    // A second token, which the master removes before it waits 2R and restarts
    u_peer.inject_token = 1;
    count_certain(CNT_TOKEN_DROP);
    slots(6 * rotation);
    spacing = -1;
    for (int back = 0; back < 8; back++)
      if (last_spacing(back) > rotation + 1) begin
        spacing = last_spacing(back);
        break;
      end
    if (spacing < 2 * rotation || spacing > 3 * rotation + 1)
      tb_error($sformatf("errors: %0d slots without a token after the second one, 2R to 3R expected with R %0d",
                         spacing, rotation));
    else
      tb_note($sformatf("errors: token restarted %0d slots after the last one before the duplicate", spacing));
    check_rotation("errors, after a second token", spacing);
    if (spacing != rotation)
      tb_error($sformatf("errors: rotation %0d after the second token, %0d before", spacing, rotation));

    // NODE_ID changes under traffic, so its cells in flight become unclaimed
    micro(5.0);
    cfg = config_now();
    cfg.node_id = DUT_NEW_ID;
    configure(cfg);
    peer_dut_dest = DUT_NEW_ID;
    source_dests.delete();
    source_dests.push_back(PEER_ID);
    source_dests.push_back(ABSENT_ID);
    source_dests.push_back(DUT_NEW_ID);
    micro(20.0);
    drain("errors");
    check_counters("errors");
    begin
      logic [31:0] value;
      read_counter(CNT_UNCLAIMED, value);
      if (value == 0)
        tb_error("errors: no cell was emptied by the master's monitor");
      read_counter(32 + ABSENT_ID, value);
      if (value == 0)
        tb_error("errors: no returned cell was counted for the absent node");
    end
  endtask

  // Buffers and contexts, with the peer as token master
  task automatic run_buffers();
    int taken_cells;
    int low_cycles;
    logic [31:0] value;
    config_t cfg;
    tb_packet packet;
    tb_packet stale_packets[3];
    peer_master = 1;
    peer_hold_token = 1;
    configure(node_config(0, 4));

    // Full segmentation buffer while the peer holds the token, with cells
    // for every destination queue and class
    source_sweep = 1;
    source_always_valid = 1;
    source_run = 1;
    low_cycles = 0;
    for (int cycle = 0; cycle < 20000 && low_cycles < 200; cycle++) begin
      @(posedge port_clk);
      low_cycles = s_axis_tready ? 0 : low_cycles + 1;
    end
    taken_cells = 0;
    for (int d = 0; d < 32; d++)
      for (int i = 0; i < seg_pending[d].size(); i++)
        taken_cells += seg_pending[d][i].cell_count() - seg_pending[d][i].cells_sent;
    if (low_cycles < 200)
      tb_error("buffers: s_axis_tready never fell with the segmentation buffer full");
    if (taken_cells < 120 || taken_cells > 170)
      tb_error($sformatf("buffers: %0d cells held when tready fell, 128 plus the ingress FIFO expected",
                         taken_cells));
    tb_note($sformatf("buffers: tready fell with %0d cells taken and not yet sent", taken_cells));
    source_run = 0;
    source_sweep = 0;

    // Token released, so the queue drains at QUOTA cells per rotation
    peer_hold_token = 0;
    sink_ready_percent = 100;
    micro(30.0);

    // Full reassembly buffer, with m_axis stalled under single-cell packets
    sink_hold_low = 1;
    peer_single_cell = 1;
    peer_outstanding_limit = 100000;
    peer_send_percent = 100;
    peer_send = 1;
    micro(25.0);
    peer_send = 0;
    micro(2.0);
    sink_hold_low = 0;
    micro(30.0);
    read_counter(CNT_NO_BUFFER, value);
    if (value == 0)
      tb_error("buffers: no cell was dropped for lack of a buffer");
    tb_note($sformatf("buffers: %0d cells dropped for lack of a buffer", value));
    peer_single_cell = 0;
    peer_outstanding_limit = 80;

    // Sequence gap inside a packet, and a packet cut by a first cell
    peer_min_length = 120;
    peer_max_length = 200;
    traffic_both_ways(60, 80);
    micro(5.0);
    u_peer.skip_sequence_next_cell = 1;
    micro(5.0);
    peer_send = 0;
    micro(3.0);

    // Open packets of two cells in all four classes, each cut by a first cell
    // in the next slots, so that dropped chains queue behind one another
    for (int c = 0; c < 4; c++) begin
      packet = new_packet(GHOST_ID, DUT_ID, 2'(c));
      fill_random(packet, 150);
      u_peer.cells.push_back(packet.make_cell(0, 8'(40 + c), GHOST_ID));
      u_peer.cells.push_back(packet.make_cell(1, 8'(41 + c), GHOST_ID));
    end
    for (int c = 0; c < 4; c++) begin
      packet = new_packet(GHOST_ID, DUT_ID, 2'(c));
      fill_random(packet, 30);
      u_peer.cells.push_back(packet.make_cell(0, 8'(90 + c), GHOST_ID));
    end
    micro(3.0);

    // Stale contexts from partial packets abandoned for more than three
    // sweeps. Contexts of one source are neighbours, so the sweep frees them
    // in consecutive visits while the chain before is still being returned.
    cfg = config_now();
    cfg.sweep_interval = 4;
    configure(cfg);
    packet = new_packet(GHOST_ID, DUT_ID, 2'd3);
    fill_random(packet, 150);
    u_peer.cells.push_back(packet.make_cell(0, 8'd7, GHOST_ID));
    micro(2.0);
    u_peer.cells.push_back(packet.make_cell(1, 8'd8, GHOST_ID));
    micro(1.0);
    u_peer.cells.push_back(packet.make_cell(2, 8'd9, GHOST_ID));
    for (int c = 0; c < 3; c++) begin
      stale_packets[c] = new_packet(GHOST_ID, DUT_ID, 2'(c));
      fill_random(stale_packets[c], 150);
      u_peer.cells.push_back(stale_packets[c].make_cell(0, 8'(3 + c), GHOST_ID));
      u_peer.cells.push_back(stale_packets[c].make_cell(1, 8'(4 + c), GHOST_ID));
    end
    micro(3.0 * 128 * 4 * ring_period / 1000.0 + 4.0);
    for (int c = 0; c < 3; c++)
      u_peer.cells.push_back(stale_packets[c].make_cell(2, 8'(5 + c), GHOST_ID));
    micro(3.0);
    read_counter(CNT_STALE, value);
    if (value < 3)
      tb_error($sformatf("buffers: %0d abandoned contexts freed, 3 expected", value));
    cfg.sweep_interval = 256;
    configure(cfg);

    // One-beat packets back to back, to every destination and class in turn
    source_sweep = 1;
    source_single_cell = 1;
    source_min_length = 1;
    source_max_length = 8;
    source_always_valid = 1;
    source_run = 1;
    peer_min_length = 25;
    peer_max_length = 200;
    peer_send = 1;
    peer_send_percent = 60;
    sink_ready_percent = 60;
    micro(15.0);

    // One-cell queues to several destinations
    source_sweep = 0;
    source_dests.delete();
    source_dests.push_back(PEER_ID);
    source_dests.push_back(DUT_ID);
    source_dests.push_back(ABSENT_ID);
    source_dests.push_back(ABSENT_OTHER_ID);
    source_max_length = 56;
    source_always_valid = 0;
    micro(15.0);
    drain("buffers");
    check_counters("buffers");
  endtask

  // Peak load, with a local cell in every slot while the node has cells to send
  task automatic run_peak();
    int slots_before;
    int inserted_before;
    int local_before;
    int low_cycles;
    logic [31:0] dropped;
    int sent_to_node;
    peer_master = 1;
    peer_hold_token = 1;
    configure(node_config(0, 255));
    source_dests.delete();
    source_dests.push_back(PEER_ID);
    source_single_cell = 1;
    source_min_length = 25;
    source_max_length = 56;
    source_always_valid = 1;
    source_run = 1;
    low_cycles = 0;
    for (int cycle = 0; cycle < 20000 && low_cycles < 100; cycle++) begin
      @(posedge port_clk);
      low_cycles = s_axis_tready ? 0 : low_cycles + 1;
    end

    // Release the token and fill every slot with a cell for the node
    peer_single_cell = 1;
    peer_min_length = 25;
    peer_max_length = 56;
    peer_outstanding_limit = 100000;
    peer_send_percent = 100;
    peer_send = 1;
    sink_ready_percent = 100;
    peer_hold_token = 0;
    micro(2.0);
    slots_before = mon_tx_slots;
    inserted_before = mon_tx_inserted;
    local_before = mon_rx_local;
    slots(100);
    tb_note($sformatf("peak: %0d slots, %0d insertions, %0d local cells", mon_tx_slots - slots_before,
                      mon_tx_inserted - inserted_before, mon_rx_local - local_before));
    if (mon_tx_inserted - inserted_before < mon_tx_slots - slots_before - 1)
      tb_error("peak: fewer insertions than slots");
    if (mon_rx_local - local_before < mon_tx_slots - slots_before - 1)
      tb_error("peak: fewer local cells removed than slots");
    micro(10.0);
    sent_to_node = peer_cells_to_dut;
    drain("peak");
    read_counter(CNT_NO_BUFFER, dropped);
    if (u_sink.packets_received + dropped != sent_to_node)
      tb_error($sformatf("peak: %0d packets delivered and %0d dropped, %0d sent to the node",
                         u_sink.packets_received, dropped, sent_to_node));
    check_counters("peak");
  endtask

  // scan_mode with scan_clk held low stops all four clock trees, so the
  // transmit pins must hold while ring_clk runs on. It is entered just after
  // a word 0, whose tx_start would fall on the next edge, and left while
  // ring_clk and hclk are low, so that their trees see no extra edge.
  task automatic check_scan_stop();
    u_monitor.paused = 1;
    do
      @(negedge ring_clk);
    while (tx_start !== 1'b1);
    scan_mode = 1;
    ring_cycles(6);
    if (tx_start !== 1'b1 || tx_data !== empty_word0(0))
      tb_error($sformatf("scan_mode with scan_clk low: transmit pins moved to tx_start %b, word %h",
                         tx_start, tx_data));
    do
      @(negedge ring_clk);
    while (hclk !== 1'b0);
    scan_mode = 0;
    ring_cycles(8);
    u_monitor.paused = 0;
  endtask

  // Framing by the master with no input, then with the loop closed at word
  // offsets of 1 to 3
  task automatic run_framing();
    int rotation;
    realtime enabled;
    realtime gap;
    u_peer.idle = 1;
    check_scan_stop();
    configure(node_config(1, 8));
    enabled = $realtime;
    expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS.LOCKED with rx idle");

    // The master purges for 4096 slots and starts a token that never returns,
    // so it starts another 4096 slots later with R unmeasured. The loop
    // closes a few slots before that, so that the second token comes back.
    wait_first_token("framing");
    gap = (mon_token_departures[0] - enabled) / (4 * ring_period);
    if (gap < 4094 || gap > 4104)
      tb_error($sformatf("framing: first token %0.0f slots after enable, 4096 expected", gap));
    slots(4060);
    open_loss_window();
    u_peer.idle = 0;
    u_monitor.loss_until = $realtime + 3000.0;
    slots(50);
    if (mon_token_departures.size() < 2) begin
      tb_error("framing: no token regenerated with R unmeasured");
    end else begin
      gap = (mon_token_departures[1] - mon_token_departures[0]) / (4 * ring_period);
      if (gap < 4094 || gap > 4098)
        tb_error($sformatf("framing: token regenerated after %0.0f slots, 4096 expected", gap));
    end
    count_certain(CNT_TOKEN_NEW);

    count_maybe(CNT_SLIP, 2);
    micro(6.0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.LOCKED with the loop closed");
    traffic_both_ways(40, 90);
    add_self_traffic();
    micro(10.0);
    check_rotation("framing, closed", rotation);

    // Input moved by one, two and three words
    for (int offset = 1; offset <= 3; offset++) begin
      open_loss_window();
      u_peer.extra_words = offset;
      u_monitor.loss_until = $realtime + 3000.0;
      count_certain(CNT_SLIP);
      count_maybe(CNT_SLIP, 2);
      count_maybe(CNT_TOKEN_NEW, 2);
      micro(3.0 + 5.0 * rotation * 4 * ring_period / 1000.0);
      expect_reg(REG_STATUS, 32'h1, 32'h1, $sformatf("STATUS.LOCKED after an offset of %0d", offset));
      check_rotation($sformatf("framing, offset %0d", offset), rotation);
    end
    drain("framing");
    check_counters("framing");
  endtask

  // Elastic slips with rx_clk 0.5% fast, then 0.5% slow, and relocks at the nominal rate
  task automatic run_slip();
    int rotation;
    logic [31:0] value;
    configure(node_config(1, 8));
    wait_first_token("slip");
    traffic_both_ways(50, 90);
    add_self_traffic();
    micro(10.0);
    check_rotation("slip, before", rotation);
    rx_scale = 0.995;
    rx_rebase = 1;
    micro(60.0);
    rx_scale = 1.005;
    rx_rebase = 1;
    micro(60.0);
    rx_scale = 1.0;
    rx_rebase = 1;
    micro(5.0);
    read_counter(CNT_SLIP, value);
    if (value < 4)
      tb_error($sformatf("slip: %0d elastic slips counted, at least four expected", value));
    tb_note($sformatf("slip: %0d slips in the node, %0d in the peer", value, u_peer.peer_slips));
    // A slip never repeats a slot, so no token is doubled or lost
    count_maybe(CNT_SLIP, 200);
    drain("slip");
    check_counters("slip");
    check_rotation("slip, after", rotation);
    check_relocks();
    check_counters("slip, relocks");
  endtask

  // Slots that a relock loses, by the lock search rule. The search starts in
  // the counter's word 3 after the unlock, with the fill that STATUS.FILL
  // showed, at the first of the extra words. Every cycle writes one word, so
  // the fill grows by one less what is dropped.
  function automatic void predict_relock(int fill, int extra, output int lost, output int lock_fill);
    int head;
    int word;
    int dropped;
    bit start;
    head = 0;
    word = 3;
    lost = -1;
    lock_fill = -1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      start = head >= extra && (head - extra) % 4 == 0;
      if (start && fill >= 8 && fill + 3 - word <= 11 && word == 3) begin
        lost = (head - extra) / 4;
        lock_fill = fill;
        return;
      end
      if (start ? fill + 3 - word > 11 : fill > 11)
        dropped = 4;
      else if (!start && fill >= 8)
        dropped = 1;
      else
        dropped = 0;
      head += dropped;
      fill += 1 - dropped;
      word = (word + 1) % 4;
    end
  endfunction

  // Relocks after extra words on rx, with the peer as master and a full slot
  // in every slot so that each lost slot is seen. The first offset of each
  // pair brings the fill to 11, from which the second drops a slot at word 0,
  // 1 or 2 of the counter.
  task automatic check_relocks();
    logic [31:0] status;
    int fill;
    int extra;
    int lost;
    int lost_before;
    int expected_lost;
    int expected_fill;
    int drops;
    config_t cfg;
    peer_master = 1;
    cfg = config_now();
    cfg.master = 0;
    configure(cfg);
    peer_absent_percent = 100;
    peer_send_percent = 100;
    peer_send = 1;
    micro(10.0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "relock: STATUS.LOCKED before the first offset");

    drops = 0;
    for (int step = 0; step < 6; step++) begin
      read_reg(REG_STATUS, status);
      fill = int'(status[7:4]);
      if (step % 2 == 1)
        extra = step / 2 + 1;
      else if (fill >= 8 && fill <= 10)
        extra = fill - 7;
      else
        extra = 3;
      predict_relock(fill, extra, expected_lost, expected_fill);
      lost_before = mon_lost_slots;
      open_loss_window();
      u_peer.extra_words = extra;
      u_monitor.loss_until = $realtime + 3000.0;
      count_certain(CNT_SLIP);
      micro(5.0);
      lost = mon_lost_slots - lost_before;
      drops += lost;
      if (lost != expected_lost)
        tb_error($sformatf("relock: %0d extra words at fill %0d lost %0d slots, %0d expected", extra, fill,
                           lost, expected_lost));
      read_reg(REG_STATUS, status);
      if (!status[0] || int'(status[7:4]) != expected_fill)
        tb_error($sformatf("relock: STATUS %h after %0d extra words at fill %0d, locked with fill %0d expected",
                           status, extra, fill, expected_fill));
      tb_note($sformatf("relock: %0d extra words at fill %0d, %0d slots lost, fill %0d after", extra, fill, lost,
                        status[7:4]));
    end
    if (drops < 3)
      tb_error($sformatf("relock: only %0d slots dropped in six relocks, so the search seldom dropped a slot", drops));
    drain("relock");
  endtask

  // Resets, each alone in mid-traffic
  task automatic start_reset_traffic();
    configure(node_config(1, 8));
    wait_first_token("reset");
    traffic_both_ways(50, 80);
    source_always_valid = 1;
    add_self_traffic();
    micro(15.0);
  endtask

  // The packet that m_axis is sending has many beats still to come
  function automatic bit long_packet_on_egress();
    foreach (ras_ready[i])
      if (ras_ready[i].source == u_sink.packet_tid && ras_ready[i].cls == u_sink.packet_tuser[1:0])
        return ras_ready[i].data.size() > 64;
    return 0;
  endfunction

  // A cell for the node in the peer's next slot
  task automatic queue_ring_cell();
    tb_packet packet;
    packet = new_packet(PEER_ID, peer_dut_dest, 2'd0);
    fill_random(packet, 40);
    u_peer.queue_packet(packet);
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;
    bit error;
    start_reset_traffic();
    u_peer.corrupt_next_cell = 1;
    micro(3.0);
    check_counter(CNT_HDR_CRC, "reset_ring, before");

    // Hold ring_rst_n early in a long packet on m_axis, so that it is cut
    peer_min_length = 150;
    source_min_length = 150;
    micro(5.0);
    open_loss_window();
    forever begin
      wait (u_sink.beats_in_packet == 2);
      if (long_packet_on_egress())
        break;
      wait (u_sink.beats_in_packet == 0);
    end
    ring_rst_n = 0;
    peer_min_length = 25;
    source_min_length = 25;
    seg_mark_may_drop();
    ras_mark_may_drop();
    ring_cycles(6);
    counters_clear();
    ras_reset();
    u_monitor.forget();
    u_ahb.read(counter_address(CNT_LOCAL), value, error);
    if (!error)
      tb_error("reset_ring: counter read answered OKAY during ring_rst_n");
    u_ahb.read(REG_STATUS, value, error);
    if (!error)
      tb_error("reset_ring: STATUS read answered OKAY during ring_rst_n");
    expect_reg(REG_NODE_ID, 32'h1F, 32'(DUT_ID), "NODE_ID kept through ring_rst_n");
    ring_cycles(20);

    // Release on the other hclk phase, with an access of each kind right away
    begin
      logic phase_before;
      phase_before = tx_start_hclk;
      forever begin
        @(posedge ring_clk);
        if (hclk != release_hclk)
          break;
      end
      #0.5;
      ring_rst_n = 1;
      fork
        u_ahb.transfer(counter_address(CNT_LOCAL), 0, '0, value, error, 3'b010, 1);
      join_none
      seg_reset();
      queue_ring_cell();
      u_monitor.loss_until = $realtime + 1500.0;
      count_maybe(CNT_SLIP, 3);
      ring_cycles(12);
      if (tx_start_hclk == phase_before)
        tb_error("reset_ring: slots start on the same hclk phase as before, so CRC errors are counted on one phase only");
    end
    if (!error && value != 0)
      tb_error($sformatf("reset_ring: counter read right after the reset gave %0d", value));
    u_ahb.read(counter_address(CNT_LOCAL), value, error);
    if (error)
      tb_error("reset_ring: counter read still answered ERROR after the reset had ended");
    micro(20.0);

    // Header CRC errors counted on this hclk phase too
    u_peer.corrupt_next_cell = 1;
    micro(3.0);
    drain("reset_ring");
    check_counters("reset_ring");
    if (u_sink.packets_cut == 0)
      tb_error("reset_ring: no m_axis packet was closed with tuser[2]");
  endtask

  task automatic run_reset_h();
    logic [31:0] value;
    bit error;
    config_t cfg;
    start_reset_traffic();

    // Registers away from their reset values, then hrst_n
    cfg = config_now();
    cfg.token_timeout = 6;
    cfg.sweep_interval = 300;
    configure(cfg);

    // Configuration back to reset values, so the node stops taking part
    config_push(reset_config(), $realtime + CONFIG_LEAD_CYCLES * ring_period);
    ring_cycles(CONFIG_LEAD_CYCLES + 1);
    hrst_n = 0;
    seg_allow_source(5'd0);
    repeat (6) @(posedge hclk);
    u_ahb.write(REG_NODE_ID, 32'd3, error);
    if (error)
      tb_error("reset_h: access during hrst_n answered ERROR");
    micro(5.0);

    // The slave takes address phases from the third rising hclk edge after
    // release. A write sampled at the first edge has no effect, and one
    // sampled at the third must take effect.
    @(posedge hclk);
    #0.5;
    hrst_n = 1;
    queue_ring_cell();
    u_ahb.transfer(REG_QUOTA, 1, 32'd6, value, error, 3'b010, 1);
    if (error)
      tb_error("reset_h: write at the first edge after hrst_n answered ERROR");
    #0.5;
    u_ahb.transfer(REG_QUOTA, 1, 32'd5, value, error, 3'b010, 1);
    if (error)
      tb_error("reset_h: write at the third edge after hrst_n answered ERROR");
    expect_reg(REG_QUOTA, 32'hFF, 32'd5, "QUOTA written at the third edge after hrst_n");
    expect_reg(REG_NODE_ID, 32'h1F, 32'h0, "NODE_ID after hrst_n");
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after hrst_n");
    expect_reg(REG_TOKEN_TIMEOUT, 32'hF, 32'h4, "TOKEN_TIMEOUT after hrst_n");
    expect_reg(REG_SWEEP_INTERVAL, 32'hFFFF, 32'd256, "SWEEP_INTERVAL after hrst_n");
    cfg = config_now();
    cfg.quota = 5;
    config_push(cfg, $realtime);
    micro(5.0);
    configure(node_config(1, 8));
    micro(20.0);
    drain("reset_h");
    check_counters("reset_h");
  endtask

  task automatic run_reset_rx();
    logic [31:0] value;
    bit error;
    start_reset_traffic();
    open_loss_window();
    rx_rst_n = 0;
    count_maybe(CNT_TOKEN_NEW, 2);
    count_maybe(CNT_SLIP, 3);
    micro(2.0);
    expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS.LOCKED during rx_rst_n");

    // Release just before the peer's next slot, which carries a cell for the node
    forever begin
      @(posedge rx_clk);
      if (u_peer.emit_word == 4)
        break;
    end
    #0.3;
    rx_rst_n = 1;
    queue_ring_cell();
    fork
      u_ahb.read(REG_ID, value, error);
    join_none
    u_monitor.loss_until = $realtime + 1500.0;
    micro(20.0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.LOCKED after rx_rst_n");
    drain("reset_rx");
    check_counters("reset_rx");
  endtask

  task automatic run_reset_port();
    logic [31:0] value;
    bit error;
    start_reset_traffic();

    // Stall m_axis inside a packet with complete packets queued behind it, so
    // that the egress FIFO holds their beats when port_rst_n arrives
    forever begin
      wait (u_sink.beats_in_packet > 0);
      if (ras_ready.size() >= 3)
        break;
      wait (u_sink.beats_in_packet == 0);
    end
    sink_hold_low = 1;
    micro(1.0);
    @(posedge port_clk);
    #3;
    port_rst_n = 0;
    sink_hold_low = 0;
    micro(1.0);
    expect_reg(REG_ID, '1, ID_VALUE, "ID during port_rst_n");
    @(posedge port_clk);
    #3;
    port_rst_n = 1;
    queue_ring_cell();
    fork
      u_ahb.read(REG_ID, value, error);
    join_none
    micro(25.0);
    drain("reset_port");
    check_counters("reset_port");
    read_counter(CNT_IN_DROP, value);
    tb_note($sformatf("reset_port: %0d s_axis packets counted as dropped", value));
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    tb_note($sformatf("run %s, ring_clk period %0.3f ns", test_name, ring_period));
    check_vectors();
    bring_up();
    case (test_name)
      "workload": run_workload();
      "reset_ring": run_reset_ring();
      "reset_h": run_reset_h();
      "reset_rx": run_reset_rx();
      "reset_port": run_reset_port();
      "errors": run_errors();
      "buffers": run_buffers();
      "framing": run_framing();
      "slip": run_slip();
      "peak": run_peak();
      default: tb_error($sformatf("unknown run %s", test_name));
    endcase
    end_run();
  end

endmodule
