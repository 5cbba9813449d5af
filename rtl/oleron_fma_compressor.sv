// Carry-save 3:2 compressor on whole rows
module oleron_fma_compressor #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);

  // The carry out of the top bit is dropped, because every row sum is taken modulo 2**WIDTH.
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
