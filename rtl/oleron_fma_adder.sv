// Kogge-Stone adder giving x + y and x + y + 1 from one carry tree
module oleron_fma_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one,
  output logic             carry,
  output logic             carry_plus_one
);

  function automatic int tree_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(WIDTH);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = x ^ y;

  // Level k holds generate and propagate over bits [i : i-2**k+1].
  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    if (k == 0) begin : g_bit
      assign generate_bits = x & y;
      assign propagate_bits = half_sum;
    end else begin : g_span
      localparam int SPAN = 1 << (k - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : g_node
        if (i < SPAN) begin : g_pass
          assign generate_bits[i] = g_level[k-1].generate_bits[i];
          assign propagate_bits[i] = g_level[k-1].propagate_bits[i];
        end else begin : g_merge
          assign generate_bits[i] = g_level[k-1].generate_bits[i] | (g_level[k-1].propagate_bits[i] & g_level[k-1].generate_bits[i-SPAN]);
          assign propagate_bits[i] = g_level[k-1].propagate_bits[i] & g_level[k-1].propagate_bits[i-SPAN];
        end
      end
    end
  end

  // Carries into each bit, without and with a carry in
  logic [WIDTH-1:0] carries;
  logic [WIDTH-1:0] carries_plus_one;

  assign carries = {g_level[LEVELS].generate_bits[WIDTH-2:0], 1'b0};
  assign carries_plus_one = {g_level[LEVELS].generate_bits[WIDTH-2:0] | g_level[LEVELS].propagate_bits[WIDTH-2:0], 1'b1};

  assign sum = half_sum ^ carries;
  assign sum_plus_one = half_sum ^ carries_plus_one;
  assign carry = g_level[LEVELS].generate_bits[WIDTH-1];
  assign carry_plus_one = g_level[LEVELS].generate_bits[WIDTH-1] | g_level[LEVELS].propagate_bits[WIDTH-1];

endmodule
