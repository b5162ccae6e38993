// Pipelined AHB transfers, checked in every hclk cycle against a register model
`timescale 1ns / 1ps

// The runner gives every parameter, so a run that leaves one out stops at
// elaboration rather than taking another level's value.
module ahb_pipeline_tb #(
  parameter logic [31:0] ID_VALUE,
  parameter realtime RING_PERIOD,
  // The AHB port budgets count from the mean hclk arrival at the block's
  // registers, HCLK_ARRIVAL after the edge at the pin (zero without
  // delays). Between INPUT_MIN and INPUT_MAX the inputs are unknown, and
  // the outputs are sampled OUTPUT_MAX before the next arrival.
  parameter realtime HCLK_ARRIVAL,
  parameter realtime INPUT_MIN,
  parameter realtime INPUT_MAX,
  parameter realtime OUTPUT_MAX
);

  localparam realtime HCLK_PERIOD = 2.0 * RING_PERIOD;
  localparam realtime RX_PERIOD = RING_PERIOD;
  localparam realtime RX_PHASE = RING_PERIOD / 3.0;
  localparam realtime PORT_PERIOD = 16.0ns;
  localparam realtime UNKNOWN_TIME = HCLK_ARRIVAL + INPUT_MIN;
  localparam realtime DRIVE_TIME = HCLK_ARRIVAL + INPUT_MAX;
  localparam realtime SAMPLE_TIME = HCLK_ARRIVAL + HCLK_PERIOD - OUTPUT_MAX;
  localparam realtime HRST_FALL_TIME = HCLK_ARRIVAL + 5.3ns;
  localparam int POWER_ON_HCLK_CYCLES = 20;
  localparam int HRST_HCLK_CYCLES = 8;
  localparam int REPORTED_MISMATCHES = 20;
  localparam int GROUP_SLACK_CYCLES = 8;
  localparam logic [31:0] JUNK_DATA = 32'h5A5A_A5A5;

  // The reset pins behind synchronizers change 0.6 of their clock's period
  // after its rising edge, away from the clock's arrival at the
  // synchronizer (at most 3.5 ns), so that a timing run sees no setup or
  // hold miss there. The ring_clk logic is in reset two ring_clk edges
  // later, and the bench waits three hclk cycles before it counts on it.
  localparam real RESET_PIN_PHASE = 0.6;
  localparam int RING_SETTLE_HCLK_CYCLES = 3;

  // Transfer types and sizes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] HALFWORD = 3'd1;
  localparam logic [2:0] WORD = 3'd2;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] NODE_ID = 12'h008;
  localparam logic [11:0] QUOTA = 12'h00C;
  localparam logic [11:0] TOKEN_TIMEOUT = 12'h010;
  localparam logic [11:0] SWEEP_INTERVAL = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] EVENT_FIRST = 12'h100;
  localparam int EVENTS = 13;
  localparam logic [11:0] SENT_FIRST = 12'h400;
  localparam logic [11:0] RETURNED_FIRST = 12'h500;
  localparam int DESTINATIONS = 32;
  localparam logic [11:0] UNMAPPED = 12'h040;
  localparam logic [11:0] CONFIG [5] = '{CTRL, NODE_ID, QUOTA, TOKEN_TIMEOUT, SWEEP_INTERVAL};

  // STATUS bits 3:2 and 15:8 lie outside its fields
  localparam logic [31:0] STATUS_SPARE_BITS = 32'h0000_FF0C;

  string event_names [EVENTS] = '{
    "CNT_HDR_CRC", "CNT_PAYLOAD_CRC", "CNT_UNCLAIMED", "CNT_NO_BUFFER", "CNT_SEQ_BREAK", "CNT_STALE",
    "CNT_CUT", "CNT_TOKEN_DROP", "CNT_TOKEN_NEW", "CNT_SLIP", "CNT_IN_DROP", "CNT_OUT_DROP", "CNT_LOCAL"
  };

  `include "block_pins.svh"

  initial begin
    ahb_hready = 1'b1;
    if (HCLK_ARRIVAL < 0.0 || INPUT_MIN > INPUT_MAX || DRIVE_TIME >= HCLK_PERIOD || OUTPUT_MAX <= 0.0
        || SAMPLE_TIME >= HCLK_PERIOD || HRST_FALL_TIME >= HCLK_PERIOD) begin
      $fatal(1, "AHB PIPELINE FAIL: timing out of the hclk cycle (inputs %0.3f to %0.3f ns, sample at %0.3f ns of %0.3f ns)",
             UNKNOWN_TIME, DRIVE_TIME, SAMPLE_TIME, HCLK_PERIOD);
    end
    $display("Timing: ring_clk %0.3f ns, hclk %0.3f ns, hclk at the registers %0.3f ns after the pin, inputs %s valid from %0.3f ns, outputs sampled at %0.3f ns",
             RING_PERIOD, HCLK_PERIOD, HCLK_ARRIVAL,
             INPUT_MIN < INPUT_MAX ? $sformatf("unknown from %0.3f ns and", UNKNOWN_TIME) : "change and are",
             DRIVE_TIME, SAMPLE_TIME);
  end

  // hclk cycle n runs from rising edge n to rising edge n + 1
  int cycle = 0;
  realtime edge_time = 0.0;

  // Register model
  function automatic logic [11:0] word_of(logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return word_of(address) inside {CONFIG};
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    logic [11:0] word;

    word = word_of(address);
    return (word >= EVENT_FIRST && word < EVENT_FIRST + 4 * EVENTS)
        || (word >= SENT_FIRST && word < SENT_FIRST + 4 * DESTINATIONS)
        || (word >= RETURNED_FIRST && word < RETURNED_FIRST + 4 * DESTINATIONS);
  endfunction

  function automatic bit is_ring(logic [11:0] address);
    return word_of(address) == STATUS || is_counter(address);
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return word_of(address) == ID || is_config(address) || is_ring(address);
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (word_of(address))
      CTRL: return 32'h3;
      NODE_ID: return 32'h1F;
      QUOTA: return 32'hFF;
      TOKEN_TIMEOUT: return 32'hF;
      SWEEP_INTERVAL: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  logic [31:0] registers [logic [11:0]];

  function automatic void reset_registers();
    registers[CTRL] = 32'd0;
    registers[NODE_ID] = 32'd0;
    registers[QUOTA] = 32'd4;
    registers[TOKEN_TIMEOUT] = 32'd4;
    registers[SWEEP_INTERVAL] = 32'd256;
  endfunction

  function automatic string register_name(logic [11:0] address);
    logic [11:0] word;
    string name;

    word = word_of(address);
    case (word)
      ID: name = "ID";
      CTRL: name = "CTRL";
      NODE_ID: name = "NODE_ID";
      QUOTA: name = "QUOTA";
      TOKEN_TIMEOUT: name = "TOKEN_TIMEOUT";
      SWEEP_INTERVAL: name = "SWEEP_INTERVAL";
      STATUS: name = "STATUS";
      default:
        if (word >= EVENT_FIRST && word < EVENT_FIRST + 4 * EVENTS) begin
          name = event_names[(word - EVENT_FIRST) / 4];
        end else if (word >= SENT_FIRST && word < SENT_FIRST + 4 * DESTINATIONS) begin
          name = $sformatf("SENT[%0d]", (word - SENT_FIRST) / 4);
        end else if (word >= RETURNED_FIRST && word < RETURNED_FIRST + 4 * DESTINATIONS) begin
          name = $sformatf("RETURNED[%0d]", (word - RETURNED_FIRST) / 4);
        end else begin
          return $sformatf("unmapped 0x%03h", address);
        end
    endcase
    return address[1:0] == 2'd0 ? name : $sformatf("%s+%0d", name, address[1:0]);
  endfunction

  // The ring_clk registers answer while the ring_clk logic runs. The bench
  // issues no access to them while ring_rst_n is on its way in or out.
  bit ring_in_reset = 1'b1;
  bit ring_settled = 1'b0;

  // Transfers
  typedef struct {
    bit          valid;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          other;
    int          waits;
    string       name;
  } transfer_t;

  typedef struct {
    transfer_t   transfer;
    bit          error;
    int          wait_cycles;
    int          cycles_done;
    logic [31:0] read_expected;
    logic [31:0] read_mask;
  } data_phase_t;

  transfer_t   idle;
  data_phase_t no_data_phase;
  transfer_t   pending [$];
  transfer_t   address_phase;
  data_phase_t data_phase;
  string       group = "power-on";
  int          edges_out_of_reset = 0;

  function automatic transfer_t write(logic [11:0] address, logic [31:0] data);
    transfer_t transfer;

    transfer.valid = 1'b1;
    transfer.trans = NONSEQ;
    transfer.write = 1'b1;
    transfer.address = address;
    transfer.size = WORD;
    transfer.data = data;
    transfer.name = $sformatf("write %s %0h", register_name(address), data);
    return transfer;
  endfunction

  function automatic transfer_t read(logic [11:0] address);
    transfer_t transfer;

    transfer.valid = 1'b1;
    transfer.trans = NONSEQ;
    transfer.write = 1'b0;
    transfer.address = address;
    transfer.size = WORD;
    transfer.data = '0;
    transfer.name = $sformatf("read %s", register_name(address));
    return transfer;
  endfunction

  // A beat of a burst after its first
  function automatic transfer_t seq(transfer_t transfer);
    transfer.trans = SEQ;
    transfer.name = {"SEQ ", transfer.name};
    return transfer;
  endfunction

  // BUSY in a burst, with the address and direction of the burst's next beat
  function automatic transfer_t busy(logic [11:0] address, bit write);
    transfer_t transfer;

    transfer.valid = 1'b1;
    transfer.trans = BUSY;
    transfer.write = write;
    transfer.address = address;
    transfer.size = WORD;
    transfer.data = '0;
    transfer.name = $sformatf("BUSY at %s", register_name(address));
    return transfer;
  endfunction

  function automatic transfer_t sized(transfer_t transfer, logic [2:0] size);
    transfer.size = size;
    transfer.name = {size == BYTE ? "byte " : "halfword ", transfer.name};
    return transfer;
  endfunction

  // A transfer to the other slave on the bus, which holds ahb_hready low
  // for WAITS cycles of its data phase
  function automatic transfer_t elsewhere(transfer_t transfer, int waits);
    transfer.other = 1'b1;
    transfer.waits = waits;
    transfer.name = $sformatf("%s 0x%03h on the other slave, %0d wait cycle%s", transfer.write ? "write" : "read",
                              transfer.address, waits, waits == 1 ? "" : "s");
    return transfer;
  endfunction

  // Results
  int cycles_checked = 0;
  int transfers_done = 0;
  int busy_cycles = 0;
  int reads_checked = 0;
  int mismatches = 0;
  int bench_errors = 0;
  string first_mismatch = "";
  string groups [$];
  int group_cycles [string];
  int group_mismatches [string];
  realtime latest_output = 0.0;

  function automatic void mismatch(string text);
    string line;

    line = $sformatf("hclk cycle %0d (checked at %0.3f ns), %s, %s: %s", cycle, $realtime, group,
                     data_phase.transfer.valid ? data_phase.transfer.name : "no transfer", text);
    if (mismatches == 0) begin
      first_mismatch = line;
    end
    if (mismatches < REPORTED_MISMATCHES) begin
      $display("MISMATCH %s", line);
    end
    mismatches++;
    group_mismatches[group]++;
  endfunction

  function automatic void compare(string signal, logic [31:0] expected, logic [31:0] seen, int width,
                                  logic [31:0] mask = '1);
    if ((seen & mask) === (expected & mask)) begin
      return;
    end
    if (width == 1) begin
      mismatch($sformatf("%s expected %b, seen %b", signal, expected[0], seen[0]));
    end else if (mask == '1) begin
      mismatch($sformatf("%s expected %08h, seen %08h", signal, expected, seen));
    end else begin
      mismatch($sformatf("%s expected %08h under mask %08h, seen %08h", signal, expected & mask, mask, seen));
    end
  endfunction

  function automatic void bench_error(string text);
    $display("BENCH ERROR hclk cycle %0d, %s: %s", cycle, group, text);
    bench_errors++;
  endfunction

  // An output change after the sample point and before the next hclk
  // arrival would escape the check, so it counts as a mismatch. A change at
  // the arrival itself is allowed, since the outputs hold for 0 ns.
  realtime first_change = -1.0;

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    realtime delay;

    delay = $realtime - edge_time;
    if (checking && first_change < 0.0) begin
      first_change = $realtime;
    end
    if (checking && delay > latest_output && delay < HCLK_PERIOD - 0.001) begin
      latest_output = delay;
    end
  end

  // One hclk cycle. The rising edge that starts it is applied to the model,
  // then within the cycle the inputs go unknown, the next address phase and
  // this data phase's write data are driven, and the outputs are checked,
  // each at its own time.
  logic hready_at_edge = 1'b1;
  logic hready_next;
  bit   checking = 1'b0;
  bit   sampled;
  bit   address_taken;
  bit   driven;
  bit   release_hrst = 1'b0;
  bit   assert_hrst = 1'b0;
  bit   ring_change = 1'b0;
  logic ring_rst_target;

  task automatic step();
    @(posedge hclk);
    cycle++;
    edge_time = $realtime;
    driven = 1'b0;
    sampled = 1'b0;
    apply_edge();

    fork
      if (INPUT_MIN < INPUT_MAX) begin
        #(UNKNOWN_TIME);
        inputs_unknown();
      end
      begin
        #(DRIVE_TIME);
        drive();
      end
      begin
        #(SAMPLE_TIME);
        check();
      end
      if (assert_hrst) begin
        #(HRST_FALL_TIME);
        hrst_n = 1'b0;
        assert_hrst = 1'b0;
      end
      if (ring_change) begin
        #(RESET_PIN_PHASE * RING_PERIOD);
        ring_rst_n = ring_rst_target;
        ring_change = 1'b0;
      end
    join
  endtask

  // The rising edge on the model: the data phase ends or waits, and the
  // address phase is taken
  function automatic void apply_edge();
    edges_out_of_reset = hrst_n === 1'b1 ? edges_out_of_reset + 1 : 0;
    address_taken = 1'b0;
    if (hready_at_edge !== 1'b1) begin
      if (data_phase.transfer.valid) begin
        data_phase.cycles_done++;
      end
      return;
    end

    if (data_phase.transfer.valid && !data_phase.transfer.other && !data_phase.error && data_phase.transfer.write
        && is_config(data_phase.transfer.address)) begin
      registers[word_of(data_phase.transfer.address)] = data_phase.transfer.data & field_mask(data_phase.transfer.address);
    end
    if (data_phase.transfer.valid) begin
      transfers_done++;
      $display("hclk edge %0d: %s, %s done", cycle, group, data_phase.transfer.name);
    end
    data_phase = no_data_phase;
    address_taken = 1'b1;
    if (!address_phase.valid) begin
      return;
    end
    if (hrst_n !== 1'b1) begin
      $display("hclk edge %0d: %s, %s sampled in reset", cycle, group, address_phase.name);
      return;
    end
    if (address_phase.trans == BUSY) begin
      busy_cycles++;
      $display("hclk edge %0d: %s, %s sampled", cycle, group, address_phase.name);
      return;
    end

    data_phase.transfer = address_phase;
    if (address_phase.other) begin
      data_phase.wait_cycles = address_phase.waits;
      return;
    end
    if (is_ring(address_phase.address) && !ring_settled) begin
      bench_error($sformatf("%s sampled while ring_rst_n changes", address_phase.name));
    end
    data_phase.error = !is_mapped(address_phase.address) || (is_ring(address_phase.address) && ring_in_reset);
    data_phase.wait_cycles = data_phase.error ? 1 : edges_out_of_reset == 1 ? 1 : 0;
    data_phase.read_mask = '1;
    if (word_of(address_phase.address) == ID) begin
      data_phase.read_expected = ID_VALUE;
    end else if (is_config(address_phase.address)) begin
      data_phase.read_expected = registers[word_of(address_phase.address)];
    end else if (word_of(address_phase.address) == STATUS) begin
      data_phase.read_expected = '0;
      data_phase.read_mask = STATUS_SPARE_BITS;
    end else begin
      // Nothing on the idle ring is counted, so every counter reads zero
      data_phase.read_expected = '0;
    end
  endfunction

  task automatic inputs_unknown();
    ahb_hsel = 1'bx;
    ahb_htrans = 2'bxx;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bxxx;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
  endtask

  // Next address phase, and the write data of this data phase
  task automatic drive();
    if (release_hrst) begin
      hrst_n = 1'b1;
      release_hrst = 1'b0;
    end
    if (address_taken) begin
      address_phase = idle;
      if (hrst_n === 1'b1 && pending.size() > 0) begin
        address_phase = pending.pop_front();
      end
    end
    ahb_hsel = address_phase.valid && !address_phase.other;
    ahb_htrans = address_phase.valid ? address_phase.trans : IDLE;
    ahb_haddr = address_phase.valid ? address_phase.address : 12'h000;
    ahb_hwrite = address_phase.valid && address_phase.write;
    ahb_hsize = address_phase.valid ? address_phase.size : WORD;
    ahb_hwdata = data_phase.transfer.valid && data_phase.transfer.write ? data_phase.transfer.data : JUNK_DATA;
    driven = 1'b1;
    if (sampled) begin
      ahb_hready = hready_next;
    end
  endtask

  // Outputs of this cycle. The master's ahb_hready is the AND of this
  // slave's ahb_hreadyout and the other slave's.
  task automatic check();
    bit ours;
    bit completes;
    bit other_ready;

    ours = data_phase.transfer.valid && !data_phase.transfer.other;
    completes = data_phase.cycles_done >= data_phase.wait_cycles;
    other_ready = !(data_phase.transfer.valid && data_phase.transfer.other) || completes;
    if (checking && first_change >= 0.0 && first_change < edge_time + HCLK_ARRIVAL) begin
      mismatch($sformatf("an output changed at %0.3f ns, between the last sample point and the hclk arrival",
                         first_change));
    end
    first_change = -1.0;
    if (checking) begin
      cycles_checked++;
      group_cycles[group]++;
      compare("ahb_hreadyout", {31'd0, !ours || completes}, {31'd0, ahb_hreadyout}, 1);
      compare("ahb_hresp", {31'd0, ours && data_phase.error}, {31'd0, ahb_hresp}, 1);
      if (ours && !data_phase.transfer.write && !data_phase.error && completes) begin
        reads_checked++;
        compare("ahb_hrdata", data_phase.read_expected, ahb_hrdata, 32, data_phase.read_mask);
      end
    end
    hready_next = ahb_hreadyout & other_ready;
    hready_at_edge = hready_next;
    sampled = 1'b1;
    if (driven) begin
      ahb_hready = hready_next;
    end
  endtask

  function automatic void enter_group(string name);
    group = name;
    if (!group_cycles.exists(name)) begin
      groups.push_back(name);
      group_cycles[name] = 0;
      group_mismatches[name] = 0;
    end
  endfunction

  // Transfers of a group back to back, then idle until the last completes.
  // A slave that never raises ahb_hreadyout would hold the bus for ever,
  // so a group that overruns its cycles ends the test.
  task automatic run(string name, transfer_t transfers [$]);
    int limit;
    int steps;

    $display("group %s", name);
    enter_group(name);
    pending = transfers;
    limit = GROUP_SLACK_CYCLES;
    foreach (transfers[index]) begin
      limit += 2 + transfers[index].waits;
    end
    steps = 0;
    do begin
      step();
      steps++;
      if (steps > limit) begin
        mismatch($sformatf("the group did not finish in %0d hclk cycles", limit));
        report();
        $finish;
      end
    end while (pending.size() > 0 || address_phase.valid || data_phase.transfer.valid);
    repeat (2) step();
  endtask

  // hrst_n alone. It falls between clock edges and rises with the first
  // address phase, so the next rising edge is the first one after the
  // release and samples the group's first transfer.
  task automatic reset_then_run(string name, transfer_t transfers [$]);
    enter_group(name);
    assert_hrst = 1'b1;
    repeat (HRST_HCLK_CYCLES) step();
    reset_registers();
    release_hrst = 1'b1;
    run(name, transfers);
  endtask

  // ring_rst_n alone, with hrst_n high
  task automatic ring_reset(bit level);
    ring_rst_target = level;
    ring_change = 1'b1;
    ring_settled = 1'b0;
    repeat (RING_SETTLE_HCLK_CYCLES) step();
    ring_in_reset = !level;
    ring_settled = 1'b1;
  endtask

  // Every register of the map
  function automatic void add_registers(ref logic [11:0] addresses [$]);
    addresses.push_back(ID);
    foreach (CONFIG[index]) begin
      addresses.push_back(CONFIG[index]);
    end
    addresses.push_back(STATUS);
    for (int index = 0; index < EVENTS; index++) begin
      addresses.push_back(EVENT_FIRST + 12'(4 * index));
    end
    for (int index = 0; index < DESTINATIONS; index++) begin
      addresses.push_back(SENT_FIRST + 12'(4 * index));
    end
    for (int index = 0; index < DESTINATIONS; index++) begin
      addresses.push_back(RETURNED_FIRST + 12'(4 * index));
    end
  endfunction

  // Stimulus
  initial begin
    transfer_t transfers [$];
    logic [11:0] addresses [$];

    reset_registers();
    address_phase = idle;
    data_phase = no_data_phase;
    enter_group("power-on");

    // The design's own assertions are held off until the reset synchronizers
    // have passed the reset on, because they start unknown like every other
    // register.
    $assertoff(0, dut);
    repeat (4) step();
    $asserton(0, dut);
    checking = 1'b1;
    repeat (POWER_ON_HCLK_CYCLES - 5) step();

    // Every reset released in this cycle, each away from its own clock's edge
    release_hrst = 1'b1;
    ring_rst_target = 1'b1;
    ring_change = 1'b1;
    fork
      begin
        @(posedge rx_clk);
        #(RESET_PIN_PHASE * RX_PERIOD);
        rx_rst_n = 1'b1;
      end
      begin
        @(posedge port_clk);
        #(RESET_PIN_PHASE * PORT_PERIOD);
        port_rst_n = 1'b1;
      end
    join_none
    step();
    repeat (8) step();
    ring_in_reset = 1'b0;
    ring_settled = 1'b1;

    run("write then read of the same register", '{
      write(QUOTA, 32'h5A), read(QUOTA),
      write(SWEEP_INTERVAL, 32'hA5C3), read(SWEEP_INTERVAL),
      write(TOKEN_TIMEOUT, 32'h9), read(TOKEN_TIMEOUT),
      write(NODE_ID, 32'h15), read(NODE_ID),
      write(CTRL, 32'h2), read(CTRL)});

    run("write then read of another register", '{
      write(QUOTA, 32'h3C), read(NODE_ID),
      write(NODE_ID, 32'h0A), read(QUOTA),
      write(TOKEN_TIMEOUT, 32'h2), read(ID),
      write(SWEEP_INTERVAL, 32'h0101), read(CTRL)});

    run("back-to-back writes", '{
      write(SWEEP_INTERVAL, 32'h1234), write(SWEEP_INTERVAL, 32'hFEDC), write(QUOTA, 32'h81),
      write(NODE_ID, 32'h1F), write(TOKEN_TIMEOUT, 32'hF), write(CTRL, 32'h0),
      read(SWEEP_INTERVAL), read(QUOTA), read(NODE_ID), read(TOKEN_TIMEOUT), read(CTRL)});

    run("alternating writes and reads", '{
      write(QUOTA, 32'h01), read(QUOTA), write(QUOTA, 32'h02), read(QUOTA),
      write(QUOTA, 32'hFF), read(QUOTA), read(QUOTA)});

    run("read-only and unmapped", '{
      write(ID, 32'h12345678), read(ID),
      write(QUOTA, 32'h66), read(UNMAPPED), read(QUOTA),
      write(UNMAPPED, 32'h1), write(NODE_ID, 32'h07), read(NODE_ID)});

    reset_then_run("write at the first edge after hrst_n", '{
      write(NODE_ID, 32'h1B), read(NODE_ID),
      read(QUOTA), read(SWEEP_INTERVAL), read(TOKEN_TIMEOUT), read(CTRL)});

    reset_then_run("read at the first edge after hrst_n", '{
      read(NODE_ID), write(QUOTA, 32'h99), read(QUOTA), read(NODE_ID)});

    reset_then_run("write at the second edge after hrst_n", '{
      idle, write(SWEEP_INTERVAL, 32'h0F0F), read(SWEEP_INTERVAL), read(QUOTA)});

    // An undefined-length burst may end with BUSY, whose address is then
    // that of a beat that never comes. A slave that took BUSY as a transfer
    // would write TOKEN_TIMEOUT from the junk on ahb_hwdata here, and answer
    // the BUSY at 0x01C with ERROR.
    run("SEQ and BUSY in bursts", '{
      write(NODE_ID, 32'h11), busy(QUOTA, 1'b1), seq(write(QUOTA, 32'h22)), seq(write(TOKEN_TIMEOUT, 32'h3)),
      busy(SWEEP_INTERVAL, 1'b1), busy(SWEEP_INTERVAL, 1'b1), seq(write(SWEEP_INTERVAL, 32'h4444)),
      read(NODE_ID), busy(QUOTA, 1'b0), seq(read(QUOTA)), busy(TOKEN_TIMEOUT, 1'b0), busy(TOKEN_TIMEOUT, 1'b0),
      seq(read(TOKEN_TIMEOUT)), seq(read(SWEEP_INTERVAL)),
      write(QUOTA, 32'h33), busy(TOKEN_TIMEOUT, 1'b1), read(TOKEN_TIMEOUT), read(QUOTA),
      read(SWEEP_INTERVAL), seq(read(STATUS)), busy(12'h01C, 1'b0), read(NODE_ID)});

    // Every bit written with ones, read back with zeros outside the fields,
    // then the whole map read again, and last ones written outside the
    // fields alone
    add_registers(addresses);
    transfers = {};
    foreach (addresses[index]) begin
      transfers.push_back(write(addresses[index], 32'hFFFF_FFFF));
      transfers.push_back(read(addresses[index]));
    end
    foreach (addresses[index]) begin
      transfers.push_back(read(addresses[index]));
    end
    foreach (CONFIG[index]) begin
      transfers.push_back(write(CONFIG[index], ~field_mask(CONFIG[index])));
      transfers.push_back(read(CONFIG[index]));
    end
    run("bits outside the fields", transfers);

    // The other slave holds ahb_hready low while this slave's address
    // phase waits. That address phase must act once, when ahb_hready rises,
    // so an unmapped one starts its ERROR only then.
    run("ahb_hready low from another slave", '{
      elsewhere(write(12'h800, 32'h1111_1111), 2), write(QUOTA, 32'h3A), read(QUOTA),
      elsewhere(read(12'h804), 3), read(NODE_ID),
      write(TOKEN_TIMEOUT, 32'h6), elsewhere(read(12'h808), 2), read(TOKEN_TIMEOUT),
      elsewhere(write(12'h80C, 32'h2222_2222), 1), read(UNMAPPED), read(QUOTA),
      elsewhere(read(12'h810), 2), write(SWEEP_INTERVAL, 32'h7777), read(SWEEP_INTERVAL),
      elsewhere(write(12'h814, 32'h3333_3333), 4), read(STATUS), elsewhere(read(12'h818), 1), write(UNMAPPED, 32'h5),
      read(SWEEP_INTERVAL)});

    // Each access acts on the whole register at haddr[11:2], with the
    // register's bits taken from their own places on ahb_hwdata whatever
    // the size and byte lane. The read-back of SWEEP_INTERVAL waits one
    // transfer, so that it reads the register and not the write in its
    // data phase.
    run("byte and halfword transfers", '{
      sized(write(QUOTA + 12'd1, 32'h4433_2211), BYTE), sized(read(QUOTA + 12'd3), BYTE),
      sized(write(SWEEP_INTERVAL + 12'd2, 32'h0000_1234), HALFWORD), read(ID), sized(read(SWEEP_INTERVAL), HALFWORD),
      sized(write(NODE_ID + 12'd2, 32'h000A_0B0C), BYTE), read(NODE_ID),
      sized(write(TOKEN_TIMEOUT + 12'd3, 32'h0500_0007), BYTE), sized(read(TOKEN_TIMEOUT + 12'd1), BYTE),
      sized(write(CTRL, 32'hFFFF_FF02), HALFWORD), sized(read(CTRL + 12'd2), HALFWORD),
      sized(read(ID + 12'd2), HALFWORD), sized(read(ID + 12'd1), BYTE),
      sized(write(UNMAPPED + 12'd1, 32'h0000_FF00), BYTE), sized(read(UNMAPPED + 12'd2), HALFWORD),
      sized(read(STATUS + 12'd1), BYTE), sized(read(EVENT_FIRST + 12'd2), HALFWORD),
      write(CTRL, 32'h0), read(QUOTA)});

    // ring_rst_n alone: the ring_clk registers end in ERROR, whether read
    // or written, and the configuration stays
    run("ring_clk registers before ring_rst_n", '{
      read(STATUS), read(EVENT_FIRST), read(EVENT_FIRST + 12'h30), read(SENT_FIRST), read(RETURNED_FIRST + 12'h7C)});
    ring_reset(1'b0);
    run("ring_clk registers during ring_rst_n", '{
      read(STATUS), read(EVENT_FIRST), read(EVENT_FIRST + 12'h24), read(EVENT_FIRST + 12'h30),
      read(SENT_FIRST), read(SENT_FIRST + 12'h7C), read(RETURNED_FIRST + 12'h1C),
      write(EVENT_FIRST + 12'h04, 32'hFFFF_FFFF), write(STATUS, 32'hFFFF_FFFF),
      write(QUOTA, 32'h45), read(QUOTA), read(STATUS), read(ID), read(NODE_ID), read(SWEEP_INTERVAL),
      sized(read(STATUS + 12'd2), HALFWORD)});
    ring_reset(1'b1);
    run("ring_clk registers after ring_rst_n", '{
      read(STATUS), read(EVENT_FIRST), read(EVENT_FIRST + 12'h04), read(SENT_FIRST + 12'h7C),
      read(RETURNED_FIRST + 12'h1C), read(QUOTA)});

    report();
    $finish;
  end

  task automatic report();
    $display("AHB pipeline: %0d hclk cycles checked, %0d transfers, %0d BUSY, %0d reads, %0d mismatches, outputs settled %0.3f ns after the hclk pin at the latest",
             cycles_checked, transfers_done, busy_cycles, reads_checked, mismatches, latest_output);
    foreach (groups[index]) begin
      $display("AHB pipeline group %s: %0d hclk cycles, %0d mismatches", groups[index], group_cycles[groups[index]],
               group_mismatches[groups[index]]);
    end
    if (mismatches == 0 && bench_errors == 0 && reads_checked > 0) begin
      $display("AHB PIPELINE PASS: %0d transfers, %0d reads, %0d hclk cycles", transfers_done, reads_checked,
               cycles_checked);
    end else begin
      if (bench_errors > 0) begin
        first_mismatch = $sformatf("%0d bench errors", bench_errors);
      end else if (mismatches == 0) begin
        first_mismatch = "no read was checked";
      end
      $display("AHB PIPELINE FAIL: %s (%0d mismatches)", first_mismatch, mismatches);
      $error("AHB pipeline test failed");
    end
  endtask

endmodule
