// Clock for jobs with gated clocks, one edge per solver step
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
