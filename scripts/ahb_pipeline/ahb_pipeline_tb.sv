// Pipelined AHB transfers, checked in every hclk cycle against a register model
`timescale 1ns / 1ps

module ahb_pipeline_tb;

  localparam realtime RING_PERIOD = 11.111ns;
  localparam realtime RX_PERIOD = 11.111ns;
  localparam realtime RX_PHASE = 3.7ns;
  localparam realtime PORT_PERIOD = 16.0ns;
  localparam realtime HRST_FALL_DELAY = 5.3ns;
  localparam int POWER_ON_HCLK_CYCLES = 20;
  localparam int HRST_HCLK_CYCLES = 8;
  localparam int REPORTED_MISMATCHES = 20;

  localparam logic [31:0] ID_VALUE = 32'h4B530001;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] NODE_ID = 12'h008;
  localparam logic [11:0] QUOTA = 12'h00C;
  localparam logic [11:0] TOKEN_TIMEOUT = 12'h010;
  localparam logic [11:0] SWEEP_INTERVAL = 12'h014;
  localparam logic [11:0] UNMAPPED = 12'h040;

  `include "block_pins.svh"

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // hclk cycle n runs from rising edge n to rising edge n + 1
  int cycle = 0;
  logic hrst_n_at_edge = 1'b0;

  always @(posedge hclk) begin
    cycle++;
    hrst_n_at_edge = hrst_n;
  end

  // Register model
  function automatic bit is_config(logic [11:0] address);
    return address inside {CTRL, NODE_ID, QUOTA, TOKEN_TIMEOUT, SWEEP_INTERVAL};
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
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
    case (address)
      ID: return "ID";
      CTRL: return "CTRL";
      NODE_ID: return "NODE_ID";
      QUOTA: return "QUOTA";
      TOKEN_TIMEOUT: return "TOKEN_TIMEOUT";
      SWEEP_INTERVAL: return "SWEEP_INTERVAL";
      default: return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  // Transfers
  typedef struct {
    bit          valid;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    string       name;
  } transfer_t;

  typedef struct {
    transfer_t   transfer;
    bit          error;
    int          wait_cycles;
    int          cycles_done;
    logic [31:0] read_expected;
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
    transfer.write = 1'b1;
    transfer.address = address;
    transfer.data = data;
    transfer.name = $sformatf("write %s %0h", register_name(address), data);
    return transfer;
  endfunction

  function automatic transfer_t read(logic [11:0] address);
    transfer_t transfer;

    transfer.valid = 1'b1;
    transfer.write = 1'b0;
    transfer.address = address;
    transfer.data = '0;
    transfer.name = $sformatf("read %s", register_name(address));
    return transfer;
  endfunction

  // Results
  int cycles_checked = 0;
  int transfers_done = 0;
  int reads_checked = 0;
  int mismatches = 0;
  string first_mismatch = "";

  function automatic void compare(string signal, logic [31:0] expected, logic [31:0] seen, int width);
    string values;
    string line;

    if (seen === expected) begin
      return;
    end
    values = width == 1 ? $sformatf("expected %b, seen %b", expected[0], seen[0])
                        : $sformatf("expected %08h, seen %08h", expected, seen);
    line = $sformatf("hclk cycle %0d (checked at %0.3f ns), %s, %s: %s %s", cycle, $realtime, group,
                     data_phase.transfer.valid ? data_phase.transfer.name : "no transfer", signal, values);
    if (mismatches == 0) begin
      first_mismatch = line;
    end
    if (mismatches < REPORTED_MISMATCHES) begin
      $display("MISMATCH %s", line);
    end
    mismatches++;
  endfunction

  // One hclk cycle, run at its falling edge. The outputs come from flops, so
  // they are stable from here to the next rising edge. First the rising
  // edge that started this cycle is applied to the model, then the outputs
  // are checked, and last the address phase and write data that the next
  // rising edge samples are driven.
  logic hready_at_edge = 1'b1;
  bit checking = 1'b0;
  bit release_hrst = 1'b0;

  task automatic step();
    bit completes;
    bit address_taken;

    @(negedge hclk);

    // Rising edge
    edges_out_of_reset = hrst_n_at_edge === 1'b1 ? edges_out_of_reset + 1 : 0;
    address_taken = 1'b0;
    if (hready_at_edge === 1'b1) begin
      if (data_phase.transfer.valid && !data_phase.error && data_phase.transfer.write
          && is_config(data_phase.transfer.address)) begin
        registers[data_phase.transfer.address] = data_phase.transfer.data & field_mask(data_phase.transfer.address);
      end
      if (data_phase.transfer.valid) begin
        transfers_done++;
        $display("hclk edge %0d: %s, %s done", cycle, group, data_phase.transfer.name);
      end
      data_phase = no_data_phase;
      if (hrst_n_at_edge === 1'b1) begin
        if (address_phase.valid) begin
          data_phase.transfer = address_phase;
          data_phase.error = !(is_config(address_phase.address) || address_phase.address == ID);
          data_phase.wait_cycles = data_phase.error ? 1 : edges_out_of_reset == 1 ? 1 : 0;
          if (address_phase.address == ID) begin
            data_phase.read_expected = ID_VALUE;
          end else if (is_config(address_phase.address)) begin
            data_phase.read_expected = registers[address_phase.address];
          end
        end
      end else if (address_phase.valid) begin
        $display("hclk edge %0d: %s, %s sampled in reset", cycle, group, address_phase.name);
      end
      address_taken = 1'b1;
    end else if (data_phase.transfer.valid) begin
      data_phase.cycles_done++;
    end

    // Outputs of this cycle
    completes = data_phase.cycles_done >= data_phase.wait_cycles;
    if (checking) begin
      cycles_checked++;
      compare("ahb_hreadyout", {31'd0, completes}, {31'd0, ahb_hreadyout}, 1);
      compare("ahb_hresp", {31'd0, data_phase.error}, {31'd0, ahb_hresp}, 1);
      if (data_phase.transfer.valid && !data_phase.transfer.write && !data_phase.error && completes) begin
        reads_checked++;
        compare("ahb_hrdata", data_phase.read_expected, ahb_hrdata, 32);
      end
    end
    hready_at_edge = ahb_hreadyout;

    // Next address phase, and the write data of this data phase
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
    ahb_hsel = address_phase.valid;
    ahb_htrans = address_phase.valid ? 2'b10 : 2'b00;
    ahb_haddr = address_phase.valid ? address_phase.address : 12'h000;
    ahb_hwrite = address_phase.valid && address_phase.write;
    ahb_hwdata = data_phase.transfer.valid && data_phase.transfer.write ? data_phase.transfer.data : 32'h0;
  endtask

  // Transfers of a group back to back, then idle until the last completes
  task automatic run(string name, transfer_t transfers [$]);
    $display("group %s", name);
    group = name;
    pending = transfers;
    do begin
      step();
    end while (pending.size() > 0 || address_phase.valid || data_phase.transfer.valid);
    repeat (2) step();
  endtask

  // hrst_n alone. It falls between clock edges and rises at a falling hclk
  // edge together with the first address phase, so the next rising edge is
  // the first one after the release and samples the group's first transfer.
  task automatic reset_then_run(string name, transfer_t transfers [$]);
    group = name;
    @(posedge hclk);
    #(HRST_FALL_DELAY);
    hrst_n = 1'b0;
    repeat (HRST_HCLK_CYCLES) step();
    reset_registers();
    release_hrst = 1'b1;
    run(name, transfers);
  endtask

  // Stimulus
  initial begin
    reset_registers();
    address_phase = idle;
    data_phase = no_data_phase;

    // The design's own assertions are held off until the reset synchronizers
    // have passed the reset on, because they start unknown like every other
    // register.
    $assertoff(0, dut);
    repeat (4) step();
    $asserton(0, dut);
    checking = 1'b1;
    repeat (POWER_ON_HCLK_CYCLES - 4) step();
    ring_rst_n = 1'b1;
    hrst_n = 1'b1;
    rx_rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (8) step();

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

    report();
    $finish;
  end

  task automatic report();
    $display("AHB pipeline: %0d hclk cycles checked, %0d transfers, %0d reads, %0d mismatches",
             cycles_checked, transfers_done, reads_checked, mismatches);
    if (mismatches == 0 && reads_checked > 0) begin
      $display("AHB PIPELINE PASS: %0d transfers, %0d reads, %0d hclk cycles", transfers_done, reads_checked,
               cycles_checked);
    end else begin
      if (mismatches == 0) begin
        first_mismatch = "no read was checked";
      end
      $display("AHB PIPELINE FAIL: %s (%0d mismatches)", first_mismatch, mismatches);
      $error("AHB pipeline test failed");
    end
  endtask

endmodule
