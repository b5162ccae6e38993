// Scan shift through every chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN_LENGTH and LONGEST_CHAIN, written from the chain list
  `include "chain_lengths.svh"

  localparam int CHAINS = 16;
  localparam int LEAD_BITS = 32;
  localparam int RANDOM_BITS = 2 * LONGEST_CHAIN;
  localparam int STREAM_BITS = LEAD_BITS + RANDOM_BITS + LONGEST_CHAIN;
  localparam realtime SCAN_PERIOD = 50ns;

  // Scan ports; the functional clocks stay low and the resets released
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kayagum_sar dut (
    .rx_clk       (1'b0),
    .rx_rst_n     (1'b1),
    .rx_data      ('0),
    .rx_start     (1'b0),
    .tx_data      (),
    .tx_start     (),
    .ring_clk     (1'b0),
    .hclk         (1'b0),
    .scan_clk     (scan_clk),
    .ring_rst_n   (1'b1),
    .hrst_n       (1'b1),
    .port_clk     (1'b0),
    .port_rst_n   (1'b1),
    .s_axis_tdata ('0),
    .s_axis_tkeep ('0),
    .s_axis_tlast (1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdest ('0),
    .s_axis_tuser ('0),
    .m_axis_tdata (),
    .m_axis_tkeep (),
    .m_axis_tlast (),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tid   (),
    .m_axis_tuser (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata   (),
    .ahb_hresp    (),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Stimulus per chain: a walking one in zeros, a pseudo-random run of twice
  // the longest chain, then zeros that push every bit out. The one sits at
  // a different cycle on each chain, and every chain has its own seed, so
  // two chains that are swapped or shorted cannot pass.
  logic stream_in [CHAINS][STREAM_BITS];
  logic stream_out [CHAINS][STREAM_BITS];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 * (chain + 1);
      for (int bit_index = 0; bit_index < STREAM_BITS; bit_index++) begin
        if (bit_index < LEAD_BITS) begin
          stream_in[chain][bit_index] = (bit_index == chain + 1);
        end else if (bit_index < LEAD_BITS + RANDOM_BITS) begin
          state = xorshift(state);
          stream_in[chain][bit_index] = state[31];
        end else begin
          stream_in[chain][bit_index] = 1'b0;
        end
      end
    end
  end

  // Shift: scan_in changes while scan_clk is low, and scan_out is sampled
  // just before the rising edge, so after N edges it shows bit N - length
  initial begin
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_in[chain][cycle];
      end
      #(SCAN_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
      end
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    check_chains();
    $finish;
  end

  // Length: the cycle at which the walking one comes out, less the cycle at
  // which it went in. Every later bit must then be the input delayed by the
  // length in the chain list, with no X.
  task automatic check_chains();
    int failed_chains;
    int flops;

    failed_chains = 0;
    flops = 0;
    $display("chain  listed  measured  wrong  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int measured;
      int wrong;
      int unknown;
      int first_error;

      length = CHAIN_LENGTH[chain];
      flops += length;
      measured = -1;
      for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
        if (stream_out[chain][cycle] === 1'b1) begin
          measured = cycle - (chain + 1);
          break;
        end
      end

      wrong = 0;
      unknown = 0;
      first_error = -1;
      for (int cycle = length; cycle < STREAM_BITS; cycle++) begin
        if (stream_out[chain][cycle] !== stream_in[chain][cycle - length]) begin
          if ($isunknown(stream_out[chain][cycle])) begin
            unknown++;
          end else begin
            wrong++;
          end
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end

      if (measured == length && wrong == 0 && unknown == 0) begin
        $display("%5d  %6d  %8d  %5d  %7d  pass", chain, length, measured, wrong, unknown);
      end else begin
        failed_chains++;
        $display("%5d  %6d  %8d  %5d  %7d  FAIL, first bad bit at cycle %0d",
                 chain, length, measured, wrong, unknown, first_error);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, STREAM_BITS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
  endtask

endmodule
