// slot_access beside a second copy whose cl_returned may differ while cl_start is low
module access_returned (
  input logic         rst_n,
  input logic         scan_en,
  input logic         cfg_enable,
  input logic         cfg_master,
  input logic [7:0]   cfg_quota,
  input logic [3:0]   cfg_token_timeout,
  input logic [127:0] cl_data,
  input logic         cl_start,
  input logic [1:0]   cl_word,
  input logic         cl_full,
  input logic         cl_token,
  input logic         cl_monitor,
  input logic         cl_crc_ok,
  input logic         cl_local,
  input logic [4:0]   cl_src,
  input logic [4:0]   cl_dst,
  input logic         ins_valid,
  input logic [511:0] ins_data,
  input logic [4:0]   ins_dest,
  input logic         returned_original,
  input logic         returned_mutant
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  slot_access original (
    .*,
    .cl_returned         (returned_original),
    .ins_take            (),
    .tx_data             (),
    .tx_start            (),
    .rm_valid            (),
    .rm_start            (),
    .rm_data             (),
    .st_token_seen       (),
    .st_rotation_slots   (),
    .ev_sent             (),
    .ev_sent_dest        (),
    .ev_returned         (),
    .ev_returned_dest    (),
    .ev_crc_error        (),
    .ev_unclaimed        (),
    .ev_local            (),
    .ev_token_removed    (),
    .ev_token_regenerated()
  );

  slot_access mutant (
    .*,
    .cl_returned         (returned_mutant),
    .ins_take            (),
    .tx_data             (),
    .tx_start            (),
    .rm_valid            (),
    .rm_start            (),
    .rm_data             (),
    .st_token_seen       (),
    .st_rotation_slots   (),
    .ev_sent             (),
    .ev_sent_dest        (),
    .ev_returned         (),
    .ev_returned_dest    (),
    .ev_crc_error        (),
    .ev_unclaimed        (),
    .ev_local            (),
    .ev_token_removed    (),
    .ev_token_regenerated()
  );

  // Reset in the first step, and one power-up state for the registers without reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (original.hold_cell == mutant.hold_cell);
      assume (original.u_hold_gate.u_cell.enable == mutant.u_hold_gate.u_cell.enable);
    end

  // What the classify proof gives: the two agree at every cl_start
  always_comb
`ifdef UNQUALIFIED
    assume (!cl_start || cl_word != 2'd0 || returned_original == returned_mutant);
`else
    assume (!cl_start || returned_original == returned_mutant);
`endif

  // Outputs
  always_comb begin
    assert (original.ins_take == mutant.ins_take);
    assert (original.tx_data == mutant.tx_data);
    assert (original.tx_start == mutant.tx_start);
    assert (original.rm_valid == mutant.rm_valid);
    assert (original.rm_start == mutant.rm_start);
    assert (original.rm_data == mutant.rm_data);
    assert (original.st_token_seen == mutant.st_token_seen);
    assert (original.st_rotation_slots == mutant.st_rotation_slots);
    assert (original.ev_sent == mutant.ev_sent);
    assert (original.ev_sent_dest == mutant.ev_sent_dest);
    assert (original.ev_returned == mutant.ev_returned);
    assert (original.ev_returned_dest == mutant.ev_returned_dest);
    assert (original.ev_crc_error == mutant.ev_crc_error);
    assert (original.ev_unclaimed == mutant.ev_unclaimed);
    assert (original.ev_local == mutant.ev_local);
    assert (original.ev_token_removed == mutant.ev_token_removed);
    assert (original.ev_token_regenerated == mutant.ev_token_regenerated);
  end

  // Internal state, which makes the comparison inductive
  always_comb begin
    assert (original.stage2_data == mutant.stage2_data);
    assert (original.stage2_start == mutant.stage2_start);
    assert (original.stage2_word == mutant.stage2_word);
    assert (original.slot_insert == mutant.slot_insert);
    assert (original.slot_empty == mutant.slot_empty);
    assert (original.slot_token == mutant.slot_token);
    assert (original.slot_monitor == mutant.slot_monitor);
    assert (original.slot_crc_fix == mutant.slot_crc_fix);
    assert (original.hold_cell == mutant.hold_cell);
    assert (original.u_hold_gate.u_cell.enable == mutant.u_hold_gate.u_cell.enable);
    assert (original.credit == mutant.credit);
    assert (original.master_state == mutant.master_state);
    assert (original.rotation == mutant.rotation);
    assert (original.rotation_valid == mutant.rotation_valid);
    assert (original.purge_count == mutant.purge_count);
    assert (original.slot_count == mutant.slot_count);
    assert (original.lap_count == mutant.lap_count);
    assert (original.laps_missed == mutant.laps_missed);
    assert (original.early_end == mutant.early_end);
    assert (original.early_due == mutant.early_due);
    assert (original.timeout_due == mutant.timeout_due);
    assert (original.purge_done == mutant.purge_done);
  end

endmodule
