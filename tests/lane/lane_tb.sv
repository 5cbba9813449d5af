// Directed test of one lane partition, driven through its command word

`timescale 1ns/1ps

module lane_tb;
  import oleron_pkg::*;

  localparam int EDGES = 700;
  localparam logic [2:0] LANE = 3'd5;

  typedef struct packed {
    logic [7:0]  bank_ren;
    logic [47:0] bank_raddr;
    logic [6:0]  rd_valid;
    logic [20:0] rd_bank;
    logic [9:0]  rd_slot;
    logic [3:0]  rd_st_word;
    logic        rd_ex_half;
    logic        fma_go;
    logic        fma_half;
    logic [5:0]  fma_slot;
    logic [1:0]  fma_bsel;
    logic [1:0]  fma_csel;
    logic [1:0]  fma_neg;
    logic [31:0] fma_scalar;
    logic [4:0]  fma_cnt;
    logic [1:0]  fma_rslot;
    logic        int_go;
    logic        int_half;
    logic [3:0]  int_slot;
    logic        int_bsel;
    logic [31:0] int_scalar;
    logic [3:0]  int_op;
    logic [1:0]  int_rslot;
    logic [7:0]  bank_wen;
    logic [47:0] bank_waddr;
    logic [15:0] bank_wsrc;
    logic [1:0]  wr_fma_slot;
    logic [4:0]  wr_fma_cnt;
    logic [1:0]  wr_int_slot;
    logic [4:0]  wr_int_cnt;
    logic [3:0]  wr_ld_word;
    logic [4:0]  wr_ld_cnt;
    logic        ld_push;
    logic [3:0]  ld_word;
    logic        ld_half;
    logic        st_pop;
    logic [3:0]  st_word;
    logic        st_half;
    logic [31:0] ld_data;
  } command_t;

  command_t plan [EDGES];
  command_t cmd;

  // expected outputs after each edge
  logic [31:0] st_expect [EDGES];
  logic        st_known [EDGES];
  logic [31:0] st_landing [EDGES];
  logic        st_lands [EDGES];
  logic [31:0] ext_expect [EDGES];
  logic        ext_known [EDGES];
  logic [31:0] ext_landing [EDGES];
  logic        ext_lands [EDGES];
  logic [3:0]  flags_expect [EDGES];

  // register contents as this lane holds them, and which are known
  logic [63:0] model [32][16];
  logic        model_known [32][16];

  int errors = 0;
  int checks = 0;
  int store_entry = 0;
  int load_entry = 0;
  int last_edge = 0;
  bit negative = 0;
  bit midway_reset = 0;
  int reset_start = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] st_data;
  logic [3:0]  sts_fma_flags;
  logic [31:0] sts_ext;
  logic [1:0]  scan_out;
  int          edge_count = 0;

  always #0.625 clk = ~clk;

  oleron_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(LANE),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .cmd_bank_ren(cmd.bank_ren),
    .cmd_bank_raddr(cmd.bank_raddr),
    .cmd_rd_valid(cmd.rd_valid),
    .cmd_rd_bank(cmd.rd_bank),
    .cmd_rd_slot(cmd.rd_slot),
    .cmd_rd_st_word(cmd.rd_st_word),
    .cmd_rd_ex_half(cmd.rd_ex_half),
    .cmd_fma_go(cmd.fma_go),
    .cmd_fma_half(cmd.fma_half),
    .cmd_fma_slot(cmd.fma_slot),
    .cmd_fma_bsel(cmd.fma_bsel),
    .cmd_fma_csel(cmd.fma_csel),
    .cmd_fma_neg(cmd.fma_neg),
    .cmd_fma_scalar(cmd.fma_scalar),
    .cmd_fma_cnt(cmd.fma_cnt),
    .cmd_fma_rslot(cmd.fma_rslot),
    .cmd_int_go(cmd.int_go),
    .cmd_int_half(cmd.int_half),
    .cmd_int_slot(cmd.int_slot),
    .cmd_int_bsel(cmd.int_bsel),
    .cmd_int_scalar(cmd.int_scalar),
    .cmd_int_op(cmd.int_op),
    .cmd_int_rslot(cmd.int_rslot),
    .cmd_bank_wen(cmd.bank_wen),
    .cmd_bank_waddr(cmd.bank_waddr),
    .cmd_bank_wsrc(cmd.bank_wsrc),
    .cmd_wr_fma_slot(cmd.wr_fma_slot),
    .cmd_wr_fma_cnt(cmd.wr_fma_cnt),
    .cmd_wr_int_slot(cmd.wr_int_slot),
    .cmd_wr_int_cnt(cmd.wr_int_cnt),
    .cmd_wr_ld_word(cmd.wr_ld_word),
    .cmd_wr_ld_cnt(cmd.wr_ld_cnt),
    .cmd_ld_push(cmd.ld_push),
    .cmd_ld_word(cmd.ld_word),
    .cmd_ld_half(cmd.ld_half),
    .cmd_st_pop(cmd.st_pop),
    .cmd_st_word(cmd.st_word),
    .cmd_st_half(cmd.st_half),
    .ld_data(cmd.ld_data),
    .st_data(st_data),
    .sts_fma_flags(sts_fma_flags),
    .sts_ext(sts_ext)
  );

  // helpers

  function automatic int bank_of(int register, int group);
    return (group + register) % 8;
  endfunction

  function automatic logic [5:0] address_of(int register, int group);
    return 6'(2 * register + group / 8);
  endfunction

  function automatic logic [1:0] halves(int count);
    return {(int'(LANE) + 8) < count, int'(LANE) < count};
  endfunction

  // value n/2 as binary32, exact for small n
  function automatic logic [31:0] half_units(int n);
    int magnitude;
    int top;
    logic [31:0] bits;
    magnitude = n < 0 ? -n : n;
    if (magnitude == 0)
      return 32'd0;
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (magnitude >= (1 << bit_index))
        top = bit_index;
    end
    bits[31] = n < 0;
    bits[30:23] = 8'(top - 1 + 127);
    bits[22:0] = 23'((magnitude << (23 - top)) & 32'h7F_FFFF);
    return bits;
  endfunction

  function automatic logic [31:0] int_reference(int op, logic [31:0] a, logic [31:0] b);
    int signed sa;
    int signed sb;
    sa = a;
    sb = b;
    case (op)
      0: return a + b;
      1: return a - b;
      2: return a & b;
      3: return a | b;
      4: return a ^ b;
      5: return a << b[4:0];
      6: return a >> b[4:0];
      7: return sa >>> b[4:0];
      8: return sa < sb ? a : b;
      9: return a < b ? a : b;
      10: return sa > sb ? a : b;
      11: return a > b ? a : b;
      12: return {31'd0, sa < sb};
      13: return {31'd0, a < b};
      14: return b;
      default: return 32'd0;
    endcase
  endfunction

  task automatic fail(string what);
    errors++;
    $display("ERROR %s", what);
  endtask

  task automatic note_edge(int edge_number);
    if (edge_number >= EDGES - 8)
      $fatal(1, "plan too long at edge %0d", edge_number);
    if (edge_number > last_edge)
      last_edge = edge_number;
  endtask

  // bank read into channel; index is the slot, store word or extract half
  task automatic read(int t, int register, int group, int channel, int index);
    int bank;
    bank = bank_of(register, group);
    note_edge(t);
    if (plan[t].bank_ren[bank] && plan[t].bank_raddr[6 * bank +: 6] != address_of(register, group))
      $fatal(1, "bank %0d read twice at edge %0d", bank, t);
    if (plan[t].rd_valid[channel])
      $fatal(1, "channel %0d used twice at edge %0d", channel, t);
    plan[t].bank_ren[bank] = 1'b1;
    plan[t].bank_raddr[6 * bank +: 6] = address_of(register, group);
    plan[t].rd_valid[channel] = 1'b1;
    plan[t].rd_bank[3 * channel +: 3] = 3'(bank);
    if (channel < CH_ST)
      plan[t].rd_slot[2 * channel +: 2] = 2'(index);
    else if (channel == CH_ST)
      plan[t].rd_st_word = 4'(index);
    else
      plan[t].rd_ex_half = 1'(index);
  endtask

  task automatic bank_write(int t, int register, int group, logic [1:0] source, int count, logic [63:0] data);
    int bank;
    logic [1:0] mask;
    bank = bank_of(register, group);
    note_edge(t);
    if (plan[t].bank_wen[bank])
      $fatal(1, "bank %0d written twice at edge %0d", bank, t);
    plan[t].bank_wen[bank] = 1'b1;
    plan[t].bank_waddr[6 * bank +: 6] = address_of(register, group);
    plan[t].bank_wsrc[2 * bank +: 2] = source;
    mask = halves(count);
    if (mask[0])
      model[register][group][31:0] = data[31:0];
    if (mask[1])
      model[register][group][63:32] = data[63:32];
    if (mask == 2'b11)
      model_known[register][group] = 1'b1;
  endtask

  // two pushes, then the bank write one edge after the high push
  task automatic load_word(int t, int register, int group, int count, logic [63:0] data);
    int entry;
    entry = load_entry;
    load_entry = (load_entry + 1) % LSB_WORDS;
    for (int half = 0; half < 2; half++) begin
      note_edge(t + half);
      plan[t + half].ld_push = 1'b1;
      plan[t + half].ld_word = 4'(entry);
      plan[t + half].ld_half = 1'(half);
      plan[t + half].ld_data = data[32 * half +: 32];
    end
    plan[t + 2].wr_ld_word = 4'(entry);
    plan[t + 2].wr_ld_cnt = 5'(count);
    bank_write(t + 2, register, group, WSRC_LOAD, count, data);
  endtask

  // ST read, then both halves popped at the earliest edges
  task automatic store_word(int t, int register, int group);
    int entry;
    if (!model_known[register][group])
      $fatal(1, "store of unknown word r%0d g%0d", register, group);
    entry = store_entry;
    store_entry = (store_entry + 1) % LSB_WORDS;
    read(t, register, group, CH_ST, entry);
    for (int half = 0; half < 2; half++) begin
      note_edge(t + 2 + half);
      plan[t + 2 + half].st_pop = 1'b1;
      plan[t + 2 + half].st_word = 4'(entry);
      plan[t + 2 + half].st_half = 1'(half);
      st_lands[t + 4 + half] = 1'b1;
      st_landing[t + 4 + half] = model[register][group][32 * half +: 32];
    end
  endtask

  task automatic extract(int t, int register, int group, int half);
    read(t, register, group, CH_EX, half);
    ext_lands[t + 3] = 1'b1;
    ext_landing[t + 3] = model[register][group][32 * half +: 32];
  endtask

  task automatic fma_select(int t, int half, int slot, int bsel, int csel, int neg, logic [31:0] scalar, int count, int rslot);
    note_edge(t);
    plan[t].fma_go = 1'b1;
    plan[t].fma_half = 1'(half);
    plan[t].fma_slot = {2'(slot), 2'(slot), 2'(slot)};
    plan[t].fma_bsel = 2'(bsel);
    plan[t].fma_csel = 2'(csel);
    plan[t].fma_neg = 2'(neg);
    plan[t].fma_scalar = scalar;
    plan[t].fma_cnt = 5'(count);
    plan[t].fma_rslot = 2'(rslot);
  endtask

  task automatic fma_write(int t, int register, int group, int rslot, int count, logic [63:0] data);
    plan[t].wr_fma_slot = 2'(rslot);
    plan[t].wr_fma_cnt = 5'(count);
    bank_write(t, register, group, WSRC_FMA, count, data);
  endtask

  task automatic int_select(int t, int half, int slot, int bsel, logic [31:0] scalar, int op, int rslot);
    note_edge(t);
    plan[t].int_go = 1'b1;
    plan[t].int_half = 1'(half);
    plan[t].int_slot = {2'(slot), 2'(slot)};
    plan[t].int_bsel = 1'(bsel);
    plan[t].int_scalar = scalar;
    plan[t].int_op = 4'(op);
    plan[t].int_rslot = 2'(rslot);
  endtask

  task automatic int_write(int t, int register, int group, int rslot, int count, logic [63:0] data);
    plan[t].wr_int_slot = 2'(rslot);
    plan[t].wr_int_cnt = 5'(count);
    bank_write(t, register, group, WSRC_INT, count, data);
  endtask

  // plan

  localparam logic [31:0] FP_INF = 32'h7F80_0000;
  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;

  // one FMA element pair from buffer slots read at t; selects at t+2 and t+3
  task automatic fma_pair(int t, int a_reg, int b_reg, int c_reg, int slot, int bsel, int csel, int neg,
                          logic [31:0] scalar, int count, int rslot, int d_reg, int d_group,
                          logic [63:0] result, logic [3:0] low_flags, logic [3:0] high_flags);
    read(t, a_reg, 0, CH_FA, slot);
    if (bsel == 0)
      read(t, b_reg, 0, CH_FB, slot);
    if (csel == 0)
      read(t, c_reg, 0, CH_FC, slot);
    fma_select(t + 2, 0, slot, bsel, csel, neg, scalar, count, rslot);
    fma_select(t + 3, 1, slot, bsel, csel, neg, scalar, count, rslot);
    flags_expect[t + 2 + 2 + FMA_LATENCY] = low_flags;
    flags_expect[t + 3 + 2 + FMA_LATENCY] = high_flags;
    fma_write(t + 3 + 1 + FMA_LATENCY, d_reg, d_group, rslot, count, result);
  endtask

  task automatic build_plan();
    int t;
    int s0;
    int a_value;
    int low_value;
    int high_value;
    logic [63:0] word;
    logic [63:0] ia_word;
    logic [63:0] ib_word;
    logic [63:0] result;

    // sources through the load path
    t = 12;
    load_word(t, 1, 0, 16, {32'h4040_0000, 32'h4000_0000});
    t += 2;
    load_word(t, 2, 0, 16, {32'hC080_0000, 32'h3FC0_0000});
    t += 2;
    load_word(t, 3, 0, 16, {32'h4120_0000, 32'h3E80_0000});
    t += 2;
    load_word(t, 4, 0, 16, {FP_INF, FP_INF});
    t += 2;
    load_word(t, 5, 0, 16, {32'h0000_0007, 32'hFFFF_FFF0});
    t += 2;
    load_word(t, 6, 0, 16, {32'h0000_0005, 32'h0000_0003});
    t += 2;
    load_word(t, 13, 0, 16, {32'hAAAA_5555, 32'h1234_5678});
    t += 2;
    load_word(t, 7, 0, 16, {32'h1111_1111, 32'h2222_2222});
    t += 2;
    load_word(t, 7, 1, 16, {32'h3333_3333, 32'h4444_4444});
    t += 2;
    // lane 5 with a count of 10 keeps its high half, and with 3 keeps both
    load_word(t, 7, 0, 10, {32'h5555_5555, 32'h6666_6666});
    t += 2;
    load_word(t, 7, 1, 3, {32'h7777_7777, 32'h8888_8888});
    t += 2;
    for (int group = 0; group < 6; group++) begin
      for (int source = 0; source < 3; source++) begin
        a_value = 2 * group + 1;
        if (source == 0)
          word = {half_units(2 * (a_value + 1)), half_units(2 * a_value)};
        else if (source == 1)
          word = {half_units(-4), half_units(3)};
        else
          word = {half_units(group + 9), half_units(group + 1)};
        load_word(t, 9 + source, group, 16, word);
        t += 2;
      end
    end

    // loaded words back through the store path, with extracts; the first read is
    // one edge after the last write to test the write edge
    t += 1;
    store_word(t, 11, 5);
    t += 2;
    for (int register = 1; register <= 7; register++) begin
      store_word(t, register, 0);
      if (register == 2)
        extract(t, register, 0, 1);
      if (register == 6)
        extract(t, register, 0, 0);
      t += 2;
    end
    store_word(t, 7, 1);
    extract(t, 7, 1, 1);
    t += 2;
    store_word(t, 13, 0);
    t += 2;
    store_word(t, 10, 3);
    t += 10;

    // single FMA pairs; selects at the earliest edge after the capture
    fma_pair(t, 1, 2, 3, 0, 0, 0, 0, 32'd0, 16, 0, 12, 0, {32'hC000_0000, 32'h4050_0000}, 4'd0, 4'd0);
    t += 4;
    fma_pair(t, 1, 2, 3, 1, 0, 0, 3, 32'd0, 16, 1, 12, 1, {32'h4000_0000, 32'hC050_0000}, 4'd0, 4'd0);
    t += 4;
    fma_pair(t, 1, 2, 3, 2, 1, 2, 0, 32'h3F00_0000, 16, 2, 12, 2, {32'h3FC0_0000, 32'h3F80_0000}, 4'd0, 4'd0);
    t += 4;
    fma_pair(t, 1, 2, 3, 0, 2, 0, 0, 32'd0, 16, 3, 12, 3, {32'h4150_0000, 32'h4010_0000}, 4'd0, 4'd0);
    t += 4;
    fma_pair(t, 1, 2, 3, 1, 2, 0, 1, 32'd0, 16, 0, 12, 4, {32'hC0E0_0000, 32'h3FE0_0000}, 4'd0, 4'd0);
    t += 4;
    // FA and FB capture one bank word
    fma_pair(t, 1, 1, 3, 2, 0, 0, 0, 32'd0, 16, 1, 12, 5, {32'h4198_0000, 32'h4088_0000}, 4'd0, 4'd0);
    t += 4;
    // inf * 0 with only the low element active (count 6 in lane 5)
    fma_pair(t, 4, 2, 3, 0, 1, 2, 0, 32'd0, 6, 2, 13, 0, {32'hFFFF_FFFF, FP_NAN}, 4'b1000, 4'd0);
    t += 16;

    // FMA stream at one element per cycle; each read is at the earliest edge
    // after the last select of the group that used its slot before
    s0 = t + 6;
    for (int group = 0; group < 6; group++) begin
      read(s0 + 2 * group - 6, 9, group, CH_FA, group % 3);
      read(s0 + 2 * group - 6, 10, group, CH_FB, group % 3);
      read(s0 + 2 * group - 6, 11, group, CH_FC, group % 3);
      fma_select(s0 + 2 * group, 0, group % 3, 0, 0, 0, 32'd0, 16, group % 4);
      fma_select(s0 + 2 * group + 1, 1, group % 3, 0, 0, 0, 32'd0, 16, group % 4);
      a_value = 2 * group + 1;
      low_value = 3 * a_value + group + 1;
      high_value = -4 * (a_value + 1) + group + 9;
      result = {half_units(high_value), half_units(low_value)};
      fma_write(s0 + 2 * group + 2 + FMA_LATENCY, 14, group, group % 4, 16, result);
    end
    t = s0 + 12 + FMA_LATENCY + 8;

    // INT stream over every operation
    ia_word = model[5][0];
    ib_word = model[6][0];
    s0 = t + 6;
    for (int op = 0; op < 15; op++) begin
      logic [31:0] scalar;
      int bsel;
      bsel = (op == 5 || op == 14) ? 1 : 0;
      scalar = op == 5 ? 32'd4 : 32'h1234_5678;
      read(s0 + 2 * op - 6, 5, 0, CH_IA, op % 3);
      if (bsel == 0)
        read(s0 + 2 * op - 6, 6, 0, CH_IB, op % 3);
      int_select(s0 + 2 * op, 0, op % 3, bsel, scalar, op, op % 4);
      int_select(s0 + 2 * op + 1, 1, op % 3, bsel, scalar, op, op % 4);
      if (bsel == 1)
        result = {int_reference(op, ia_word[63:32], scalar), int_reference(op, ia_word[31:0], scalar)};
      else
        result = {int_reference(op, ia_word[63:32], ib_word[63:32]), int_reference(op, ia_word[31:0], ib_word[31:0])};
      int_write(s0 + 2 * op + 2 + INT_LATENCY, 15, op, op % 4, 16, result);
    end
    t = s0 + 30 + 8;

    // results back through the store path
    for (int group = 0; group < 6; group++) begin
      store_word(t, 12, group);
      t += 2;
    end
    store_word(t, 13, 0);
    extract(t, 13, 0, 0);
    t += 2;
    for (int group = 0; group < 6; group++) begin
      store_word(t, 14, group);
      if (group == 4)
        extract(t, 14, group, 1);
      t += 2;
    end
    for (int op = 0; op < 15; op++) begin
      store_word(t, 15, op);
      t += 2;
    end

    // reset between an FMA select and its result, then a load and store round trip
    // whose first push is taken at the first edge out of reset
    if (midway_reset) begin
      t += 8;
      read(t, 4, 0, CH_FA, 0);
      fma_select(t + 2, 0, 0, 1, 2, 0, 32'd0, 16, 0);
      fma_select(t + 3, 1, 0, 1, 2, 0, 32'd0, 16, 0);
      reset_start = t + 5;
      t = reset_start + RESET_CYCLES - 1;
      load_word(t, 20, 3, 16, {32'h0BAD_F00D, 32'h600D_CAFE});
      store_word(t + 3, 20, 3);
      t += 8;
      fma_pair(t, 4, 2, 3, 1, 1, 2, 0, 32'd0, 16, 1, 13, 0, {FP_NAN, FP_NAN}, 4'b1000, 4'b1000);
      t += 12;
      store_word(t, 13, 0);
    end

    // a capture into a slot whose elements were never selected
    if (negative) begin
      t += 4;
      read(t, 1, 0, CH_IA, 2);
      read(t + 1, 2, 0, CH_IA, 2);
    end
  endtask

  // expected output at every edge; the gated data registers take any value in reset
  task automatic fill_expectations();
    bit held;
    for (int edge_number = 1; edge_number < EDGES; edge_number++) begin
      held = !(midway_reset && edge_number >= reset_start && edge_number < reset_start + RESET_CYCLES);
      st_known[edge_number] = st_lands[edge_number] | (st_known[edge_number - 1] & held);
      st_expect[edge_number] = st_lands[edge_number] ? st_landing[edge_number] : st_expect[edge_number - 1];
      ext_known[edge_number] = ext_lands[edge_number] | (ext_known[edge_number - 1] & held);
      ext_expect[edge_number] = ext_lands[edge_number] ? ext_landing[edge_number] : ext_expect[edge_number - 1];
    end
  endtask

  // run

  initial begin
    negative = $test$plusargs("negative");
    midway_reset = $test$plusargs("reset");
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      plan[edge_number] = '0;
      st_lands[edge_number] = 1'b0;
      st_landing[edge_number] = 32'd0;
      st_known[edge_number] = 1'b0;
      st_expect[edge_number] = 32'd0;
      ext_lands[edge_number] = 1'b0;
      ext_landing[edge_number] = 32'd0;
      ext_known[edge_number] = 1'b0;
      ext_expect[edge_number] = 32'd0;
      flags_expect[edge_number] = 4'd0;
    end
    for (int register = 0; register < 32; register++) begin
      for (int group = 0; group < 16; group++) begin
        model[register][group] = 64'd0;
        model_known[register][group] = 1'b0;
      end
    end
    build_plan();
    fill_expectations();
  end

  // command register: plan[n] is loaded at edge n (E0 = n)
  always @(posedge clk) begin
    cmd <= plan[edge_count];
    edge_count <= edge_count + 1;
  end

  // reset for RESET_CYCLES edges, released well before the plan starts
  always @(posedge clk) begin
    if (edge_count < RESET_CYCLES)
      rst_n <= 1'b0;
    else if (midway_reset && edge_count >= reset_start - 1 && edge_count < reset_start + RESET_CYCLES - 1)
      rst_n <= 1'b0;
    else
      rst_n <= 1'b1;
  end

  // outputs as they stand after edge m
  always @(negedge clk) begin
    int m;
    m = edge_count - 1;
    if (m > RESET_CYCLES + 1 && m < EDGES) begin
      checks++;
      if (sts_fma_flags !== flags_expect[m])
        fail($sformatf("edge %0d sts_fma_flags %b, expected %b", m, sts_fma_flags, flags_expect[m]));
      if (st_known[m] && st_data !== st_expect[m])
        fail($sformatf("edge %0d st_data %h, expected %h", m, st_data, st_expect[m]));
      if (ext_known[m] && sts_ext !== ext_expect[m])
        fail($sformatf("edge %0d sts_ext %h, expected %h", m, sts_ext, ext_expect[m]));
      if (scan_out !== 2'b00)
        fail("scan_out not low");
    end
    if (m == last_edge + 12) begin
      $display("%0d edges checked, %0d errors", checks, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
