// Mutant 27 or 93 of seg_writer beside the original, with the neighbours' timing
module seg_writer_miter (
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

  logic seq_req;

  seg_writer original (
    .*,
    .ig_ready       (),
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

  // The job's script applies the mutation here
  seg_writer mutant (
    .*,
    .seq_req        (),
    .ig_ready       (),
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

  // Reset in the first step. The data path (payload CRC, held halves and
  // write data) is left out of the comparison so that the solver drops it.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // seg_queues and the ingress FIFO as in seg_writer_fin, answering the
  // original's requests
  logic [2:0] request_age;
  logic [1:0] ingress_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request_age <= 3'd0;
    else if (!seq_req || seq_ack)
      request_age <= 3'd0;
    else if (request_age != 3'd7)
      request_age <= request_age + 3'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ingress_up <= 2'd0;
    else if (!ingress_rst_n)
      ingress_up <= 2'd0;
    else if (ingress_up != 2'd3)
      ingress_up <= ingress_up + 2'd1;

  always_comb begin
    assume (!seq_ack || (seq_req && request_age >= 3'd3));
    assume (!ig_valid || (ingress_rst_n && ingress_up == 2'd3));
  end

  // Control outputs
  always_comb begin
    assert (original.ig_ready == mutant.ig_ready);
    assert (original.alloc_take == mutant.alloc_take);
    assert (original.seq_req == mutant.seq_req);
    assert (original.seq_index == mutant.seq_index);
    assert (original.seg_wr_en == mutant.seg_wr_en);
    assert (original.seg_wr_addr == mutant.seg_wr_addr);
    assert (original.enq_valid == mutant.enq_valid);
    assert (original.enq_cell == mutant.enq_cell);
    assert (original.enq_dest == mutant.enq_dest);
    assert (original.ev_ingress_drop == mutant.ev_ingress_drop);
  end

endmodule
