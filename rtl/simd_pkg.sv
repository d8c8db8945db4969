package simd_pkg;

  // sizing
  parameter int NUM_LANES = 16;
  parameter int NUM_PARTS = 8;
  parameter int NUM_REGS = 24;
  parameter int REG_BITS = 5;
  parameter int STATIONS = 2;
  parameter int PART_CHAINS = 8;
  parameter int TOP_CHAINS = 10;
  parameter int SCAN_CHAINS = NUM_PARTS * PART_CHAINS + TOP_CHAINS;

  // op fields
  parameter int OP_BITS = 64;
  parameter int F_OPCODE_LO = 0;
  parameter int F_RD_LO = 6;
  parameter int F_RA_LO = 11;
  parameter int F_RB_LO = 16;
  parameter int F_RC_LO = 21;
  parameter int F_BANK = 26;
  parameter int F_ADDR_LO = 27;
  parameter int F_STRIDE_LO = 35;
  parameter int F_REPEAT_LO = 43;
  parameter int F_STEP_LO = 51;
  parameter int F_ASEL_LO = 55;

  // operand a sources
  parameter logic [2:0] ASEL_REG = 3'd0;
  parameter logic [2:0] ASEL_SCALAR = 3'd1;
  parameter logic [2:0] ASEL_MEM = 3'd2;
  parameter logic [2:0] ASEL_NEIGHBOR = 3'd3;
  parameter logic [2:0] ASEL_LANE = 3'd4;

  // opcodes
  parameter logic [5:0] OP_NOP = 6'h00;
  parameter logic [5:0] OP_FMA = 6'h01;
  parameter logic [5:0] OP_FADD = 6'h02;
  parameter logic [5:0] OP_FMUL = 6'h03;
  parameter logic [5:0] OP_MOV = 6'h04;
  parameter logic [5:0] OP_FEQ = 6'h08;
  parameter logic [5:0] OP_FLT = 6'h09;
  parameter logic [5:0] OP_FLE = 6'h0A;
  parameter logic [5:0] OP_FMIN = 6'h0B;
  parameter logic [5:0] OP_FMAX = 6'h0C;
  parameter logic [5:0] OP_IEQ = 6'h0D;
  parameter logic [5:0] OP_ILT = 6'h0E;
  parameter logic [5:0] OP_ILE = 6'h0F;
  parameter logic [5:0] OP_IMIN = 6'h10;
  parameter logic [5:0] OP_IMAX = 6'h11;
  parameter logic [5:0] OP_CVTIF = 6'h12;
  parameter logic [5:0] OP_CVTFI = 6'h13;
  parameter logic [5:0] OP_STORE = 6'h18;
  parameter logic [5:0] OP_NBLO = 6'h19;
  parameter logic [5:0] OP_NBHI = 6'h1A;
  parameter logic [5:0] OP_NBLOAD = 6'h1B;
  parameter logic [5:0] OP_WHERE = 6'h20;
  parameter logic [5:0] OP_ELSEWHERE = 6'h21;
  parameter logic [5:0] OP_ENDWHERE = 6'h22;
  parameter logic [5:0] OP_RADD = 6'h28;
  parameter logic [5:0] OP_RIMIN = 6'h29;
  parameter logic [5:0] OP_RIMAX = 6'h2A;
  parameter logic [5:0] OP_RFMIN = 6'h2B;
  parameter logic [5:0] OP_RFMAX = 6'h2C;
  parameter logic [5:0] OP_ROR = 6'h2D;
  parameter logic [5:0] OP_RELEASE = 6'h30;

  // reduction codes on red_op
  parameter logic [2:0] RED_ADD = 3'd0;
  parameter logic [2:0] RED_IMIN = 3'd1;
  parameter logic [2:0] RED_IMAX = 3'd2;
  parameter logic [2:0] RED_FMIN = 3'd3;
  parameter logic [2:0] RED_FMAX = 3'd4;
  parameter logic [2:0] RED_OR = 3'd5;

  parameter logic [31:0] CANONICAL_NAN = 32'h7FC00000;

endpackage
