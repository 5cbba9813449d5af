// 24 x 24 significand product in carry-save form
module oleron_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  logic [47:0] rows0 [24];
  logic [47:0] rows1 [16];
  logic [47:0] rows2 [11];
  logic [47:0] rows3 [8];
  logic [47:0] rows4 [6];
  logic [47:0] rows5 [4];
  logic [47:0] rows6 [3];

  // partial products
  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign rows0[i] = {24'd0, multiplicand & {24{multiplier[i]}}} << i;
  end

  // 24 to 16 rows
  for (genvar i = 0; i < 8; i++) begin : g_level1
    oleron_fma_compressor u_csa (
      .x     (rows0[3*i]),
      .y     (rows0[3*i+1]),
      .z     (rows0[3*i+2]),
      .sum   (rows1[2*i]),
      .carry (rows1[2*i+1])
    );
  end

  // 16 to 11 rows
  for (genvar i = 0; i < 5; i++) begin : g_level2
    oleron_fma_compressor u_csa (
      .x     (rows1[3*i]),
      .y     (rows1[3*i+1]),
      .z     (rows1[3*i+2]),
      .sum   (rows2[2*i]),
      .carry (rows2[2*i+1])
    );
  end
  assign rows2[10] = rows1[15];

  // 11 to 8 rows
  for (genvar i = 0; i < 3; i++) begin : g_level3
    oleron_fma_compressor u_csa (
      .x     (rows2[3*i]),
      .y     (rows2[3*i+1]),
      .z     (rows2[3*i+2]),
      .sum   (rows3[2*i]),
      .carry (rows3[2*i+1])
    );
  end
  assign rows3[6] = rows2[9];
  assign rows3[7] = rows2[10];

  // 8 to 6 rows
  for (genvar i = 0; i < 2; i++) begin : g_level4
    oleron_fma_compressor u_csa (
      .x     (rows3[3*i]),
      .y     (rows3[3*i+1]),
      .z     (rows3[3*i+2]),
      .sum   (rows4[2*i]),
      .carry (rows4[2*i+1])
    );
  end
  assign rows4[4] = rows3[6];
  assign rows4[5] = rows3[7];

  // 6 to 4 rows
  for (genvar i = 0; i < 2; i++) begin : g_level5
    oleron_fma_compressor u_csa (
      .x     (rows4[3*i]),
      .y     (rows4[3*i+1]),
      .z     (rows4[3*i+2]),
      .sum   (rows5[2*i]),
      .carry (rows5[2*i+1])
    );
  end

  // 4 to 3 rows
  oleron_fma_compressor u_level6 (
    .x     (rows5[0]),
    .y     (rows5[1]),
    .z     (rows5[2]),
    .sum   (rows6[0]),
    .carry (rows6[1])
  );
  assign rows6[2] = rows5[3];

  // 3 to 2 rows
  oleron_fma_compressor u_level7 (
    .x     (rows6[0]),
    .y     (rows6[1]),
    .z     (rows6[2]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
