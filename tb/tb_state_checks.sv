// Checks bound into the RTL for states that no input should reach
`timescale 1ns/1ps

// Every read of cl_returned is qualified by cl_start, so it must not see a
// value left over from before ring_rst_n
module tb_classify_check (
  input logic clk,
  input logic rst_n,
  input logic eb_start,
  input logic cl_start
);
  import kayagum_tb_pkg::*;

  bit loaded = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 0;
    end else begin
      if (cl_start)
        assert (loaded)
        else tb_error("slot_classify: cl_start with no slot flags loaded since reset");
      if (eb_start)
        loaded <= 1;
    end
  end
endmodule

// ready_next_ok is read only while the ready list is open, and the append
// that opens the list also writes it
module tb_ready_list_check (
  input logic clk,
  input logic rst_n,
  input logic ready_nonempty,
  input logic ready_append,
  input logic ready_empty_at_append
);
  import kayagum_tb_pkg::*;

  bit written = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 0;
    end else begin
      if (ready_nonempty)
        assert (written)
        else tb_error("ras_context: ready list open with ready_next_ok not written since reset");
      if (ready_append && ready_empty_at_append)
        written <= 1;
    end
  end
endmodule

// A cell reaches the finish stage with its sequence number already asked
// for, so the finish stage never asks for one itself
module tb_seg_writer_check (
  input logic clk,
  input logic rst_n,
  input logic fin_valid,
  input logic fin_asked
);
  import kayagum_tb_pkg::*;

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      assert (!(fin_valid && !fin_asked))
      else tb_error("seg_writer: a cell in the finish stage has not asked for its sequence number");
  end
endmodule

bind slot_classify tb_classify_check u_returned_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .eb_start(eb_start),
  .cl_start(cl_start)
);

bind ras_context tb_ready_list_check u_ready_check (
  .clk                  (clk),
  .rst_n                (rst_n),
  .ready_nonempty       (ready_nonempty),
  .ready_append         (ready_append),
  .ready_empty_at_append(ready_empty_at_append)
);

bind seg_writer tb_seg_writer_check u_fin_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .fin_valid(fin_valid),
  .fin_asked(fin_asked)
);
