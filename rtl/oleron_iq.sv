// Instruction queue: dispatch port register, decode at acceptance, in-order queue
// Each dispatch beat is decoded in the cycle after it is taken, with the vector
// length and exception mask in force at that point, and written into an eight-entry
// queue. A configuration packet updates the length and mask for every later beat.
// The sequencer pops the head in order, one entry a cycle at most.
module oleron_iq
  import oleron_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // dispatch pins
  input  logic        disp_valid,
  // bits 127:99 of the dispatch word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] disp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        disp_ready_q,
  output logic        disp_stall,

  // queue head
  output logic        head_valid,
  output logic [2:0]  head_kind,
  output logic [5:0]  head_opcode,
  output logic [4:0]  head_vd,
  output logic [4:0]  head_vs1,
  output logic [4:0]  head_vs2,
  output logic [4:0]  head_vs3,
  output logic        head_sc,
  output logic [7:0]  head_tag,
  output logic [63:0] head_scalar,
  output logic [4:0]  head_groups,
  output logic [4:0]  head_last_cnt,
  output logic [3:0]  head_mask,
  input  logic        head_pop
);

  localparam int PTR_BITS = $clog2(IQ_DEPTH);

  localparam logic [2:0] KIND_FMA = 3'd0;
  localparam logic [2:0] KIND_INT = 3'd1;
  localparam logic [2:0] KIND_LOAD = 3'd2;
  localparam logic [2:0] KIND_STORE = 3'd3;
  localparam logic [2:0] KIND_EXTRACT = 3'd4;
  localparam logic [2:0] KIND_COUNTER = 3'd5;
  localparam logic [2:0] KIND_CONFIG = 3'd6;
  localparam logic [2:0] KIND_ILLEGAL = 3'd7;

  // port register
  logic         port_valid;
  logic [98:0]  port_data;
  logic         accept;

  assign accept = disp_valid & disp_ready_q;
  assign disp_stall = disp_valid & ~disp_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= disp_data[98:0];
  end

  // decode
  logic [5:0]  opcode;
  logic [63:0] scalar;
  logic [2:0]  kind;
  logic        config_legal;
  logic [8:0]  config_length;

  assign opcode = port_data[69:64];
  assign scalar = port_data[63:0];
  assign config_length = scalar[8:0];
  assign config_legal = (config_length != 9'd0) && (config_length <= 9'd256);

  always_comb begin
    case (opcode)
      OP_VFMADD, OP_VFMSUB, OP_VFNMSUB, OP_VFNMADD, OP_VFMUL, OP_VFADD, OP_VFSUB:
        kind = KIND_FMA;
      OP_VADD, OP_VSUB, OP_VAND, OP_VOR, OP_VXOR, OP_VSLL, OP_VSRL, OP_VSRA,
      OP_VMIN, OP_VMINU, OP_VMAX, OP_VMAXU, OP_VSLT, OP_VSLTU, OP_VMV:
        kind = KIND_INT;
      OP_VLD:
        kind = KIND_LOAD;
      OP_VST:
        kind = KIND_STORE;
      OP_VEXT:
        kind = KIND_EXTRACT;
      OP_CNTRD:
        kind = scalar[2] ? KIND_ILLEGAL : KIND_COUNTER;
      OP_CONFIG:
        kind = config_legal ? KIND_CONFIG : KIND_ILLEGAL;
      default:
        kind = KIND_ILLEGAL;
    endcase
  end

  // length and mask in force
  logic [8:0] length;
  logic [3:0] mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= 9'd256;
      mask <= 4'b1111;
    end else if (port_valid && kind == KIND_CONFIG) begin
      length <= config_length;
      mask <= scalar[12:9];
    end
  end

  logic [4:0] groups;
  logic [4:0] last_cnt;

  assign groups = 5'((length + 9'd15) >> 4);
  assign last_cnt = 5'(length - {groups - 5'd1, 4'd0});

  // queue storage
  logic [2:0]  entry_kind [IQ_DEPTH];
  logic [5:0]  entry_opcode [IQ_DEPTH];
  logic [4:0]  entry_vd [IQ_DEPTH];
  logic [4:0]  entry_vs1 [IQ_DEPTH];
  logic [4:0]  entry_vs2 [IQ_DEPTH];
  logic [4:0]  entry_vs3 [IQ_DEPTH];
  logic        entry_sc [IQ_DEPTH];
  logic [7:0]  entry_tag [IQ_DEPTH];
  logic [63:0] entry_scalar [IQ_DEPTH];
  logic [4:0]  entry_groups [IQ_DEPTH];
  logic [4:0]  entry_last_cnt [IQ_DEPTH];
  logic [3:0]  entry_mask [IQ_DEPTH];

  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   count_next;
  logic                pop;

  assign pop = head_pop & head_valid;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry_kind[write_ptr] <= kind;
      entry_opcode[write_ptr] <= opcode;
      entry_vd[write_ptr] <= port_data[74:70];
      entry_vs1[write_ptr] <= port_data[79:75];
      entry_vs2[write_ptr] <= port_data[84:80];
      entry_vs3[write_ptr] <= port_data[89:85];
      entry_sc[write_ptr] <= port_data[90];
      entry_tag[write_ptr] <= port_data[98:91];
      entry_scalar[write_ptr] <= scalar;
      entry_groups[write_ptr] <= groups;
      entry_last_cnt[write_ptr] <= last_cnt;
      entry_mask[write_ptr] <= mask;
    end
  end

  assign count_next = count + {{PTR_BITS{1'b0}}, port_valid} - {{PTR_BITS{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      disp_ready_q <= 1'b0;
    end else begin
      if (port_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      // the port register counts as a queue entry
      disp_ready_q <= (count_next + {{PTR_BITS{1'b0}}, accept}) < (PTR_BITS+1)'(IQ_DEPTH);
    end
  end

  assign head_valid = count != '0;
  assign head_kind = entry_kind[read_ptr];
  assign head_opcode = entry_opcode[read_ptr];
  assign head_vd = entry_vd[read_ptr];
  assign head_vs1 = entry_vs1[read_ptr];
  assign head_vs2 = entry_vs2[read_ptr];
  assign head_vs3 = entry_vs3[read_ptr];
  assign head_sc = entry_sc[read_ptr];
  assign head_tag = entry_tag[read_ptr];
  assign head_scalar = entry_scalar[read_ptr];
  assign head_groups = entry_groups[read_ptr];
  assign head_last_cnt = entry_last_cnt[read_ptr];
  assign head_mask = entry_mask[read_ptr];

endmodule
