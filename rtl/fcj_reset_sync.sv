// Reset synchronizer

module fcj_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Take both edges through two clocked stages, so assertion is synchronous as well.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Hold the reset inactive in scan mode
  assign rst_out_n = stage2 | scan_mode;

endmodule
