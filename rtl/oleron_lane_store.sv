// Store buffer of one lane, captured by word from the ST channel and popped by half word

module oleron_lane_store
  import oleron_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [LSB_WORDS-1:0]     capture,
  input  logic [63:0]              word,
  input  logic                     pop,
  input  logic [2*LSB_WORDS-1:0]   pop_select,
  output logic [31:0]              st_data
);

  logic [LSB_WORDS-1:0] word_clk;
  logic [63:0]          stored [LSB_WORDS];
  logic                 pop_clk;
  logic [31:0]          popped;

  // buffer words
  for (genvar entry = 0; entry < LSB_WORDS; entry++) begin : g_word
    oleron_clock_gate u_gate (
      .clk(clk),
      .enable(capture[entry]),
      .test_enable(scan_en),
      .reset_n(rst_n),
      .gated_clk(word_clk[entry])
    );

    logic [63:0] kept;

    always_ff @(posedge word_clk[entry]) begin
      kept <= word;
    end

    assign stored[entry] = kept;
  end

  // pop register
  always_comb begin
    popped = 32'd0;
    for (int entry = 0; entry < LSB_WORDS; entry++) begin
      popped = popped | (stored[entry][31:0] & {32{pop_select[2 * entry]}});
      popped = popped | (stored[entry][63:32] & {32{pop_select[2 * entry + 1]}});
    end
  end

  oleron_clock_gate u_pop_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .reset_n(rst_n),
    .gated_clk(pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    st_data <= popped;
  end

endmodule
