// Mutant 16 of slot_classify (cl_returned never reset) beside the original
module classify_m16
  import kayagum_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [4:0]   cfg_node_id,
  input logic [127:0] eb_data,
  input logic         eb_start,
  input logic         eb_live
);

  slot_classify original (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_node_id(cfg_node_id),
    .eb_data    (eb_data),
    .eb_start   (eb_start),
    .eb_live    (eb_live),
    .cl_data    (),
    .cl_start   (),
    .cl_word    (),
    .cl_full    (),
    .cl_token   (),
    .cl_monitor (),
    .cl_crc_ok  (),
    .cl_local   (),
    .cl_returned(),
    .cl_src     (),
    .cl_dst     ()
  );

  // The job's script removes the reset of cl_returned here
  slot_classify mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_node_id(cfg_node_id),
    .eb_data    (eb_data),
    .eb_start   (eb_start),
    .eb_live    (eb_live),
    .cl_data    (),
    .cl_start   (),
    .cl_word    (),
    .cl_full    (),
    .cl_token   (),
    .cl_monitor (),
    .cl_crc_ok  (),
    .cl_local   (),
    .cl_returned(),
    .cl_src     (),
    .cl_dst     ()
  );

  // Reset in the first step
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Slot flags loaded since the last reset
  logic loaded = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      loaded <= 1'b0;
    else if (eb_start)
      loaded <= 1'b1;

  // Every other output is equal
  always_comb begin
    assert (original.cl_data == mutant.cl_data);
    assert (original.cl_start == mutant.cl_start);
    assert (original.cl_word == mutant.cl_word);
    assert (original.cl_full == mutant.cl_full);
    assert (original.cl_token == mutant.cl_token);
    assert (original.cl_monitor == mutant.cl_monitor);
    assert (original.cl_crc_ok == mutant.cl_crc_ok);
    assert (original.cl_local == mutant.cl_local);
    assert (original.cl_src == mutant.cl_src);
    assert (original.cl_dst == mutant.cl_dst);
  end

  // cl_returned is equal once loaded, so at every cl_start
  always_comb begin
`ifdef RAW_RETURNED
    assert (original.cl_returned == mutant.cl_returned);
`else
    assert (!original.cl_start || loaded);
    assert (!loaded || original.cl_returned == mutant.cl_returned);
`endif
  end

endmodule
