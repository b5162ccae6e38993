// Watches the ring pins and checks every slot decision against the slot rules
`timescale 1ns/1ps
module tb_ring_monitor (
  input  logic         rx_clk,
  input  logic [127:0] rx_data,
  input  logic         rx_start,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] tx_data,
  input  logic         tx_start
);
  import kayagum_tb_pkg::*;

  localparam int OUT_PASS = 1;
  localparam int OUT_LOCAL = 2;
  localparam int OUT_RETURNED = 4;
  localparam int OUT_UNCLAIMED = 8;

  typedef struct {
    logic [511:0] slot;
    logic [511:0] key;
    realtime stamp;
    int outcomes;
    bit may_lost;
    bit settled;
    int feed;
  } entry_t;

  entry_t passing[$];

  // Local cells for the reassembly model, fed in arrival order once settled
  typedef struct {
    logic [511:0] slot;
    int state;
    bit certain;
  } feed_t;
  localparam int FEED_WAIT = 0;
  localparam int FEED_REMOVED = 1;
  localparam int FEED_PASSED = 2;
  feed_t feeds[$];
  int feed_serial = 0;
  realtime token_pending[$];
  bit token_pending_may[$];

  // Window of slots that a reset or a relock may lose, set by the test sequences
  realtime loss_from = -1.0;
  realtime loss_until = -1.0;

  // Token and credit bookkeeping
  int credit = 0;

  // Framing
  logic [511:0] rx_slot = '0;
  int rx_word = 4;
  realtime rx_stamp = 0.0;
  logic [511:0] tx_slot = '0;
  int tx_word = 4;
  realtime tx_stamp = 0.0;
  int tx_since_start = 0;
  bit tx_framed = 0;
  int ring_reset_edges = 0;
  bit paused = 0;

  // Latency of passing slots, pins to pins, in ns
  realtime latency_samples[$];

  function automatic bit in_loss_window(realtime stamp);
    return stamp >= loss_from && stamp <= loss_until;
  endfunction

  function automatic bit lost_possible(realtime stamp);
    return in_loss_window(stamp) || in_loss_window(stamp + DECIDE_MAX_CYCLES * ring_period_ns);
  endfunction

  function automatic void decision_configs(realtime stamp, ref config_t found[$]);
    configs_between(stamp + (DECIDE_MIN_CYCLES - CONFIG_DELAY_CYCLES) * ring_period_ns,
                    stamp + (DECIDE_MAX_CYCLES + 4) * ring_period_ns, found);
  endfunction

  function automatic int outcome_of(logic [511:0] slot, config_t cfg);
    if (cfg.enable && dest_of(slot) == cfg.node_id)
      return OUT_LOCAL;
    if (cfg.enable && source_of(slot) == cfg.node_id)
      return OUT_RETURNED;
    if (cfg.enable && cfg.master && has_monitor(slot))
      return OUT_UNCLAIMED;
    return OUT_PASS;
  endfunction

  // Decision that the node must take on an arriving slot
  function automatic void rx_slot_done(logic [511:0] slot, realtime stamp);
    config_t found[$];
    entry_t entry;
    bit lost;
    bit certain;
    lost = lost_possible(stamp);
    if (!crc_ok(slot[127:0])) begin
      if (lost)
        count_maybe(CNT_HDR_CRC);
      else
        count_certain(CNT_HDR_CRC);
      return;
    end
    if (has_token(slot)) begin
      token_pending.push_back(stamp);
      token_pending_may.push_back(lost);
    end
    if (!is_full(slot))
      return;

    decision_configs(stamp, found);
    entry.outcomes = 0;
    foreach (found[i])
      entry.outcomes |= outcome_of(slot, found[i]);
    entry.slot = slot;
    entry.key = cell_key(slot);
    entry.stamp = stamp;
    entry.may_lost = lost;
    passing.push_back(entry);

    certain = !lost && $countones(entry.outcomes) == 1;
    if (entry.outcomes & OUT_LOCAL)
      mon_rx_local++;
    if (entry.outcomes & OUT_RETURNED) begin
      if (certain)
        count_certain(32 + dest_of(slot));
      else
        count_maybe(32 + dest_of(slot));
    end
    if (entry.outcomes & OUT_UNCLAIMED) begin
      if (certain)
        count_certain(CNT_UNCLAIMED);
      else
        count_maybe(CNT_UNCLAIMED);
    end

    // A cell that is surely removed is settled now. One that may also pass
    // waits until the transmit pins settle it, because a passed cell comes
    // round again. The reassembly model takes them in arrival order.
    passing[$].feed = -1;
    if (entry.outcomes & OUT_LOCAL) begin
      feed_t feed;
      feed.slot = slot;
      feed.state = FEED_WAIT;
      feed.certain = 0;
      feeds.push_back(feed);
      passing[$].feed = feed_serial + feeds.size() - 1;
    end
    if (!(entry.outcomes & OUT_PASS))
      settle(passing.size() - 1, 0);
  endfunction

  function automatic void feed_settled(int serial, int state, bit certain);
    int index;
    index = serial - feed_serial;
    if (index < 0 || index >= feeds.size())
      return;
    feeds[index].state = state;
    feeds[index].certain = certain;
    while (feeds.size() > 0 && feeds[0].state != FEED_WAIT) begin
      if (feeds[0].state == FEED_REMOVED)
        ras_cell(feeds[0].slot, feeds[0].certain);
      void'(feeds.pop_front());
      feed_serial++;
    end
  endfunction

  // An entry that may pass and has not left by the time that a pass would
  // have shown on tx was removed
  function automatic void settle(int index, bit passed);
    entry_t entry;
    bit certain;
    entry = passing[index];
    if (entry.settled)
      return;
    passing[index].settled = 1;
    if (!(entry.outcomes & OUT_LOCAL))
      return;
    if (passed) begin
      feed_settled(entry.feed, FEED_PASSED, 0);
      return;
    end
    certain = ((entry.outcomes & ~OUT_PASS) == OUT_LOCAL) && !entry.may_lost;
    if (certain)
      count_certain(CNT_LOCAL);
    else
      count_maybe(CNT_LOCAL);
    feed_settled(entry.feed, FEED_REMOVED, certain);
  endfunction

  function automatic void settle_due(realtime now);
    realtime wait_ns;
    wait_ns = (mon_latency_samples > 0) ? mon_last_latency + 6 * ring_period_ns
                                         : (DECIDE_MAX_CYCLES + 12) * ring_period_ns;
    foreach (passing[i]) begin
      if (passing[i].stamp + wait_ns >= now)
        break;
      settle(i, 0);
    end
  endfunction

  // A full slot that had to pass and never left is an error
  function automatic void expire(realtime now);
    realtime limit;
    limit = now - (DECIDE_MAX_CYCLES + 12) * ring_period_ns;
    while (passing.size() > 0 && passing[0].stamp < limit) begin
      settle(0, 0);
      if (passing[0].outcomes == OUT_PASS && !passing[0].may_lost)
        tb_error($sformatf("full slot from %0d to %0d seq %0d arrived at %0.1f ns and never left",
                           source_of(passing[0].slot), dest_of(passing[0].slot),
                           seq_of(passing[0].slot), passing[0].stamp));
      else if (passing[0].outcomes == OUT_PASS)
        mon_lost_slots++;
      void'(passing.pop_front());
    end
    while (token_pending.size() > 0 && token_pending[0] < limit) begin
      if (!token_pending_may[0] && node_passes_tokens(token_pending[0]))
        tb_error($sformatf("token that arrived at %0.1f ns never left a node that is not the master",
                           token_pending[0]));
      void'(token_pending.pop_front());
      void'(token_pending_may.pop_front());
    end
  endfunction

  // Only an enabled master may start or remove tokens
  function automatic bit node_passes_tokens(realtime stamp);
    config_t found[$];
    decision_configs(stamp, found);
    foreach (found[i])
      if (found[i].enable && found[i].master)
        return 0;
    return 1;
  endfunction

  function automatic void tx_token(realtime stamp);
    config_t found[$];
    mon_tx_tokens++;
    mon_token_departures.push_back(stamp);
    if (mon_token_departures.size() > 64)
      void'(mon_token_departures.pop_front());
    configs_between(stamp - (DECIDE_MAX_CYCLES + 8) * ring_period_ns, stamp, found);
    if (token_pending.size() > 0) begin
      void'(token_pending.pop_front());
      void'(token_pending_may.pop_front());
    end else begin
      bit master;
      master = 0;
      foreach (found[i])
        master |= found[i].enable && found[i].master;
      if (!master && !in_loss_window(stamp))
        tb_error("a token left a node that is not the master without having arrived");
    end
    // Credit reload from QUOTA, before this slot's own insertion
    credit = 0;
    foreach (found[i])
      if (found[i].quota > credit)
        credit = found[i].quota;
  endfunction

  function automatic void tx_insertion(logic [511:0] slot, realtime stamp);
    config_t found[$];
    bit enabled;
    bit master_all;
    bit master_any;
    mon_tx_inserted++;
    configs_between(stamp - 2 * CONFIG_DELAY_CYCLES * ring_period_ns, stamp, found);
    enabled = 0;
    master_all = 1;
    master_any = 0;
    foreach (found[i]) begin
      enabled |= found[i].enable;
      master_all &= found[i].master;
      master_any |= found[i].master;
    end
    if (!enabled)
      tb_error("a cell was inserted while the node is not enabled");
    if (credit <= 0)
      tb_error($sformatf("cell to %0d inserted with no credit left", dest_of(slot)));
    credit--;
    void'(seg_check_cell(slot, master_all, master_all != master_any));
    count_certain(dest_of(slot));
  endfunction

  // A slot cut short by an unlock or a reset leaves with its last words zero
  function automatic bit torn(logic [511:0] received, logic [511:0] sent);
    bit zeros;
    if (cell_key(received[127:0]) != cell_key(sent[127:0]))
      return 0;
    zeros = 0;
    for (int w = 1; w < 4; w++) begin
      if (sent[128 * w +: 128] == '0) begin
        if (received[128 * w +: 128] != '0)
          zeros = 1;
      end else if (zeros || sent[128 * w +: 128] != received[128 * w +: 128]) begin
        return 0;
      end
    end
    return zeros;
  endfunction

  function automatic void tx_slot_done(logic [511:0] slot, realtime stamp);
    int found_index;
    mon_tx_slots++;
    expire(stamp);
    settle_due(stamp);
    if (!crc_ok(slot[127:0])) begin
      tb_error($sformatf("transmitted slot has a wrong header CRC: %h", slot[127:64]));
      return;
    end
    if (has_token(slot))
      tx_token(stamp);
    if (!is_full(slot)) begin
      if (slot[127:0] != empty_word0(has_token(slot)) || slot[511:128] != '0)
        tb_error($sformatf("empty slot is not the fixed empty slot: %h", slot[127:64]));
      return;
    end

    // A passing cell, in order, or else an insertion of the node's own
    found_index = -1;
    foreach (passing[i]) begin
      if (passing[i].key == cell_key(slot) || (passing[i].may_lost && torn(passing[i].slot, slot))) begin
        found_index = i;
        break;
      end
      if (passing[i].outcomes == OUT_PASS && !passing[i].may_lost)
        break;
    end
    if (found_index < 0) begin
      tx_insertion(slot, stamp);
      return;
    end
    for (int i = 0; i < found_index; i++) begin
      entry_t gone;
      settle(0, 0);
      gone = passing.pop_front();
      if ((gone.outcomes & ~OUT_PASS) == 0 && !gone.may_lost)
        tb_error($sformatf("full slot from %0d to %0d was dropped where it had to pass",
                           source_of(gone.slot), dest_of(gone.slot)));
      else if ((gone.outcomes & ~OUT_PASS) == 0)
        mon_lost_slots++;
    end
    begin
      entry_t passed;
      config_t found[$];
      bit master_all;
      bit master_any;
      if (passing[0].settled && (passing[0].outcomes & OUT_PASS))
        tb_error($sformatf("full slot from %0d to %0d seq %0d left later than the transit latency allows",
                           source_of(slot), dest_of(slot), seq_of(slot)));
      settle(0, 1);
      passed = passing.pop_front();
      if (!(passed.outcomes & OUT_PASS))
        tb_error($sformatf("full slot from %0d to %0d seq %0d passed where it had to be removed (outcome %0d)",
                           source_of(slot), dest_of(slot), seq_of(slot), passed.outcomes));
      decision_configs(passed.stamp, found);
      master_all = 1;
      master_any = 0;
      foreach (found[i]) begin
        master_all &= found[i].enable && found[i].master;
        master_any |= found[i].enable && found[i].master;
      end
      if (master_all && !has_monitor(slot))
        tb_error("the master passed a full slot without setting monitor");
      if (!master_any && has_monitor(slot) != has_monitor(passed.slot))
        tb_error("a node that is not the master changed the monitor bit");
      latency_samples.push_back(stamp - passed.stamp);
      if (latency_samples.size() > 32)
        void'(latency_samples.pop_front());
      mon_latency_samples++;
      mon_last_latency = stamp - passed.stamp;
    end
  endfunction

  // Ring receive pins
  always @(posedge rx_clk) begin
    if (rx_start) begin
      rx_word = 0;
      rx_stamp = $realtime;
    end
    if (rx_word < 4) begin
      rx_slot[128 * rx_word +: 128] = rx_data;
      rx_word++;
      if (rx_word == 4)
        rx_slot_done(rx_slot, rx_stamp);
    end
  end

  // Transmit pins, framed every fourth cycle by the node's own counter
  always @(posedge ring_clk) begin
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
    if (!ring_rst_n) begin
      if (ring_reset_edges > 3 && (tx_start || tx_data != '0))
        tb_error("transmit pins not zero during ring_rst_n");
      tx_framed = 0;
      tx_word = 4;
      credit = 0;
    end else if (paused) begin
      // Clock trees stopped in scan mode, so the framing starts afresh
      tx_framed = 0;
      tx_word = 4;
    end else begin
      if (bus_checks && $isunknown({tx_start, tx_data}))
        tb_error($sformatf("transmit pins unknown: tx_start %b, word %h", tx_start, tx_data));
      tx_since_start++;
      if (tx_start) begin
        if (tx_framed && tx_since_start != 4 && bus_checks)
          tb_error($sformatf("tx_start after %0d cycles", tx_since_start));
        tx_framed = 1;
        tx_since_start = 0;
        tx_word = 0;
        tx_stamp = $realtime;
      end else if (tx_framed && tx_since_start >= 4 && bus_checks) begin
        tb_error("tx_start missing on the fourth cycle");
        tx_framed = 0;
      end
      if (tx_word < 4) begin
        tx_slot[128 * tx_word +: 128] = tx_data;
        tx_word++;
        if (tx_word == 4 && bus_checks)
          tx_slot_done(tx_slot, tx_stamp);
      end
    end
  end

  // Clears what a reset of the ring side makes unknowable
  function automatic void forget();
    passing.delete();
    feed_serial += feeds.size();
    feeds.delete();
    token_pending.delete();
    token_pending_may.delete();
    credit = 0;
  endfunction

endmodule
