// Simulation model of the fakeregfile_64x64 macro, with the pins of its LEF

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read and a write of one word at one edge return the old word, but the design must never issue them.
  same_word_read_write: assert property (@(posedge rclk) !(ren_in && wen_in && raddr_in == waddr_in));

  // enables held through the second half of the cycle
  logic read_enable_at_fall;
  logic write_enable_at_fall;

  always_ff @(negedge rclk)
    read_enable_at_fall <= ren_in;

  always_ff @(negedge wclk)
    write_enable_at_fall <= wen_in;

  // Each enable must be settled from the falling edge, so that the macro never takes
  // one that changed just before its edge. A change in the first half of a cycle is
  // not seen.
  read_enable_settled: assert property (@(posedge rclk) ren_in == read_enable_at_fall);
  write_enable_settled: assert property (@(posedge wclk) wen_in == write_enable_at_fall);

endmodule
