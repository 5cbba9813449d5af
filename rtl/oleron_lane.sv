// Lane partition: eight register banks, read and write crossbars, FMA and INT pipes, load and store buffers
//
// The command word is decoded into one-hot selects as it enters the input register
// (E1). Bank reads go from there straight to the macros (E2), read words are steered
// into the operand, store and extract registers at E3, and the selected elements
// reach the pipe input registers two edges after their own command. Bank writes take
// their word from the result or load buffers in the cycle before the macro edge.

module oleron_lane
  import oleron_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_id,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [7:0]  cmd_bank_ren,
  input  logic [47:0] cmd_bank_raddr,
  input  logic [6:0]  cmd_rd_valid,
  input  logic [20:0] cmd_rd_bank,
  input  logic [9:0]  cmd_rd_slot,
  input  logic [3:0]  cmd_rd_st_word,
  input  logic        cmd_rd_ex_half,

  input  logic        cmd_fma_go,
  input  logic        cmd_fma_half,
  input  logic [5:0]  cmd_fma_slot,
  input  logic [1:0]  cmd_fma_bsel,
  input  logic [1:0]  cmd_fma_csel,
  input  logic [1:0]  cmd_fma_neg,
  input  logic [31:0] cmd_fma_scalar,
  input  logic [4:0]  cmd_fma_cnt,
  input  logic [1:0]  cmd_fma_rslot,

  input  logic        cmd_int_go,
  input  logic        cmd_int_half,
  input  logic [3:0]  cmd_int_slot,
  input  logic        cmd_int_bsel,
  input  logic [31:0] cmd_int_scalar,
  input  logic [3:0]  cmd_int_op,
  input  logic [1:0]  cmd_int_rslot,

  input  logic [7:0]  cmd_bank_wen,
  input  logic [47:0] cmd_bank_waddr,
  input  logic [15:0] cmd_bank_wsrc,
  input  logic [1:0]  cmd_wr_fma_slot,
  input  logic [4:0]  cmd_wr_fma_cnt,
  input  logic [1:0]  cmd_wr_int_slot,
  input  logic [4:0]  cmd_wr_int_cnt,
  input  logic [3:0]  cmd_wr_ld_word,
  input  logic [4:0]  cmd_wr_ld_cnt,

  input  logic        cmd_ld_push,
  input  logic [3:0]  cmd_ld_word,
  input  logic        cmd_ld_half,
  input  logic        cmd_st_pop,
  input  logic [3:0]  cmd_st_word,
  input  logic        cmd_st_half,

  input  logic [31:0] ld_data,
  output logic [31:0] st_data,
  output logic [3:0]  sts_fma_flags,
  output logic [31:0] sts_ext
);

  localparam int OPERANDS = 5;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  // command decode

  logic [4:0] low_position;
  logic [4:0] high_position;

  assign low_position = {2'b00, lane_id};
  assign high_position = {2'b01, lane_id};

  function automatic logic [1:0] active_halves(input logic [4:0] count);
    active_halves = {high_position < count, low_position < count};
  endfunction

  logic [2:0]             capture_next [OPERANDS];
  logic [7:0]             read_bank_next [CHANNELS];
  logic [LSB_WORDS-1:0]   store_capture_next;
  logic [15:0]            extract_select_next;
  logic [5:0]             fma_a_select_next;
  logic [7:0]             fma_b_select_next;
  logic [7:0]             fma_c_select_next;
  logic [1:0]             fma_halves;
  logic [5:0]             int_a_select_next;
  logic [6:0]             int_b_select_next;
  logic [2:0]             write_source_next [BANKS];
  logic [1:0]             write_halves_next [BANKS];
  logic [1:0]             wr_fma_halves;
  logic [1:0]             wr_int_halves;
  logic [1:0]             wr_ld_halves;
  logic [2*LSB_WORDS-1:0] push_select_next;
  logic [2*LSB_WORDS-1:0] pop_select_next;
  logic [LSB_WORDS-1:0]   wr_ld_select_next;

  // read channels
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_bank_next[channel][bank] = cmd_rd_bank[3 * channel +: 3] == 3'(bank);
      end
    end

    for (int channel = 0; channel < OPERANDS; channel++) begin
      for (int slot = 0; slot < 3; slot++) begin
        capture_next[channel][slot] = cmd_rd_valid[channel] && cmd_rd_slot[2 * channel +: 2] == 2'(slot);
      end
    end

    for (int entry = 0; entry < LSB_WORDS; entry++) begin
      store_capture_next[entry] = cmd_rd_valid[CH_ST] && cmd_rd_st_word == 4'(entry);
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      extract_select_next[2 * bank] = cmd_rd_valid[CH_EX] && read_bank_next[CH_EX][bank] && !cmd_rd_ex_half;
      extract_select_next[2 * bank + 1] = cmd_rd_valid[CH_EX] && read_bank_next[CH_EX][bank] && cmd_rd_ex_half;
    end
  end

  // FMA and INT element selects
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int half = 0; half < 2; half++) begin
        fma_a_select_next[2 * slot + half] = cmd_fma_go && cmd_fma_slot[1:0] == 2'(slot) && cmd_fma_half == 1'(half);
        fma_b_select_next[2 * slot + half] = cmd_fma_go && cmd_fma_bsel == 2'd0 && cmd_fma_slot[3:2] == 2'(slot) && cmd_fma_half == 1'(half);
        fma_c_select_next[2 * slot + half] = cmd_fma_go && cmd_fma_csel == 2'd0 && cmd_fma_slot[5:4] == 2'(slot) && cmd_fma_half == 1'(half);
        int_a_select_next[2 * slot + half] = cmd_int_go && cmd_int_slot[1:0] == 2'(slot) && cmd_int_half == 1'(half);
        int_b_select_next[2 * slot + half] = cmd_int_go && !cmd_int_bsel && cmd_int_slot[3:2] == 2'(slot) && cmd_int_half == 1'(half);
      end
    end

    fma_b_select_next[6] = cmd_fma_go && cmd_fma_bsel == 2'd1;
    fma_b_select_next[7] = cmd_fma_go && cmd_fma_bsel == 2'd2;
    fma_c_select_next[6] = cmd_fma_go && cmd_fma_csel == 2'd1;
    fma_c_select_next[7] = cmd_fma_go && cmd_fma_csel == 2'd2;
    int_b_select_next[6] = cmd_int_go && cmd_int_bsel;
  end

  assign fma_halves = active_halves(cmd_fma_cnt);

  // bank writes
  assign wr_fma_halves = active_halves(cmd_wr_fma_cnt);
  assign wr_int_halves = active_halves(cmd_wr_int_cnt);
  assign wr_ld_halves = active_halves(cmd_wr_ld_cnt);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_source_next[bank][0] = cmd_bank_wsrc[2 * bank +: 2] == WSRC_FMA;
      write_source_next[bank][1] = cmd_bank_wsrc[2 * bank +: 2] == WSRC_INT;
      write_source_next[bank][2] = cmd_bank_wsrc[2 * bank +: 2] == WSRC_LOAD;
      write_halves_next[bank] = (wr_fma_halves & {2{write_source_next[bank][0]}})
                              | (wr_int_halves & {2{write_source_next[bank][1]}})
                              | (wr_ld_halves & {2{write_source_next[bank][2]}});
    end
  end

  // load and store buffer words
  always_comb begin
    for (int entry = 0; entry < LSB_WORDS; entry++) begin
      push_select_next[2 * entry] = cmd_ld_push && cmd_ld_word == 4'(entry) && !cmd_ld_half;
      push_select_next[2 * entry + 1] = cmd_ld_push && cmd_ld_word == 4'(entry) && cmd_ld_half;
      pop_select_next[2 * entry] = cmd_st_pop && cmd_st_word == 4'(entry) && !cmd_st_half;
      pop_select_next[2 * entry + 1] = cmd_st_pop && cmd_st_word == 4'(entry) && cmd_st_half;
      wr_ld_select_next[entry] = cmd_wr_ld_word == 4'(entry);
    end
  end

  // input register (E1)

  logic [7:0]             bank_ren_e1;
  logic [7:0]             bank_wen_e1;
  logic [2:0]             capture_e1 [OPERANDS];
  logic [LSB_WORDS-1:0]   store_capture_e1;
  logic [15:0]            extract_select_e1;
  logic                   fma_go_e1;
  logic [5:0]             fma_a_select_e1;
  logic [7:0]             fma_b_select_e1;
  logic [7:0]             fma_c_select_e1;
  logic                   int_go_e1;
  logic [5:0]             int_a_select_e1;
  logic [6:0]             int_b_select_e1;
  logic [2*LSB_WORDS-1:0] push_select_e1;
  logic                   pop_e1;
  logic [2*LSB_WORDS-1:0] pop_select_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ren_e1 <= '0;
      bank_wen_e1 <= '0;
      for (int channel = 0; channel < OPERANDS; channel++) begin
        capture_e1[channel] <= '0;
      end
      store_capture_e1 <= '0;
      extract_select_e1 <= '0;
      fma_go_e1 <= 1'b0;
      fma_a_select_e1 <= '0;
      fma_b_select_e1 <= '0;
      fma_c_select_e1 <= '0;
      int_go_e1 <= 1'b0;
      int_a_select_e1 <= '0;
      int_b_select_e1 <= '0;
      push_select_e1 <= '0;
      pop_e1 <= 1'b0;
      pop_select_e1 <= '0;
    end else begin
      bank_ren_e1 <= cmd_bank_ren;
      bank_wen_e1 <= cmd_bank_wen;
      for (int channel = 0; channel < OPERANDS; channel++) begin
        capture_e1[channel] <= capture_next[channel];
      end
      store_capture_e1 <= store_capture_next;
      extract_select_e1 <= extract_select_next;
      fma_go_e1 <= cmd_fma_go;
      fma_a_select_e1 <= fma_a_select_next;
      fma_b_select_e1 <= fma_b_select_next;
      fma_c_select_e1 <= fma_c_select_next;
      int_go_e1 <= cmd_int_go;
      int_a_select_e1 <= int_a_select_next;
      int_b_select_e1 <= int_b_select_next;
      push_select_e1 <= push_select_next;
      pop_e1 <= cmd_st_pop;
      pop_select_e1 <= pop_select_next;
    end
  end

  logic [47:0]          bank_raddr_e1;
  logic [47:0]          bank_waddr_e1;
  logic [7:0]           read_bank_e1 [CHANNELS];
  logic [31:0]          fma_scalar_e1;
  logic [1:0]           fma_neg_e1;
  logic                 fma_active_e1;
  logic [3:0]           fma_rslot_e1;
  logic                 fma_half_e1;
  logic [31:0]          int_scalar_e1;
  logic [3:0]           int_op_e1;
  logic [3:0]           int_rslot_e1;
  logic                 int_half_e1;
  logic [2:0]           write_source_e1 [BANKS];
  logic [1:0]           write_halves_e1 [BANKS];
  logic [3:0]           wr_fma_select_e1;
  logic [3:0]           wr_int_select_e1;
  logic [LSB_WORDS-1:0] wr_ld_select_e1;
  logic [31:0]          ld_data_e1;

  always_ff @(posedge clk) begin
    bank_raddr_e1 <= cmd_bank_raddr;
    bank_waddr_e1 <= cmd_bank_waddr;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_bank_e1[channel] <= read_bank_next[channel];
    end
    fma_scalar_e1 <= cmd_fma_scalar;
    fma_neg_e1 <= cmd_fma_neg;
    fma_active_e1 <= cmd_fma_half ? fma_halves[1] : fma_halves[0];
    for (int slot = 0; slot < 4; slot++) begin
      fma_rslot_e1[slot] <= cmd_fma_rslot == 2'(slot);
      int_rslot_e1[slot] <= cmd_int_rslot == 2'(slot);
      wr_fma_select_e1[slot] <= cmd_wr_fma_slot == 2'(slot);
      wr_int_select_e1[slot] <= cmd_wr_int_slot == 2'(slot);
    end
    fma_half_e1 <= cmd_fma_half;
    int_scalar_e1 <= cmd_int_scalar;
    int_op_e1 <= cmd_int_op;
    int_half_e1 <= cmd_int_half;
    for (int bank = 0; bank < BANKS; bank++) begin
      write_source_e1[bank] <= write_source_next[bank];
      write_halves_e1[bank] <= write_halves_next[bank];
    end
    wr_ld_select_e1 <= wr_ld_select_next;
    ld_data_e1 <= ld_data;
  end

  // read capture stage (E2)

  logic [2:0]           capture_e2 [OPERANDS];
  logic [LSB_WORDS-1:0] store_capture_e2;
  logic [15:0]          extract_select_e2;
  logic [7:0]           read_bank_e2 [CH_ST + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < OPERANDS; channel++) begin
        capture_e2[channel] <= '0;
      end
      store_capture_e2 <= '0;
      extract_select_e2 <= '0;
    end else begin
      for (int channel = 0; channel < OPERANDS; channel++) begin
        capture_e2[channel] <= capture_e1[channel];
      end
      store_capture_e2 <= store_capture_e1;
      extract_select_e2 <= extract_select_e1;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel <= CH_ST; channel++) begin
      read_bank_e2[channel] <= read_bank_e1[channel];
    end
  end

  // register banks

  // The enables are held low in reset, because the E1 registers only clear at the
  // first edge of the reset and may hold any value before it.
  logic [7:0]  bank_read_enable;
  logic [7:0]  bank_write_enable;

  assign bank_read_enable = bank_ren_e1 & {8{rst_n}};
  assign bank_write_enable = bank_wen_e1 & {8{rst_n}};

  logic [63:0] bank_rdata [BANKS];
  logic [63:0] bank_wdata [BANKS];
  logic [63:0] bank_wmask [BANKS];

  oleron_regfile_bank u_bank0 (
    .clk(clk),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_raddr_e1[5:0]),
    .read_data(bank_rdata[0]),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_waddr_e1[5:0]),
    .write_data(bank_wdata[0]),
    .write_mask(bank_wmask[0])
  );

  oleron_regfile_bank u_bank1 (
    .clk(clk),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_raddr_e1[11:6]),
    .read_data(bank_rdata[1]),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_waddr_e1[11:6]),
    .write_data(bank_wdata[1]),
    .write_mask(bank_wmask[1])
  );

  oleron_regfile_bank u_bank2 (
    .clk(clk),
    .read_enable(bank_read_enable[2]),
    .read_address(bank_raddr_e1[17:12]),
    .read_data(bank_rdata[2]),
    .write_enable(bank_write_enable[2]),
    .write_address(bank_waddr_e1[17:12]),
    .write_data(bank_wdata[2]),
    .write_mask(bank_wmask[2])
  );

  oleron_regfile_bank u_bank3 (
    .clk(clk),
    .read_enable(bank_read_enable[3]),
    .read_address(bank_raddr_e1[23:18]),
    .read_data(bank_rdata[3]),
    .write_enable(bank_write_enable[3]),
    .write_address(bank_waddr_e1[23:18]),
    .write_data(bank_wdata[3]),
    .write_mask(bank_wmask[3])
  );

  oleron_regfile_bank u_bank4 (
    .clk(clk),
    .read_enable(bank_read_enable[4]),
    .read_address(bank_raddr_e1[29:24]),
    .read_data(bank_rdata[4]),
    .write_enable(bank_write_enable[4]),
    .write_address(bank_waddr_e1[29:24]),
    .write_data(bank_wdata[4]),
    .write_mask(bank_wmask[4])
  );

  oleron_regfile_bank u_bank5 (
    .clk(clk),
    .read_enable(bank_read_enable[5]),
    .read_address(bank_raddr_e1[35:30]),
    .read_data(bank_rdata[5]),
    .write_enable(bank_write_enable[5]),
    .write_address(bank_waddr_e1[35:30]),
    .write_data(bank_wdata[5]),
    .write_mask(bank_wmask[5])
  );

  oleron_regfile_bank u_bank6 (
    .clk(clk),
    .read_enable(bank_read_enable[6]),
    .read_address(bank_raddr_e1[41:36]),
    .read_data(bank_rdata[6]),
    .write_enable(bank_write_enable[6]),
    .write_address(bank_waddr_e1[41:36]),
    .write_data(bank_wdata[6]),
    .write_mask(bank_wmask[6])
  );

  oleron_regfile_bank u_bank7 (
    .clk(clk),
    .read_enable(bank_read_enable[7]),
    .read_address(bank_raddr_e1[47:42]),
    .read_data(bank_rdata[7]),
    .write_enable(bank_write_enable[7]),
    .write_address(bank_waddr_e1[47:42]),
    .write_data(bank_wdata[7]),
    .write_mask(bank_wmask[7])
  );

  // bank select into the read channels (E3)

  logic [63:0] channel_word [CH_ST + 1];
  logic [31:0] extract_word;

  always_comb begin
    for (int channel = 0; channel <= CH_ST; channel++) begin
      channel_word[channel] = 64'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        channel_word[channel] = channel_word[channel] | (bank_rdata[bank] & {64{read_bank_e2[channel][bank]}});
      end
    end

    extract_word = 32'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      extract_word = extract_word | (bank_rdata[bank][31:0] & {32{extract_select_e2[2 * bank]}});
      extract_word = extract_word | (bank_rdata[bank][63:32] & {32{extract_select_e2[2 * bank + 1]}});
    end
  end

  // operand buffers
  logic [31:0] fa_element;
  logic [31:0] fb_element;
  logic [31:0] fc_element;
  logic [31:0] ia_element;
  logic [31:0] ib_element;

  oleron_lane_operand u_operand_fa (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture_e2[CH_FA]),
    .word(channel_word[CH_FA]),
    .select(fma_a_select_e1),
    .element(fa_element)
  );

  oleron_lane_operand u_operand_fb (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture_e2[CH_FB]),
    .word(channel_word[CH_FB]),
    .select(fma_b_select_e1[5:0]),
    .element(fb_element)
  );

  oleron_lane_operand u_operand_fc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture_e2[CH_FC]),
    .word(channel_word[CH_FC]),
    .select(fma_c_select_e1[5:0]),
    .element(fc_element)
  );

  oleron_lane_operand u_operand_ia (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture_e2[CH_IA]),
    .word(channel_word[CH_IA]),
    .select(int_a_select_e1),
    .element(ia_element)
  );

  oleron_lane_operand u_operand_ib (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(capture_e2[CH_IB]),
    .word(channel_word[CH_IB]),
    .select(int_b_select_e1[5:0]),
    .element(ib_element)
  );

  // store buffer and pop register
  oleron_lane_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(store_capture_e2),
    .word(channel_word[CH_ST]),
    .pop(pop_e1),
    .pop_select(pop_select_e1),
    .st_data(st_data)
  );

  // extract register
  logic extract_clk;

  oleron_clock_gate u_extract_gate (
    .clk(clk),
    .enable(|extract_select_e2),
    .test_enable(scan_en),
    .reset_n(rst_n),
    .gated_clk(extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    sts_ext <= extract_word;
  end

  // FMA pipe

  logic        fma_data_clk;
  logic        fma_pipe_clk;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [1:0]  fma_neg;
  logic        fma_active;
  logic [FMA_LATENCY-1:0] fma_valid;
  logic [FMA_LATENCY-1:0] fma_half;
  logic [3:0]  fma_rslot [FMA_LATENCY];
  logic        fma_busy;
  logic        fma_out_valid;
  logic [31:0] fma_out_result;
  logic [3:0]  fma_out_flags;

  oleron_clock_gate u_fma_data_gate (
    .clk(clk),
    .enable(fma_go_e1),
    .test_enable(scan_en),
    .reset_n(rst_n),
    .gated_clk(fma_data_clk)
  );

  // pipe input register (E4 of the operand reads)
  always_ff @(posedge fma_data_clk) begin
    fma_a <= fa_element;
    fma_b <= fb_element | (fma_scalar_e1 & {32{fma_b_select_e1[6]}}) | (FP_ONE & {32{fma_b_select_e1[7]}});
    fma_c <= fc_element | (fma_scalar_e1 & {32{fma_c_select_e1[6]}}) | (FP_MINUS_ZERO & {32{fma_c_select_e1[7]}});
    fma_neg <= fma_neg_e1;
    fma_active <= fma_active_e1;
  end

  // The pipe clock runs while an element is entering or in flight, so the valid and
  // result slot chain beside the FMA drains itself before the gate closes.
  assign fma_busy = fma_go_e1 | (|fma_valid);

  oleron_clock_gate u_fma_pipe_gate (
    .clk(clk),
    .enable(fma_busy),
    .test_enable(scan_en),
    .reset_n(rst_n),
    .gated_clk(fma_pipe_clk)
  );

  always_ff @(posedge fma_pipe_clk) begin
    if (!rst_n) begin
      fma_valid <= '0;
    end else begin
      fma_valid[0] <= fma_go_e1;
      for (int stage = 1; stage < FMA_LATENCY; stage++) begin
        fma_valid[stage] <= fma_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge fma_pipe_clk) begin
    fma_rslot[0] <= fma_rslot_e1;
    fma_half[0] <= fma_half_e1;
    for (int stage = 1; stage < FMA_LATENCY; stage++) begin
      fma_rslot[stage] <= fma_rslot[stage - 1];
      fma_half[stage] <= fma_half[stage - 1];
    end
  end

  oleron_fma u_fma (
    .clk(fma_pipe_clk),
    .rst_n(rst_n),
    .in_valid(fma_valid[0]),
    .in_active(fma_active),
    .in_a(fma_a),
    .in_b(fma_b),
    .in_c(fma_c),
    .in_neg_product(fma_neg[1]),
    .in_neg_addend(fma_neg[0]),
    .out_valid(fma_out_valid),
    .out_result(fma_out_result),
    .out_flags(fma_out_flags)
  );

  // FMA result buffer and flags
  logic [7:0]  fma_write_select;
  logic [63:0] fma_word;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      fma_write_select[2 * slot] = fma_valid[FMA_LATENCY - 1] && fma_rslot[FMA_LATENCY - 1][slot] && !fma_half[FMA_LATENCY - 1];
      fma_write_select[2 * slot + 1] = fma_valid[FMA_LATENCY - 1] && fma_rslot[FMA_LATENCY - 1][slot] && fma_half[FMA_LATENCY - 1];
    end
  end

  oleron_lane_result u_fma_results (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_select(fma_write_select),
    .write_data(fma_out_result),
    .read_select(wr_fma_select_e1),
    .read_word(fma_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_fma_flags <= 4'd0;
    else if (fma_valid[FMA_LATENCY - 1])
      sts_fma_flags <= fma_out_flags;
    else
      sts_fma_flags <= 4'd0;
  end

  // INT pipe

  logic        int_data_clk;
  logic        int_pipe_clk;
  logic [31:0] int_a;
  logic [31:0] int_b;
  logic [3:0]  int_op;
  logic        int_valid;
  logic [3:0]  int_rslot;
  logic        int_half;
  logic [31:0] int_result;

  oleron_clock_gate u_int_data_gate (
    .clk(clk),
    .enable(int_go_e1),
    .test_enable(scan_en),
    .reset_n(rst_n),
    .gated_clk(int_data_clk)
  );

  always_ff @(posedge int_data_clk) begin
    int_a <= ia_element;
    int_b <= ib_element | (int_scalar_e1 & {32{int_b_select_e1[6]}});
    int_op <= int_op_e1;
  end

  oleron_clock_gate u_int_pipe_gate (
    .clk(clk),
    .enable(int_go_e1 | int_valid),
    .test_enable(scan_en),
    .reset_n(rst_n),
    .gated_clk(int_pipe_clk)
  );

  always_ff @(posedge int_pipe_clk) begin
    if (!rst_n)
      int_valid <= 1'b0;
    else
      int_valid <= int_go_e1;
  end

  always_ff @(posedge int_pipe_clk) begin
    int_rslot <= int_rslot_e1;
    int_half <= int_half_e1;
  end

  oleron_int_alu u_int_alu (
    .op(int_op),
    .a(int_a),
    .b(int_b),
    .result(int_result)
  );

  // INT result buffer
  logic [7:0]  int_write_select;
  logic [63:0] int_word;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      int_write_select[2 * slot] = int_valid && int_rslot[slot] && !int_half;
      int_write_select[2 * slot + 1] = int_valid && int_rslot[slot] && int_half;
    end
  end

  oleron_lane_result u_int_results (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_select(int_write_select),
    .write_data(int_result),
    .read_select(wr_int_select_e1),
    .read_word(int_word)
  );

  // load buffer

  logic [63:0] load_word;

  oleron_lane_load u_load (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_select(push_select_e1),
    .push_data(ld_data_e1),
    .read_select(wr_ld_select_e1),
    .read_word(load_word)
  );

  // write crossbar

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_wdata[bank] = (fma_word & {64{write_source_e1[bank][0]}})
                       | (int_word & {64{write_source_e1[bank][1]}})
                       | (load_word & {64{write_source_e1[bank][2]}});
      bank_wmask[bank] = {{32{write_halves_e1[bank][1]}}, {32{write_halves_e1[bank][0]}}};
    end
  end

endmodule
