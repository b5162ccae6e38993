// Rest of the ring, one peer node on rx_clk with its own elastic buffer
`timescale 1ns/1ps
module tb_ring_peer (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] tx_data,
  input  logic         tx_start,
  input  logic         rx_clk,
  output logic [127:0] rx_data,
  output logic         rx_start
);
  import kayagum_tb_pkg::*;

  // Slots taken from the node's transmit pins, waiting for the peer's framing
  logic [511:0] fifo[$];
  logic [511:0] capture = '0;
  int capture_word = 4;
  bit ring_up = 0;

  // Emit side
  int target_depth = 4;
  bit priming = 1;
  bit idle = 0;
  int extra_words = 0;
  int emit_word = 4;
  logic [511:0] emit_slot = '0;
  int peer_slips = 0;

  // Peer node state
  int slots_without_token = 0;
  int token_timeout_slots = 64;
  logic [7:0] sequence_next[32][4];
  logic [511:0] cells[$];
  int cells_sent = 0;

  // One-shot faults, armed by the test sequences
  bit inject_token = 0;
  bit corrupt_token = 0;
  bit corrupt_next_cell = 0;
  bit payload_error_next_cell = 0;
  bit skip_sequence_next_cell = 0;
  int corrupted_cells = 0;

  initial begin
    rx_data = '0;
    rx_start = 0;
    foreach (sequence_next[d, c])
      sequence_next[d][c] = '0;
  end

  // Capture on ring_clk, from the first release of ring_rst_n on. Before the
  // reset has acted the transmit pins show the node's start state, which can
  // look like a slot with a token or a bad header CRC, and the peer would
  // send it round the ring.
  always @(posedge ring_rst_n)
    ring_up = 1;

  always @(posedge ring_clk) begin
    if (ring_up && tx_start)
      capture_word = 0;
    if (ring_up && capture_word < 4) begin
      capture[128 * capture_word +: 128] = tx_data;
      capture_word++;
      if (capture_word == 4)
        fifo.push_back(capture);
    end
  end

  // A new packet from the peer, cut into cells with the peer's sequence numbers
  function automatic void queue_packet(tb_packet packet);
    for (int k = 0; k < packet.cell_count(); k++) begin
      cells.push_back(packet.make_cell(k, sequence_next[packet.dest][packet.cls], packet.source));
      sequence_next[packet.dest][packet.cls]++;
    end
  endfunction

  function automatic void draw_packet();
    tb_packet packet;
    logic [4:0] dest;
    int length;
    dest = peer_dut_dest;
    if ($urandom_range(99) < peer_absent_percent)
      dest = $urandom_range(1) ? ABSENT_ID : ABSENT_OTHER_ID;
    packet = new_packet(PEER_ID, dest, 2'($urandom_range(3)));
    length = $urandom_range(peer_max_length, peer_min_length);
    if (peer_single_cell && length > CELL_BYTES)
      length = $urandom_range(CELL_BYTES, 1);
    fill_random(packet, length);
    queue_packet(packet);
  endfunction

  function automatic bit may_send();
    if (!peer_send)
      return cells.size() > 0;
    if (peer_cells_to_dut - cells_delivered >= peer_outstanding_limit)
      return 0;
    return $urandom_range(99) < peer_send_percent;
  endfunction

  // The peer node's decision on one slot
  function automatic logic [511:0] peer_node(logic [511:0] slot);
    bit token;
    if (!crc_ok(slot[127:0]))
      return slot;
    token = has_token(slot);

    if (is_full(slot) && dest_of(slot) == PEER_ID) begin
      peer_cells_removed++;
      slot = '0;
      slot[127:0] = empty_word0(token);
    end

    if (peer_master) begin
      if (token && peer_hold_token) begin
        token = 0;
        slot = set_token(slot, 0);
      end
      slots_without_token = token ? 0 : slots_without_token + 1;
      if (!token && !peer_hold_token && slots_without_token > token_timeout_slots) begin
        token = 1;
        slots_without_token = 0;
        slot = set_token(slot, 1);
      end
      if (is_full(slot) && has_monitor(slot)) begin
        slot = '0;
        slot[127:0] = empty_word0(token);
      end else if (is_full(slot)) begin
        slot = set_monitor(slot, 1);
      end
    end

    if (!is_full(slot) && may_send()) begin
      if (cells.size() == 0)
        draw_packet();
      slot = cells.pop_front();
      if (skip_sequence_next_cell) begin
        skip_sequence_next_cell = 0;
        slot[112:105] = slot[112:105] + 8'd1;
        slot[127:0] = with_crc(slot[127:0]);
      end
      if (payload_error_next_cell) begin
        payload_error_next_cell = 0;
        slot[300] = !slot[300];
      end
      slot[126] = token;
      slot[125] = peer_master;
      slot[127:0] = with_crc(slot[127:0]);
      // A corrupted header loses the slot's token too, so keep tokens apart
      if (corrupt_next_cell && !token) begin
        corrupt_next_cell = 0;
        corrupted_cells++;
        slot[64] = !slot[64];
      end
      if (dest_of(slot) == peer_dut_dest)
        peer_cells_to_dut++;
      cells_sent++;
    end

    if (inject_token && !has_token(slot) && crc_ok(slot[127:0])) begin
      inject_token = 0;
      slot = set_token(slot, 1);
    end else if (corrupt_token && has_token(slot)) begin
      corrupt_token = 0;
      slot[65] = !slot[65];
    end
    return slot;
  endfunction

  function automatic logic [511:0] next_slot();
    logic [511:0] slot;
    if (priming && fifo.size() >= target_depth)
      priming = 0;
    if (!priming && fifo.size() > target_depth + 2 &&
        fifo[0][127:0] == empty_word0(0)) begin
      void'(fifo.pop_front());
      peer_slips++;
    end
    if (!priming && fifo.size() > 0) begin
      slot = fifo.pop_front();
    end else begin
      slot = '0;
      slot[127:0] = empty_word0(0);
      if (!priming) begin
        priming = 1;
        peer_slips++;
      end
    end
    return peer_node(slot);
  endfunction

  // Emit on rx_clk, a little after the edge as the deserializer would
  always @(posedge rx_clk) begin
    #1;
    if (emit_word == 4) begin
      if (idle) begin
        rx_start = 0;
        rx_data = '0;
        fifo.delete();
        priming = 1;
      end else if (extra_words > 0) begin
        extra_words--;
        rx_start = 0;
        rx_data = '0;
      end else begin
        emit_slot = next_slot();
        emit_word = 0;
      end
    end
    if (emit_word < 4) begin
      rx_start = (emit_word == 0);
      rx_data = emit_slot[128 * emit_word +: 128];
      emit_word++;
    end
  end

endmodule
