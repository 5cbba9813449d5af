// Sequencer: in-flight table, slots, operand streams, launch and completion
// Instructions leave the queue in order into an eight-entry table and, if they
// stream, into a slot. We raise one bank request per read role and write source,
// launch a pipe's front group once its operands are granted, and queue its result
// words for writing. The oldest entry retires with its completion packet once its
// last write, flags, taken store beat or extracted element is in.
module oleron_sequencer
  import oleron_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // queue head
  input  logic         head_valid,
  input  logic [2:0]   head_kind,
  input  logic [5:0]   head_opcode,
  input  logic [4:0]   head_vd,
  input  logic [4:0]   head_vs1,
  input  logic [4:0]   head_vs2,
  input  logic [4:0]   head_vs3,
  input  logic         head_sc,
  input  logic [7:0]   head_tag,
  input  logic [63:0]  head_scalar,
  input  logic [4:0]   head_groups,
  input  logic [4:0]   head_last_cnt,
  input  logic [3:0]   head_mask,
  output logic         head_pop,

  // scoreboard
  output logic         sb_enter,
  output logic [2:0]   sb_enter_entry,
  output logic         sb_enter_writer,
  output logic [4:0]   sb_enter_vd,
  output logic [4:0]   sb_enter_groups,
  output logic         sb_enter_arith,
  output logic         sb_enter_slot,
  output logic         sb_enter_store,
  output logic [14:0]  sb_enter_src,
  output logic [2:0]   sb_enter_use,
  input  logic         sb_enter_hold,
  output logic         sb_retire,
  output logic [5:0]   sb_read_grant,
  output logic         sb_store_read_grant,
  output logic [2:0]   sb_write_grant,
  output logic [8:0]   sb_write_grant_entry,
  input  logic [29:0]  sb_read_count,
  input  logic [5:0]   sb_raw_ok,
  input  logic [5:0]   sb_chained,
  input  logic [4:0]   sb_store_read_count,
  input  logic         sb_store_raw_ok,
  input  logic         sb_store_chained,
  input  logic [1:0]   sb_arith_reads_done,
  input  logic         sb_store_reads_done,
  input  logic [39:0]  sb_write_count,
  output logic [8:0]   sb_check_entry,
  output logic [11:0]  sb_check_group,
  input  logic [2:0]   sb_write_ok,

  // arbiter requests and grants
  output logic [6:0]   read_request,
  output logic [20:0]  read_bank,
  output logic [41:0]  read_address,
  output logic [6:0]   read_chained,
  output logic [6:0]   read_released,
  output logic [20:0]  read_rank,
  output logic [6:0]   read_front,
  output logic [6:0]   read_issue,
  output logic [6:0]   read_launch,
  output logic [9:0]   read_slot,
  output logic [3:0]   read_store_word,
  output logic         read_extract_half,
  input  logic [6:0]   read_grant,
  output logic [2:0]   write_request,
  output logic [8:0]   write_bank,
  output logic [17:0]  write_address,
  output logic [5:0]   write_rank,
  output logic [1:0]   write_urgent,
  output logic [1:0]   write_fma_slot,
  output logic [4:0]   write_fma_cnt,
  output logic [1:0]   write_int_slot,
  output logic [4:0]   write_int_cnt,
  output logic [3:0]   write_load_word,
  output logic [4:0]   write_load_cnt,
  input  logic [2:0]   write_grant,

  // element selects
  output logic         fma_go,
  output logic         fma_half,
  output logic [5:0]   fma_slot,
  output logic [1:0]   fma_bsel,
  output logic [1:0]   fma_csel,
  output logic [1:0]   fma_neg,
  output logic [31:0]  fma_scalar,
  output logic [4:0]   fma_cnt,
  output logic [1:0]   fma_rslot,
  output logic         int_go,
  output logic         int_half,
  output logic [3:0]   int_slot,
  output logic         int_bsel,
  output logic [31:0]  int_scalar,
  output logic [3:0]   int_op,
  output logic [1:0]   int_rslot,

  // load link
  input  logic         ld_valid,
  input  logic         ld_push_q,
  output logic [3:0]   load_word,
  output logic         load_half,
  output logic         ld_credit_q,

  // store link
  input  logic         st_credit_q,
  input  logic         st_ready_q,
  output logic         store_pop,
  output logic [3:0]   store_word,
  output logic         store_half,
  output logic         st_valid_q,

  // lane status, sampled at the top
  input  logic [3:0]   fma_flags_q,
  input  logic [31:0]  extract_q,
  output logic [2:0]   extract_lane,

  // completion link and counters
  input  logic         disp_stall,
  input  logic         cmpl_ready,
  output logic         cmpl_valid_q,
  output logic [63:0]  cmpl_data_q
);

  localparam logic [2:0] KIND_FMA = 3'd0;
  localparam logic [2:0] KIND_INT = 3'd1;
  localparam logic [2:0] KIND_LOAD = 3'd2;
  localparam logic [2:0] KIND_STORE = 3'd3;
  localparam logic [2:0] KIND_EXTRACT = 3'd4;
  localparam logic [2:0] KIND_COUNTER = 3'd5;
  localparam logic [2:0] KIND_CONFIG = 3'd6;
  localparam logic [2:0] KIND_ILLEGAL = 3'd7;

  localparam int PIPES = 2;
  localparam int ROLES = 3;
  localparam int RESULT_SLOTS = 4;
  localparam int WORD_BITS = $clog2(LSB_WORDS);

  // Edges from a select decision to the flags in the top's sample register:
  // command register, two to the pipe input, the pipe with the lane's flag
  // register at its end, and our own sample register.
  localparam int FLAG_STAGES = 1 + 2 + FMA_LATENCY + 1;
  localparam int STORE_STAGES = 4;
  localparam int EXTRACT_STAGES = 5;

  // in-flight table

  logic        entry_valid [TABLE_DEPTH];
  logic [2:0]  entry_kind [TABLE_DEPTH];
  logic [7:0]  entry_tag [TABLE_DEPTH];
  logic [3:0]  entry_mask [TABLE_DEPTH];
  logic [4:0]  entry_vd [TABLE_DEPTH];
  logic [4:0]  entry_groups [TABLE_DEPTH];
  logic [4:0]  entry_last_cnt [TABLE_DEPTH];
  // Every arithmetic instruction reads vs1, so role 0 has no stored use bit.
  logic [2:1]  entry_use [TABLE_DEPTH];
  logic [1:0]  entry_bsel [TABLE_DEPTH];
  logic [1:0]  entry_csel [TABLE_DEPTH];
  logic [1:0]  entry_neg [TABLE_DEPTH];
  logic [3:0]  entry_int_op [TABLE_DEPTH];
  logic [47:0] entry_value [TABLE_DEPTH];
  logic [1:0]  entry_config [TABLE_DEPTH];
  logic [3:0]  entry_flags [TABLE_DEPTH];
  logic        entry_write_done [TABLE_DEPTH];
  logic        entry_other_done [TABLE_DEPTH];
  logic        entry_beat_lost [TABLE_DEPTH];

  logic [2:0] table_head;
  logic [2:0] table_tail;
  logic [3:0] table_count;

  function automatic logic [2:0] rank_of(input logic [2:0] entry);
    return entry - table_head;
  endfunction

  // decode of the queue head

  logic        head_fma;
  logic        head_add_form;
  logic        head_fused;
  logic [1:0]  head_bsel;
  logic [1:0]  head_csel;
  logic [1:0]  head_neg;
  logic [2:0]  head_use;
  logic [14:0] head_src;
  logic        head_writer;

  assign head_fma = head_kind == KIND_FMA;
  assign head_add_form = head_opcode == OP_VFADD || head_opcode == OP_VFSUB;
  assign head_fused = head_opcode == OP_VFMADD || head_opcode == OP_VFMSUB
                      || head_opcode == OP_VFNMSUB || head_opcode == OP_VFNMADD;
  assign head_writer = head_kind == KIND_FMA || head_kind == KIND_INT || head_kind == KIND_LOAD;

  always_comb begin
    head_neg = 2'b00;
    case (head_opcode)
      OP_VFMSUB: head_neg = 2'b01;
      OP_VFNMSUB: head_neg = 2'b10;
      OP_VFNMADD: head_neg = 2'b11;
      OP_VFSUB: head_neg = 2'b01;
      default: head_neg = 2'b00;
    endcase

    // vfadd and vfsub take op2 as the addend with 1.0 as the multiplier
    if (head_fma && head_add_form) begin
      head_bsel = 2'd2;
      head_csel = head_sc ? 2'd1 : 2'd0;
      head_use = {!head_sc, 1'b0, 1'b1};
      head_src = {head_vs2, head_vs2, head_vs1};
    end else if (head_fma) begin
      head_bsel = head_sc ? 2'd1 : 2'd0;
      head_csel = head_fused ? 2'd0 : 2'd2;
      head_use = {head_fused, !head_sc, 1'b1};
      head_src = {head_vs3, head_vs2, head_vs1};
    end else if (head_kind == KIND_INT) begin
      head_bsel = {1'b0, head_sc};
      head_csel = 2'd0;
      head_use = {1'b0, !head_sc, 1'b1};
      head_src = {head_vs3, head_vs2, head_vs1};
    end else begin
      head_bsel = 2'd0;
      head_csel = 2'd0;
      head_use = 3'b001;
      head_src = {head_vs3, head_vs2, head_vs1};
    end
  end

  // slots

  logic        arith_valid [2];
  logic [2:0]  arith_entry [2];
  logic        arith_pipe [2];
  logic [4:0]  arith_src [2][ROLES];
  logic [2:1]  arith_use [2];
  logic [2:0]  arith_role_use [2];
  logic [4:0]  arith_groups [2];

  logic        load_valid;
  logic [2:0]  load_entry;
  logic [4:0]  load_vd;
  logic [4:0]  load_groups;
  logic [4:0]  load_last_cnt;

  logic        store_valid;
  logic [2:0]  store_entry;
  logic [4:0]  store_src;
  logic [4:0]  store_groups;

  logic        extract_pending;
  logic [2:0]  extract_entry;
  logic [4:0]  extract_bank_src;
  logic [7:0]  extract_element;

  // dequeue

  logic       enter;
  logic       enter_ok;
  logic       free_arith;
  logic       free_slot;
  logic       retire;

  assign free_arith = !arith_valid[0] || !arith_valid[1];
  assign free_slot = arith_valid[0];

  always_comb begin
    case (head_kind)
      KIND_FMA, KIND_INT: enter_ok = free_arith;
      KIND_LOAD: enter_ok = !load_valid;
      KIND_STORE: enter_ok = !store_valid;
      KIND_EXTRACT: enter_ok = table_count == 4'd0;
      default: enter_ok = 1'b1;
    endcase
  end

  assign enter = head_valid && enter_ok && table_count != 4'(TABLE_DEPTH) && !extract_pending
                 && !sb_enter_hold;
  assign head_pop = enter;

  assign sb_enter = enter;
  assign sb_enter_entry = table_tail;
  assign sb_enter_writer = head_writer;
  assign sb_enter_vd = head_vd;
  assign sb_enter_groups = head_groups;
  assign sb_enter_arith = head_kind == KIND_FMA || head_kind == KIND_INT;
  assign sb_enter_slot = free_slot;
  assign sb_enter_store = head_kind == KIND_STORE;
  assign sb_enter_src = head_src;
  assign sb_enter_use = head_use;

  // pipe order and launch state

  logic [2:0] pipe_order [PIPES][TABLE_DEPTH];
  logic [2:0] pipe_order_head [PIPES];
  logic [2:0] pipe_order_tail [PIPES];
  logic [3:0] pipe_order_count [PIPES];
  logic [4:0] launch_group [PIPES];
  logic       launched_last [PIPES];

  logic       front_valid [PIPES];
  logic [2:0] front_entry [PIPES];
  logic       second_valid [PIPES];
  logic [2:0] second_entry [PIPES];
  logic [4:0] front_remaining [PIPES];
  logic       front_last_group [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      front_valid[pipe] = pipe_order_count[pipe] != 4'd0;
      front_entry[pipe] = pipe_order[pipe][pipe_order_head[pipe]];
      second_valid[pipe] = pipe_order_count[pipe] > 4'd1;
      second_entry[pipe] = pipe_order[pipe][pipe_order_head[pipe] + 3'd1];
      front_remaining[pipe] = entry_groups[front_entry[pipe]] - launch_group[pipe];
      front_last_group[pipe] = front_remaining[pipe] == 5'd1;
    end
  end

  // result queues, one per pipe
  logic       result_valid [PIPES][RESULT_SLOTS];
  logic [2:0] result_entry [PIPES][RESULT_SLOTS];
  logic [3:0] result_group [PIPES][RESULT_SLOTS];
  logic [2:0] result_bank [PIPES][RESULT_SLOTS];
  logic [5:0] result_address [PIPES][RESULT_SLOTS];
  logic [4:0] result_cnt [PIPES][RESULT_SLOTS];
  logic       result_last [PIPES][RESULT_SLOTS];
  logic [3:0] result_wait [PIPES][RESULT_SLOTS];
  logic [1:0] result_head [PIPES];
  logic [1:0] result_tail [PIPES];
  logic       result_head_ready [PIPES];

  logic       may_launch [PIPES];
  logic       launch [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      // a slot whose word is written this cycle may be taken again now
      may_launch[pipe] = front_valid[pipe] && !launched_last[pipe]
                         && (!result_valid[pipe][result_tail[pipe]] || write_grant[pipe]);
    end
  end

  // read channels of the arithmetic slots

  logic [1:0] channel_fill [5];
  logic [1:0] channel_read_slot [5];
  logic [1:0] channel_select_slot [5];
  logic       channel_release [5];

  logic [4:0] role_count [2][ROLES];
  logic       role_pending [2][ROLES];
  logic       slot_is_front [2];
  logic       slot_is_second [2];
  logic       slot_older [2];
  logic       role_base [2][ROLES];
  logic       role_front [2][ROLES];
  logic       role_current [2][ROLES];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic pipe;
      pipe = arith_pipe[slot];
      arith_role_use[slot] = {arith_use[slot], 1'b1};
      slot_is_front[slot] = front_valid[pipe] && front_entry[pipe] == arith_entry[slot];
      slot_is_second[slot] = second_valid[pipe] && second_entry[pipe] == arith_entry[slot];
      slot_older[slot] = rank_of(arith_entry[slot]) < rank_of(arith_entry[1-slot]);
      for (int role = 0; role < ROLES; role++) begin
        role_count[slot][role] = sb_read_count[5*(3*slot+role) +: 5];
        role_pending[slot][role] = arith_valid[slot] && arith_role_use[slot][role]
                                   && role_count[slot][role] != arith_groups[slot];
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      logic pipe;
      logic other;
      logic [2:0] lacking;
      logic [2:0] held;
      pipe = arith_pipe[slot];
      other = !1'(slot);

      // hold back the highest role still lacking group 0 until the instruction is front
      for (int role = 0; role < ROLES; role++) begin
        lacking[role] = arith_role_use[slot][role] && role_count[slot][role] == 5'd0;
      end
      held = 3'b000;
      if (lacking[2]) begin
        held = 3'b100;
      end else if (lacking[1]) begin
        held = 3'b010;
      end else if (lacking[0]) begin
        held = 3'b001;
      end

      for (int role = 0; role < ROLES; role++) begin
        logic [4:0] group;
        logic       ahead_ok;
        logic       channel_ok;
        int         channel;
        group = role_count[slot][role];
        channel = pipe ? 3 + role : role;

        // reads of one channel stay in pipe order
        role_current[slot][role] = role_pending[slot][role]
                                   && !(role_pending[other][role] && arith_pipe[other] == arith_pipe[slot]
                                        && slot_older[other]);

        if (slot_is_front[slot]) begin
          ahead_ok = group <= launch_group[pipe] + 5'd2
                     && (group != 5'd0 || may_launch[pipe]);
        end else if (slot_is_second[slot]) begin
          ahead_ok = front_remaining[pipe] + group <= 5'd2 && !held[role];
        end else begin
          ahead_ok = 1'b0;
        end

        channel_ok = (channel < 5) ? channel_fill[channel < 5 ? channel : 0] != 2'd3 : 1'b0;
        role_base[slot][role] = role_current[slot][role] && ahead_ok && channel_ok
                                && sb_raw_ok[3*slot+role];
        role_front[slot][role] = slot_is_front[slot] && group == launch_group[pipe];
      end
    end
  end

  // channel view for the arbiter
  logic [2:0] table_rank [TABLE_DEPTH];

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      table_rank[entry] = rank_of(3'(entry));
    end
  end

  logic [4:0]  arith_read_request;
  logic [14:0] arith_read_bank;
  logic [29:0] arith_read_address;
  logic [4:0]  arith_read_chained;
  logic [4:0]  arith_read_released;
  logic [14:0] arith_read_rank;
  logic [4:0]  arith_read_front;
  logic [4:0]  arith_read_issue;

  always_comb begin
    arith_read_request = '0;
    arith_read_bank = '0;
    arith_read_address = '0;
    arith_read_chained = '0;
    arith_read_released = '0;
    arith_read_rank = '0;
    arith_read_front = '0;
    arith_read_issue = '0;
    read_slot = '0;

    // The loop runs over channels so that every index written below is a constant.
    // Yosys, reading through slang, dropped the bank, address and rank writes of
    // channel FC when the channel was picked from arith_pipe at run time.
    for (int channel = 0; channel < 5; channel++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int role;
        logic [3:0] group;
        logic [4:0] source;
        role = channel < 3 ? channel : channel - 3;
        group = role_count[slot][role][3:0];
        source = arith_src[slot][role];
        if (arith_pipe[slot] == (channel >= 3) && role_current[slot][role]) begin
          arith_read_request[channel] = role_base[slot][role];
          arith_read_bank[3*channel +: 3] = group[2:0] + source[2:0];
          arith_read_address[6*channel +: 6] = {source, group[3]};
          arith_read_chained[channel] = sb_chained[3*slot+role];
          arith_read_released[channel] = sb_chained[3*slot+role] && sb_raw_ok[3*slot+role];
          arith_read_rank[3*channel +: 3] = table_rank[arith_entry[slot]];
          arith_read_front[channel] = role_front[slot][role];
          arith_read_issue[channel] = role_front[slot][role] && role_count[slot][role] == 5'd0;
        end
      end
    end

    for (int channel = 0; channel < 5; channel++) begin
      read_slot[2*channel +: 2] = channel_read_slot[channel];
    end
  end

  // A pipe that may launch now and whose front group lacks only reads asked for now,
  // no two of them at one bank, launches if they are all granted. Those reads are
  // marked, so that the arbiter can put them ahead of reads that have slack. A
  // front-group read asks whenever it is current, its slot is free and its RAW wait
  // is over, so the mark is built from those terms and not from the request. With
  // every result slot taken, a head result ready for its write stands in for the
  // write grant that frees a slot. Both keep the mark off the request and write-grant
  // paths, which already run into the grants. A mark set while that write loses its
  // port only reorders reads for a cycle.
  logic [4:0] arith_read_launch;

  always_comb begin
    arith_read_launch = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (arith_valid[slot] && int'(arith_pipe[slot]) == pipe && slot_is_front[slot]) begin
          logic [2:0] lacking;
          logic       ready;
          ready = front_valid[pipe] && !launched_last[pipe];
          for (int role = 0; role < ROLES; role++) begin
            int channel;
            channel = pipe == 1 ? 3 + role : role;
            lacking[role] = arith_role_use[slot][role] && role_count[slot][role] == launch_group[pipe];
            if (lacking[role] && !(channel < 5 && role_current[slot][role] && sb_raw_ok[3*slot+role]
                                   && channel_fill[channel < 5 ? channel : 0] != 2'd3)) begin
              ready = 1'b0;
            end
          end
          for (int first = 0; first < ROLES; first++) begin
            for (int second = first + 1; second < ROLES; second++) begin
              int first_channel;
              int second_channel;
              first_channel = pipe == 1 ? 3 + first : first;
              second_channel = pipe == 1 ? 3 + second : second;
              if (first_channel < 5 && second_channel < 5 && lacking[first] && lacking[second]
                  && arith_read_bank[3*first_channel +: 3] == arith_read_bank[3*second_channel +: 3]
                  && arith_read_address[6*first_channel +: 6] != arith_read_address[6*second_channel +: 6]) begin
                ready = 1'b0;
              end
            end
          end
          ready = ready && (!result_valid[pipe][result_tail[pipe]] || result_head_ready[pipe]);
          for (int role = 0; role < ROLES; role++) begin
            int channel;
            channel = pipe == 1 ? 3 + role : role;
            if (channel < 5 && ready && lacking[role]) begin
              arith_read_launch[channel < 5 ? channel : 0] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int role = 0; role < ROLES; role++) begin
        int channel;
        channel = arith_pipe[slot] ? 3 + role : role;
        sb_read_grant[3*slot+role] = channel < 5 && role_current[slot][role] && read_grant[channel];
      end
    end
  end

  // launch

  logic [2:0] front_have [PIPES];
  logic [2:0] front_use [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [2:0] use_mask;
      front_use[pipe] = {entry_use[front_entry[pipe]], 1'b1};
      use_mask = front_use[pipe];
      front_have[pipe] = 3'b111;
      for (int slot = 0; slot < 2; slot++) begin
        if (arith_valid[slot] && int'(arith_pipe[slot]) == pipe && slot_is_front[slot]) begin
          for (int role = 0; role < ROLES; role++) begin
            front_have[pipe][role] = !use_mask[role]
                                     || role_count[slot][role] > launch_group[pipe]
                                     || sb_read_grant[3*slot+role];
          end
        end
      end
      launch[pipe] = may_launch[pipe] && front_have[pipe] == 3'b111;
    end
  end

  // select stages: launch, then the low element two cycles on and the high one after
  logic       stage1_valid [PIPES];
  logic [2:0] stage1_entry [PIPES];
  logic [4:0] stage1_cnt [PIPES];
  logic [1:0] stage1_rslot [PIPES];
  logic [5:0] stage1_slots [PIPES];
  logic       stage1_last [PIPES];

  logic       stage2_valid [PIPES];
  logic [2:0] stage2_entry [PIPES];
  logic [4:0] stage2_cnt [PIPES];
  logic [1:0] stage2_rslot [PIPES];
  logic [5:0] stage2_slots [PIPES];
  logic       stage2_last [PIPES];
  logic [1:0] stage2_bsel [PIPES];
  logic [1:0] stage2_csel [PIPES];
  logic [1:0] stage2_neg [PIPES];
  logic [3:0] stage2_op [PIPES];
  logic [31:0] stage2_scalar [PIPES];

  logic       stage3_valid [PIPES];
  logic [2:0] stage3_entry [PIPES];
  logic [4:0] stage3_cnt [PIPES];
  logic [1:0] stage3_rslot [PIPES];
  logic [5:0] stage3_slots [PIPES];
  logic       stage3_last [PIPES];
  logic [1:0] stage3_bsel [PIPES];
  logic [1:0] stage3_csel [PIPES];
  logic [1:0] stage3_neg [PIPES];
  logic [3:0] stage3_op [PIPES];
  logic [31:0] stage3_scalar [PIPES];

  logic [4:0] launch_cnt [PIPES];
  logic [5:0] launch_slots [PIPES];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      launch_cnt[pipe] = front_last_group[pipe] ? entry_last_cnt[front_entry[pipe]] : 5'd16;
      launch_slots[pipe] = '0;
      for (int role = 0; role < ROLES; role++) begin
        int channel;
        channel = pipe == 0 ? role : 3 + role;
        if (channel < 5) begin
          launch_slots[pipe][2*role +: 2] = channel_select_slot[channel < 5 ? channel : 0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (!rst_n) begin
        stage1_valid[pipe] <= 1'b0;
        stage2_valid[pipe] <= 1'b0;
        stage3_valid[pipe] <= 1'b0;
      end else begin
        stage1_valid[pipe] <= launch[pipe];
        stage2_valid[pipe] <= stage1_valid[pipe];
        stage3_valid[pipe] <= stage2_valid[pipe];
      end
      stage1_entry[pipe] <= front_entry[pipe];
      stage1_cnt[pipe] <= launch_cnt[pipe];
      stage1_rslot[pipe] <= result_tail[pipe];
      stage1_slots[pipe] <= launch_slots[pipe];
      stage1_last[pipe] <= front_last_group[pipe];

      stage2_entry[pipe] <= stage1_entry[pipe];
      stage2_cnt[pipe] <= stage1_cnt[pipe];
      stage2_rslot[pipe] <= stage1_rslot[pipe];
      stage2_slots[pipe] <= stage1_slots[pipe];
      stage2_last[pipe] <= stage1_last[pipe];
      stage2_bsel[pipe] <= entry_bsel[stage1_entry[pipe]];
      stage2_csel[pipe] <= entry_csel[stage1_entry[pipe]];
      stage2_neg[pipe] <= entry_neg[stage1_entry[pipe]];
      stage2_op[pipe] <= entry_int_op[stage1_entry[pipe]];
      stage2_scalar[pipe] <= entry_value[stage1_entry[pipe]][31:0];

      stage3_entry[pipe] <= stage2_entry[pipe];
      stage3_cnt[pipe] <= stage2_cnt[pipe];
      stage3_rslot[pipe] <= stage2_rslot[pipe];
      stage3_slots[pipe] <= stage2_slots[pipe];
      stage3_last[pipe] <= stage2_last[pipe];
      stage3_bsel[pipe] <= stage2_bsel[pipe];
      stage3_csel[pipe] <= stage2_csel[pipe];
      stage3_neg[pipe] <= stage2_neg[pipe];
      stage3_op[pipe] <= stage2_op[pipe];
      stage3_scalar[pipe] <= stage2_scalar[pipe];
    end
  end

  // launches are at least two cycles apart, so stages 2 and 3 never overlap
  assign fma_go = stage2_valid[0] || stage3_valid[0];
  assign fma_half = stage3_valid[0];
  assign fma_slot = stage3_valid[0] ? stage3_slots[0] : stage2_slots[0];
  assign fma_bsel = stage3_valid[0] ? stage3_bsel[0] : stage2_bsel[0];
  assign fma_csel = stage3_valid[0] ? stage3_csel[0] : stage2_csel[0];
  assign fma_neg = stage3_valid[0] ? stage3_neg[0] : stage2_neg[0];
  assign fma_scalar = stage3_valid[0] ? stage3_scalar[0] : stage2_scalar[0];
  assign fma_cnt = stage3_valid[0] ? stage3_cnt[0] : stage2_cnt[0];
  assign fma_rslot = stage3_valid[0] ? stage3_rslot[0] : stage2_rslot[0];

  assign int_go = stage2_valid[1] || stage3_valid[1];
  assign int_half = stage3_valid[1];
  assign int_slot = stage3_valid[1] ? stage3_slots[1][3:0] : stage2_slots[1][3:0];
  assign int_bsel = stage3_valid[1] ? stage3_bsel[1][0] : stage2_bsel[1][0];
  assign int_scalar = stage3_valid[1] ? stage3_scalar[1] : stage2_scalar[1];
  assign int_op = stage3_valid[1] ? stage3_op[1] : stage2_op[1];
  assign int_rslot = stage3_valid[1] ? stage3_rslot[1] : stage2_rslot[1];

  // channel buffer slots
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 5; channel++) begin
      logic used;
      logic [1:0] fill;
      if (channel < 3) begin
        used = front_use[0][channel];
      end else begin
        used = front_use[1][channel - 3];
      end
      if (!rst_n) begin
        channel_fill[channel] <= 2'd0;
        channel_read_slot[channel] <= 2'd0;
        channel_select_slot[channel] <= 2'd0;
        channel_release[channel] <= 1'b0;
      end else begin
        fill = channel_fill[channel];
        if (read_grant[channel]) begin
          fill = fill + 2'd1;
          channel_read_slot[channel] <= channel_read_slot[channel] == 2'd2 ? 2'd0
                                        : channel_read_slot[channel] + 2'd1;
        end
        // a slot may be captured again from two cycles after its launch
        if (channel_release[channel]) begin
          fill = fill - 2'd1;
        end
        channel_fill[channel] <= fill;
        channel_release[channel] <= launch[channel < 3 ? 0 : 1] && used;
        if (launch[channel < 3 ? 0 : 1] && used) begin
          channel_select_slot[channel] <= channel_select_slot[channel] == 2'd2 ? 2'd0
                                          : channel_select_slot[channel] + 2'd1;
        end
      end
    end
  end

  // result queues and result writes

  logic [2:0] result_head_entry [PIPES];
  logic [3:0] result_head_group [PIPES];
  logic [1:0] result_write_request;
  logic [5:0] result_write_bank;
  logic [11:0] result_write_address;
  logic [5:0] result_write_rank;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      result_head_entry[pipe] = result_entry[pipe][result_head[pipe]];
      result_head_group[pipe] = result_group[pipe][result_head[pipe]];
      result_head_ready[pipe] = result_valid[pipe][result_head[pipe]]
                                && result_wait[pipe][result_head[pipe]] == 4'd0;
      result_write_request[pipe] = result_head_ready[pipe] && sb_write_ok[pipe];
      result_write_bank[3*pipe +: 3] = result_bank[pipe][result_head[pipe]];
      result_write_address[6*pipe +: 6] = result_address[pipe][result_head[pipe]];
      result_write_rank[3*pipe +: 3] = table_rank[result_head_entry[pipe]];
      // every slot is taken and the front group could launch now
      write_urgent[pipe] = result_valid[pipe][result_tail[pipe]] && front_valid[pipe]
                           && !launched_last[pipe];
    end
  end

  assign write_fma_slot = result_head[0];
  assign write_fma_cnt = result_cnt[0][result_head[0]];
  assign write_int_slot = result_head[1];
  assign write_int_cnt = result_cnt[1][result_head[1]];

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [4:0] destination;
      destination = entry_vd[front_entry[pipe]];
      if (!rst_n) begin
        result_head[pipe] <= '0;
        result_tail[pipe] <= '0;
        for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
          result_valid[pipe][slot] <= 1'b0;
        end
      end else begin
        for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
          if (result_wait[pipe][slot] != 4'd0) begin
            result_wait[pipe][slot] <= result_wait[pipe][slot] - 4'd1;
          end
        end
        if (write_grant[pipe]) begin
          result_valid[pipe][result_head[pipe]] <= 1'b0;
          result_head[pipe] <= result_head[pipe] + 2'd1;
        end
        if (launch[pipe]) begin
          result_valid[pipe][result_tail[pipe]] <= 1'b1;
          result_entry[pipe][result_tail[pipe]] <= front_entry[pipe];
          result_group[pipe][result_tail[pipe]] <= launch_group[pipe][3:0];
          result_bank[pipe][result_tail[pipe]] <= launch_group[pipe][2:0] + destination[2:0];
          result_address[pipe][result_tail[pipe]] <= {destination, launch_group[pipe][3]};
          result_cnt[pipe][result_tail[pipe]] <= launch_cnt[pipe];
          result_last[pipe][result_tail[pipe]] <= front_last_group[pipe];
          // the write may be granted from 4 + latency cycles after the launch
          result_wait[pipe][result_tail[pipe]] <= pipe == 0 ? 4'(3 + FMA_LATENCY) : 4'(3 + INT_LATENCY);
          result_tail[pipe] <= result_tail[pipe] + 2'd1;
        end
      end
    end
  end

  // pipe order queues
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic push;
      logic pop;
      push = enter && int'(head_kind == KIND_INT) == pipe
             && (head_kind == KIND_FMA || head_kind == KIND_INT);
      pop = launch[pipe] && front_last_group[pipe];
      if (!rst_n) begin
        pipe_order_head[pipe] <= '0;
        pipe_order_tail[pipe] <= '0;
        pipe_order_count[pipe] <= '0;
        launch_group[pipe] <= '0;
        launched_last[pipe] <= 1'b0;
      end else begin
        launched_last[pipe] <= launch[pipe];
        if (push) begin
          pipe_order[pipe][pipe_order_tail[pipe]] <= table_tail;
          pipe_order_tail[pipe] <= pipe_order_tail[pipe] + 3'd1;
        end
        if (pop) begin
          pipe_order_head[pipe] <= pipe_order_head[pipe] + 3'd1;
          launch_group[pipe] <= 5'd0;
        end else if (launch[pipe]) begin
          launch_group[pipe] <= launch_group[pipe] + 5'd1;
        end
        pipe_order_count[pipe] <= pipe_order_count[pipe] + {3'd0, push} - {3'd0, pop};
      end
    end
  end

  // load buffer, pushes and writes

  // Every load moves whole words, so beats fill the buffer in arrival order and a
  // beat that arrives ahead of its load needs no knowledge of its length.
  logic [WORD_BITS-1:0] push_word;
  logic                 push_half;

  function automatic logic [WORD_BITS-1:0] next_word(input logic [WORD_BITS-1:0] word);
    return word == WORD_BITS'(LSB_WORDS - 1) ? '0 : word + 1'b1;
  endfunction

  assign load_word = 4'(push_word);
  assign load_half = push_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_word <= '0;
      push_half <= 1'b0;
    end else if (ld_valid) begin
      push_half <= !push_half;
      if (push_half) begin
        push_word <= next_word(push_word);
      end
    end
  end

  // word presence; the beat in the command register counts as present
  logic [LSB_WORDS-1:0] word_low;
  logic [LSB_WORDS-1:0] word_high;
  logic [WORD_BITS-1:0] pushed_word;
  logic                 pushed_half;
  logic [WORD_BITS-1:0] drain_word;
  logic [4:0]           load_group;
  logic                 load_last_group;
  logic                 drain_ready;
  logic                 load_write_grant;

  always_ff @(posedge clk) begin
    pushed_word <= push_word;
    pushed_half <= push_half;
  end

  assign load_group = sb_write_count[5*load_entry +: 5];
  assign load_last_group = load_group == load_groups - 5'd1;

  // A push in the command register is always the high half when it completes a word.
  assign drain_ready = word_low[drain_word]
                       && (word_high[drain_word] || (ld_push_q && pushed_word == drain_word));

  logic load_write_request;

  assign load_write_request = load_valid && load_group != load_groups && drain_ready && sb_write_ok[2];
  assign write_request = {load_write_request, result_write_request};
  assign write_bank = {load_group[2:0] + load_vd[2:0], result_write_bank};
  assign write_address = {load_vd, load_group[3], result_write_address};
  assign write_rank = result_write_rank;
  assign write_load_word = 4'(drain_word);
  assign write_load_cnt = load_last_group ? load_last_cnt : 5'd16;
  assign load_write_grant = write_grant[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_low <= '0;
      word_high <= '0;
      drain_word <= '0;
    end else begin
      if (ld_push_q) begin
        if (pushed_half) begin
          word_high[pushed_word] <= 1'b1;
        end else begin
          word_low[pushed_word] <= 1'b1;
        end
      end
      if (load_write_grant) begin
        word_low[drain_word] <= 1'b0;
        word_high[drain_word] <= 1'b0;
        drain_word <= next_word(drain_word);
      end
    end
  end

  // load credits, LSB_DEPTH of them after reset and two for every word written
  logic [5:0] credits_owed;
  logic       credit_next;

  assign credit_next = credits_owed != 6'd0 || load_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 6'(LSB_DEPTH);
      ld_credit_q <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {4'd0, load_write_grant, 1'b0} - {5'd0, credit_next};
      ld_credit_q <= credit_next;
    end
  end

  // store stream

  logic [WORD_BITS-1:0] fill_word;
  logic [WORD_BITS-1:0] pop_word;
  logic                 pop_half;
  logic [WORD_BITS:0]   words_used;
  logic [LSB_WORDS-1:0] word_filled;
  logic [LSB_WORDS-1:0] word_ready;
  logic [LSB_WORDS-1:0] word_end;
  logic [2:0]           word_entry [LSB_WORDS];
  logic [5:0]           store_credits;
  logic [4:0]           store_group;
  logic                 store_last_group;
  logic                 store_read_grant;
  logic                 word_popped;

  assign store_group = sb_store_read_count;
  assign store_last_group = store_group == store_groups - 5'd1;
  assign store_read_grant = read_grant[CH_ST];

  logic store_read_request;

  assign store_read_request = store_valid && store_group != store_groups && sb_store_raw_ok
                               && words_used != (WORD_BITS+1)'(LSB_WORDS);
  assign read_store_word = 4'(fill_word);
  assign sb_store_read_grant = store_read_grant;

  // A word is free once its high half is popped, whether or not the LSU takes the
  // beats, because a beat is lost only in the edges before a reset reaches the ports.
  assign store_pop = word_ready[pop_word] && (store_credits != 6'd0 || st_credit_q) && st_ready_q;
  assign store_word = 4'(pop_word);
  assign store_half = pop_half;
  assign word_popped = store_pop && pop_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_word <= '0;
      pop_word <= '0;
      pop_half <= 1'b0;
      words_used <= '0;
      word_filled <= '0;
      word_ready <= '0;
      store_credits <= '0;
    end else begin
      // a word may be popped from two cycles after its read
      word_ready <= word_ready | word_filled;
      if (store_read_grant) begin
        word_filled[fill_word] <= 1'b1;
        word_end[fill_word] <= store_last_group;
        word_entry[fill_word] <= store_entry;
        fill_word <= next_word(fill_word);
      end
      if (store_pop) begin
        pop_half <= !pop_half;
      end
      if (word_popped) begin
        word_filled[pop_word] <= 1'b0;
        word_ready[pop_word] <= 1'b0;
        pop_word <= next_word(pop_word);
      end
      words_used <= words_used + {{WORD_BITS{1'b0}}, store_read_grant} - {{WORD_BITS{1'b0}}, word_popped};
      store_credits <= store_credits + {5'd0, st_credit_q} - {5'd0, store_pop};
    end
  end

  // beats reach the port register four edges after the pop
  logic       store_stage_valid [STORE_STAGES];
  logic       store_stage_end [STORE_STAGES];
  logic [2:0] store_stage_entry [STORE_STAGES];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STORE_STAGES; stage++) begin
      if (!rst_n) begin
        store_stage_valid[stage] <= 1'b0;
      end else if (stage == 0) begin
        store_stage_valid[stage] <= store_pop;
      end else begin
        store_stage_valid[stage] <= store_stage_valid[stage-1];
      end
      if (stage == 0) begin
        store_stage_end[stage] <= pop_half && word_end[pop_word];
        store_stage_entry[stage] <= word_entry[pop_word];
      end else begin
        store_stage_end[stage] <= store_stage_end[stage-1];
        store_stage_entry[stage] <= store_stage_entry[stage-1];
      end
    end
  end

  assign st_valid_q = store_stage_valid[STORE_STAGES-1];

  // A beat is sent at the edge at which st_valid_q is high, and st_ready_q shows one
  // edge later whether the LSU took it. st_ready can fall in the edges before a reset
  // reaches the ports, so a store completes only if every one of its beats was taken.
  logic       store_sent_valid;
  logic       store_sent_end;
  logic [2:0] store_sent_entry;
  logic       store_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_sent_valid <= 1'b0;
    end else begin
      store_sent_valid <= st_valid_q;
    end
    store_sent_end <= store_stage_end[STORE_STAGES-1];
    store_sent_entry <= store_stage_entry[STORE_STAGES-1];
  end

  assign store_taken = store_sent_valid && st_ready_q;

  // extract

  logic [3:0] extract_group;
  logic       extract_grant;

  assign extract_group = extract_element[7:4];
  assign read_request = {extract_pending, store_read_request, arith_read_request};
  assign read_bank = {extract_group[2:0] + extract_bank_src[2:0], store_group[2:0] + store_src[2:0],
                      arith_read_bank};
  assign read_address = {extract_bank_src, extract_group[3], store_src, store_group[3], arith_read_address};
  assign read_chained = {1'b0, sb_store_chained, arith_read_chained};
  assign read_released = {1'b0, sb_store_chained && sb_store_raw_ok, arith_read_released};
  assign read_rank = {table_rank[extract_entry], table_rank[store_entry], arith_read_rank};
  assign read_front = {2'b00, arith_read_front};
  assign read_issue = {2'b00, arith_read_issue};
  assign read_launch = {2'b00, arith_read_launch};
  assign read_extract_half = extract_element[3];
  assign extract_lane = extract_element[2:0];
  assign extract_grant = read_grant[CH_EX];

  logic       extract_stage_valid [EXTRACT_STAGES];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < EXTRACT_STAGES; stage++) begin
      if (!rst_n) begin
        extract_stage_valid[stage] <= 1'b0;
      end else if (stage == 0) begin
        extract_stage_valid[stage] <= extract_grant;
      end else begin
        extract_stage_valid[stage] <= extract_stage_valid[stage-1];
      end
    end
  end

  // FMA flags

  logic       flag_stage_valid [FLAG_STAGES];
  logic       flag_stage_last [FLAG_STAGES];
  logic [2:0] flag_stage_entry [FLAG_STAGES];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < FLAG_STAGES; stage++) begin
      if (!rst_n) begin
        flag_stage_valid[stage] <= 1'b0;
      end else if (stage == 0) begin
        flag_stage_valid[stage] <= fma_go;
      end else begin
        flag_stage_valid[stage] <= flag_stage_valid[stage-1];
      end
      if (stage == 0) begin
        flag_stage_last[stage] <= stage3_valid[0] && stage3_last[0];
        flag_stage_entry[stage] <= stage3_valid[0] ? stage3_entry[0] : stage2_entry[0];
      end else begin
        flag_stage_last[stage] <= flag_stage_last[stage-1];
        flag_stage_entry[stage] <= flag_stage_entry[stage-1];
      end
    end
  end

  // slot registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arith_valid[0] <= 1'b0;
      arith_valid[1] <= 1'b0;
      load_valid <= 1'b0;
      store_valid <= 1'b0;
      extract_pending <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (sb_arith_reads_done[slot]) begin
          arith_valid[slot] <= 1'b0;
        end
      end
      if (load_write_grant && load_last_group) begin
        load_valid <= 1'b0;
      end
      if (sb_store_reads_done) begin
        store_valid <= 1'b0;
      end
      if (extract_grant) begin
        extract_pending <= 1'b0;
      end

      if (enter) begin
        case (head_kind)
          KIND_FMA, KIND_INT: arith_valid[free_slot] <= 1'b1;
          KIND_LOAD: load_valid <= 1'b1;
          KIND_STORE: store_valid <= 1'b1;
          KIND_EXTRACT: extract_pending <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter && (head_kind == KIND_FMA || head_kind == KIND_INT)) begin
      arith_entry[free_slot] <= table_tail;
      arith_pipe[free_slot] <= head_kind == KIND_INT;
      arith_use[free_slot] <= head_use[2:1];
      arith_groups[free_slot] <= head_groups;
      for (int role = 0; role < ROLES; role++) begin
        arith_src[free_slot][role] <= head_src[5*role +: 5];
      end
    end
    if (enter && head_kind == KIND_LOAD) begin
      load_entry <= table_tail;
      load_vd <= head_vd;
      load_groups <= head_groups;
      load_last_cnt <= head_last_cnt;
    end
    if (enter && head_kind == KIND_STORE) begin
      store_entry <= table_tail;
      store_src <= head_vs1;
      store_groups <= head_groups;
    end
    if (enter && head_kind == KIND_EXTRACT) begin
      extract_entry <= table_tail;
      extract_bank_src <= head_vs1;
      extract_element <= head_scalar[7:0];
    end
  end

  // table updates

  logic [2:0] write_entry [3];
  logic       write_last [3];

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write_entry[pipe] = result_head_entry[pipe];
      write_last[pipe] = result_last[pipe][result_head[pipe]];
    end
    write_entry[2] = load_entry;
    write_last[2] = load_last_group;
    for (int source = 0; source < 3; source++) begin
      sb_write_grant_entry[3*source +: 3] = write_entry[source];
      sb_check_entry[3*source +: 3] = write_entry[source];
    end
    sb_check_group[3:0] = result_head_group[0];
    sb_check_group[7:4] = result_head_group[1];
    sb_check_group[11:8] = load_group[3:0];
    sb_write_grant = write_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_head <= '0;
      table_tail <= '0;
      table_count <= '0;
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        entry_valid[entry] <= 1'b0;
      end
    end else begin
      table_count <= table_count + {3'd0, enter} - {3'd0, retire};
      if (retire) begin
        entry_valid[table_head] <= 1'b0;
        table_head <= table_head + 3'd1;
      end
      if (enter) begin
        entry_valid[table_tail] <= 1'b1;
        table_tail <= table_tail + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      if (write_grant[source] && write_last[source]) begin
        entry_write_done[write_entry[source]] <= 1'b1;
      end
    end
    if (flag_stage_valid[FLAG_STAGES-1]) begin
      entry_flags[flag_stage_entry[FLAG_STAGES-1]] <= entry_flags[flag_stage_entry[FLAG_STAGES-1]]
                                                      | fma_flags_q;
      if (flag_stage_last[FLAG_STAGES-1]) begin
        entry_other_done[flag_stage_entry[FLAG_STAGES-1]] <= 1'b1;
      end
    end
    if (store_sent_valid && !st_ready_q) begin
      entry_beat_lost[store_sent_entry] <= 1'b1;
    end
    if (store_taken && store_sent_end && !entry_beat_lost[store_sent_entry]) begin
      entry_other_done[store_sent_entry] <= 1'b1;
    end
    if (extract_stage_valid[EXTRACT_STAGES-1]) begin
      entry_value[extract_entry] <= {16'd0, extract_q};
      entry_other_done[extract_entry] <= 1'b1;
    end

    if (enter) begin
      entry_kind[table_tail] <= head_kind;
      entry_tag[table_tail] <= head_tag;
      entry_mask[table_tail] <= head_mask;
      entry_vd[table_tail] <= head_vd;
      entry_groups[table_tail] <= head_groups;
      entry_last_cnt[table_tail] <= head_last_cnt;
      entry_use[table_tail] <= head_use[2:1];
      entry_bsel[table_tail] <= head_bsel;
      entry_csel[table_tail] <= head_csel;
      entry_neg[table_tail] <= head_neg;
      entry_int_op[table_tail] <= head_opcode[3:0];
      entry_config[table_tail] <= head_scalar[14:13];
      entry_flags[table_tail] <= 4'd0;
      entry_beat_lost[table_tail] <= 1'b0;
      entry_value[table_tail] <= head_kind == KIND_CONFIG ? head_scalar[63:16] : head_scalar[47:0];
      entry_write_done[table_tail] <= !head_writer;
      entry_other_done[table_tail] <= !(head_kind == KIND_FMA || head_kind == KIND_STORE
                                        || head_kind == KIND_EXTRACT);
    end
  end

  // retire, counters and the completion port

  // A skid register keeps the retire decision off the cmpl_ready pin. Counter reads,
  // presets and clears act when their packet is loaded into the port register, so
  // the skid keeps what they need and the counter value is read at that edge.
  logic        skid_valid;
  logic        head_done;
  logic        head_counter;
  logic        head_preset;
  logic        head_clear;
  logic [63:0] head_packet;
  logic [3:0]  packet_status;

  assign head_done = entry_valid[table_head] && entry_write_done[table_head]
                     && entry_other_done[table_head];
  assign retire = head_done && !skid_valid;
  assign sb_retire = retire;

  assign head_counter = entry_kind[table_head] == KIND_COUNTER;
  assign head_preset = entry_kind[table_head] == KIND_CONFIG && entry_config[table_head][0];
  assign head_clear = entry_kind[table_head] == KIND_CONFIG && entry_config[table_head][1];

  always_comb begin
    if (entry_kind[table_head] == KIND_ILLEGAL) begin
      packet_status = STATUS_ILLEGAL;
    end else if ((entry_flags[table_head] & ~entry_mask[table_head]) != 4'd0) begin
      packet_status = STATUS_FP_EXCEPTION;
    end else begin
      packet_status = STATUS_DONE;
    end
    head_packet = {entry_tag[table_head], packet_status, entry_flags[table_head],
                   entry_kind[table_head] == KIND_EXTRACT ? entry_value[table_head] : 48'd0};
  end

  logic [63:0] skid_packet;
  logic        skid_counter;
  logic        skid_preset;
  logic        skid_clear;
  logic [47:0] skid_value;
  logic        out_free;
  logic        out_load;
  logic [63:0] out_packet;
  logic        out_counter;
  logic        out_preset;
  logic        out_clear;
  logic [47:0] out_value;

  assign out_free = !cmpl_valid_q || cmpl_ready;
  assign out_load = out_free && (skid_valid || retire);
  assign out_packet = skid_valid ? skid_packet : head_packet;
  assign out_counter = skid_valid ? skid_counter : head_counter;
  assign out_preset = skid_valid ? skid_preset : head_preset;
  assign out_clear = skid_valid ? skid_clear : head_clear;
  assign out_value = skid_valid ? skid_value : entry_value[table_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !out_free;
    end else begin
      skid_valid <= retire && !out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_packet <= head_packet;
      skid_counter <= head_counter;
      skid_preset <= head_preset;
      skid_clear <= head_clear;
      skid_value <= entry_value[table_head];
    end
  end

  // counters
  logic [47:0] cycle_count;
  logic [47:0] accept_count;
  logic [47:0] disp_stall_count;
  logic [47:0] cmpl_stall_count;
  logic [47:0] cycle_next;
  logic [47:0] accept_next;
  logic [47:0] disp_stall_next;
  logic [47:0] cmpl_stall_next;
  logic        preset_cycles;
  logic        clear_counters;
  logic [47:0] counter_value;

  assign preset_cycles = out_load && out_preset;
  assign clear_counters = out_load && out_clear;

  // The events come from pins late in the cycle, so each is registered first and a
  // counter is the sum of its register and the event register. A clear keeps the
  // event sampled at its own edge, because a read counts the events sampled at
  // edges before its own.
  logic        accept_q;
  logic        disp_stall_q;
  logic        cmpl_stall_q;

  assign cycle_next = preset_cycles ? out_value : cycle_count + 48'd1;
  assign accept_next = clear_counters ? 48'd0 : accept_count + {47'd0, accept_q};
  assign disp_stall_next = clear_counters ? 48'd0 : disp_stall_count + {47'd0, disp_stall_q};
  assign cmpl_stall_next = clear_counters ? 48'd0 : cmpl_stall_count + {47'd0, cmpl_stall_q};

  always_comb begin
    case (out_value[1:0])
      2'd0: counter_value = cycle_count + 48'd1;
      2'd1: counter_value = accept_count + {47'd0, accept_q};
      2'd2: counter_value = disp_stall_count + {47'd0, disp_stall_q};
      default: counter_value = cmpl_stall_count + {47'd0, cmpl_stall_q};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      accept_count <= '0;
      disp_stall_count <= '0;
      cmpl_stall_count <= '0;
      accept_q <= 1'b0;
      disp_stall_q <= 1'b0;
      cmpl_stall_q <= 1'b0;
    end else begin
      cycle_count <= cycle_next;
      accept_count <= accept_next;
      disp_stall_count <= disp_stall_next;
      cmpl_stall_count <= cmpl_stall_next;
      accept_q <= cmpl_valid_q && cmpl_ready;
      disp_stall_q <= disp_stall;
      cmpl_stall_q <= cmpl_valid_q && !cmpl_ready;
    end
  end

  // completion port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid_q <= 1'b0;
    end else if (out_free) begin
      cmpl_valid_q <= skid_valid || retire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      cmpl_data_q <= {out_packet[63:48], out_counter ? counter_value : out_packet[47:0]};
    end
  end

  // checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits_owed <= 6'(LSB_DEPTH));
      assert (store_credits <= 6'(LSB_DEPTH));
      assert (!(enter && table_count == 4'(TABLE_DEPTH)));
    end
  end

endmodule
