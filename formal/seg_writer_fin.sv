// seg_writer's finish stage with the neighbours' handshake and timing
module seg_writer_fin (
  input logic         rst_n,
  input logic         ingress_rst_n,
  input logic         scan_en,
  input logic [4:0]   cfg_node_id,
  input logic         ig_valid,
  input logic [63:0]  ig_data,
  input logic [7:0]   ig_keep,
  input logic         ig_last,
  input logic [4:0]   ig_dest,
  input logic [1:0]   ig_class,
  input logic         alloc_valid,
  input logic [6:0]   alloc_cell,
  input logic         seq_ack,
  input logic [7:0]   seq_value,
  input logic         enq_ready
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  logic ig_ready;
  logic seq_req;

  seg_writer writer (
    .*,
    .alloc_take     (),
    .seq_index      (),
    .seg_wr_en      (),
    .seg_wr_addr    (),
    .seg_wr_data    (),
    .enq_valid      (),
    .enq_cell       (),
    .enq_dest       (),
    .ev_ingress_drop()
  );

  // Reset in the first step
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // seg_queues answers a request once it is up, in its fourth cycle at the
  // earliest, because the number comes through its three-stage link read
  logic [2:0] request_age;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request_age <= 3'd0;
    else if (!seq_req || seq_ack)
      request_age <= 3'd0;
    else if (request_age != 3'd7)
      request_age <= request_age + 3'd1;

  always_comb
    assume (!seq_ack || (seq_req && request_age >= 3'd3));

  // The ingress FIFO is held in reset by the same ingress reset, and its first
  // beat after the release needs three cycles to cross its pointer synchronizer
  logic [1:0] ingress_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ingress_up <= 2'd0;
    else if (!ingress_rst_n)
      ingress_up <= 2'd0;
    else if (ingress_up != 2'd3)
      ingress_up <= ingress_up + 2'd1;

  always_comb
    assume (!ig_valid || (ingress_rst_n && ingress_up == 2'd3));

  // The request that is up belongs to the intake, to the finish stage or to
  // a cell that the ingress reset dropped
  logic fin_waits;
  logic in_waits;

  assign fin_waits = writer.fin_valid && writer.fin_asked && !writer.fin_known;
  assign in_waits = writer.in_asked && !writer.in_known;

`ifdef NO_INGRESS_RESET
  // No port reset, so the ingress reset comes only with the ring reset
  always_comb
    assume (ingress_rst_n || !rst_n);

  always_comb begin
    assert (!writer.kept_pending && !writer.kept_valid);
    assert (seq_req == (fin_waits || in_waits));
    assert (!(fin_waits && in_waits));
  end
`endif

`ifdef PROMPT_ANSWER
  // seg_queues is never busy, so every answer comes in the fourth cycle. A
  // dropped request is then answered before the FIFO can deliver a beat.
  always_comb
    assume (!(seq_req && request_age == 3'd3) || seq_ack);

  always_comb begin
    assert (request_age <= 3'd3);
    assert (seq_req == (fin_waits || in_waits || writer.kept_pending));
    assert (!(fin_waits && in_waits));
    assert (!(fin_waits && writer.kept_pending));
    assert (!(in_waits && writer.kept_pending));
    assert (!writer.kept_pending || !writer.kept_valid);
    assert (!writer.kept_pending || request_age > 3'(ingress_up));
  end
`endif

  // Intake counts, shared by both proofs
  always_comb begin
    assert (writer.beat_index <= 3'd6);
    assert (!writer.in_asked || writer.beat_index != 3'd0);
    assert (!writer.in_known || writer.in_asked);
    assert (!writer.fin_known || writer.fin_asked);
  end

  // The finish stage never asks for a number itself
  always_comb
    assert (!writer.fin_wants);

  // The assumptions still let a cell through to its header write
  always_comb
    cover (started && writer.header_write && writer.enq_valid);

endmodule
