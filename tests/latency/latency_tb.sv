// Latency probe around the top-level testbench, counting rising edges of clk

module latency_tb;
  import oleron_pkg::*;

  localparam int ISSUE_LIMIT = 4;
  localparam int WRITE_READ_LIMIT = 4;
  localparam int QUEUE = 16;

  oleron_tb bench ();

  wire clk = bench.clk;
  wire rst_n = bench.dut.unit_rst_n;

  longint edge_count;
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // issue to operands: launches of each pipe, paired in order with the low-half
  // element captures of lane 0
  logic [1:0] launch_now;
  logic [1:0] first_group;
  logic [1:0] capture_now;
  logic [1:0] low_half;

  assign launch_now[0] = bench.dut.u_sequencer.launch[0];
  assign launch_now[1] = bench.dut.u_sequencer.launch[1];
  assign first_group[0] = bench.dut.u_sequencer.launch_group[0] == 5'd0;
  assign first_group[1] = bench.dut.u_sequencer.launch_group[1] == 5'd0;
  assign capture_now[0] = bench.dut.u_lane0.fma_go_e1;
  assign capture_now[1] = bench.dut.u_lane0.int_go_e1;
  assign low_half[0] = bench.dut.u_lane0.fma_half_e1 == 1'b0;
  assign low_half[1] = bench.dut.u_lane0.int_half_e1 == 1'b0;

  longint launch_edge [2][QUEUE];
  bit launch_first [2][QUEUE];
  int launch_head [2];
  int launch_tail [2];
  int issue_worst;
  int issue_count;
  int issue_over;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        launch_head[pipe] = 0;
        launch_tail[pipe] = 0;
      end
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        // the launch decided in the cycle before this edge is in the command register at it
        if (launch_now[pipe]) begin
          launch_edge[pipe][launch_tail[pipe] % QUEUE] = edge_count;
          launch_first[pipe][launch_tail[pipe] % QUEUE] = first_group[pipe];
          launch_tail[pipe]++;
        end
        // the lane's input register holds the select, so the pipe input register takes it now
        if (capture_now[pipe] && low_half[pipe]) begin
          if (launch_head[pipe] == launch_tail[pipe]) begin
            $display("LATENCY ERROR edge %0d: pipe %0d element capture with no launch", edge_count, pipe);
            issue_over++;
          end else begin
            int slot;
            int latency;
            slot = launch_head[pipe] % QUEUE;
            latency = int'(edge_count - launch_edge[pipe][slot]);
            if (launch_first[pipe][slot]) begin
              issue_count++;
              if (latency > issue_worst) begin
                issue_worst = latency;
              end
              if (latency > ISSUE_LIMIT) begin
                issue_over++;
                $display("LATENCY issue_to_operands %0d at edge %0d on pipe %0d", latency, edge_count, pipe);
              end
            end
            launch_head[pipe]++;
          end
        end
      end
    end
  end

  // producer write to dependent read, on the macros of lane 0
  logic [7:0] bank_write;
  logic [5:0] bank_write_address [8];
  logic [7:0] bank_read;
  logic [5:0] bank_read_address [8];

  assign bank_write[0] = bench.dut.u_lane0.u_bank0.u_macro.wen_in;
  assign bank_write[1] = bench.dut.u_lane0.u_bank1.u_macro.wen_in;
  assign bank_write[2] = bench.dut.u_lane0.u_bank2.u_macro.wen_in;
  assign bank_write[3] = bench.dut.u_lane0.u_bank3.u_macro.wen_in;
  assign bank_write[4] = bench.dut.u_lane0.u_bank4.u_macro.wen_in;
  assign bank_write[5] = bench.dut.u_lane0.u_bank5.u_macro.wen_in;
  assign bank_write[6] = bench.dut.u_lane0.u_bank6.u_macro.wen_in;
  assign bank_write[7] = bench.dut.u_lane0.u_bank7.u_macro.wen_in;
  assign bank_write_address[0] = bench.dut.u_lane0.u_bank0.u_macro.waddr_in;
  assign bank_write_address[1] = bench.dut.u_lane0.u_bank1.u_macro.waddr_in;
  assign bank_write_address[2] = bench.dut.u_lane0.u_bank2.u_macro.waddr_in;
  assign bank_write_address[3] = bench.dut.u_lane0.u_bank3.u_macro.waddr_in;
  assign bank_write_address[4] = bench.dut.u_lane0.u_bank4.u_macro.waddr_in;
  assign bank_write_address[5] = bench.dut.u_lane0.u_bank5.u_macro.waddr_in;
  assign bank_write_address[6] = bench.dut.u_lane0.u_bank6.u_macro.waddr_in;
  assign bank_write_address[7] = bench.dut.u_lane0.u_bank7.u_macro.waddr_in;
  assign bank_read[0] = bench.dut.u_lane0.u_bank0.u_macro.ren_in;
  assign bank_read[1] = bench.dut.u_lane0.u_bank1.u_macro.ren_in;
  assign bank_read[2] = bench.dut.u_lane0.u_bank2.u_macro.ren_in;
  assign bank_read[3] = bench.dut.u_lane0.u_bank3.u_macro.ren_in;
  assign bank_read[4] = bench.dut.u_lane0.u_bank4.u_macro.ren_in;
  assign bank_read[5] = bench.dut.u_lane0.u_bank5.u_macro.ren_in;
  assign bank_read[6] = bench.dut.u_lane0.u_bank6.u_macro.ren_in;
  assign bank_read[7] = bench.dut.u_lane0.u_bank7.u_macro.ren_in;
  assign bank_read_address[0] = bench.dut.u_lane0.u_bank0.u_macro.raddr_in;
  assign bank_read_address[1] = bench.dut.u_lane0.u_bank1.u_macro.raddr_in;
  assign bank_read_address[2] = bench.dut.u_lane0.u_bank2.u_macro.raddr_in;
  assign bank_read_address[3] = bench.dut.u_lane0.u_bank3.u_macro.raddr_in;
  assign bank_read_address[4] = bench.dut.u_lane0.u_bank4.u_macro.raddr_in;
  assign bank_read_address[5] = bench.dut.u_lane0.u_bank5.u_macro.raddr_in;
  assign bank_read_address[6] = bench.dut.u_lane0.u_bank6.u_macro.raddr_in;
  assign bank_read_address[7] = bench.dut.u_lane0.u_bank7.u_macro.raddr_in;

  wire [6:0] read_request = bench.dut.read_request;
  wire [6:0] read_grant = bench.dut.read_grant;
  wire [6:0] read_chained = bench.dut.read_chained;
  wire [6:0] read_released = bench.dut.read_released;
  wire [20:0] read_bank = bench.dut.read_bank;
  wire [41:0] read_address = bench.dut.read_address;

  longint write_edge [8][64];

  // a read is blocked on RAW while its stream has a group to read, it is chained, and
  // the scoreboard has not released it
  logic [6:0] pending;
  logic [6:0] blocked;
  wire [1:0] slot_pipe = {bench.dut.u_sequencer.arith_pipe[1], bench.dut.u_sequencer.arith_pipe[0]};

  always_comb begin
    for (int channel = 0; channel < 7; channel++) begin
      pending[channel] = 1'b0;
    end
    for (int slot = 0; slot < 2; slot++) begin
      for (int role = 0; role < 3; role++) begin
        if (bench.dut.u_sequencer.role_pending[slot][role]) begin
          pending[slot_pipe[slot] ? 3 + role : role] = 1'b1;
        end
      end
    end
    pending[5] = bench.dut.u_sequencer.store_valid
                 && bench.dut.u_sequencer.store_group != bench.dut.u_sequencer.store_groups;
    pending[6] = 1'b0;
    blocked = read_chained & ~read_released & pending;
  end

  // A granted read reaches the macro two edges after its grant is sampled. We time it
  // only when it waits on the write alone: it was blocked on RAW in the cycle of the
  // write's grant (sampled at W-2), it requests in the next cycle (sampled at W-1), and
  // the channel had no other grant in between. A read that the launch rules, a full
  // slot or the read-ahead window hold back past its release is not counted.
  localparam int HISTORY = 64;
  bit blocked_history [7][HISTORY];
  bit request_history [7][HISTORY];
  longint last_grant [7];
  bit pending_valid [2][7];
  int pending_bank [2][7];
  int pending_address [2][7];
  longint pending_previous [2][7];
  int write_read_worst;
  int write_read_count;
  int write_read_over;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int address = 0; address < 64; address++) begin
          write_edge[bank][address] = -1000;
        end
      end
      for (int channel = 0; channel < 7; channel++) begin
        pending_valid[0][channel] = 1'b0;
        pending_valid[1][channel] = 1'b0;
        last_grant[channel] = -1000;
        for (int index = 0; index < HISTORY; index++) begin
          blocked_history[channel][index] = 1'b0;
          request_history[channel][index] = 1'b0;
        end
      end
    end else begin
      for (int channel = 0; channel < 7; channel++) begin
        blocked_history[channel][edge_count % HISTORY] = blocked[channel];
        request_history[channel][edge_count % HISTORY] = read_request[channel];
      end

      // reads reaching the macros at this edge
      for (int channel = 0; channel < 7; channel++) begin
        if (pending_valid[1][channel]) begin
          int bank;
          int address;
          longint written;
          int latency;
          bank = pending_bank[1][channel];
          address = pending_address[1][channel];
          written = write_edge[bank][address];
          if (!bank_read[bank] || int'(bank_read_address[bank]) != address) begin
            $display("LATENCY ERROR edge %0d: channel %0d read of bank %0d address %0d not at the macro",
                     edge_count, channel, bank, address);
            write_read_over++;
          end
          latency = int'(edge_count - written);
          if (latency < HISTORY - 2 && written - 2 > pending_previous[1][channel]
              && blocked_history[channel][(written - 2) % HISTORY]
              && request_history[channel][(written - 1) % HISTORY]) begin
            write_read_count++;
            if (latency > write_read_worst) begin
              write_read_worst = latency;
            end
            if (latency > WRITE_READ_LIMIT) begin
              write_read_over++;
              $display("LATENCY write_to_dependent_read %0d at edge %0d: channel %0d bank %0d address %0d, written at edge %0d",
                       latency, edge_count, channel, bank, address, written);
            end
          end
        end
      end

      // writes at this edge
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_write[bank]) begin
          write_edge[bank][bank_write_address[bank]] = edge_count;
        end
      end

      // shift the chained grants towards the macros
      for (int channel = 0; channel < 7; channel++) begin
        pending_valid[1][channel] = pending_valid[0][channel];
        pending_bank[1][channel] = pending_bank[0][channel];
        pending_address[1][channel] = pending_address[0][channel];
        pending_previous[1][channel] = pending_previous[0][channel];
        pending_valid[0][channel] = read_grant[channel] && read_chained[channel];
        pending_bank[0][channel] = int'(read_bank[3 * channel +: 3]);
        pending_address[0][channel] = int'(read_address[6 * channel +: 6]);
        pending_previous[0][channel] = last_grant[channel];
        if (read_grant[channel]) begin
          last_grant[channel] = edge_count;
        end
      end
    end
  end

  // an FMA's partial last group and a load word written in one command word
  int shared_writes;

  always @(posedge clk) begin
    logic fma_write;
    logic load_write;
    fma_write = 1'b0;
    load_write = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bench.dut.cmd_bank_wen[bank] && bench.dut.cmd_bank_wsrc[2 * bank +: 2] == WSRC_FMA) begin
        fma_write = 1'b1;
      end
      if (bench.dut.cmd_bank_wen[bank] && bench.dut.cmd_bank_wsrc[2 * bank +: 2] == WSRC_LOAD) begin
        load_write = 1'b1;
      end
    end
    if (rst_n && fma_write && load_write && bench.dut.cmd_wr_fma_cnt != 5'd16
        && bench.dut.cmd_wr_ld_cnt == 5'd16) begin
      shared_writes++;
    end
  end

  final begin
    $display("LATENCY partial FMA group written beside a full load word: %0d command words", shared_writes);
    $display("LATENCY issue_to_operands measured %0d model %0d over %0d instructions",
             issue_worst, ISSUE_LIMIT, issue_count);
    $display("LATENCY write_to_dependent_read measured %0d model %0d over %0d chained reads",
             write_read_worst, WRITE_READ_LIMIT, write_read_count);
    if (issue_over != 0 || write_read_over != 0) begin
      $display("LATENCY FAIL");
    end else begin
      $display("LATENCY PASS");
    end
  end

endmodule
