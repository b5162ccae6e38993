// MAC side of s_axis, which records what the node takes
`timescale 1ns/1ps
module tb_axis_source (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        ring_rst_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready,
  output logic [4:0]  tdest,
  output logic [1:0]  tuser
);
  import kayagum_tb_pkg::*;

  // The packet on offer, kept as plain data
  bit offered = 0;
  bit beat_gone = 0;
  byte unsigned offered_data[$];
  logic [4:0] offered_dest = '0;
  logic [1:0] offered_class = '0;
  int offered_beat = 0;
  tb_packet taken;
  int taken_first_cycle = 0;
  int cycle = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit was_in_reset = 0;
  bit held_beat = 0;
  bit discard_rest = 0;
  int sweep_index = 0;

  // Beats taken and packets cut by a reset, for the test sequences
  int measure_beats = 0;
  bit measuring = 0;

  // Port-side packets that a reset may have caught inside the node
  realtime recent_start[$];
  tb_packet recent[$];

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tdest = '0;
    tuser = '0;
  end

  function automatic void draw_packet();
    int length;
    length = $urandom_range(source_max_length, source_min_length);
    if (source_single_cell && length > CELL_BYTES)
      length = $urandom_range(CELL_BYTES, 1);
    offered_dest = source_dests.size() ? source_dests[$urandom_range(source_dests.size() - 1)] : PEER_ID;
    offered_class = 2'($urandom_range(3));
    if (source_sweep) begin
      offered_dest = 5'(sweep_index);
      offered_class = 2'(sweep_index >> 5);
      sweep_index = (sweep_index + 1) % 128;
    end
    offered_data.delete();
    for (int i = 0; i < length; i++)
      offered_data.push_back(byte'($urandom));
    offered = 1;
    offered_beat = 0;
  endfunction

  // Lanes beyond the packet carry junk, which the node must not pass on
  function automatic void drive_beat();
    logic [63:0] data;
    logic [7:0] keep;
    int count;
    count = offered_data.size() - 8 * offered_beat;
    if (count > 8)
      count = 8;
    data = {$urandom, $urandom};
    keep = '0;
    for (int lane = 0; lane < count; lane++) begin
      data[8 * lane +: 8] = offered_data[8 * offered_beat + lane];
      keep[lane] = 1'b1;
    end
    tdata = data;
    tkeep = keep;
    tlast = (8 * offered_beat + count) >= offered_data.size();
    tdest = offered_dest;
    tuser = offered_class;
  endfunction

  // What the node has taken so far, as the node sees packet boundaries
  function automatic void record_beat();
    config_t cfg;
    cfg = config_now();
    if (discard_rest) begin
      discard_rest = !tlast;
      return;
    end
    if (taken == null) begin
      taken = new_packet(cfg.node_id, tdest, tuser);
      taken.source_mask = node_ids_near();
      taken_first_cycle = cycle;
      seg_pending[tdest].push_back(taken);
      recent.push_back(taken);
      recent_start.push_back($realtime);
    end
    for (int lane = 0; lane < 8; lane++)
      if (tkeep[lane])
        taken.data.push_back(tdata[8 * lane +: 8]);
    if (tlast) begin
      taken.complete = 1;
      taken = null;
    end
    if (measuring)
      measure_beats++;
    while (recent_start.size() > 0 && recent_start[0] < $realtime - 1500.0) begin
      void'(recent_start.pop_front());
      void'(recent.pop_front());
    end
  endfunction

  always @(posedge port_clk) begin
    cycle++;
    if (!port_rst_n || !ring_rst_n) begin
      reset_edges++;
      release_edges = 0;
      was_in_reset = 1;
    end else begin
      reset_edges = 0;
      if (was_in_reset)
        release_edges++;
      if (release_edges > 2)
        was_in_reset = 0;
    end

    if (bus_checks && $isunknown(tready))
      tb_error("s_axis_tready unknown");

    // No beat in reset, nor in the two port_clk cycles after it
    if (bus_checks && tready && (reset_edges > 2 || (was_in_reset && release_edges >= 1 && release_edges <= 2)))
      tb_error($sformatf("s_axis_tready high %0d cycles into reset or %0d cycles after it",
                         reset_edges, release_edges));

    held_beat = tvalid && !tready;
    if (tvalid && tready && port_rst_n) begin
      if (reset_edges > 2)
        tb_error("s_axis beat taken while the port side is in reset");
      record_beat();
      offered_beat++;
      beat_gone = 1;
      if (tlast)
        offered = 0;
    end

    if (port_rst_n) begin
      #1;
      if (beat_gone)
        tvalid = 0;
      beat_gone = 0;
      if (!offered && source_run)
        draw_packet();
      if (!offered) begin
        tvalid = 0;
      end else if (tvalid) begin
        if (!held_beat)
          drive_beat();
      end else if (source_always_valid || $urandom_range(99) < 70) begin
        drive_beat();
        tvalid = 1;
      end
    end
  end

  // The MAC is reset with port_rst_n and offers again as soon as it ends
  always @(negedge port_rst_n) begin
    tvalid = 0;
    beat_gone = 0;
    offered = 0;
    port_reset_catch();
  end

  always @(posedge port_rst_n) begin
    if (bus_checks && source_run) begin
      draw_packet();
      drive_beat();
      tvalid = 1;
    end
  end

  // The node drops the rest of a packet that ring_rst_n alone cut, up to tlast
  always @(negedge ring_rst_n) begin
    if (taken != null) begin
      taken.may_drop = 1;
      taken = null;
      discard_rest = port_rst_n;
    end
  end

  // Packets whose cells may still have been in the ingress FIFO or the cell
  // writer when port_rst_n hit may be cut short, and one or more is counted
  function automatic void port_reset_catch();
    int open_long;
    open_long = (taken != null) && (cycle - taken_first_cycle >= 20) && ring_rst_n;
    foreach (recent[i])
      recent[i].may_drop = 1;
    if (taken != null)
      taken.may_drop = 1;
    if (ring_rst_n) begin
      if (open_long)
        count_certain(CNT_IN_DROP);
      count_maybe(CNT_IN_DROP, recent.size() + 1 - open_long);
    end
    taken = null;
    discard_rest = 0;
  endfunction

endmodule

