// Oleron-VPU shared parameters and encodings
package oleron_pkg;

  // buffer depth per lane, in beats
  parameter int LSB_DEPTH = 24;
  parameter int LSB_WORDS = LSB_DEPTH / 2;

  parameter int FMA_LATENCY = 4;
  parameter int INT_LATENCY = 1;
  parameter int IQ_DEPTH = 8;
  parameter int TABLE_DEPTH = 8;
  parameter int RESET_CYCLES = 8;

  parameter int LANES = 8;
  parameter int BANKS = 8;
  parameter int GROUPS = 16;

  // read channels
  parameter int CH_FA = 0;
  parameter int CH_FB = 1;
  parameter int CH_FC = 2;
  parameter int CH_IA = 3;
  parameter int CH_IB = 4;
  parameter int CH_ST = 5;
  parameter int CH_EX = 6;
  parameter int CHANNELS = 7;

  // bank write sources
  parameter logic [1:0] WSRC_FMA = 2'd0;
  parameter logic [1:0] WSRC_INT = 2'd1;
  parameter logic [1:0] WSRC_LOAD = 2'd2;

  // opcodes
  parameter logic [5:0] OP_VFMADD = 6'h01;
  parameter logic [5:0] OP_VFMSUB = 6'h02;
  parameter logic [5:0] OP_VFNMSUB = 6'h03;
  parameter logic [5:0] OP_VFNMADD = 6'h04;
  parameter logic [5:0] OP_VFMUL = 6'h05;
  parameter logic [5:0] OP_VFADD = 6'h06;
  parameter logic [5:0] OP_VFSUB = 6'h07;
  parameter logic [5:0] OP_VADD = 6'h10;
  parameter logic [5:0] OP_VSUB = 6'h11;
  parameter logic [5:0] OP_VAND = 6'h12;
  parameter logic [5:0] OP_VOR = 6'h13;
  parameter logic [5:0] OP_VXOR = 6'h14;
  parameter logic [5:0] OP_VSLL = 6'h15;
  parameter logic [5:0] OP_VSRL = 6'h16;
  parameter logic [5:0] OP_VSRA = 6'h17;
  parameter logic [5:0] OP_VMIN = 6'h18;
  parameter logic [5:0] OP_VMINU = 6'h19;
  parameter logic [5:0] OP_VMAX = 6'h1A;
  parameter logic [5:0] OP_VMAXU = 6'h1B;
  parameter logic [5:0] OP_VSLT = 6'h1C;
  parameter logic [5:0] OP_VSLTU = 6'h1D;
  parameter logic [5:0] OP_VMV = 6'h1E;
  parameter logic [5:0] OP_VLD = 6'h20;
  parameter logic [5:0] OP_VST = 6'h21;
  parameter logic [5:0] OP_VEXT = 6'h28;
  parameter logic [5:0] OP_CNTRD = 6'h30;
  parameter logic [5:0] OP_CONFIG = 6'h3F;

  // completion status
  parameter logic [3:0] STATUS_DONE = 4'd0;
  parameter logic [3:0] STATUS_FP_EXCEPTION = 4'd1;
  parameter logic [3:0] STATUS_ILLEGAL = 4'd2;

endpackage
