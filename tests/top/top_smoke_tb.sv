// Smoke test of the top with its lanes, a load/store stand-in and a small model
`timescale 1ns/1ps

module top_smoke_tb;
  import oleron_pkg::*;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [127:0] disp_data = '0;
  logic         cmpl_valid;
  logic         cmpl_ready = 1'b1;
  logic [63:0]  cmpl_data;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data = '0;
  logic         ld_credit;
  logic         st_valid;
  logic         st_ready = 1'b1;
  logic [255:0] st_data;
  logic         st_credit = 1'b0;
  logic [15:0]  scan_out;

  always #0.625 clk = ~clk;
  always #5 scan_clk = ~scan_clk;

  oleron_vpu u_dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .cmpl_valid (cmpl_valid),
    .cmpl_ready (cmpl_ready),
    .cmpl_data  (cmpl_data),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .ld_credit  (ld_credit),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_credit  (st_credit)
  );

  // small-integer floats, exact in binary32
  function automatic logic [31:0] float_of(input int value);
    int magnitude;
    int exponent;
    logic [31:0] bits;
    if (value == 0) begin
      return 32'd0;
    end
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) begin
      exponent++;
    end
    bits = {value < 0, 8'(127 + exponent), 23'((magnitude << (23 - exponent)) & 32'h7fffff)};
    return bits;
  endfunction

  function automatic int int_of(input logic [31:0] bits);
    int exponent;
    int magnitude;
    if (bits[30:0] == 0) begin
      return 0;
    end
    exponent = int'(bits[30:23]) - 127;
    magnitude = int'({1'b1, bits[22:0]} >> (23 - exponent));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // architectural model
  logic [31:0] model_reg [32][256];
  int          model_length = 256;
  logic [3:0]  model_mask = 4'hf;

  // expected traffic
  logic [255:0] load_beats [$];
  logic [255:0] store_expect [$];
  logic [63:0]  cmpl_expect [$];
  logic [63:0]  cmpl_care [$];
  int           kind_of_tag [256];
  int           errors = 0;
  int           cycle = 0;
  logic [7:0]   next_tag = 8'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int beats_of(input int length);
    return (length + 7) / 8;
  endfunction

  task automatic send(input logic [5:0] opcode, input int vd, input int vs1, input int vs2,
                      input int vs3, input logic sc, input logic [63:0] scalar, input int kind);
    @(negedge clk);
    disp_data = {29'd0, next_tag, sc, 5'(vs3), 5'(vs2), 5'(vs1), 5'(vd), opcode, scalar};
    kind_of_tag[next_tag] = kind;
    disp_valid = 1'b1;
    while (!disp_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1;
    disp_valid = 1'b0;
    next_tag = next_tag + 8'd1;
  endtask

  task automatic expect_done(input logic [3:0] status, input logic [47:0] result, input logic [63:0] care);
    cmpl_expect.push_back({next_tag, status, 4'd0, result});
    cmpl_care.push_back(care);
  endtask

  // instructions, each updating the model and the expected traffic
  task automatic do_load(input int vd, input int seed);
    logic [255:0] beat;
    for (int b = 0; b < beats_of(model_length); b++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int element;
        element = 8 * b + lane;
        beat[32*lane +: 32] = float_of((element * 7 + seed) % 5);
        if (element < model_length) begin
          model_reg[vd][element] = beat[32*lane +: 32];
        end
      end
      load_beats.push_back(beat);
    end
    expect_done(STATUS_DONE, 48'd0, 64'hfff0_ffff_ffff_ffff);
    send(OP_VLD, vd, 0, 0, 0, 1'b0, 64'd0, 0);
  endtask

  task automatic do_fma(input int vd, input int vs1, input int vs2, input int vs3);
    for (int element = 0; element < model_length; element++) begin
      model_reg[vd][element] = float_of(int_of(model_reg[vs1][element]) * int_of(model_reg[vs2][element])
                                        + int_of(model_reg[vs3][element]));
    end
    expect_done(STATUS_DONE, 48'd0, 64'hffff_ffff_ffff_ffff);
    send(OP_VFMADD, vd, vs1, vs2, vs3, 1'b0, 64'd0, 1);
  endtask

  task automatic do_add(input int vd, input int vs1, input int vs2);
    for (int element = 0; element < model_length; element++) begin
      model_reg[vd][element] = model_reg[vs1][element] + model_reg[vs2][element];
    end
    expect_done(STATUS_DONE, 48'd0, 64'hffff_ffff_ffff_ffff);
    send(OP_VADD, vd, vs1, vs2, 0, 1'b0, 64'd0, 2);
  endtask

  task automatic do_store(input int vs1);
    logic [255:0] beat;
    for (int b = 0; b < beats_of(model_length); b++) begin
      for (int lane = 0; lane < 8; lane++) begin
        beat[32*lane +: 32] = model_reg[vs1][8 * b + lane];
      end
      store_expect.push_back(beat);
    end
    expect_done(STATUS_DONE, 48'd0, 64'hffff_ffff_ffff_ffff);
    send(OP_VST, 0, vs1, 0, 0, 1'b0, 64'd0, 3);
  endtask

  // load/store stand-in
  int load_credits = 0;
  int store_credits_owed = 0;
  int store_returns [$];
  logic ld_ready_seen = 1'b0;

  // Outputs are sampled and inputs driven at the falling edge to stay clear of
  // the rising edge, so every transfer below happens at the next rising edge.
  always @(negedge clk) begin
    if (!ld_ready) begin
      load_credits = 0;
      ld_valid = 1'b0;
      ld_ready_seen = 1'b0;
    end else begin
      if (!ld_ready_seen) begin
        store_credits_owed = LSB_DEPTH;
        ld_ready_seen = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (ld_credit) begin
      load_credits++;
    end
    if (load_credits > LSB_DEPTH) begin
      $display("ERROR cycle %0d: load credits %0d", cycle, load_credits);
      errors++;
    end
    if (st_valid) begin
      if (store_expect.size() == 0) begin
        $display("ERROR cycle %0d: unexpected store beat", cycle);
        errors++;
      end else begin
        logic [255:0] want;
        want = store_expect.pop_front();
        if (st_data !== want) begin
          $display("ERROR cycle %0d: store beat %h, expected %h", cycle, st_data, want);
          errors++;
        end
      end
      store_credits_owed++;
    end
    ld_valid = 1'b0;
    if (ld_ready && load_credits > 0 && load_beats.size() != 0) begin
      ld_valid = 1'b1;
      ld_data = load_beats.pop_front();
      load_credits--;
    end
    st_credit = 1'b0;
    if (ld_ready && store_credits_owed > 0) begin
      st_credit = 1'b1;
      store_credits_owed--;
    end
  end

  // completions
  int completion_count = 0;
  int completion_cycle [256];

  always @(negedge clk) begin
    if (cmpl_valid && cmpl_ready) begin
      if (cmpl_expect.size() == 0) begin
        $display("ERROR cycle %0d: unexpected completion %h", cycle, cmpl_data);
        errors++;
      end else begin
        logic [63:0] want;
        logic [63:0] care;
        want = cmpl_expect.pop_front();
        care = cmpl_care.pop_front();
        if ((cmpl_data & care) !== (want & care)) begin
          $display("ERROR cycle %0d: completion %h, expected %h", cycle, cmpl_data, want);
          errors++;
        end
      end
      if ($test$plusargs("trace")) $display("cycle %0d completion %h", cycle, cmpl_data);
      completion_cycle[cmpl_data[63:56]] = cycle;
      completion_count++;
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((cmpl_expect.size() != 0 || store_expect.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      $display("ERROR: %0d completions and %0d store beats outstanding", cmpl_expect.size(),
               store_expect.size());
      errors++;
    end
  endtask

  // stream rate over the workload window
  task automatic report_rate(input int first_tag, input int iterations, input int kind);
    // the window holds 4 x iterations instructions starting at first_tag
    int first_cycle;
    int last_cycle;
    int count;
    int rate;
    first_cycle = -1;
    count = 0;
    for (int index = 0; index < 4 * iterations; index++) begin
      int tag;
      tag = (first_tag + index) % 256;
      if (kind_of_tag[tag] == kind) begin
        if (first_cycle < 0) begin
          first_cycle = completion_cycle[tag];
        end else begin
          count++;
        end
        last_cycle = completion_cycle[tag];
      end
    end
    rate = 100 * 32 * count / (last_cycle - first_cycle);
    $display("FIGURE stream_%0d_rate_pct %0d (%0d instructions in %0d cycles)", kind, rate, count,
             last_cycle - first_cycle);
    if (kind == 0 && rate < 95) begin
      $display("ERROR: load stream below 95%%");
      errors++;
    end
  endtask

  // Each lane and the units leave reset one edge after the synchronized reset
  // rises, through their own reset registers. +break_reset_path forces the lane
  // reset registers high and +break_unit_reset the units' one, and the check must
  // fail on each.
  logic reset_n_sync_before = 1'b0;
  int   reset_rises = 0;
  initial begin
    if ($test$plusargs("break_reset_path")) begin
      force u_dut.lane_reset_q = 8'hff;
    end
    if ($test$plusargs("break_unit_reset")) begin
      force u_dut.unit_reset_q = 1'b1;
    end
  end
  always @(posedge u_dut.core_clk) begin
    reset_n_sync_before <= u_dut.reset_n_sync;
    if (u_dut.reset_n_sync && !reset_n_sync_before) begin
      reset_rises++;
      if (u_dut.lane_rst_n !== 8'd0 || u_dut.unit_rst_n !== 1'b0) begin
        $display("FAIL top smoke: lane rst_n %b, unit rst_n %b in the cycle in which the synchronized reset rose",
                 u_dut.lane_rst_n, u_dut.unit_rst_n);
        $finish;
      end
    end
  end

  initial begin
    int element;
    int workload_tag;

    repeat (RESET_CYCLES + 2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (disp_ready);
    @(negedge clk);

    // directed part
    do_load(1, 1);
    do_load(3, 2);
    do_load(2, 3);
    do_load(5, 4);
    do_fma(2, 1, 3, 2);
    do_add(4, 2, 5);
    do_store(4);
    do_store(2);

    element = 37;
    expect_done(STATUS_DONE, {16'd0, model_reg[4][element]}, 64'hffff_ffff_ffff_ffff);
    send(OP_VEXT, 0, 4, 0, 0, 1'b0, 64'(element), 4);

    expect_done(STATUS_ILLEGAL, 48'd0, 64'hfff0_0000_0000_0000);
    send(6'h3A, 0, 0, 0, 0, 1'b0, 64'd0, 5);

    // short vector: only elements below 9 change
    do_load(7, 5);
    expect_done(STATUS_DONE, 48'd0, 64'hffff_0000_0000_0000);
    send(OP_CONFIG, 0, 0, 0, 0, 1'b0, 64'd9 | (64'hf << 9), 5);
    model_length = 9;
    do_add(7, 1, 3);
    expect_done(STATUS_DONE, 48'd0, 64'hffff_0000_0000_0000);
    send(OP_CONFIG, 0, 0, 0, 0, 1'b0, 64'd256 | (64'hf << 9), 5);
    model_length = 256;
    do_store(7);

    expect_done(STATUS_DONE, 48'd0, 64'hffff_0000_0000_0000);
    send(OP_CNTRD, 0, 0, 0, 0, 1'b0, 64'd0, 5);
    drain(4000);
    $display("directed part done at cycle %0d, errors %0d", cycle, errors);

    // chained workload with random register numbers
    for (int r = 8; r < 16; r++) begin
      do_load(r, r);
    end
    for (int r = 24; r < 32; r++) begin
      do_load(r, r);
    end
    drain(4000);

    // sources in one bank phase, two-way and three-way
    do_load(9, 6);
    do_load(17, 7);
    do_load(10, 8);
    drain(4000);
    workload_tag = next_tag;
    for (int index = 0; index < 6; index++) begin
      do_fma(18 + index % 3, 1, 9, 17);
    end
    for (int index = 0; index < 6; index++) begin
      do_add(21 + index % 3, 2, 10);
    end
    do_store(19);
    do_store(22);
    drain(4000);
    report_rate(workload_tag, 3, 1);
    report_rate(workload_tag + 6, 3, 2);

    // the preloads below use the accumulate and constant sets again
    workload_tag = next_tag;
    for (int iteration = 0; iteration < 40; iteration++) begin
      int load_reg;
      int accumulate_reg;
      int sum_reg;
      int constant_reg;
      int addend_reg;
      load_reg = $urandom_range(1, 7);
      accumulate_reg = $urandom_range(8, 15);
      sum_reg = $urandom_range(16, 23);
      constant_reg = $urandom_range(24, 31);
      addend_reg = $urandom_range(24, 31);
      do_load(load_reg, iteration);
      do_fma(accumulate_reg, load_reg, constant_reg, accumulate_reg);
      do_add(sum_reg, accumulate_reg, addend_reg);
      do_store(sum_reg);
    end
    drain(20000);
    report_rate(workload_tag + 40, 28, 0);
    report_rate(workload_tag + 40, 28, 1);
    report_rate(workload_tag + 40, 28, 2);
    report_rate(workload_tag + 40, 28, 3);

    if (reset_rises == 0) begin
      $display("ERROR: the synchronized reset never rose, so the reset path check saw nothing");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS top smoke, %0d completions, %0d reset releases checked", completion_count, reset_rises);
    end else begin
      $display("FAIL top smoke, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL top smoke: timeout");
    $finish;
  end

endmodule
