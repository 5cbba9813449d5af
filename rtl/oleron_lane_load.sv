// Load buffer of one lane, pushed by half word and read by word for the bank write

module oleron_lane_load
  import oleron_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2*LSB_WORDS-1:0]   push_select,
  input  logic [31:0]              push_data,
  input  logic [LSB_WORDS-1:0]     read_select,
  output logic [63:0]              read_word
);

  logic [2*LSB_WORDS-1:0] half_clk;
  logic [31:0]            half_word [2*LSB_WORDS];

  for (genvar half = 0; half < 2 * LSB_WORDS; half++) begin : g_half
    oleron_clock_gate u_gate (
      .clk(clk),
      .enable(push_select[half]),
      .test_enable(scan_en),
      .reset_n(rst_n),
      .gated_clk(half_clk[half])
    );

    logic [31:0] stored;

    always_ff @(posedge half_clk[half]) begin
      stored <= push_data;
    end

    assign half_word[half] = stored;
  end

  always_comb begin
    read_word = 64'd0;
    for (int entry = 0; entry < LSB_WORDS; entry++) begin
      read_word = read_word | ({half_word[2 * entry + 1], half_word[2 * entry]} & {64{read_select[entry]}});
    end
  end

endmodule
