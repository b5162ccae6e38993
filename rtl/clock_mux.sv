// Clock root mux: functional clock or scan_clk
module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0(func_clk),
    .A1(scan_clk),
    .S (scan_mode),
    .X (clk)
  );

endmodule
