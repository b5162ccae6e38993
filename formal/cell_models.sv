// Formal model of the kit's clock gate cell: latch open while CLK is low
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE || SCE;

  assign GCLK = CLK && enable;

endmodule
