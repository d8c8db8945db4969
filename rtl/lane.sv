// One SIMD lane: register file, enable stack, two memory banks, neighbor register,
// FMA and compare unit in a fixed pipeline that never stalls (D, R, M, E1 to E4, W).
// Operands are read and the banks accessed in R, operand a is chosen in M, where the
// neighbor and reduction registers are written, and results reach the register file
// at the end of W. I/O accesses take a bank's port in place of compute.
module lane
  import simd_pkg::*;
#(
  parameter bit ODD = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [2:0] part_id,
  input  logic chain_end,

  input  logic bc_valid,
  input  logic [63:0] bc_op,
  input  logic [31:0] bc_scalar,

  input  logic io_access,
  input  logic io_write,
  input  logic io_bank,
  input  logic [6:0] io_row,
  input  logic [63:0] io_wdata,
  output logic [63:0] bank0_rdata,
  output logic [63:0] bank1_rdata,

  input  logic [31:0] nb_outer_in,
  input  logic [31:0] nb_pair_in,
  output logic [31:0] nb_out,

  output logic red_valid,
  output logic [2:0] red_op,
  output logic red_active,
  output logic [31:0] red_value
);

  localparam int INDEX_BITS = $clog2(NUM_REGS);
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // D: decode register

  logic d_valid;
  logic d_clk;
  logic [5:0] d_opcode;
  logic [REG_BITS-1:0] d_rd;
  logic [REG_BITS-1:0] d_ra;
  logic [REG_BITS-1:0] d_rb;
  logic [REG_BITS-1:0] d_rc;
  logic d_bank;
  logic [7:0] d_addr;
  logic [2:0] d_asel;
  logic [31:0] d_scalar;

  clock_gate u_d_gate (
    .clk(clk),
    .enable(bc_valid),
    .test_enable(scan_en),
    .gated_clk(d_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= bc_valid;
  end

  always_ff @(posedge d_clk) begin
    d_opcode <= bc_op[F_OPCODE_LO +: 6];
    d_rd <= bc_op[F_RD_LO +: REG_BITS];
    d_ra <= bc_op[F_RA_LO +: REG_BITS];
    d_rb <= bc_op[F_RB_LO +: REG_BITS];
    d_rc <= bc_op[F_RC_LO +: REG_BITS];
    d_bank <= bc_op[F_BANK];
    d_addr <= bc_op[F_ADDR_LO +: 8];
    d_asel <= bc_op[F_ASEL_LO +: 3];
    d_scalar <= bc_scalar;
  end

  // decode

  logic is_fma;
  logic is_fadd;
  logic is_fmul;
  logic is_compare;
  logic is_store;
  logic is_reduction;
  logic is_nb_load;
  logic is_nb_lo;
  logic is_nb_hi;
  logic uses_a;
  logic [2:0] asel;
  logic a_from_memory;

  assign is_fadd = d_opcode == OP_FADD;
  assign is_fmul = d_opcode == OP_FMUL;
  assign is_fma = (d_opcode == OP_FMA) || is_fadd || is_fmul;
  assign is_compare = (d_opcode == OP_MOV) || ((d_opcode >= OP_FEQ) && (d_opcode <= OP_CVTFI));
  assign is_store = d_opcode == OP_STORE;
  assign is_reduction = (d_opcode >= OP_RADD) && (d_opcode <= OP_ROR);
  assign is_nb_lo = d_opcode == OP_NBLO;
  assign is_nb_hi = d_opcode == OP_NBHI;
  assign is_nb_load = d_opcode == OP_NBLOAD;
  assign uses_a = is_fma || is_compare || is_reduction || is_nb_load;

  // asel 5 to 7 read as a register
  assign asel = (d_asel > ASEL_LANE) ? ASEL_REG : d_asel;
  assign a_from_memory = uses_a && (asel == ASEL_MEM);

  // The outer neighbor is the lower lane for the even lane and the higher lane
  // for the odd one. At a chain end the scalar takes its place.
  logic nb_from_outer;
  logic nb_from_pair;

  assign nb_from_outer = ODD ? is_nb_hi : is_nb_lo;
  assign nb_from_pair = ODD ? is_nb_lo : is_nb_hi;

  // R: read register

  logic r_valid;
  logic r_clk;
  logic [INDEX_BITS-1:0] r_rd;
  logic [INDEX_BITS-1:0] r_ra;
  logic [INDEX_BITS-1:0] r_rb;
  logic [INDEX_BITS-1:0] r_rc;
  logic [1:0] r_read;
  logic [1:0] r_store;
  logic [6:0] r_row;
  logic [31:0] r_scalar;
  logic r_where;
  logic r_elsewhere;
  logic r_endwhere;
  logic r_exec;
  logic r_fma;
  logic r_fadd;
  logic r_fmul;
  logic r_reduction;
  logic [5:0] r_opcode;
  logic r_nb_write;
  logic [3:0] r_nb_select;
  logic [7:0] r_a_select;

  clock_gate u_r_gate (
    .clk(clk),
    .enable(d_valid),
    .test_enable(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= d_valid;
  end

  // register numbers wrap modulo NUM_REGS
  always_ff @(posedge r_clk) begin
    r_rd <= INDEX_BITS'(d_rd % NUM_REGS);
    r_ra <= INDEX_BITS'(d_ra % NUM_REGS);
    r_rb <= INDEX_BITS'(d_rb % NUM_REGS);
    r_rc <= INDEX_BITS'(d_rc % NUM_REGS);
    r_read[0] <= a_from_memory && !d_bank;
    r_read[1] <= a_from_memory && d_bank;
    r_store[0] <= is_store && !d_bank;
    r_store[1] <= is_store && d_bank;
    r_row <= d_addr[7:1];
    r_scalar <= d_scalar;
    r_where <= d_opcode == OP_WHERE;
    r_elsewhere <= d_opcode == OP_ELSEWHERE;
    r_endwhere <= d_opcode == OP_ENDWHERE;
    r_exec <= is_fma || is_compare;
    r_fma <= is_fma;
    r_fadd <= is_fadd;
    r_fmul <= is_fmul;
    r_reduction <= is_reduction;
    r_opcode <= d_opcode;
    r_nb_write <= is_nb_lo || is_nb_hi || is_nb_load;
    r_nb_select[0] <= nb_from_outer && !chain_end;
    r_nb_select[1] <= nb_from_outer && chain_end;
    r_nb_select[2] <= nb_from_pair;
    r_nb_select[3] <= is_nb_load;
    r_a_select[0] <= asel == ASEL_REG;
    r_a_select[1] <= asel == ASEL_SCALAR;
    r_a_select[2] <= asel == ASEL_NEIGHBOR;
    r_a_select[3] <= asel == ASEL_LANE;
    r_a_select[4] <= (asel == ASEL_MEM) && !d_bank && !d_addr[0];
    r_a_select[5] <= (asel == ASEL_MEM) && !d_bank && d_addr[0];
    r_a_select[6] <= (asel == ASEL_MEM) && d_bank && !d_addr[0];
    r_a_select[7] <= (asel == ASEL_MEM) && d_bank && d_addr[0];
  end

  // register file

  logic w_valid;
  logic [INDEX_BITS-1:0] w_rd;
  logic [31:0] w_data;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;

  regfile #(
    .REGS(NUM_REGS),
    .INDEX_BITS(INDEX_BITS)
  ) u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(w_valid),
    .write_index(w_rd),
    .write_data(w_data),
    .read_index_a(r_ra),
    .read_index_b(r_rb),
    .read_index_c(r_rc),
    .read_data_a(read_a),
    .read_data_b(read_b),
    .read_data_c(read_c)
  );

  // predication

  logic enable;

  enable_stack u_enable_stack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(r_valid && r_where),
    .flip(r_valid && r_elsewhere),
    .pop(r_valid && r_endwhere),
    .condition(read_a != '0),
    .enable(enable)
  );

  // local memory

  logic [1:0] compute_use;
  logic [1:0] io_use;
  logic [63:0] store_data;
  logic [63:0] bank_rdata [2];

  assign store_data = {read_b, read_a};

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic ram_enable;
    logic ram_write;
    logic [6:0] ram_row;
    logic [63:0] ram_wdata;

    assign compute_use[k] = r_valid && (r_read[k] || r_store[k]);
    assign io_use[k] = io_access && (io_bank == 1'(k));

    // inactive lanes still read, because NBLOAD acts in every lane
    assign ram_enable = io_use[k] || (r_valid && (r_read[k] || (r_store[k] && enable)));
    assign ram_write = io_use[k] ? io_write : r_store[k];
    assign ram_row = io_use[k] ? io_row : r_row;
    assign ram_wdata = io_use[k] ? io_wdata : store_data;

    sram_bank u_bank (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .row(ram_row),
      .wdata(ram_wdata),
      .rdata(bank_rdata[k])
    );
  end

  assign bank0_rdata = bank_rdata[0];
  assign bank1_rdata = bank_rdata[1];

  // M: memory register

  logic m_valid;
  logic m_clk;
  logic m_active;
  logic [31:0] m_reg_a;
  logic [31:0] m_reg_b;
  logic [31:0] m_reg_c;
  logic [31:0] m_scalar;
  logic [INDEX_BITS-1:0] m_rd;
  logic m_exec;
  logic m_fma;
  logic m_fadd;
  logic m_fmul;
  logic m_reduction;
  logic [5:0] m_opcode;
  logic m_nb_write;
  logic [3:0] m_nb_select;
  logic [7:0] m_a_select;

  clock_gate u_m_gate (
    .clk(clk),
    .enable(r_valid),
    .test_enable(scan_en),
    .gated_clk(m_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      m_valid <= 1'b0;
    else
      m_valid <= r_valid;
  end

  always_ff @(posedge m_clk) begin
    m_active <= enable;
    m_reg_a <= read_a;
    m_reg_b <= read_b;
    m_reg_c <= read_c;
    m_scalar <= r_scalar;
    m_rd <= r_rd;
    m_exec <= r_exec;
    m_fma <= r_fma;
    m_fadd <= r_fadd;
    m_fmul <= r_fmul;
    m_reduction <= r_reduction;
    m_opcode <= r_opcode;
    m_nb_write <= r_nb_write;
    m_nb_select <= r_nb_select;
    m_a_select <= r_a_select;
  end

  // operand a
  // The selects are one-hot and registered, so only an AND-OR lies between the
  // bank outputs and the E1, neighbor and reduction registers.
  logic [31:0] lane_index;
  logic [31:0] a_value;

  assign lane_index = {28'd0, part_id, ODD};

  assign a_value = ({32{m_a_select[0]}} & m_reg_a)
                 | ({32{m_a_select[1]}} & m_scalar)
                 | ({32{m_a_select[2]}} & nb_out)
                 | ({32{m_a_select[3]}} & lane_index)
                 | ({32{m_a_select[4]}} & bank_rdata[0][31:0])
                 | ({32{m_a_select[5]}} & bank_rdata[0][63:32])
                 | ({32{m_a_select[6]}} & bank_rdata[1][31:0])
                 | ({32{m_a_select[7]}} & bank_rdata[1][63:32]);

  // neighbor register, written in every lane whatever the predicate
  logic nb_load;
  logic nb_clk;
  logic [31:0] nb_next;

  assign nb_load = rst || (m_valid && m_nb_write);
  assign nb_next = ({32{m_nb_select[0]}} & nb_outer_in)
                 | ({32{m_nb_select[1]}} & m_scalar)
                 | ({32{m_nb_select[2]}} & nb_pair_in)
                 | ({32{m_nb_select[3]}} & a_value);

  clock_gate u_nb_gate (
    .clk(clk),
    .enable(nb_load),
    .test_enable(scan_en),
    .gated_clk(nb_clk)
  );

  always_ff @(posedge nb_clk) begin
    if (rst)
      nb_out <= '0;
    else
      nb_out <= nb_next;
  end

  // lane reduction register
  logic red_valid_m;
  logic red_load;
  logic red_clk;

  assign red_load = m_valid && m_reduction;

  clock_gate u_red_gate (
    .clk(clk),
    .enable(red_load),
    .test_enable(scan_en),
    .gated_clk(red_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      red_valid_m <= 1'b0;
    else
      red_valid_m <= red_load;
  end

  always_ff @(posedge red_clk) begin
    red_op <= m_opcode[2:0];
    red_active <= m_active;
    red_value <= a_value;
  end

  assign red_valid = red_valid_m;

  // E1: operand registers
  // Inactive lanes send nothing down the execute pipeline.
  logic e1_load;
  logic e1_valid;
  logic e1_clk;
  logic [31:0] e1_a;
  logic [31:0] e1_b;
  logic [31:0] e1_c;
  logic [5:0] e1_opcode;
  logic e1_fma;
  logic [INDEX_BITS-1:0] e1_rd;

  assign e1_load = m_valid && m_active && m_exec;

  clock_gate u_e1_gate (
    .clk(clk),
    .enable(e1_load),
    .test_enable(scan_en),
    .gated_clk(e1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      e1_valid <= 1'b0;
    else
      e1_valid <= e1_load;
  end

  always_ff @(posedge e1_clk) begin
    e1_a <= a_value;
    e1_b <= m_fadd ? FP_ONE : m_reg_b;
    e1_c <= m_fmul ? FP_MINUS_ZERO : m_reg_c;
    e1_opcode <= m_opcode;
    e1_fma <= m_fma;
    e1_rd <= m_rd;
  end

  // E1 to E4: FMA and compare

  logic [31:0] fma_result;
  logic [31:0] compare_result;

  fp_fma u_fma (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(e1_valid && e1_fma),
    .a(e1_a),
    .b(e1_b),
    .c(e1_c),
    .result(fma_result)
  );

  fp_cmp u_cmp (
    .opcode(e1_opcode),
    .a(e1_a),
    .b(e1_b),
    .result(compare_result)
  );

  // The compare result waits beside the FMA pipeline until W. Index 0 of the
  // arrays below is E1 and index 4 is W.
  logic [4:0] e_valid;
  logic [4:0] e_fma;
  logic [INDEX_BITS-1:0] e_rd [5];
  logic [31:0] e_compare [5];

  assign e_valid[0] = e1_valid;
  assign e_fma[0] = e1_fma;
  assign e_rd[0] = e1_rd;
  assign e_compare[0] = compare_result;

  for (genvar s = 1; s < 5; s++) begin : g_stage
    logic valid;
    logic fma;
    logic [INDEX_BITS-1:0] rd;
    logic [31:0] compare;
    logic control_clk;
    logic compare_clk;

    clock_gate u_control_gate (
      .clk(clk),
      .enable(e_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk(control_clk)
    );

    clock_gate u_compare_gate (
      .clk(clk),
      .enable(e_valid[s-1] && !e_fma[s-1]),
      .test_enable(scan_en),
      .gated_clk(compare_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= e_valid[s-1];
    end

    always_ff @(posedge control_clk) begin
      fma <= e_fma[s-1];
      rd <= e_rd[s-1];
    end

    always_ff @(posedge compare_clk) begin
      compare <= e_compare[s-1];
    end

    assign e_valid[s] = valid;
    assign e_fma[s] = fma;
    assign e_rd[s] = rd;
    assign e_compare[s] = compare;
  end

  // W: register write

  assign w_valid = e_valid[4];
  assign w_rd = e_rd[4];
  assign w_data = e_fma[4] ? fma_result : e_compare[4];

endmodule
