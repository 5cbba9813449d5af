// Element-group scoreboard
// Every stream moves through its groups in ascending order, so we keep one
// registered counter of granted groups per read role of each slot and one write
// counter per in-flight table entry. Dependencies are recorded when an
// instruction enters the table and are compared against those counters.
module oleron_scoreboard
  import oleron_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // table entry
  input  logic        enter,
  input  logic [2:0]  enter_entry,
  input  logic        enter_writer,
  input  logic [4:0]  enter_vd,
  input  logic [4:0]  enter_groups,
  input  logic        enter_arith,
  input  logic        enter_slot,
  input  logic        enter_store,
  input  logic [14:0] enter_src,
  input  logic [2:0]  enter_use,
  output logic        enter_hold,

  // retire, always the oldest entry
  input  logic        retire,

  // grants
  input  logic [5:0]  read_grant,
  input  logic        store_read_grant,
  input  logic [2:0]  write_grant,
  input  logic [8:0]  write_grant_entry,

  // read counters and release state of the current group
  output logic [29:0] read_count,
  output logic [5:0]  raw_ok,
  output logic [5:0]  chained,
  output logic [4:0]  store_read_count,
  output logic        store_raw_ok,
  output logic        store_chained,
  output logic [1:0]  arith_reads_done,
  output logic        store_reads_done,
  output logic [39:0] write_count,

  // write candidates
  input  logic [8:0]  check_entry,
  input  logic [11:0] check_group,
  output logic [2:0]  write_ok
);

  localparam int ROLES = 3;

  // table copy
  logic       entry_valid [TABLE_DEPTH];
  logic       entry_writer [TABLE_DEPTH];
  logic [4:0] entry_vd [TABLE_DEPTH];
  logic [4:0] entry_groups [TABLE_DEPTH];
  logic [4:0] entry_written [TABLE_DEPTH];
  logic       waw_valid [TABLE_DEPTH];
  logic [2:0] waw_entry [TABLE_DEPTH];
  logic [4:0] waw_groups [TABLE_DEPTH];
  logic [5:0] war_arith [TABLE_DEPTH];
  logic       war_store [TABLE_DEPTH];
  logic [2:0] head;

  // slots
  logic       slot_valid [2];
  logic [4:0] slot_src [2][ROLES];
  // Every arithmetic instruction reads vs1, so role 0 has no stored use bit.
  logic       slot_use [2][1:ROLES-1];
  logic [2:0] slot_role_use [2];
  logic [4:0] slot_groups [2];
  logic [4:0] slot_read [2][ROLES];
  logic       slot_prod_valid [2][ROLES];
  logic [2:0] slot_prod [2][ROLES];
  logic [4:0] slot_prod_groups [2][ROLES];

  logic       store_valid;
  logic [4:0] store_src;
  logic [4:0] store_groups;
  logic [4:0] store_read;
  logic       store_prod_valid;
  logic [2:0] store_prod;
  logic [4:0] store_prod_groups;

  // youngest older writer of a register
  function automatic logic [3:0] find_writer(input logic [4:0] register_number);
    logic [3:0] found;
    logic [2:0] index;
    found = 4'd0;
    for (int rank = 0; rank < TABLE_DEPTH; rank++) begin
      index = head + 3'(rank);
      if (entry_valid[index] && entry_writer[index] && entry_vd[index] == register_number
          && !(retire && index == head)) begin
        found = {1'b1, index};
      end
    end
    return found;
  endfunction

  logic [3:0] src_writer [ROLES];
  logic [3:0] dest_writer;

  always_comb begin
    for (int role = 0; role < ROLES; role++) begin
      src_writer[role] = find_writer(enter_src[5*role +: 5]);
    end
    dest_writer = find_writer(enter_vd);
  end

  // A writer with fewer groups than the youngest older writer of its register waits
  // in the queue until that writer completes, so that the groups beyond its own count
  // have no writer in flight.
  assign enter_hold = enter_writer && dest_writer[3] && entry_groups[dest_writer[2:0]] > enter_groups;

  // reads done this cycle
  logic [4:0] slot_read_next [2][ROLES];
  logic [4:0] store_read_next;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      arith_reads_done[slot] = slot_valid[slot];
      slot_role_use[slot] = {slot_use[slot][2], slot_use[slot][1], 1'b1};
      for (int role = 0; role < ROLES; role++) begin
        slot_read_next[slot][role] = slot_read[slot][role] + {4'd0, read_grant[3*slot+role]};
        if (slot_role_use[slot][role] && slot_read_next[slot][role] != slot_groups[slot]) begin
          arith_reads_done[slot] = 1'b0;
        end
      end
    end
    store_read_next = store_read + {4'd0, store_read_grant};
    store_reads_done = store_valid && store_read_next == store_groups;
  end

  // readers of the new destination, older than it
  logic [5:0] war_arith_new;
  logic       war_store_new;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int role = 0; role < ROLES; role++) begin
        war_arith_new[3*slot+role] = slot_valid[slot] && !arith_reads_done[slot]
                                     && slot_role_use[slot][role] && slot_src[slot][role] == enter_vd;
      end
    end
    war_store_new = store_valid && !store_reads_done && store_src == enter_vd;
  end

  // table state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        entry_valid[entry] <= 1'b0;
        waw_valid[entry] <= 1'b0;
        war_arith[entry] <= '0;
        war_store[entry] <= 1'b0;
      end
    end else begin
      if (retire) begin
        head <= head + 3'd1;
        entry_valid[head] <= 1'b0;
      end

      for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
        if (retire && waw_entry[entry] == head) begin
          waw_valid[entry] <= 1'b0;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (arith_reads_done[slot]) begin
            war_arith[entry][3*slot +: 3] <= 3'b000;
          end
        end
        if (store_reads_done) begin
          war_store[entry] <= 1'b0;
        end
      end

      if (enter) begin
        entry_valid[enter_entry] <= 1'b1;
        waw_valid[enter_entry] <= enter_writer && dest_writer[3];
        war_arith[enter_entry] <= enter_writer ? war_arith_new : 6'd0;
        war_store[enter_entry] <= enter_writer && war_store_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      entry_writer[enter_entry] <= enter_writer;
      entry_vd[enter_entry] <= enter_vd;
      entry_groups[enter_entry] <= enter_groups;
      waw_entry[enter_entry] <= dest_writer[2:0];
      waw_groups[enter_entry] <= entry_groups[dest_writer[2:0]];
    end
  end

  // write counters
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      if (enter && enter_entry == 3'(entry)) begin
        entry_written[entry] <= 5'd0;
      end else begin
        for (int source = 0; source < 3; source++) begin
          if (write_grant[source] && write_grant_entry[3*source +: 3] == 3'(entry)) begin
            entry_written[entry] <= entry_written[entry] + 5'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      write_count[5*entry +: 5] = entry_written[entry];
    end
  end

  // arithmetic slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_valid[slot] <= 1'b0;
        for (int role = 0; role < ROLES; role++) begin
          slot_prod_valid[slot][role] <= 1'b0;
        end
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int role = 0; role < ROLES; role++) begin
          if (retire && slot_prod[slot][role] == head) begin
            slot_prod_valid[slot][role] <= 1'b0;
          end
        end
        if (arith_reads_done[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
        if (enter && enter_arith && enter_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b1;
          for (int role = 0; role < ROLES; role++) begin
            slot_prod_valid[slot][role] <= enter_use[role] && src_writer[role][3];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (enter && enter_arith && enter_slot == 1'(slot)) begin
        slot_groups[slot] <= enter_groups;
        for (int role = 0; role < ROLES; role++) begin
          slot_src[slot][role] <= enter_src[5*role +: 5];
          if (role > 0) begin
            slot_use[slot][role] <= enter_use[role];
          end
          slot_prod[slot][role] <= src_writer[role][2:0];
          slot_prod_groups[slot][role] <= entry_groups[src_writer[role][2:0]];
          slot_read[slot][role] <= 5'd0;
        end
      end else begin
        for (int role = 0; role < ROLES; role++) begin
          slot_read[slot][role] <= slot_read_next[slot][role];
        end
      end
    end
  end

  // store slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_prod_valid <= 1'b0;
    end else begin
      if (retire && store_prod == head) begin
        store_prod_valid <= 1'b0;
      end
      if (store_reads_done) begin
        store_valid <= 1'b0;
      end
      if (enter && enter_store) begin
        store_valid <= 1'b1;
        store_prod_valid <= src_writer[0][3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter && enter_store) begin
      store_src <= enter_src[4:0];
      store_groups <= enter_groups;
      store_prod <= src_writer[0][2:0];
      store_prod_groups <= entry_groups[src_writer[0][2:0]];
      store_read <= 5'd0;
    end else begin
      store_read <= store_read_next;
    end
  end

  // read release
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int role = 0; role < ROLES; role++) begin
        read_count[5*(3*slot+role) +: 5] = slot_read[slot][role];
        chained[3*slot+role] = slot_prod_valid[slot][role];
        raw_ok[3*slot+role] = !slot_prod_valid[slot][role]
                              || slot_read[slot][role] < entry_written[slot_prod[slot][role]]
                              || slot_read[slot][role] >= slot_prod_groups[slot][role];
      end
    end
    store_read_count = store_read;
    store_chained = store_prod_valid;
    store_raw_ok = !store_prod_valid || store_read < entry_written[store_prod]
                   || store_read >= store_prod_groups;
  end

  // write release
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      logic [2:0] entry;
      logic [4:0] group;
      entry = check_entry[3*source +: 3];
      group = {1'b0, check_group[4*source +: 4]};
      write_ok[source] = !waw_valid[entry] || group < entry_written[waw_entry[entry]]
                         || group >= waw_groups[entry];
      for (int slot = 0; slot < 2; slot++) begin
        for (int role = 0; role < ROLES; role++) begin
          if (war_arith[entry][3*slot+role] && slot_read[slot][role] <= group
              && group < slot_groups[slot]) begin
            write_ok[source] = 1'b0;
          end
        end
      end
      if (war_store[entry] && store_read <= group && group < store_groups) begin
        write_ok[source] = 1'b0;
      end
    end
  end

endmodule
