// 256 x 32 dual-port SRAM: port 0 writes, port 1 reads.
// The macro drives read data after the falling edge, so it is registered
// here on the next rising edge: data is valid two cycles after rd_en.
module sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        rd_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (~wr_en),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .dout0 (macro_dout0),
    .clk1  (clk),
    .csb1  (~rd_en),
    .addr1 (rd_addr),
    .dout1 (macro_dout1)
  );

  always_ff @(posedge clk)
    rd_pending <= rd_en;

  always_ff @(posedge clk)
    if (rd_pending)
      rd_data <= macro_dout1;

endmodule
