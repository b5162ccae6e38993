// Control outputs after reset, from an unknown start state
`timescale 1ns / 1ps

module reset_xcheck_tb #(
  // The level's ID value, from the runner. It has no default, so a run that
  // does not name it stops at elaboration.
  parameter logic [31:0] ID_VALUE
);

  localparam realtime RING_PERIOD = 13.333ns;
  localparam realtime RX_PERIOD = 13.333ns;
  localparam realtime RX_PHASE = 4.1ns;
  localparam realtime PORT_PERIOD = 16.0ns;
  localparam int RESET_HCLK_CYCLES = 20;
  localparam int RUN_RING_CYCLES = 400;

  `include "block_pins.svh"

  assign ahb_hready = 1'b1;

  // Outputs under check, sampled on the falling edge of their own clock
  localparam int SIGNALS = 8;

  typedef enum int {
    TX_START,
    TX_HEADER,
    TX_PAYLOAD,
    S_TREADY,
    M_TVALID,
    M_TLAST,
    HREADYOUT,
    HRESP
  } signal_index_t;

  string signal_name [SIGNALS] = '{
    "tx_start", "tx_data[127:64]", "tx_data[63:0]", "s_axis_tready",
    "m_axis_tvalid", "m_axis_tlast", "ahb_hreadyout", "ahb_hresp"
  };
  string signal_clock [SIGNALS] = '{
    "ring_clk", "ring_clk", "ring_clk", "port_clk",
    "port_clk", "port_clk", "hclk", "hclk"
  };

  logic released = 1'b0;
  realtime release_time;
  realtime known_from [SIGNALS];
  int unknown_after [SIGNALS];
  realtime first_unknown [SIGNALS];

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      known_from[index] = -1.0;
      unknown_after[index] = 0;
    end
  end

  function automatic void sample(signal_index_t index, logic is_unknown);
    if (is_unknown) begin
      known_from[index] = -1.0;
      if (released) begin
        if (unknown_after[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_after[index]++;
      end
    end else if (known_from[index] < 0.0) begin
      known_from[index] = $realtime;
    end
  endfunction

  always @(negedge ring_clk) begin
    sample(TX_START, $isunknown(tx_start));
    sample(TX_HEADER, $isunknown(tx_data[127:64]));
    sample(TX_PAYLOAD, $isunknown(tx_data[63:0]));
  end

  always @(negedge port_clk) begin
    sample(S_TREADY, $isunknown(s_axis_tready));
    sample(M_TVALID, $isunknown(m_axis_tvalid));
    sample(M_TLAST, $isunknown(m_axis_tlast));
  end

  always @(negedge hclk) begin
    sample(HREADYOUT, $isunknown(ahb_hreadyout));
    sample(HRESP, $isunknown(ahb_hresp));
  end

  // Read of ID on an idle bus: address phase, then the data is checked in
  // the data phase before the next rising hclk edge
  int id_reads = 0;
  int id_errors = 0;

  task automatic read_id();
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    id_reads++;
    if (ahb_hrdata !== ID_VALUE || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      id_errors++;
      $display("ID read at %0.1f ns: hrdata %h, hreadyout %b, hresp %b, expected %h OKAY",
               $realtime, ahb_hrdata, ahb_hreadyout, ahb_hresp, ID_VALUE);
    end
  endtask

  // Resets asserted from time zero while every clock runs, released together
  // away from any clock edge, then idle traffic
  initial begin
    // The design's own assertions are held off until the reset synchronizers
    // have passed the reset on, because they start unknown like every other
    // register and the units' checks presume a reset.
    $assertoff(0, dut);
    repeat (4) @(posedge hclk);
    $asserton(0, dut);

    repeat (RESET_HCLK_CYCLES - 4) @(posedge hclk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    hrst_n = 1'b1;
    rx_rst_n = 1'b1;
    port_rst_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;

    repeat (8) @(posedge hclk);
    read_id();
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    read_id();
    repeat (4) @(posedge ring_clk);
    report();
    $finish;
  end

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  task automatic report();
    int failed;

    failed = 0;
    $display("Resets released at %0.1f ns, %0d ring_clk cycles of idle traffic", release_time, RUN_RING_CYCLES);
    $display("%s%s%11s %15s  %s", pad("output", 17), pad("clock", 10), "known from", "unknown after", "result");
    for (int index = 0; index < SIGNALS; index++) begin
      string known;

      known = known_from[index] < 0.0 ? "never" : $sformatf("%0.1f ns", known_from[index]);
      if (unknown_after[index] == 0 && known_from[index] >= 0.0) begin
        $display("%s%s%11s %15d  pass", pad(signal_name[index], 17), pad(signal_clock[index], 10), known, 0);
      end else begin
        failed++;
        $display("%s%s%11s %15d  FAIL, first at %0.1f ns", pad(signal_name[index], 17),
                 pad(signal_clock[index], 10), known, unknown_after[index], first_unknown[index]);
      end
    end
    if (id_errors == 0) begin
      $display("%s%s%11s %15s  pass", pad("ahb_hrdata", 17), pad("hclk", 10), "ID read",
               $sformatf("%0d of %0d", 0, id_reads));
    end else begin
      failed++;
      $display("%s%s%11s %15s  FAIL", pad("ahb_hrdata", 17), pad("hclk", 10), "ID read",
               $sformatf("%0d of %0d", id_errors, id_reads));
    end

    if (failed == 0) begin
      $display("RESET XCHECK PASS: %0d outputs known after reset, ID read %0d times", SIGNALS + 1, id_reads);
    end else begin
      $error("RESET XCHECK FAIL: %0d of %0d outputs", failed, SIGNALS + 1);
    end
  endtask

endmodule
