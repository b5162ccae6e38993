// MAC side of m_axis, checked against the reassembly model
`timescale 1ns/1ps
module tb_axis_sink (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        ring_rst_n,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready,
  input  logic [4:0]  tid,
  input  logic [2:0]  tuser
);
  import kayagum_tb_pkg::*;

  byte unsigned received[$];
  int beats_in_packet = 0;
  logic [4:0] packet_tid = '0;
  logic [2:0] packet_tuser = '0;
  bit held = 0;
  logic [63:0] held_data = '0;
  logic [7:0] held_keep = '0;
  logic held_last = '0;
  logic [4:0] held_tid = '0;
  logic [2:0] held_tuser = '0;
  int ring_reset_edges = 0;
  int port_reset_edges = 0;
  int beats_after_ring_reset = 0;

  // Results for the test sequences
  int packets_received = 0;
  int packets_cut = 0;
  int beats_received = 0;
  int measure_beats = 0;
  bit measuring = 0;

  initial
    tready = 0;

  function automatic bit keep_ok(logic [7:0] keep, bit last);
    if (!last)
      return keep == 8'hFF;
    for (int n = 1; n <= 8; n++)
      if (keep == 8'((1 << n) - 1))
        return 1;
    return 0;
  endfunction

  // The oldest packet of the ready list that the received bytes can be. A
  // cut packet matches on the bytes that it carried. Packets passed over must
  // be ones that the model marks as possibly dropped.
  function automatic tb_packet match_packet(bit cut);
    tb_packet candidate;
    bit same;
    foreach (ras_ready[i]) begin
      candidate = ras_ready[i];
      same = candidate.source == packet_tid && candidate.cls == packet_tuser[1:0] &&
             (cut ? received.size() <= candidate.data.size() : received.size() == candidate.data.size());
      for (int b = 0; same && b < received.size(); b++)
        same = received[b] == candidate.data[b];
      if (same) begin
        for (int j = 0; j < i; j++) begin
          if (!ras_ready[0].may_drop)
            tb_error($sformatf("%s from %0d never left on m_axis, and a later packet did",
                               ras_ready[0].describe(), ras_ready[0].source));
          ras_dropped_may++;
          ras_occupancy -= ras_ready[0].cells_sent;
          void'(ras_ready.pop_front());
        end
        void'(ras_ready.pop_front());
        return candidate;
      end
    end
    return null;
  endfunction

  function automatic logic [63:0] keep_mask(logic [7:0] keep);
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane++)
      mask[8 * lane +: 8] = {8{keep[lane]}};
    return mask;
  endfunction

  function automatic void finish_packet(bit cut);
    tb_packet expected;
    expected = match_packet(cut);
    if (expected == null) begin
      string head;
      head = ras_ready.size() ? ras_ready[0].describe() : "nothing";
      if (ras_ready.size())
        head = $sformatf("%s from %0d", head, ras_ready[0].source);
      tb_error($sformatf("m_axis %spacket from %0d class %0d, %0d bytes, matches no packet of the model; oldest ready is %s",
                         cut ? "cut " : "", packet_tid, packet_tuser[1:0], received.size(), head));
    end else begin
      cells_delivered += expected.cells_sent;
      ras_occupancy -= expected.cells_sent;
    end
    if (cut)
      packets_cut++;
    else
      packets_received++;
    ras_delivered++;
    received.delete();
    beats_in_packet = 0;
  endfunction

  always @(posedge port_clk) begin
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
    port_reset_edges = port_rst_n ? 0 : port_reset_edges + 1;

    // A beat on offer stays on offer, unchanged, until it is taken
    if (held && port_rst_n && bus_checks) begin
      if (!tvalid || tdata != held_data || tkeep != held_keep || tlast != held_last ||
          tid != held_tid || tuser != held_tuser)
        tb_error("m_axis beat changed or withdrawn before it was taken");
    end
    if (bus_checks && port_rst_n && ($isunknown(tvalid) || (tvalid && $isunknown({tdata, tkeep, tlast, tid, tuser}))))
      tb_error($sformatf("m_axis outputs unknown: tvalid %b tkeep %b tlast %b", tvalid, tkeep, tlast));
    held = tvalid && !tready && port_rst_n;
    held_data = tdata;
    held_keep = tkeep;
    held_last = tlast;
    held_tid = tid;
    held_tuser = tuser;

    if (bus_checks && tvalid && tready && port_rst_n) begin
      beats_received++;
      if (measuring)
        measure_beats++;

      if (beats_in_packet == 0) begin
        if (ring_reset_edges > 3)
          tb_error("m_axis packet started while ring_rst_n is asserted");
        if (tuser[2])
          tb_error("m_axis closing beat with tuser[2] outside a cut packet");
        packet_tid = tid;
        packet_tuser = tuser;
        beats_after_ring_reset = 0;
      end else if (tid != packet_tid || tuser[1:0] != packet_tuser[1:0]) begin
        tb_error("m_axis tid or tuser changed inside a packet");
      end

      if (tuser[2]) begin
        // Closing beat of a packet cut by ring_rst_n
        if (!tlast || tkeep != 8'h01 || tdata != '0)
          tb_error($sformatf("m_axis closing beat has tlast %b tkeep %h tdata %h", tlast, tkeep, tdata));
        if (beats_in_packet == 0)
          tb_error("m_axis closing beat with no packet in progress");
        finish_packet(1);
      end else begin
        if (!keep_ok(tkeep, tlast))
          tb_error($sformatf("m_axis tkeep %h with tlast %b", tkeep, tlast));
        if (!ring_rst_n && ring_reset_edges > 4) begin
          beats_after_ring_reset++;
          if (beats_after_ring_reset > 1)
            tb_error("m_axis sent more than the beat on offer after ring_rst_n, before the closing beat");
        end
        for (int lane = 0; lane < 8; lane++)
          if (tkeep[lane])
            received.push_back(tdata[8 * lane +: 8]);
        beats_in_packet++;
        if (tlast)
          finish_packet(0);
      end
    end

    #1;
    if (sink_hold_low)
      tready = 0;
    else
      tready = $urandom_range(99) < sink_ready_percent;
  end

  // The MAC is reset with port_rst_n and drops what it has of a packet
  always @(negedge port_rst_n) begin
    if (bus_checks && beats_in_packet > 0) begin
      count_certain(CNT_OUT_DROP);
      finish_packet(1);
    end
    received.delete();
    beats_in_packet = 0;
    held = 0;
  end

endmodule
