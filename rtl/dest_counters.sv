// Cell and event counters of the ring_clk domain, read by the AHB slave.
// Event pulses are registered on entry, because their sources lie across the
// die. SENT and RETURNED each step at most once per cycle, so each bank shares
// one incrementer, and a clock gate per counter loads the sum into the
// addressed counter only. Event counters can step together and have their own.
module dest_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Events
  input  logic        ev_sent,
  input  logic [4:0]  ev_sent_dest,
  input  logic        ev_returned,
  input  logic [4:0]  ev_returned_dest,
  input  logic        ev_crc_error,
  input  logic        ev_payload_crc_error,
  input  logic        ev_unclaimed,
  input  logic        ev_no_buffer,
  input  logic        ev_seq_drop,
  input  logic        ev_stale,
  input  logic        ev_cut,
  input  logic        ev_token_removed,
  input  logic        ev_token_regenerated,
  input  logic        ev_slip,
  input  logic        ev_ingress_drop,
  input  logic        ev_egress_drop,
  input  logic        ev_local,

  // Read port
  input  logic [6:0]  cnt_index,
  output logic [31:0] cnt_data
);

  localparam int NUM_IDS = 32;
  localparam int NUM_EVENTS = 13;

  // Input registers
  logic                  sent_valid;
  logic [4:0]            sent_dest;
  logic                  returned_valid;
  logic [4:0]            returned_dest;
  logic [NUM_EVENTS-1:0] event_pulse;
  logic [NUM_EVENTS-1:0] event_valid;

  // Register map order, CNT_HDR_CRC in bit 0
  assign event_pulse = {
    ev_local,
    ev_egress_drop,
    ev_ingress_drop,
    ev_slip,
    ev_token_regenerated,
    ev_token_removed,
    ev_cut,
    ev_stale,
    ev_seq_drop,
    ev_no_buffer,
    ev_unclaimed,
    ev_payload_crc_error,
    ev_crc_error
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_dest <= 5'd0;
      returned_valid <= 1'b0;
      returned_dest <= 5'd0;
      event_valid <= '0;
    end else begin
      sent_valid <= ev_sent;
      sent_dest <= ev_sent_dest;
      returned_valid <= ev_returned;
      returned_dest <= ev_returned_dest;
      event_valid <= event_pulse;
    end
  end

  // Every gate also opens while reset is asserted. A two-state simulator sees
  // no reset edge when rst_n starts low, and the counters would keep their
  // start values.
  logic reset_active;

  assign reset_active = !rst_n;

  // SENT bank
  logic [31:0] sent_count [NUM_IDS];
  logic [31:0] sent_sum;

  assign sent_sum = sent_count[sent_dest] + 32'd1;

  for (genvar id = 0; id < NUM_IDS; id++) begin : g_sent
    logic        step;
    logic        gated_clk;
    logic [31:0] count;

    assign step = (sent_valid && sent_dest == 5'(id)) || reset_active;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (step),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        count <= 32'd0;
      else
        count <= sent_sum;
    end

    assign sent_count[id] = count;
  end

  // RETURNED bank
  logic [31:0] returned_count [NUM_IDS];
  logic [31:0] returned_sum;

  assign returned_sum = returned_count[returned_dest] + 32'd1;

  for (genvar id = 0; id < NUM_IDS; id++) begin : g_returned
    logic        step;
    logic        gated_clk;
    logic [31:0] count;

    assign step = (returned_valid && returned_dest == 5'(id)) || reset_active;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (step),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        count <= 32'd0;
      else
        count <= returned_sum;
    end

    assign returned_count[id] = count;
  end

  // Event counters
  // The table is padded to 16 with zeros so that indices 77 to 79 read zero.
  logic [31:0] event_count [16];

  for (genvar index = 0; index < 16; index++) begin : g_event
    if (index < NUM_EVENTS) begin : g_counter
      logic        gated_clk;
      logic [31:0] count;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (event_valid[index] | reset_active),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
          count <= 32'd0;
        else
          count <= count + 32'd1;
      end

      assign event_count[index] = count;
    end else begin : g_unused
      assign event_count[index] = 32'd0;
    end
  end

  // Read mux
  always_comb begin
    case (cnt_index[6:5])
      2'b00: cnt_data = sent_count[cnt_index[4:0]];
      2'b01: cnt_data = returned_count[cnt_index[4:0]];
      2'b10: cnt_data = cnt_index[4] ? 32'd0 : event_count[cnt_index[3:0]];
      default: cnt_data = 32'd0;
    endcase
  end

endmodule
