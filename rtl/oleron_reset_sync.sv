// Reset synchronizer, both edges taken on clk
module oleron_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // The fall of rst_n is synchronized like its rise, so that every reset
  // register behind stage2 takes it at the same edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // held inactive in scan shift
  assign reset_n = stage2 | scan_mode;

endmodule
