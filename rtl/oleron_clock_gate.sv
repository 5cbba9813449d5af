// Clock gate on the ASAP7 integrated gating cell

module oleron_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate during reset so that the synchronous resets behind it see edges.
  assign cell_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
