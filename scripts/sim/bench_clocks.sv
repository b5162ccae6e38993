// Functional clocks and an idle ring for the netlist benches
`timescale 1ns / 1ps

module bench_clocks #(
  parameter realtime RING_PERIOD = 13.333ns,
  parameter realtime RX_PERIOD = 13.333ns,
  parameter realtime RX_PHASE = 4.1ns,
  parameter realtime PORT_PERIOD = 16.0ns
) (
  output logic ring_clk = 1'b0,
  output logic hclk = 1'b0,
  output logic rx_clk = 1'b0,
  output logic port_clk = 1'b0,
  output logic rx_start = 1'b0
);

  // hclk toggles in the same step as every rising ring_clk edge, so the two
  // stay aligned. Edges are placed from time zero, so rounding to 1 ps never
  // accumulates.
  initial begin : ring_clock
    longint count;

    count = 0;
    forever begin
      count++;
      #(count * RING_PERIOD / 2.0 - $realtime);
      ring_clk = !ring_clk;
      if (ring_clk) begin
        hclk = !hclk;
      end
    end
  end

  initial begin : rx_clock
    longint count;

    count = 0;
    #(RX_PHASE);
    forever begin
      count++;
      #(RX_PHASE + count * RX_PERIOD / 2.0 - $realtime);
      rx_clk = !rx_clk;
    end
  end

  initial begin : port_clock
    forever begin
      #(PORT_PERIOD / 2.0);
      port_clk = !port_clk;
    end
  end

  // Idle ring: empty slots with the token clear, which are all-zero words
  // with rx_start on word 0
  int rx_word = 0;

  always @(negedge rx_clk) begin
    rx_start <= rx_word == 0;
    rx_word <= (rx_word + 1) % 4;
  end

endmodule
