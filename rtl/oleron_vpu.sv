// Oleron-VPU top: control units, port registers and the eight lanes
module oleron_vpu
  import oleron_pkg::*;
(
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [127:0] disp_data,

  output logic         cmpl_valid,
  input  logic         cmpl_ready,
  output logic [63:0]  cmpl_data,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,
  output logic         ld_credit,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,
  input  logic         st_credit
);

  // clock and reset
  logic       core_clk;
  logic       reset_n_sync;
  logic       unit_reset_q;
  logic [7:0] lane_reset_q;
  logic       unit_rst_n;
  logic [7:0] lane_rst_n;

  oleron_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  oleron_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n_sync)
  );

  // The nine reset registers are kept apart so that each drives its own net.
  // Synthesis would merge them into one. The placement puts all nine beside the
  // synchronizer in the north strip above the middle channel, where the port
  // registers are.
  (* keep *) always_ff @(posedge core_clk) unit_reset_q <= reset_n_sync;

  for (genvar i = 0; i < 8; i++) begin : g_lane_reset
    (* keep *) always_ff @(posedge core_clk) lane_reset_q[i] <= reset_n_sync;
  end

  assign unit_rst_n = unit_reset_q;
  assign lane_rst_n = lane_reset_q;

  // The ports fall at the edge at which the registered reset falls, one edge
  // before the logic behind them is reset.
  logic disp_ready_q;
  logic cmpl_valid_q;
  logic ld_ready_q;
  logic ld_credit_q;
  logic st_valid_q;

  assign disp_ready = disp_ready_q & unit_reset_q;
  assign cmpl_valid = cmpl_valid_q & unit_reset_q;
  assign ld_ready = ld_ready_q & unit_reset_q;
  assign ld_credit = ld_credit_q & unit_reset_q;
  assign st_valid = st_valid_q & unit_reset_q;

  always_ff @(posedge core_clk) begin
    if (!unit_rst_n) begin
      ld_ready_q <= 1'b0;
    end else begin
      ld_ready_q <= 1'b1;
    end
  end

  // load and store port registers
  logic [255:0] ld_data_q;
  logic [255:0] lane_st_data;
  logic         st_credit_q;
  logic         st_ready_q;

  // Data registers load every cycle and are qualified by cmd_ld_push and st_valid.
  always_ff @(posedge core_clk) begin
    ld_data_q <= ld_data;
    st_data <= lane_st_data;
  end

  always_ff @(posedge core_clk) begin
    if (!unit_rst_n) begin
      st_credit_q <= 1'b0;
      st_ready_q <= 1'b0;
    end else begin
      st_credit_q <= st_credit;
      st_ready_q <= st_ready;
    end
  end

  // lane status samples
  logic [31:0]  lane_fma_flags;
  logic [255:0] lane_ext;
  logic [3:0]   fma_flags_q;
  logic [31:0]  extract_q;
  logic [2:0]   extract_lane;
  logic [3:0]   flags_any;

  always_comb begin
    flags_any = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      flags_any = flags_any | lane_fma_flags[4*lane +: 4];
    end
  end

  always_ff @(posedge core_clk) begin
    fma_flags_q <= flags_any;
    extract_q <= lane_ext[32*extract_lane +: 32];
  end

  // instruction queue
  logic        head_valid;
  logic [2:0]  head_kind;
  logic [5:0]  head_opcode;
  logic [4:0]  head_vd;
  logic [4:0]  head_vs1;
  logic [4:0]  head_vs2;
  logic [4:0]  head_vs3;
  logic        head_sc;
  logic [7:0]  head_tag;
  logic [63:0] head_scalar;
  logic [4:0]  head_groups;
  logic [4:0]  head_last_cnt;
  logic [3:0]  head_mask;
  logic        head_pop;
  logic        disp_stall;

  oleron_iq u_iq (
    .clk               (core_clk),
    .rst_n             (unit_rst_n),
    .disp_valid        (disp_valid),
    .disp_data         (disp_data),
    .disp_ready_q      (disp_ready_q),
    .disp_stall        (disp_stall),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_opcode       (head_opcode),
    .head_vd           (head_vd),
    .head_vs1          (head_vs1),
    .head_vs2          (head_vs2),
    .head_vs3          (head_vs3),
    .head_sc           (head_sc),
    .head_tag          (head_tag),
    .head_scalar       (head_scalar),
    .head_groups       (head_groups),
    .head_last_cnt     (head_last_cnt),
    .head_mask         (head_mask),
    .head_pop          (head_pop)
  );

  // scoreboard
  logic        sb_enter;
  logic [2:0]  sb_enter_entry;
  logic        sb_enter_writer;
  logic [4:0]  sb_enter_vd;
  logic [4:0]  sb_enter_groups;
  logic        sb_enter_arith;
  logic        sb_enter_slot;
  logic        sb_enter_store;
  logic [14:0] sb_enter_src;
  logic [2:0]  sb_enter_use;
  logic        sb_enter_hold;
  logic        sb_retire;
  logic [5:0]  sb_read_grant;
  logic        sb_store_read_grant;
  logic [2:0]  sb_write_grant;
  logic [8:0]  sb_write_grant_entry;
  logic [29:0] sb_read_count;
  logic [5:0]  sb_raw_ok;
  logic [5:0]  sb_chained;
  logic [4:0]  sb_store_read_count;
  logic        sb_store_raw_ok;
  logic        sb_store_chained;
  logic [1:0]  sb_arith_reads_done;
  logic        sb_store_reads_done;
  logic [39:0] sb_write_count;
  logic [8:0]  sb_check_entry;
  logic [11:0] sb_check_group;
  logic [2:0]  sb_write_ok;

  oleron_scoreboard u_scoreboard (
    .clk                (core_clk),
    .rst_n              (unit_rst_n),
    .enter              (sb_enter),
    .enter_entry        (sb_enter_entry),
    .enter_writer       (sb_enter_writer),
    .enter_vd           (sb_enter_vd),
    .enter_groups       (sb_enter_groups),
    .enter_arith        (sb_enter_arith),
    .enter_slot         (sb_enter_slot),
    .enter_store        (sb_enter_store),
    .enter_src          (sb_enter_src),
    .enter_use          (sb_enter_use),
    .enter_hold         (sb_enter_hold),
    .retire             (sb_retire),
    .read_grant         (sb_read_grant),
    .store_read_grant   (sb_store_read_grant),
    .write_grant        (sb_write_grant),
    .write_grant_entry  (sb_write_grant_entry),
    .read_count         (sb_read_count),
    .raw_ok             (sb_raw_ok),
    .chained            (sb_chained),
    .store_read_count   (sb_store_read_count),
    .store_raw_ok       (sb_store_raw_ok),
    .store_chained      (sb_store_chained),
    .arith_reads_done   (sb_arith_reads_done),
    .store_reads_done   (sb_store_reads_done),
    .write_count        (sb_write_count),
    .check_entry        (sb_check_entry),
    .check_group        (sb_check_group),
    .write_ok           (sb_write_ok)
  );

  // sequencer and arbiter
  logic [6:0]  read_request;
  logic [20:0] read_bank;
  logic [41:0] read_address;
  logic [6:0]  read_chained;
  logic [6:0]  read_released;
  logic [20:0] read_rank;
  logic [6:0]  read_front;
  logic [6:0]  read_issue;
  logic [6:0]  read_launch;
  logic [9:0]  read_slot;
  logic [3:0]  read_store_word;
  logic        read_extract_half;
  logic [6:0]  read_grant;
  logic [2:0]  write_request;
  logic [8:0]  write_bank;
  logic [17:0] write_address;
  logic [5:0]  write_rank;
  logic [1:0]  write_urgent;
  logic [1:0]  write_fma_slot;
  logic [4:0]  write_fma_cnt;
  logic [1:0]  write_int_slot;
  logic [4:0]  write_int_cnt;
  logic [3:0]  write_load_word;
  logic [4:0]  write_load_cnt;
  logic [2:0]  write_grant;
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
  logic [3:0]  load_word;
  logic        load_half;
  logic        store_pop;
  logic [3:0]  store_word;
  logic        store_half;

  // command word
  logic [7:0]  cmd_bank_ren;
  logic [47:0] cmd_bank_raddr;
  logic [6:0]  cmd_rd_valid;
  logic [20:0] cmd_rd_bank;
  logic [9:0]  cmd_rd_slot;
  logic [3:0]  cmd_rd_st_word;
  logic        cmd_rd_ex_half;
  logic        cmd_fma_go;
  logic        cmd_fma_half;
  logic [5:0]  cmd_fma_slot;
  logic [1:0]  cmd_fma_bsel;
  logic [1:0]  cmd_fma_csel;
  logic [1:0]  cmd_fma_neg;
  logic [31:0] cmd_fma_scalar;
  logic [4:0]  cmd_fma_cnt;
  logic [1:0]  cmd_fma_rslot;
  logic        cmd_int_go;
  logic        cmd_int_half;
  logic [3:0]  cmd_int_slot;
  logic        cmd_int_bsel;
  logic [31:0] cmd_int_scalar;
  logic [3:0]  cmd_int_op;
  logic [1:0]  cmd_int_rslot;
  logic [7:0]  cmd_bank_wen;
  logic [47:0] cmd_bank_waddr;
  logic [15:0] cmd_bank_wsrc;
  logic [1:0]  cmd_wr_fma_slot;
  logic [4:0]  cmd_wr_fma_cnt;
  logic [1:0]  cmd_wr_int_slot;
  logic [4:0]  cmd_wr_int_cnt;
  logic [3:0]  cmd_wr_ld_word;
  logic [4:0]  cmd_wr_ld_cnt;
  logic        cmd_ld_push;
  logic [3:0]  cmd_ld_word;
  logic        cmd_ld_half;
  logic        cmd_st_pop;
  logic [3:0]  cmd_st_word;
  logic        cmd_st_half;

  oleron_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (unit_rst_n),
    .head_valid           (head_valid),
    .head_kind            (head_kind),
    .head_opcode          (head_opcode),
    .head_vd              (head_vd),
    .head_vs1             (head_vs1),
    .head_vs2             (head_vs2),
    .head_vs3             (head_vs3),
    .head_sc              (head_sc),
    .head_tag             (head_tag),
    .head_scalar          (head_scalar),
    .head_groups          (head_groups),
    .head_last_cnt        (head_last_cnt),
    .head_mask            (head_mask),
    .head_pop             (head_pop),
    .sb_enter             (sb_enter),
    .sb_enter_entry       (sb_enter_entry),
    .sb_enter_writer      (sb_enter_writer),
    .sb_enter_vd          (sb_enter_vd),
    .sb_enter_groups      (sb_enter_groups),
    .sb_enter_arith       (sb_enter_arith),
    .sb_enter_slot        (sb_enter_slot),
    .sb_enter_store       (sb_enter_store),
    .sb_enter_src         (sb_enter_src),
    .sb_enter_use         (sb_enter_use),
    .sb_enter_hold        (sb_enter_hold),
    .sb_retire            (sb_retire),
    .sb_read_grant        (sb_read_grant),
    .sb_store_read_grant  (sb_store_read_grant),
    .sb_write_grant       (sb_write_grant),
    .sb_write_grant_entry (sb_write_grant_entry),
    .sb_read_count        (sb_read_count),
    .sb_raw_ok            (sb_raw_ok),
    .sb_chained           (sb_chained),
    .sb_store_read_count  (sb_store_read_count),
    .sb_store_raw_ok      (sb_store_raw_ok),
    .sb_store_chained     (sb_store_chained),
    .sb_arith_reads_done  (sb_arith_reads_done),
    .sb_store_reads_done  (sb_store_reads_done),
    .sb_write_count       (sb_write_count),
    .sb_check_entry       (sb_check_entry),
    .sb_check_group       (sb_check_group),
    .sb_write_ok          (sb_write_ok),
    .read_request         (read_request),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .read_chained         (read_chained),
    .read_released        (read_released),
    .read_rank            (read_rank),
    .read_front           (read_front),
    .read_issue           (read_issue),
    .read_launch          (read_launch),
    .read_slot            (read_slot),
    .read_store_word      (read_store_word),
    .read_extract_half    (read_extract_half),
    .read_grant           (read_grant),
    .write_request        (write_request),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_rank           (write_rank),
    .write_urgent         (write_urgent),
    .write_fma_slot       (write_fma_slot),
    .write_fma_cnt        (write_fma_cnt),
    .write_int_slot       (write_int_slot),
    .write_int_cnt        (write_int_cnt),
    .write_load_word      (write_load_word),
    .write_load_cnt       (write_load_cnt),
    .write_grant          (write_grant),
    .fma_go               (fma_go),
    .fma_half             (fma_half),
    .fma_slot             (fma_slot),
    .fma_bsel             (fma_bsel),
    .fma_csel             (fma_csel),
    .fma_neg              (fma_neg),
    .fma_scalar           (fma_scalar),
    .fma_cnt              (fma_cnt),
    .fma_rslot            (fma_rslot),
    .int_go               (int_go),
    .int_half             (int_half),
    .int_slot             (int_slot),
    .int_bsel             (int_bsel),
    .int_scalar           (int_scalar),
    .int_op               (int_op),
    .int_rslot            (int_rslot),
    .ld_valid             (ld_valid),
    .ld_push_q            (cmd_ld_push),
    .load_word            (load_word),
    .load_half            (load_half),
    .ld_credit_q          (ld_credit_q),
    .st_credit_q          (st_credit_q),
    .st_ready_q           (st_ready_q),
    .store_pop            (store_pop),
    .store_word           (store_word),
    .store_half           (store_half),
    .st_valid_q           (st_valid_q),
    .fma_flags_q          (fma_flags_q),
    .extract_q            (extract_q),
    .extract_lane         (extract_lane),
    .disp_stall           (disp_stall),
    .cmpl_ready           (cmpl_ready),
    .cmpl_valid_q         (cmpl_valid_q),
    .cmpl_data_q          (cmpl_data)
  );

  oleron_arbiter u_arbiter (
    .clk               (core_clk),
    .rst_n             (unit_rst_n),
    .read_request      (read_request),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_chained      (read_chained),
    .read_released     (read_released),
    .read_rank         (read_rank),
    .read_front        (read_front),
    .read_issue        (read_issue),
    .read_launch       (read_launch),
    .read_slot         (read_slot),
    .read_store_word   (read_store_word),
    .read_extract_half (read_extract_half),
    .read_grant        (read_grant),
    .write_request     (write_request),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_rank        (write_rank),
    .write_urgent      (write_urgent),
    .write_fma_slot    (write_fma_slot),
    .write_fma_cnt     (write_fma_cnt),
    .write_int_slot    (write_int_slot),
    .write_int_cnt     (write_int_cnt),
    .write_load_word   (write_load_word),
    .write_load_cnt    (write_load_cnt),
    .write_grant       (write_grant),
    .fma_go            (fma_go),
    .fma_half          (fma_half),
    .fma_slot          (fma_slot),
    .fma_bsel          (fma_bsel),
    .fma_csel          (fma_csel),
    .fma_neg           (fma_neg),
    .fma_scalar        (fma_scalar),
    .fma_cnt           (fma_cnt),
    .fma_rslot         (fma_rslot),
    .int_go            (int_go),
    .int_half          (int_half),
    .int_slot          (int_slot),
    .int_bsel          (int_bsel),
    .int_scalar        (int_scalar),
    .int_op            (int_op),
    .int_rslot         (int_rslot),
    .load_push         (ld_valid),
    .load_word         (load_word),
    .load_half         (load_half),
    .store_pop         (store_pop),
    .store_word        (store_word),
    .store_half        (store_half),
    .cmd_bank_ren      (cmd_bank_ren),
    .cmd_bank_raddr    (cmd_bank_raddr),
    .cmd_rd_valid      (cmd_rd_valid),
    .cmd_rd_bank       (cmd_rd_bank),
    .cmd_rd_slot       (cmd_rd_slot),
    .cmd_rd_st_word    (cmd_rd_st_word),
    .cmd_rd_ex_half    (cmd_rd_ex_half),
    .cmd_fma_go        (cmd_fma_go),
    .cmd_fma_half      (cmd_fma_half),
    .cmd_fma_slot      (cmd_fma_slot),
    .cmd_fma_bsel      (cmd_fma_bsel),
    .cmd_fma_csel      (cmd_fma_csel),
    .cmd_fma_neg       (cmd_fma_neg),
    .cmd_fma_scalar    (cmd_fma_scalar),
    .cmd_fma_cnt       (cmd_fma_cnt),
    .cmd_fma_rslot     (cmd_fma_rslot),
    .cmd_int_go        (cmd_int_go),
    .cmd_int_half      (cmd_int_half),
    .cmd_int_slot      (cmd_int_slot),
    .cmd_int_bsel      (cmd_int_bsel),
    .cmd_int_scalar    (cmd_int_scalar),
    .cmd_int_op        (cmd_int_op),
    .cmd_int_rslot     (cmd_int_rslot),
    .cmd_bank_wen      (cmd_bank_wen),
    .cmd_bank_waddr    (cmd_bank_waddr),
    .cmd_bank_wsrc     (cmd_bank_wsrc),
    .cmd_wr_fma_slot   (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt    (cmd_wr_fma_cnt),
    .cmd_wr_int_slot   (cmd_wr_int_slot),
    .cmd_wr_int_cnt    (cmd_wr_int_cnt),
    .cmd_wr_ld_word    (cmd_wr_ld_word),
    .cmd_wr_ld_cnt     (cmd_wr_ld_cnt),
    .cmd_ld_push       (cmd_ld_push),
    .cmd_ld_word       (cmd_ld_word),
    .cmd_ld_half       (cmd_ld_half),
    .cmd_st_pop        (cmd_st_pop),
    .cmd_st_word       (cmd_st_word),
    .cmd_st_half       (cmd_st_half)
  );

  // lanes
  oleron_lane u_lane0 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[0]),
    .lane_id         (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[31:0]),
    .st_data         (lane_st_data[31:0]),
    .sts_fma_flags   (lane_fma_flags[3:0]),
    .sts_ext         (lane_ext[31:0])
  );

  oleron_lane u_lane1 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[1]),
    .lane_id         (3'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[63:32]),
    .st_data         (lane_st_data[63:32]),
    .sts_fma_flags   (lane_fma_flags[7:4]),
    .sts_ext         (lane_ext[63:32])
  );

  oleron_lane u_lane2 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[2]),
    .lane_id         (3'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[95:64]),
    .st_data         (lane_st_data[95:64]),
    .sts_fma_flags   (lane_fma_flags[11:8]),
    .sts_ext         (lane_ext[95:64])
  );

  oleron_lane u_lane3 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[3]),
    .lane_id         (3'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[127:96]),
    .st_data         (lane_st_data[127:96]),
    .sts_fma_flags   (lane_fma_flags[15:12]),
    .sts_ext         (lane_ext[127:96])
  );

  oleron_lane u_lane4 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[4]),
    .lane_id         (3'd4),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[159:128]),
    .st_data         (lane_st_data[159:128]),
    .sts_fma_flags   (lane_fma_flags[19:16]),
    .sts_ext         (lane_ext[159:128])
  );

  oleron_lane u_lane5 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[5]),
    .lane_id         (3'd5),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[191:160]),
    .st_data         (lane_st_data[191:160]),
    .sts_fma_flags   (lane_fma_flags[23:20]),
    .sts_ext         (lane_ext[191:160])
  );

  oleron_lane u_lane6 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[6]),
    .lane_id         (3'd6),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[223:192]),
    .st_data         (lane_st_data[223:192]),
    .sts_fma_flags   (lane_fma_flags[27:24]),
    .sts_ext         (lane_ext[223:192])
  );

  oleron_lane u_lane7 (
    .clk             (core_clk),
    .rst_n           (lane_rst_n[7]),
    .lane_id         (3'd7),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .cmd_bank_ren    (cmd_bank_ren),
    .cmd_bank_raddr  (cmd_bank_raddr),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_bank     (cmd_rd_bank),
    .cmd_rd_slot     (cmd_rd_slot),
    .cmd_rd_st_word  (cmd_rd_st_word),
    .cmd_rd_ex_half  (cmd_rd_ex_half),
    .cmd_fma_go      (cmd_fma_go),
    .cmd_fma_half    (cmd_fma_half),
    .cmd_fma_slot    (cmd_fma_slot),
    .cmd_fma_bsel    (cmd_fma_bsel),
    .cmd_fma_csel    (cmd_fma_csel),
    .cmd_fma_neg     (cmd_fma_neg),
    .cmd_fma_scalar  (cmd_fma_scalar),
    .cmd_fma_cnt     (cmd_fma_cnt),
    .cmd_fma_rslot   (cmd_fma_rslot),
    .cmd_int_go      (cmd_int_go),
    .cmd_int_half    (cmd_int_half),
    .cmd_int_slot    (cmd_int_slot),
    .cmd_int_bsel    (cmd_int_bsel),
    .cmd_int_scalar  (cmd_int_scalar),
    .cmd_int_op      (cmd_int_op),
    .cmd_int_rslot   (cmd_int_rslot),
    .cmd_bank_wen    (cmd_bank_wen),
    .cmd_bank_waddr  (cmd_bank_waddr),
    .cmd_bank_wsrc   (cmd_bank_wsrc),
    .cmd_wr_fma_slot (cmd_wr_fma_slot),
    .cmd_wr_fma_cnt  (cmd_wr_fma_cnt),
    .cmd_wr_int_slot (cmd_wr_int_slot),
    .cmd_wr_int_cnt  (cmd_wr_int_cnt),
    .cmd_wr_ld_word  (cmd_wr_ld_word),
    .cmd_wr_ld_cnt   (cmd_wr_ld_cnt),
    .cmd_ld_push     (cmd_ld_push),
    .cmd_ld_word     (cmd_ld_word),
    .cmd_ld_half     (cmd_ld_half),
    .cmd_st_pop      (cmd_st_pop),
    .cmd_st_word     (cmd_st_word),
    .cmd_st_half     (cmd_st_half),
    .ld_data         (ld_data_q[255:224]),
    .st_data         (lane_st_data[255:224]),
    .sts_fma_flags   (lane_fma_flags[31:28]),
    .sts_ext         (lane_ext[255:224])
  );

endmodule
