// Four-word result buffer of one pipe, written by element and read by word

module oleron_lane_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  write_select,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_select,
  output logic [63:0] read_word
);

  logic [7:0]  half_clk;
  logic [31:0] half_word [8];

  for (genvar half = 0; half < 8; half++) begin : g_half
    oleron_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[half]),
      .test_enable(scan_en),
      .reset_n(rst_n),
      .gated_clk(half_clk[half])
    );

    logic [31:0] stored;

    always_ff @(posedge half_clk[half]) begin
      stored <= write_data;
    end

    assign half_word[half] = stored;
  end

  always_comb begin
    read_word = 64'd0;
    for (int slot = 0; slot < 4; slot++) begin
      read_word = read_word | ({half_word[2 * slot + 1], half_word[2 * slot]} & {64{read_select[slot]}});
    end
  end

endmodule
