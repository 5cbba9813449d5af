// Leading-zero count of a 128-bit word, as a binary tree
module oleron_fma_lzc (
  input  logic [127:0] value,
  output logic [6:0]   count
);

  // Node n of level k covers value[n*2**k +: 2**k] and counts its zeros in k bits.
  for (genvar k = 1; k <= 7; k++) begin : g_level
    localparam int NODES = 128 >> k;

    logic [NODES-1:0]   found;
    logic [NODES*k-1:0] zeros;

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (k == 1) begin : g_pair
        assign found[n] = value[2*n+1] | value[2*n];
        assign zeros[n] = ~value[2*n+1];
      end else begin : g_merge
        logic           high_found;
        logic           low_found;
        logic [k-2:0]   high_zeros;
        logic [k-2:0]   low_zeros;

        assign high_found = g_level[k-1].found[2*n+1];
        assign low_found = g_level[k-1].found[2*n];
        assign high_zeros = g_level[k-1].zeros[(2*n+1)*(k-1) +: k-1];
        assign low_zeros = g_level[k-1].zeros[2*n*(k-1) +: k-1];
        assign found[n] = high_found | low_found;
        assign zeros[n*k +: k] = high_found ? {1'b0, high_zeros} : {1'b1, low_zeros};
      end
    end
  end

  assign count = g_level[7].zeros;

endmodule
