// Integer and logic element operation of the INT pipe

module oleron_int_alu (
  input  logic [3:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic signed [31:0] a_signed;
  logic [4:0]         amount;
  logic [31:0]        sum;
  logic [31:0]        difference;
  logic               less_unsigned;
  logic               less_signed;

  assign a_signed = a;
  assign amount = b[4:0];
  assign sum = a + b;
  assign difference = a - b;
  assign less_unsigned = a < b;
  assign less_signed = (a[31] != b[31]) ? a[31] : less_unsigned;

  always_comb begin
    case (op)
      4'h0: result = sum;
      4'h1: result = difference;
      4'h2: result = a & b;
      4'h3: result = a | b;
      4'h4: result = a ^ b;
      4'h5: result = a << amount;
      4'h6: result = a >> amount;
      4'h7: result = a_signed >>> amount;
      4'h8: result = less_signed ? a : b;
      4'h9: result = less_unsigned ? a : b;
      4'hA: result = less_signed ? b : a;
      4'hB: result = less_unsigned ? b : a;
      4'hC: result = {31'd0, less_signed};
      4'hD: result = {31'd0, less_unsigned};
      4'hE: result = b;
      default: result = 32'd0;
    endcase
  end

endmodule
