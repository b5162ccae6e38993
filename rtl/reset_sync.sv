// Reset synchronizer. The raw reset is sampled like data, so the domain
// sees both assertion and release on its own clock edge; neighbouring
// domains that read this domain's registers then only see timed changes.
// In scan mode the tester drives the reset pin straight through.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
