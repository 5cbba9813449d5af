// Bank arbiter and the lane command register
// Each read channel and write source asks for one bank, so a grant is its request
// masked by every higher-priority request to another word of that bank. A chained
// read that has asked for its bank for three cycles since its release goes first.
// Then come the reads of an instruction's first group at the front of its pipe, the
// reads that complete a pipe's front group in a cycle in which it may launch, the
// other waiting chained reads (longest wait first), the other front-group reads and
// the reads running ahead, each class chained reads first and then by age. Load
// words go first at the write ports unless a pipe needs a result slot to launch. The
// grants are registered straight into the command word for the lanes.
module oleron_arbiter
  import oleron_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // read channels FA, FB, FC, IA, IB, ST, EX
  input  logic [6:0]  read_request,
  input  logic [20:0] read_bank,
  input  logic [41:0] read_address,
  input  logic [6:0]  read_chained,
  input  logic [6:0]  read_released,
  input  logic [20:0] read_rank,
  input  logic [6:0]  read_front,
  input  logic [6:0]  read_issue,
  input  logic [6:0]  read_launch,
  input  logic [9:0]  read_slot,
  input  logic [3:0]  read_store_word,
  input  logic        read_extract_half,
  output logic [6:0]  read_grant,

  // write sources FMA, INT, load
  input  logic [2:0]  write_request,
  input  logic [8:0]  write_bank,
  input  logic [17:0] write_address,
  input  logic [5:0]  write_rank,
  input  logic [1:0]  write_urgent,
  input  logic [1:0]  write_fma_slot,
  input  logic [4:0]  write_fma_cnt,
  input  logic [1:0]  write_int_slot,
  input  logic [4:0]  write_int_cnt,
  input  logic [3:0]  write_load_word,
  input  logic [4:0]  write_load_cnt,
  output logic [2:0]  write_grant,

  // element selects
  input  logic        fma_go,
  input  logic        fma_half,
  input  logic [5:0]  fma_slot,
  input  logic [1:0]  fma_bsel,
  input  logic [1:0]  fma_csel,
  input  logic [1:0]  fma_neg,
  input  logic [31:0] fma_scalar,
  input  logic [4:0]  fma_cnt,
  input  logic [1:0]  fma_rslot,
  input  logic        int_go,
  input  logic        int_half,
  input  logic [3:0]  int_slot,
  input  logic        int_bsel,
  input  logic [31:0] int_scalar,
  input  logic [3:0]  int_op,
  input  logic [1:0]  int_rslot,

  // load push and store pop
  input  logic        load_push,
  input  logic [3:0]  load_word,
  input  logic        load_half,
  input  logic        store_pop,
  input  logic [3:0]  store_word,
  input  logic        store_half,

  // command word
  output logic [7:0]  cmd_bank_ren,
  output logic [47:0] cmd_bank_raddr,
  output logic [6:0]  cmd_rd_valid,
  output logic [20:0] cmd_rd_bank,
  output logic [9:0]  cmd_rd_slot,
  output logic [3:0]  cmd_rd_st_word,
  output logic        cmd_rd_ex_half,
  output logic        cmd_fma_go,
  output logic        cmd_fma_half,
  output logic [5:0]  cmd_fma_slot,
  output logic [1:0]  cmd_fma_bsel,
  output logic [1:0]  cmd_fma_csel,
  output logic [1:0]  cmd_fma_neg,
  output logic [31:0] cmd_fma_scalar,
  output logic [4:0]  cmd_fma_cnt,
  output logic [1:0]  cmd_fma_rslot,
  output logic        cmd_int_go,
  output logic        cmd_int_half,
  output logic [3:0]  cmd_int_slot,
  output logic        cmd_int_bsel,
  output logic [31:0] cmd_int_scalar,
  output logic [3:0]  cmd_int_op,
  output logic [1:0]  cmd_int_rslot,
  output logic [7:0]  cmd_bank_wen,
  output logic [47:0] cmd_bank_waddr,
  output logic [15:0] cmd_bank_wsrc,
  output logic [1:0]  cmd_wr_fma_slot,
  output logic [4:0]  cmd_wr_fma_cnt,
  output logic [1:0]  cmd_wr_int_slot,
  output logic [4:0]  cmd_wr_int_cnt,
  output logic [3:0]  cmd_wr_ld_word,
  output logic [4:0]  cmd_wr_ld_cnt,
  output logic        cmd_ld_push,
  output logic [3:0]  cmd_ld_word,
  output logic        cmd_ld_half,
  output logic        cmd_st_pop,
  output logic [3:0]  cmd_st_word,
  output logic        cmd_st_half
);

  // Cycles that each channel's released read has asked for its bank without a grant,
  // as a thermometer code that saturates at three. A released read that cannot ask
  // yet, with its buffer slot taken or its read-ahead window closed, does not wait,
  // so it cannot jump ahead of a first group when it asks at last.
  logic [2:0] release_wait [CHANNELS];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!rst_n || read_grant[channel] || !read_released[channel] || !read_request[channel]) begin
        release_wait[channel] <= 3'b000;
      end else begin
        release_wait[channel] <= {release_wait[channel][1:0], 1'b1};
      end
    end
  end

  // Read priority. A read that lets its pipe launch now goes before a chained read
  // that has waited less than three cycles, because a pipe that misses a launch cycle
  // never gets it back, while the chained read still reaches its bank within the
  // write-to-read limit. First groups go first of all, because their last read cannot
  // be made ahead of the launch. Every class but the launch marks comes from
  // registered state. The marks come late in the cycle, so the classes above and
  // below them are ranked first and the marks only pick between the two results.
  logic [CHANNELS-1:0] read_before [CHANNELS];
  logic [CHANNELS-1:0] read_above_launch [CHANNELS];
  logic [CHANNELS-1:0] read_before_above [CHANNELS];
  logic [CHANNELS-1:0] read_before_below [CHANNELS];

  always_comb begin
    for (int first = 0; first < CHANNELS; first++) begin
      for (int second = 0; second < CHANNELS; second++) begin
        logic older;
        older = read_rank[3*first +: 3] < read_rank[3*second +: 3]
                || (read_rank[3*first +: 3] == read_rank[3*second +: 3] && first < second);
        read_above_launch[first][second] = release_wait[first][2] != release_wait[second][2]
                                           || read_issue[first] != read_issue[second];
        if (release_wait[first][2] != release_wait[second][2]) begin
          read_before_above[first][second] = release_wait[first][2];
        end else begin
          read_before_above[first][second] = read_issue[first];
        end
        if (release_wait[first] != release_wait[second]) begin
          read_before_below[first][second] = |(release_wait[first] & ~release_wait[second]);
        end else if (read_front[first] != read_front[second]) begin
          read_before_below[first][second] = read_front[first];
        end else if (read_chained[first] != read_chained[second]) begin
          read_before_below[first][second] = read_chained[first];
        end else begin
          read_before_below[first][second] = older;
        end
      end
    end
  end

  always_comb begin
    for (int first = 0; first < CHANNELS; first++) begin
      for (int second = 0; second < CHANNELS; second++) begin
        if (first == second) begin
          read_before[first][second] = 1'b0;
        end else if (read_above_launch[first][second]) begin
          read_before[first][second] = read_before_above[first][second];
        end else if (read_launch[first] != read_launch[second]) begin
          read_before[first][second] = read_launch[first];
        end else begin
          read_before[first][second] = read_before_below[first][second];
        end
      end
    end
  end

  // A read gives way only to a higher-ranked read of another word in its bank. Reads
  // of one word share the grant, because the lane captures the word into every
  // channel granted in the same command word.
  logic [CHANNELS-1:0] read_blocks [CHANNELS];

  always_comb begin
    for (int first = 0; first < CHANNELS; first++) begin
      for (int second = 0; second < CHANNELS; second++) begin
        read_blocks[first][second] = read_before[first][second]
                                     && read_bank[3*first +: 3] == read_bank[3*second +: 3]
                                     && read_address[6*first +: 6] != read_address[6*second +: 6];
      end
    end
  end

  // read grants
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_grant[channel] = read_request[channel];
      for (int other = 0; other < CHANNELS; other++) begin
        if (read_request[other] && read_blocks[other][channel]) begin
          read_grant[channel] = 1'b0;
        end
      end
    end
  end

  // A load word goes first at its write port, except that a result whose slot the
  // pipe needs for a launch now goes before a load word that has not yet waited.
  // The load word then goes first in the next cycle, so it waits one cycle at most.
  logic load_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_waited <= 1'b0;
    end else begin
      load_waited <= write_request[2] && !write_grant[2];
    end
  end

  // write priority, all from registered state
  logic load_before_fma;
  logic load_before_int;
  logic fma_before_int;

  assign load_before_fma = load_waited || !write_urgent[0];
  assign load_before_int = load_waited || !write_urgent[1];
  assign fma_before_int = write_urgent[0] != write_urgent[1] ? write_urgent[0]
                          : write_rank[2:0] < write_rank[5:3];

  // write grants
  assign write_grant[2] = write_request[2]
                          && !(write_request[0] && write_bank[2:0] == write_bank[8:6] && !load_before_fma)
                          && !(write_request[1] && write_bank[5:3] == write_bank[8:6] && !load_before_int);
  assign write_grant[0] = write_request[0]
                          && !(write_request[2] && write_bank[8:6] == write_bank[2:0] && load_before_fma)
                          && !(write_request[1] && write_bank[5:3] == write_bank[2:0] && !fma_before_int);
  assign write_grant[1] = write_request[1]
                          && !(write_request[2] && write_bank[8:6] == write_bank[5:3] && load_before_int)
                          && !(write_request[0] && write_bank[2:0] == write_bank[5:3] && fma_before_int);

  // bank fields
  logic [7:0]  bank_ren;
  logic [47:0] bank_raddr;
  logic [7:0]  bank_wen;
  logic [47:0] bank_waddr;
  logic [15:0] bank_wsrc;

  always_comb begin
    bank_ren = '0;
    bank_raddr = '0;
    bank_wen = '0;
    bank_waddr = '0;
    bank_wsrc = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (read_grant[channel] && read_bank[3*channel +: 3] == 3'(bank)) begin
          bank_ren[bank] = 1'b1;
          bank_raddr[6*bank +: 6] = bank_raddr[6*bank +: 6] | read_address[6*channel +: 6];
        end
      end
      for (int source = 0; source < 3; source++) begin
        if (write_grant[source] && write_bank[3*source +: 3] == 3'(bank)) begin
          bank_wen[bank] = 1'b1;
          bank_waddr[6*bank +: 6] = bank_waddr[6*bank +: 6] | write_address[6*source +: 6];
          bank_wsrc[2*bank +: 2] = bank_wsrc[2*bank +: 2] | 2'(source);
        end
      end
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bank_ren <= '0;
      cmd_rd_valid <= '0;
      cmd_fma_go <= 1'b0;
      cmd_int_go <= 1'b0;
      cmd_bank_wen <= '0;
      cmd_ld_push <= 1'b0;
      cmd_st_pop <= 1'b0;
    end else begin
      cmd_bank_ren <= bank_ren;
      cmd_rd_valid <= read_grant;
      cmd_fma_go <= fma_go;
      cmd_int_go <= int_go;
      cmd_bank_wen <= bank_wen;
      cmd_ld_push <= load_push;
      cmd_st_pop <= store_pop;
    end
  end

  always_ff @(posedge clk) begin
    cmd_bank_raddr <= bank_raddr;
    cmd_rd_bank <= read_bank;
    cmd_rd_slot <= read_slot;
    cmd_rd_st_word <= read_store_word;
    cmd_rd_ex_half <= read_extract_half;
    cmd_fma_half <= fma_half;
    cmd_fma_slot <= fma_slot;
    cmd_fma_bsel <= fma_bsel;
    cmd_fma_csel <= fma_csel;
    cmd_fma_neg <= fma_neg;
    cmd_fma_scalar <= fma_scalar;
    cmd_fma_cnt <= fma_cnt;
    cmd_fma_rslot <= fma_rslot;
    cmd_int_half <= int_half;
    cmd_int_slot <= int_slot;
    cmd_int_bsel <= int_bsel;
    cmd_int_scalar <= int_scalar;
    cmd_int_op <= int_op;
    cmd_int_rslot <= int_rslot;
    cmd_bank_waddr <= bank_waddr;
    cmd_bank_wsrc <= bank_wsrc;
    cmd_wr_fma_slot <= write_fma_slot;
    cmd_wr_fma_cnt <= write_fma_cnt;
    cmd_wr_int_slot <= write_int_slot;
    cmd_wr_int_cnt <= write_int_cnt;
    cmd_wr_ld_word <= write_load_word;
    cmd_wr_ld_cnt <= write_load_cnt;
    cmd_ld_word <= load_word;
    cmd_ld_half <= load_half;
    cmd_st_word <= store_word;
    cmd_st_half <= store_half;
  end

  // one read word and one write per bank, never both on one word
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      int writes;
      logic read_seen;
      logic [5:0] read_word;
      writes = 0;
      read_seen = 1'b0;
      read_word = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (read_grant[channel] && read_bank[3*channel +: 3] == 3'(bank)) begin
          if (rst_n && read_seen) begin
            assert (read_address[6*channel +: 6] == read_word);
          end
          read_seen = 1'b1;
          read_word = read_address[6*channel +: 6];
        end
      end
      for (int source = 0; source < 3; source++) begin
        writes += int'(write_grant[source] && write_bank[3*source +: 3] == 3'(bank));
      end
      if (rst_n) begin
        assert (writes <= 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(cmd_bank_ren[bank] && cmd_bank_wen[bank]
                  && cmd_bank_raddr[6*bank +: 6] == cmd_bank_waddr[6*bank +: 6]));
      end
    end
  end

endmodule
