// Three-slot operand buffer of one read channel, with its element select
//
// Each slot holds one read word (two elements) and has its own clock gate, so a
// capture needs no data enable and costs only the gate. The element select is an
// AND-OR over the six slot halves with a one-hot select made in the lane input
// stage, which keeps the path into the pipe input register to one level of muxing.

module oleron_lane_operand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  capture,
  input  logic [63:0] word,
  input  logic [5:0]  select,
  output logic [31:0] element
);

  logic [2:0]  slot_clk;
  logic [63:0] slot_word [3];

  // slot storage
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    oleron_clock_gate u_gate (
      .clk(clk),
      .enable(capture[slot]),
      .test_enable(scan_en),
      .reset_n(rst_n),
      .gated_clk(slot_clk[slot])
    );

    logic [63:0] stored;

    always_ff @(posedge slot_clk[slot]) begin
      stored <= word;
    end

    assign slot_word[slot] = stored;
  end

  // element select
  always_comb begin
    element = 32'd0;
    for (int slot = 0; slot < 3; slot++) begin
      element = element | (slot_word[slot][31:0] & {32{select[2 * slot]}});
      element = element | (slot_word[slot][63:32] & {32{select[2 * slot + 1]}});
    end
  end

  // slot bookkeeping for the assertions
  logic [5:0] waiting;
  logic [5:0] captured;

  for (genvar slot = 0; slot < 3; slot++) begin : g_captured
    assign captured[2 * slot +: 2] = {2{capture[slot]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 6'd0;
    else
      waiting <= (waiting & ~select) | captured;
  end

  select_after_capture: assert property (@(posedge clk) disable iff (!rst_n) (select & ~waiting) == 6'd0);

  capture_after_select: assert property (@(posedge clk) disable iff (!rst_n) (waiting & ~select & captured) == 6'd0);

endmodule
