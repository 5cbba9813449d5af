// Scan shift through every chain of a gate-level netlist at 100 MHz
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [STIMULUS_BITS-1:0] stimulus;

  `include "dut.svh"

  logic [CHAINS-1:0] sampled;

  // Inputs change and outputs are sampled with the clock low, halfway
  // between rising edges.
  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    stimulus = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2.5;
      sampled = scan_out;
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        scan_in[bit_index] = 1'($urandom);
      end
      for (int bit_index = 0; bit_index < STIMULUS_BITS; bit_index++) begin
        stimulus[bit_index] = 1'($urandom);
      end
      $display("shift %0d %b %b", cycle, scan_in, sampled);
      #2.5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    $display("shift end %0d", CYCLES);
    $finish;
  end

endmodule
