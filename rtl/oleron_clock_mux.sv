// Clock root select between the core clock and the scan shift clock
module oleron_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The kit has no clock mux cell, so the select is left to synthesis and
  // scan_mode is held constant by case analysis in both modes.
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
