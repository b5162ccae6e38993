// Mutant 25 of ras_context (ready_next_ok never reset) beside the original
module context_m25 (
  input logic        rst_n,
  input logic        scan_en,
  input logic [15:0] cfg_sweep_interval,
  input logic        cd_valid,
  input logic        cd_has_cell,
  input logic [6:0]  cd_cell,
  input logic [4:0]  cd_src,
  input logic [1:0]  cd_class,
  input logic [7:0]  cd_seq,
  input logic        cd_first,
  input logic        cd_last,
  input logic        cd_crc_ok,
  input logic        alloc_take,
  input logic        out_ready,
  input logic        free_valid,
  input logic [6:0]  free_cell,
  input logic [31:0] ctx_rd_data
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  ras_context original (
    .*,
    .alloc_valid(),
    .alloc_cell (),
    .out_valid  (),
    .out_cell   (),
    .ctx_wr_en  (),
    .ctx_wr_addr(),
    .ctx_wr_data(),
    .ctx_rd_en  (),
    .ctx_rd_addr(),
    .ev_seq_drop(),
    .ev_stale   (),
    .ev_cut     ()
  );

  // The job's script removes the reset of ready_next_ok here
  ras_context mutant (
    .*,
    .alloc_valid(),
    .alloc_cell (),
    .out_valid  (),
    .out_cell   (),
    .ctx_wr_en  (),
    .ctx_wr_addr(),
    .ctx_wr_data(),
    .ctx_rd_en  (),
    .ctx_rd_addr(),
    .ev_seq_drop(),
    .ev_stale   (),
    .ev_cut     ()
  );

  // Registers without reset, compared in the first step and at every step after
  logic [172:0] bare_original;
  logic [172:0] bare_mutant;

  assign bare_original = {original.pend_has_cell, original.pend_cell, original.pend_context,
                          original.pend_seq, original.pend_first, original.pend_last, original.pend_crc_ok,
                          original.op_has_cell, original.op_cell, original.op_context, original.op_seq,
                          original.op_first, original.op_last, original.op_crc_ok,
                          original.queue_second_addr, original.queue_second_data,
                          original.queue_stale_addr, original.queue_stale_data,
                          original.u_pend_gate.u_cell.enable, original.u_op_gate.u_cell.enable};
  assign bare_mutant = {mutant.pend_has_cell, mutant.pend_cell, mutant.pend_context,
                        mutant.pend_seq, mutant.pend_first, mutant.pend_last, mutant.pend_crc_ok,
                        mutant.op_has_cell, mutant.op_cell, mutant.op_context, mutant.op_seq,
                        mutant.op_first, mutant.op_last, mutant.op_crc_ok,
                        mutant.queue_second_addr, mutant.queue_second_data,
                        mutant.queue_stale_addr, mutant.queue_stale_data,
                        mutant.u_pend_gate.u_cell.enable, mutant.u_op_gate.u_cell.enable};

  // Reset in the first step, and one power-up state for both copies
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (bare_original == bare_mutant);
      assume (original.context_age == mutant.context_age);
    end

  // Outputs
  always_comb begin
    assert (original.alloc_valid == mutant.alloc_valid);
    assert (original.alloc_cell == mutant.alloc_cell);
    assert (original.out_valid == mutant.out_valid);
    assert (original.out_cell == mutant.out_cell);
    assert (original.ctx_wr_en == mutant.ctx_wr_en);
    assert (original.ctx_wr_addr == mutant.ctx_wr_addr);
    assert (original.ctx_wr_data == mutant.ctx_wr_data);
    assert (original.ctx_rd_en == mutant.ctx_rd_en);
    assert (original.ctx_rd_addr == mutant.ctx_rd_addr);
    assert (original.ev_seq_drop == mutant.ev_seq_drop);
    assert (original.ev_stale == mutant.ev_stale);
    assert (original.ev_cut == mutant.ev_cut);
  end

  // ready_next_ok agrees while the ready list is open
  always_comb
    assert (!original.ready_nonempty || original.ready_next_ok == mutant.ready_next_ok);

  // Every other register, which makes the comparison inductive
  always_comb begin
    assert (bare_original == bare_mutant);
    assert (original.context_age == mutant.context_age);
    assert (original.phase == mutant.phase);
    assert (original.pend_valid == mutant.pend_valid);
    assert (original.tag_request == mutant.tag_request);
    assert (original.tag_wait == mutant.tag_wait);
    assert (original.tag_data == mutant.tag_data);
    assert (original.sweep_count == mutant.sweep_count);
    assert (original.visit_open == mutant.visit_open);
    assert (original.visit_age == mutant.visit_age);
    assert (original.sweep_due == mutant.sweep_due);
    assert (original.sweep_pointer == mutant.sweep_pointer);
    assert (original.op_valid == mutant.op_valid);
    assert (original.op_open == mutant.op_open);
    assert (original.context_open == mutant.context_open);
    assert (original.ready_nonempty == mutant.ready_nonempty);
    assert (original.ready_head == mutant.ready_head);
    assert (original.ready_tail == mutant.ready_tail);
    assert (original.ready_next == mutant.ready_next);
    assert (original.ready_in_flight == mutant.ready_in_flight);
    assert (original.garbage_nonempty == mutant.garbage_nonempty);
    assert (original.garbage_head == mutant.garbage_head);
    assert (original.garbage_tail == mutant.garbage_tail);
    assert (original.garbage_in_flight == mutant.garbage_in_flight);
    assert (original.queue_second_valid == mutant.queue_second_valid);
    assert (original.queue_stale_valid == mutant.queue_stale_valid);
    assert (original.free_map == mutant.free_map);
    assert (original.group_index == mutant.group_index);
    assert (original.alloc_settle == mutant.alloc_settle);
  end

endmodule
