// Reset synchronizer, asynchronous assert and synchronous release
module oleron_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset in the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // held inactive in scan shift
  assign reset_n = stage2 | scan_mode;

endmodule
