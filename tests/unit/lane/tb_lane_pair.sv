// Unit testbench of one lane_pair, driven and checked at its ports against a reference model
module tb_lane_pair;
  import simd_pkg::*;

  // Ops are driven in slot s, which the partition registers as cycle 3 of the
  // pipeline. These offsets count cycles from the slot.
  localparam int RED_DELAY = 6;
  localparam int NB_DELAY = 5;
  localparam int NB_USE = 4;
  localparam int HAZARD = 6;
  localparam int IO_DELAY = 3;
  localparam int RING = 16;

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  // clock and DUT

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst;
  logic bc_valid;
  logic [63:0] bc_op;
  logic [31:0] bc_scalar;
  logic io_valid;
  logic io_write;
  logic [2:0] io_part;
  logic io_bank;
  logic [6:0] io_row;
  logic [127:0] io_wdata;
  logic io_rvalid;
  logic [127:0] io_rdata;
  logic red_valid;
  logic [2:0] red_op;
  logic red_active;
  logic red_lane;
  logic [31:0] red_data;
  logic [31:0] nb_lo_in;
  logic [31:0] nb_lo_out;
  logic [31:0] nb_hi_in;
  logic [31:0] nb_hi_out;
  logic [2:0] part_id;
  logic chain_lo_end;
  logic chain_hi_end;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lane_pair u_dut (
    .clk(clk),
    .rst(rst),
    .bc_valid(bc_valid),
    .bc_op(bc_op[34:0]),
    .bc_asel(bc_op[57:55]),
    .bc_scalar(bc_scalar),
    .io_valid(io_valid),
    .io_write(io_write),
    .io_part(io_part),
    .io_bank(io_bank),
    .io_row(io_row),
    .io_wdata(io_wdata),
    .io_rvalid(io_rvalid),
    .io_rdata(io_rdata),
    .red_valid(red_valid),
    .red_op(red_op),
    .red_active(red_active),
    .red_lane(red_lane),
    .red_data(red_data),
    .nb_lo_in(nb_lo_in),
    .nb_lo_out(nb_lo_out),
    .nb_hi_in(nb_hi_in),
    .nb_hi_out(nb_hi_out),
    .part_id(part_id),
    .chain_lo_end(chain_lo_end),
    .chain_hi_end(chain_hi_end),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test state

  int part;
  int seed;
  int random_ops;
  int cycle;
  int checks;
  int errors;

  typedef struct {
    int cycle;
    logic [2:0] op;
    logic active;
    logic lane;
    logic [31:0] data;
  } red_expect_t;

  typedef struct {
    int cycle;
    logic [127:0] data;
  } io_expect_t;

  red_expect_t red_queue[$];
  io_expect_t io_queue[$];

  logic [31:0] nb_expect [RING][2];
  logic [31:0] nb_lo_ring [RING];
  logic [31:0] nb_hi_ring [RING];
  int quiet_until;

  // random I/O traffic on one bank
  bit io_traffic;
  bit io_traffic_bank;

  // reference model
  logic [31:0] model_regs [2][NUM_REGS];
  bit model_enable [2];
  bit model_stack [2][8];
  logic [31:0] model_nb [2];
  logic [63:0] model_mem [2][2][128];
  int ready_slot [NUM_REGS];

  // reporting

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic void check32(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: got %h, expected %h", what, got, want));
  endfunction

  // Bank ownership
  // I/O and compute never use one bank in the same cycle. The check starts
  // once the lanes have seen their reset, because a random start state may
  // show anything before that. +force_bank_conflict forces one conflict
  // after reset, so the check is seen to fail.
  bit lanes_reset;
  bit force_bank_conflict;

  always @(posedge clk) begin
    if (u_dut.u_lane_even.rst === 1'b1 && u_dut.u_lane_odd.rst === 1'b1)
      lanes_reset <= 1'b1;
    if (lanes_reset && u_dut.u_lane_even.rst === 1'b0) begin
      checks++;
      if ((u_dut.u_lane_even.io_use & u_dut.u_lane_even.compute_use) != 2'b00)
        fail($sformatf("even lane: I/O and compute use bank mask %b together",
          u_dut.u_lane_even.io_use & u_dut.u_lane_even.compute_use));
      if ((u_dut.u_lane_odd.io_use & u_dut.u_lane_odd.compute_use) != 2'b00)
        fail($sformatf("odd lane: I/O and compute use bank mask %b together",
          u_dut.u_lane_odd.io_use & u_dut.u_lane_odd.compute_use));
    end
  end

  initial begin
    force_bank_conflict = $test$plusargs("force_bank_conflict");
    if (force_bank_conflict) begin
      wait (lanes_reset && u_dut.u_lane_even.rst === 1'b0);
      repeat (20) @(posedge clk);
      @(negedge clk);
      force u_dut.u_lane_even.io_use = 2'b01;
      force u_dut.u_lane_even.compute_use = 2'b01;
      @(negedge clk);
      release u_dut.u_lane_even.io_use;
      release u_dut.u_lane_even.compute_use;
    end
  end

  // op encoding

  function automatic logic [63:0] make_op(logic [5:0] opcode, int rd, int ra, int rb, int rc,
                                          int asel, bit bank, int addr);
    logic [63:0] op;
    op = '0;
    op[F_OPCODE_LO +: 6] = opcode;
    op[F_RD_LO +: 5] = 5'(rd);
    op[F_RA_LO +: 5] = 5'(ra);
    op[F_RB_LO +: 5] = 5'(rb);
    op[F_RC_LO +: 5] = 5'(rc);
    op[F_BANK] = bank;
    op[F_ADDR_LO +: 8] = 8'(addr);
    op[F_ASEL_LO +: 3] = 3'(asel);
    return op;
  endfunction

  // FP helpers of the model

  function automatic bit is_nan(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != '0);
  endfunction

  function automatic bit is_zero(logic [31:0] x);
    return x[30:0] == '0;
  endfunction

  // a < b for numbers, with -0 equal to +0
  function automatic bit fp_less(logic [31:0] a, logic [31:0] b);
    if (is_zero(a) && is_zero(b))
      return 1'b0;
    if (a[31] != b[31])
      return a[31];
    if (!a[31])
      return a[30:0] < b[30:0];
    return a[30:0] > b[30:0];
  endfunction

  // a < b for numbers, with -0 below +0
  function automatic bit fp_before(logic [31:0] a, logic [31:0] b);
    if (is_zero(a) && is_zero(b))
      return a[31] && !b[31];
    return fp_less(a, b);
  endfunction

  function automatic logic [31:0] fp_min(logic [31:0] a, logic [31:0] b);
    if (is_nan(a) && is_nan(b))
      return CANONICAL_NAN;
    if (is_nan(a))
      return b;
    if (is_nan(b))
      return a;
    return fp_before(b, a) ? b : a;
  endfunction

  function automatic logic [31:0] fp_max(logic [31:0] a, logic [31:0] b);
    if (is_nan(a) && is_nan(b))
      return CANONICAL_NAN;
    if (is_nan(a))
      return b;
    if (is_nan(b))
      return a;
    return fp_before(a, b) ? b : a;
  endfunction

  // value * 2^-scale, rounded to nearest even; no overflow or subnormal results
  function automatic logic [31:0] to_float(longint value, int scale);
    bit sign;
    logic [63:0] magnitude;
    int msb;
    int shift;
    logic [63:0] mantissa;
    logic [63:0] rest;
    logic [63:0] half;
    int exponent;
    if (value == 0)
      return '0;
    sign = value < 0;
    magnitude = sign ? 64'(-value) : 64'(value);
    msb = 63;
    while (!magnitude[msb])
      msb--;
    exponent = msb - scale;
    if (msb > 23) begin
      shift = msb - 23;
      mantissa = magnitude >> shift;
      rest = magnitude & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if ((rest > half) || ((rest == half) && mantissa[0]))
        mantissa++;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
    end else begin
      mantissa = magnitude << (23 - msb);
    end
    return {sign, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] float_to_int(logic [31:0] x);
    int exponent;
    logic [63:0] mantissa;
    logic [63:0] magnitude;
    logic [63:0] rest;
    logic [63:0] half;
    int shift;
    if (is_nan(x))
      return '0;
    exponent = int'(x[30:23]) - 127;
    if (exponent >= 31)
      return x[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    if (x[30:23] == '0)
      return '0;
    mantissa = {40'd1, x[22:0]};
    shift = 23 - exponent;
    if (shift <= 0) begin
      magnitude = mantissa << (-shift);
    end else if (shift > 40) begin
      magnitude = '0;
    end else begin
      magnitude = mantissa >> shift;
      rest = mantissa & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if ((rest > half) || ((rest == half) && magnitude[0]))
        magnitude++;
    end
    if (!x[31] && (magnitude > 64'h7FFF_FFFF))
      return 32'h7FFF_FFFF;
    return x[31] ? 32'(-magnitude) : 32'(magnitude);
  endfunction

  // A float as m * 2^-8 with |m| < 2^26, or fail: the FMA model is exact only there.
  function automatic longint fixed_of(logic [31:0] x, output bit ok);
    int exponent;
    longint m;
    ok = 1'b1;
    if (is_zero(x))
      return 0;
    if ((x[30:23] == '0) || (x[30:23] == 8'hFF)) begin
      ok = 1'b0;
      return 0;
    end
    exponent = int'(x[30:23]) - 142;
    m = longint'({1'b1, x[22:0]});
    if (exponent >= 0) begin
      m = m << exponent;
    end else if (exponent > -24) begin
      if ((m & ((longint'(1) << (-exponent)) - 1)) != 0)
        ok = 1'b0;
      m = m >> (-exponent);
    end else begin
      ok = 1'b0;
    end
    if (m >= (longint'(1) << 26))
      ok = 1'b0;
    return x[31] ? -m : m;
  endfunction

  function automatic logic [31:0] fma_model(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    bit ok_a;
    bit ok_b;
    bit ok_c;
    longint fa;
    longint fb;
    longint fc;
    longint sum;
    fa = fixed_of(a, ok_a);
    fb = fixed_of(b, ok_b);
    fc = fixed_of(c, ok_c);
    if (!(ok_a && ok_b && ok_c)) begin
      fail($sformatf("test bug: FMA operands %h %h %h outside the model's range", a, b, c));
      return 'x;
    end
    sum = fa * fb + (fc <<< 8);
    if (sum == 0)
      return {(a[31] ^ b[31]) && c[31] && (fa * fb == 0), 31'd0};
    return to_float(sum, 16);
  endfunction

  function automatic logic [31:0] execute(logic [5:0] opcode, logic [31:0] a, logic [31:0] b,
                                          logic [31:0] c);
    case (opcode)
      OP_FMA:
        return fma_model(a, b, c);
      OP_FADD:
        return fma_model(a, ONE, c);
      OP_FMUL:
        return fma_model(a, b, MINUS_ZERO);
      OP_MOV:
        return a;
      OP_FEQ:
        return 32'(!is_nan(a) && !is_nan(b) && !fp_less(a, b) && !fp_less(b, a));
      OP_FLT:
        return 32'(!is_nan(a) && !is_nan(b) && fp_less(a, b));
      OP_FLE:
        return 32'(!is_nan(a) && !is_nan(b) && !fp_less(b, a));
      OP_FMIN:
        return fp_min(a, b);
      OP_FMAX:
        return fp_max(a, b);
      OP_IEQ:
        return 32'(a == b);
      OP_ILT:
        return 32'($signed(a) < $signed(b));
      OP_ILE:
        return 32'($signed(a) <= $signed(b));
      OP_IMIN:
        return ($signed(a) < $signed(b)) ? a : b;
      OP_IMAX:
        return ($signed(a) > $signed(b)) ? a : b;
      OP_CVTIF:
        return to_float(longint'($signed(a)), 0);
      OP_CVTFI:
        return float_to_int(a);
      default:
        return 'x;
    endcase
  endfunction

  function automatic bit writes_register(logic [5:0] opcode);
    return ((opcode >= OP_FMA) && (opcode <= OP_MOV)) || ((opcode >= OP_FEQ) && (opcode <= OP_CVTFI));
  endfunction

  function automatic bit uses_a(logic [5:0] opcode);
    return writes_register(opcode) || (opcode == OP_NBLOAD) || ((opcode >= OP_RADD) && (opcode <= OP_ROR));
  endfunction

  function automatic bit reads_b(logic [5:0] opcode);
    return (opcode == OP_FMA) || (opcode == OP_FMUL) || (opcode == OP_STORE)
        || ((opcode >= OP_FEQ) && (opcode <= OP_IMAX));
  endfunction

  function automatic bit reads_c(logic [5:0] opcode);
    return (opcode == OP_FMA) || (opcode == OP_FADD);
  endfunction

  // reduction over the two lanes, lane 0 first
  function automatic red_expect_t reduce(logic [2:0] code, logic [31:0] value [2], bit active [2]);
    red_expect_t result;
    bit found;
    int best;
    bit better;
    result.op = code;
    result.active = active[0] || active[1];
    result.lane = 1'b0;
    found = 1'b0;
    best = 0;
    case (code)
      RED_ADD: begin
        result.data = (active[0] ? value[0] : 32'd0) + (active[1] ? value[1] : 32'd0);
        return result;
      end
      RED_OR: begin
        result.data = (active[0] ? value[0] : 32'd0) | (active[1] ? value[1] : 32'd0);
        for (int l = 1; l >= 0; l--)
          if (active[l])
            result.lane = 1'(l);
        for (int l = 1; l >= 0; l--)
          if (active[l] && (value[l] != 0))
            result.lane = 1'(l);
        return result;
      end
      default: begin
        for (int l = 0; l < 2; l++) begin
          if (!active[l])
            continue;
          if (!found) begin
            better = 1'b1;
          end else begin
            case (code)
              RED_IMIN:
                better = $signed(value[l]) < $signed(value[best]);
              RED_IMAX:
                better = $signed(value[l]) > $signed(value[best]);
              RED_FMIN:
                better = !is_nan(value[l]) && (is_nan(value[best]) || fp_before(value[l], value[best]));
              default:
                better = !is_nan(value[l]) && (is_nan(value[best]) || fp_before(value[best], value[l]));
            endcase
          end
          if (better) begin
            best = l;
            found = 1'b1;
          end
        end
        if (!found) begin
          case (code)
            RED_IMIN:
              result.data = 32'h7FFF_FFFF;
            RED_IMAX:
              result.data = 32'h8000_0000;
            default:
              result.data = CANONICAL_NAN;
          endcase
          return result;
        end
        result.lane = 1'(best);
        result.data = value[best];
        if (((code == RED_FMIN) || (code == RED_FMAX)) && is_nan(result.data))
          result.data = CANONICAL_NAN;
        return result;
      end
    endcase
  endfunction

  // one op through the model, in issue order
  task automatic model_execute(logic [63:0] op, logic [31:0] scalar);
    logic [5:0] opcode;
    int rd;
    int ra;
    int rb;
    int rc;
    int asel;
    bit bank;
    int row;
    logic [31:0] a [2];
    logic [31:0] b [2];
    logic [31:0] c [2];
    logic [31:0] nb_old [2];
    bit active [2];
    red_expect_t expect_red;
    opcode = op[F_OPCODE_LO +: 6];
    rd = int'(op[F_RD_LO +: 5]) % NUM_REGS;
    ra = int'(op[F_RA_LO +: 5]) % NUM_REGS;
    rb = int'(op[F_RB_LO +: 5]) % NUM_REGS;
    rc = int'(op[F_RC_LO +: 5]) % NUM_REGS;
    asel = int'(op[F_ASEL_LO +: 3]);
    if (asel > 4)
      asel = 0;
    bank = op[F_BANK];
    row = int'(op[F_ADDR_LO + 1 +: 7]);
    for (int l = 0; l < 2; l++) begin
      case (asel)
        0: a[l] = model_regs[l][ra];
        1: a[l] = scalar;
        2: a[l] = op[F_ADDR_LO] ? model_mem[l][bank][row][63:32] : model_mem[l][bank][row][31:0];
        3: a[l] = model_nb[l];
        default: a[l] = 32'(2 * part + l);
      endcase
      b[l] = model_regs[l][rb];
      c[l] = model_regs[l][rc];
      nb_old[l] = model_nb[l];
      active[l] = model_enable[l];
    end

    if (writes_register(opcode)) begin
      for (int l = 0; l < 2; l++)
        if (model_enable[l])
          model_regs[l][rd] = execute(opcode, a[l], b[l], c[l]);
      ready_slot[rd] = cycle + HAZARD;
    end

    case (opcode)
      OP_STORE: begin
        for (int l = 0; l < 2; l++)
          if (model_enable[l])
            model_mem[l][bank][row] = {model_regs[l][rb], model_regs[l][ra]};
      end
      OP_NBLO: begin
        model_nb[0] = chain_lo_end ? scalar : nb_lo_ring[(cycle + NB_USE) % RING];
        model_nb[1] = nb_old[0];
      end
      OP_NBHI: begin
        model_nb[1] = chain_hi_end ? scalar : nb_hi_ring[(cycle + NB_USE) % RING];
        model_nb[0] = nb_old[1];
      end
      OP_NBLOAD: begin
        model_nb[0] = a[0];
        model_nb[1] = a[1];
      end
      OP_WHERE: begin
        for (int l = 0; l < 2; l++) begin
          for (int k = 7; k > 0; k--)
            model_stack[l][k] = model_stack[l][k-1];
          model_stack[l][0] = model_enable[l];
          model_enable[l] = model_enable[l] && (model_regs[l][ra] != 0);
        end
      end
      OP_ELSEWHERE: begin
        for (int l = 0; l < 2; l++)
          model_enable[l] = model_stack[l][0] && !model_enable[l];
      end
      OP_ENDWHERE: begin
        for (int l = 0; l < 2; l++) begin
          model_enable[l] = model_stack[l][0];
          for (int k = 0; k < 7; k++)
            model_stack[l][k] = model_stack[l][k+1];
        end
      end
      default: begin
        if ((opcode >= OP_RADD) && (opcode <= OP_ROR)) begin
          expect_red = reduce(opcode[2:0], a, active);
          expect_red.cycle = cycle + RED_DELAY;
          red_queue.push_back(expect_red);
        end
      end
    endcase
  endtask

  // a source register still to be written holds the op, as the issue unit does
  function automatic bit sources_ready(logic [63:0] op);
    logic [5:0] opcode;
    int asel;
    bit reads_a;
    int ra;
    int rb;
    int rc;
    opcode = op[F_OPCODE_LO +: 6];
    asel = int'(op[F_ASEL_LO +: 3]);
    ra = int'(op[F_RA_LO +: 5]) % NUM_REGS;
    rb = int'(op[F_RB_LO +: 5]) % NUM_REGS;
    rc = int'(op[F_RC_LO +: 5]) % NUM_REGS;
    reads_a = (uses_a(opcode) && ((asel == 0) || (asel > 4))) || (opcode == OP_WHERE) || (opcode == OP_STORE);
    if (reads_a && (ready_slot[ra] > cycle))
      return 1'b0;
    if (reads_b(opcode) && (ready_slot[rb] > cycle))
      return 1'b0;
    if (reads_c(opcode) && (ready_slot[rc] > cycle))
      return 1'b0;
    return 1'b1;
  endfunction

  // cycle loop

  task automatic io_model(logic [2:0] target, bit write, bit bank, logic [6:0] row, logic [127:0] data);
    io_expect_t expect_io;
    if (target != 3'(part))
      return;
    if (write) begin
      model_mem[0][bank][row] = data[63:0];
      model_mem[1][bank][row] = data[127:64];
    end else begin
      expect_io.cycle = cycle + IO_DELAY;
      expect_io.data = {model_mem[1][bank][row], model_mem[0][bank][row]};
      io_queue.push_back(expect_io);
    end
  endtask

  task automatic check_cycle();
    if (cycle < quiet_until)
      return;

    check32("nb_lo_out", nb_lo_out, nb_expect[cycle % RING][0]);
    check32("nb_hi_out", nb_hi_out, nb_expect[cycle % RING][1]);

    checks++;
    if ((red_queue.size() > 0) && (red_queue[0].cycle == cycle)) begin
      if (red_valid !== 1'b1) begin
        fail("red_valid missing");
      end else begin
        check32("red_op", 32'(red_op), 32'(red_queue[0].op));
        check32("red_active", 32'(red_active), 32'(red_queue[0].active));
        check32("red_lane", 32'(red_lane), 32'(red_queue[0].lane));
        check32("red_data", red_data, red_queue[0].data);
      end
      void'(red_queue.pop_front());
    end else if (red_valid !== 1'b0) begin
      fail("unexpected red_valid");
    end

    checks++;
    if ((io_queue.size() > 0) && (io_queue[0].cycle == cycle)) begin
      if (io_rvalid !== 1'b1) begin
        fail("io_rvalid missing");
      end else begin
        checks++;
        if (io_rdata !== io_queue[0].data)
          fail($sformatf("io_rdata: got %h, expected %h", io_rdata, io_queue[0].data));
      end
      void'(io_queue.pop_front());
    end else if ((io_rvalid !== 1'b0) || (io_rdata !== '0)) begin
      fail($sformatf("unexpected scatter data %b %h", io_rvalid, io_rdata));
    end
  endtask

  // Finishes the current cycle: drives the inputs chosen for it, checks the
  // outputs and moves to the middle of the next cycle. Inputs that carry no
  // valid are driven with random values.
  task automatic advance();
    if (io_traffic && !io_valid && (($urandom % 100) < 40)) begin
      io_valid = 1'b1;
      io_write = 1'($urandom);
      io_part = (($urandom % 4) == 0) ? 3'($urandom) : 3'(part);
      io_bank = io_traffic_bank;
      io_model(io_part, io_write, io_bank, io_row, io_wdata);
    end
    nb_lo_in = nb_lo_ring[cycle % RING];
    nb_hi_in = nb_hi_ring[cycle % RING];
    nb_expect[(cycle + NB_DELAY) % RING][0] = model_nb[0];
    nb_expect[(cycle + NB_DELAY) % RING][1] = model_nb[1];
    check_cycle();

    @(negedge clk);
    cycle++;
    bc_valid = 1'b0;
    bc_op = {$urandom, $urandom};
    bc_scalar = $urandom;
    io_valid = 1'b0;
    io_write = 1'($urandom);
    io_part = 3'($urandom);
    io_bank = 1'($urandom);
    io_row = 7'($urandom);
    io_wdata = {$urandom, $urandom, $urandom, $urandom};
    nb_lo_ring[(cycle + NB_USE) % RING] = $urandom;
    nb_hi_ring[(cycle + NB_USE) % RING] = $urandom;
  endtask

  // schedule
  // The tests below only append items to the schedule, which one loop then drives
  // cycle by cycle. An op waits there while a source register is still to be written.
  // The model executes each op as it is sent. Register contents come back through
  // STORE and scatter reads, and the reduction, scatter and neighbor outputs are
  // compared every cycle with what the model expects for that cycle.

  typedef enum {
    ITEM_OP,
    ITEM_IO,
    ITEM_IDLE,
    ITEM_TRAFFIC,
    ITEM_RESET
  } item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [63:0] op;
    logic [31:0] scalar;
    bit io;
    bit io_write;
    logic [2:0] io_part;
    bit io_bank;
    logic [6:0] io_row;
    logic [127:0] io_data;
    int count;
  } item_t;

  item_t schedule[$];
  int depth;

  function automatic item_t new_item(item_kind_t kind);
    item_t item;
    item.kind = kind;
    item.op = '0;
    item.scalar = '0;
    item.io = 1'b0;
    item.io_write = 1'b0;
    item.io_part = 3'(part);
    item.io_bank = 1'b0;
    item.io_row = '0;
    item.io_data = '0;
    item.count = 0;
    return item;
  endfunction

  function automatic void push_op(logic [63:0] op, logic [31:0] scalar);
    item_t item;
    item = new_item(ITEM_OP);
    item.op = op;
    item.scalar = scalar;
    schedule.push_back(item);
    case (op[F_OPCODE_LO +: 6])
      OP_WHERE:
        depth++;
      OP_ENDWHERE:
        depth--;
      default:
        ;
    endcase
  endfunction

  function automatic void push_io(bit write, logic [2:0] target, bit bank, int row, logic [127:0] data);
    item_t item;
    item = new_item(ITEM_IO);
    item.io = 1'b1;
    item.io_write = write;
    item.io_part = target;
    item.io_bank = bank;
    item.io_row = 7'(row);
    item.io_data = data;
    schedule.push_back(item);
  endfunction

  function automatic void gather(bit bank, int row, logic [127:0] data);
    push_io(1'b1, 3'(part), bank, row, data);
  endfunction

  function automatic void scatter(bit bank, int row);
    push_io(1'b0, 3'(part), bank, row, '0);
  endfunction

  function automatic void idle(int cycles);
    item_t item;
    item = new_item(ITEM_IDLE);
    item.count = cycles;
    schedule.push_back(item);
  endfunction

  function automatic void traffic(bit on, bit bank);
    item_t item;
    item = new_item(ITEM_TRAFFIC);
    item.count = on;
    item.io_bank = bank;
    schedule.push_back(item);
  endfunction

  function automatic void op_scalar(logic [5:0] opcode, int rd, logic [31:0] scalar);
    push_op(make_op(opcode, rd, 0, 0, 0, ASEL_SCALAR, 1'b0, 0), scalar);
  endfunction

  function automatic void op_regs(logic [5:0] opcode, int rd, int ra, int rb, int rc);
    push_op(make_op(opcode, rd, ra, rb, rc, ASEL_REG, 1'b0, 0), $urandom);
  endfunction

  function automatic void op_control(logic [5:0] opcode, int ra);
    push_op(make_op(opcode, 0, ra, 0, 0, 0, 1'b0, 0), $urandom);
  endfunction

  function automatic void store(int ra, int rb, bit bank, int row);
    push_op(make_op(OP_STORE, 0, ra, rb, 0, ASEL_REG, bank, 2 * row), $urandom);
  endfunction

  // Every register and every row of both banks is stored and read back. The
  // predicate stack is closed first, so that every lane stores.
  function automatic void check_state(int scratch_row);
    while (depth > 0)
      op_control(OP_ENDWHERE, 0);
    for (int r = 0; r < NUM_REGS; r += 2)
      store(r, r + 1, 1'b0, scratch_row + r / 2);
    idle(8);
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < 128; row++)
        scatter(1'(bank), row);
    idle(8);
  endfunction

  // Registers 12 to 15 hold 0, the lane index, an even-lane flag and an odd-lane
  // flag, for the predicated tests.
  function automatic void set_flags();
    op_scalar(OP_MOV, 12, 32'd0);
    push_op(make_op(OP_MOV, 13, 0, 0, 0, ASEL_LANE, 1'b0, 0), $urandom);
    op_scalar(OP_MOV, 14, 32'(2 * part));
    op_regs(OP_IEQ, 14, 13, 14, 0);
    op_regs(OP_IEQ, 15, 14, 12, 0);
  endfunction

  // the even lane gets one value and the odd lane the other
  function automatic void set_pair(int rd, logic [31:0] even_value, logic [31:0] odd_value);
    op_control(OP_WHERE, 14);
    op_scalar(OP_MOV, rd, even_value);
    op_control(OP_ELSEWHERE, 0);
    op_scalar(OP_MOV, rd, odd_value);
    op_control(OP_ENDWHERE, 0);
  endfunction

  // reduction with a chosen active mask (bit 0 even lane, bit 1 odd lane)
  function automatic void reduce_masked(logic [5:0] opcode, int ra, int mask);
    if (mask != 3)
      op_control(OP_WHERE, (mask == 0) ? 12 : (mask == 1) ? 14 : 15);
    op_control(opcode, ra);
    if (mask != 3)
      op_control(OP_ENDWHERE, 0);
  endfunction

  // directed tests

  function automatic void test_memory_io();
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < 128; row++)
        gather(1'(bank), row, {$urandom, $urandom, $urandom, $urandom});

    // accesses addressed to other partitions are ignored
    for (int i = 0; i < 16; i++)
      push_io(1'(i / 8), 3'(part + 1 + (i % 7)), 1'(i), i, {$urandom, $urandom, $urandom, $urandom});

    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < 128; row++)
        scatter(1'(bank), row);
    idle(4);
  endfunction

  function automatic void test_moves_and_loads();
    for (int r = 0; r < NUM_REGS; r++)
      op_scalar(OP_MOV, r, $urandom);

    // register numbers wrap, and asel 5 to 7 read a register
    push_op(make_op(OP_MOV, NUM_REGS + 3, 0, 0, 0, ASEL_SCALAR, 1'b0, 0), 32'h1234_5678);
    push_op(make_op(OP_MOV, 5, 31, 0, 0, ASEL_REG, 1'b0, 0), $urandom);
    push_op(make_op(OP_MOV, 6, 3, 0, 0, 5 + ($urandom % 3), 1'b0, 0), $urandom);

    // each bank half, then the lane index
    for (int i = 0; i < 8; i++)
      push_op(make_op(OP_MOV, i, 0, 0, 0, ASEL_MEM, 1'(i / 4), (i % 4) * 37 + i), $urandom);
    push_op(make_op(OP_MOV, 8, 0, 0, 0, ASEL_LANE, 1'b0, 0), $urandom);

    // a store followed at once by a load of the same row
    store(1, 2, 1'b1, 77);
    push_op(make_op(OP_MOV, 9, 0, 0, 0, ASEL_MEM, 1'b1, 2 * 77 + 1), $urandom);
    push_op(make_op(OP_MOV, 10, 0, 0, 0, ASEL_MEM, 1'b1, 2 * 77), $urandom);
  endfunction

  function automatic void test_integer();
    logic [31:0] values [6];
    values = '{32'd5, 32'hFFFF_FFFB, 32'd0, 32'h7FFF_FFFF, 32'h8000_0000, 32'd5};
    for (int i = 0; i < 6; i++)
      op_scalar(OP_MOV, i, values[i]);
    for (int i = 0; i < 6; i++) begin
      op_regs(OP_IEQ, 6, i, (i + 5) % 6, 0);
      op_regs(OP_ILT, 7, i, (i + 1) % 6, 0);
      op_regs(OP_ILE, 8, i, (i + 5) % 6, 0);
      op_regs(OP_IMIN, 9, i, (i + 2) % 6, 0);
      op_regs(OP_IMAX, 10, (i + 3) % 6, i, 0);
      store(6, 7, 1'b0, 100 + 2 * i);
      store(8, 9, 1'b0, 101 + 2 * i);
      store(10, 10, 1'b1, 100 + i);
    end
  endfunction

  // Dependent ops issue at the hazard distance and read through the write-first bypass.
  function automatic void test_bypass();
    op_scalar(OP_MOV, 0, 32'd1);
    for (int i = 1; i < 12; i++)
      op_regs(OP_IMAX, i, i - 1, 0, 0);
    op_scalar(OP_MOV, 1, 32'd7);
    op_regs(OP_ILT, 2, 0, 1, 0);
    op_regs(OP_MOV, 3, 2, 0, 0);
    store(2, 3, 1'b0, 90);
  endfunction

  function automatic void test_float();
    logic [31:0] values [8];
    values = '{32'h3F80_0000, 32'h4000_0000, 32'h4040_0000, 32'hBF00_0000,
               32'h8000_0000, 32'h0000_0000, 32'hC0E0_0000, 32'h3E80_0000};
    for (int i = 0; i < 8; i++)
      op_scalar(OP_MOV, i, values[i]);
    for (int i = 0; i < 8; i++) begin
      op_regs(OP_FMA, 8, i, (i + 1) % 8, (i + 2) % 8);
      op_regs(OP_FADD, 9, i, (i + 6) % 8, (i + 3) % 8);
      op_regs(OP_FMUL, 10, i, (i + 5) % 8, (i + 2) % 8);
      op_regs(OP_FLT, 11, i, (i + 1) % 8, 0);
      store(8, 9, 1'b0, 110 + i);
      store(10, 11, 1'b1, 110 + i);
    end

    // sign of exact zero results
    op_regs(OP_FADD, 8, 4, 6, 4);
    op_regs(OP_FADD, 9, 3, 2, 3);
    op_regs(OP_FMUL, 10, 4, 5, 1);
    op_regs(OP_FMA, 11, 3, 1, 0);
    store(8, 9, 1'b0, 118);
    store(10, 11, 1'b0, 119);

    // compare, min and max with signed zeros and a NaN
    op_scalar(OP_MOV, 6, CANONICAL_NAN);
    for (int i = 0; i < 4; i++) begin
      op_regs(OP_FEQ, 8, 4, 5 + (i % 2), 0);
      op_regs(OP_FLE, 9, 4 + (i % 3), 5, 0);
      op_regs(OP_FMIN, 10, 4 + i, 5 + (i % 2), 0);
      op_regs(OP_FMAX, 11, 4 + i, 6 - (i % 2), 0);
      store(8, 9, 1'b1, 118 + i);
      store(10, 11, 1'b1, 122 + i);
    end

    // conversions, with ties to even
    op_scalar(OP_MOV, 0, 32'hFFFF_FFF9);
    op_scalar(OP_MOV, 1, 32'h0100_0001);
    op_regs(OP_CVTIF, 2, 0, 0, 0);
    op_regs(OP_CVTIF, 3, 1, 0, 0);
    op_scalar(OP_MOV, 4, 32'h4020_0000);
    op_scalar(OP_MOV, 5, 32'hCF00_0001);
    op_regs(OP_CVTFI, 6, 4, 0, 0);
    op_regs(OP_CVTFI, 7, 5, 0, 0);
    store(2, 3, 1'b0, 126);
    store(6, 7, 1'b0, 127);
  endfunction

  function automatic void test_predication();
    set_flags();

    // nested WHERE, ELSEWHERE and ENDWHERE, with writes, stores and reductions under them
    op_scalar(OP_MOV, 0, 32'hAAAA_0000);
    store(0, 0, 1'b1, 60);
    op_control(OP_WHERE, 14);
    op_scalar(OP_MOV, 0, 32'hEEEE_0001);
    store(0, 0, 1'b1, 60);
    op_control(OP_WHERE, 12);
    op_scalar(OP_MOV, 1, 32'hDEAD_0002);
    op_control(OP_ELSEWHERE, 0);
    op_scalar(OP_MOV, 2, 32'hBEEF_0003);
    op_control(OP_RADD, 13);
    op_control(OP_ENDWHERE, 0);
    op_control(OP_ELSEWHERE, 0);
    op_scalar(OP_MOV, 3, 32'h0DD0_0004);
    store(3, 0, 1'b0, 61);
    op_control(OP_ROR, 13);
    op_control(OP_ENDWHERE, 0);

    // the full depth of the stack
    for (int i = 0; i < 8; i++)
      op_control(OP_WHERE, (i % 3 == 2) ? 14 : 13);
    op_scalar(OP_MOV, 4, 32'h5555_0005);
    for (int i = 0; i < 8; i++) begin
      op_control(OP_ELSEWHERE, 0);
      op_control(OP_ROR, 13);
      op_control(OP_ENDWHERE, 0);
    end
  endfunction

  function automatic void test_neighbor();
    set_flags();
    set_pair(0, 32'h1111_0000, 32'h2222_0000);
    push_op(make_op(OP_NBLOAD, 0, 0, 0, 0, ASEL_REG, 1'b0, 0), $urandom);

    // shifts back to back, each read at once, also under a predicate
    for (int i = 0; i < 4; i++) begin
      push_op(make_op(OP_NBLO, 0, 0, 0, 0, 0, 1'b0, 0), 32'h5C00_0000 + i);
      push_op(make_op(OP_MOV, 1 + i, 0, 0, 0, ASEL_NEIGHBOR, 1'b0, 0), $urandom);
    end
    op_control(OP_WHERE, 15);
    for (int i = 0; i < 4; i++)
      push_op(make_op(OP_NBHI, 0, 0, 0, 0, 0, 1'b0, 0), 32'h5D00_0000 + i);
    op_control(OP_RADD, 12);
    push_op(make_op(OP_NBLOAD, 0, 0, 0, 0, ASEL_SCALAR, 1'b0, 0), 32'h7777_7777);
    op_control(OP_ENDWHERE, 0);
    push_op(make_op(OP_NBLOAD, 0, 0, 0, 0, ASEL_MEM, 1'b1, 9), $urandom);
    push_op(make_op(OP_NBLO, 0, 0, 0, 0, 0, 1'b0, 0), $urandom);
    push_op(make_op(OP_RIMAX, 0, 0, 0, 0, ASEL_NEIGHBOR, 1'b0, 0), $urandom);
    push_op(make_op(OP_NBLOAD, 0, 0, 0, 0, ASEL_LANE, 1'b0, 0), $urandom);
    for (int i = 0; i < 6; i++)
      push_op(make_op(((i % 3) == 0) ? OP_NBHI : OP_NBLO, 0, 0, 0, 0, 0, 1'b0, 0), $urandom);
    store(1, 2, 1'b0, 50);
    store(3, 4, 1'b0, 51);
  endfunction

  function automatic void test_reductions();
    logic [31:0] even_values [12];
    logic [31:0] odd_values [12];
    set_flags();
    even_values = '{32'd7, 32'd7, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'h0,
                    32'h8000_0000, 32'h7FC0_0000, 32'h7F80_0001, 32'hBF80_0000, 32'h0, 32'h4000_0000};
    odd_values = '{32'd7, 32'd9, 32'd1, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0000,
                   32'h0, 32'h3F80_0000, 32'h7FC0_0000, 32'hFF80_0000, 32'h0, 32'h4000_0000};
    for (int i = 0; i < 12; i++) begin
      set_pair(0, even_values[i], odd_values[i]);
      for (int code = 0; code < 6; code++)
        for (int mask = 0; mask < 4; mask++)
          reduce_masked(OP_RADD + 6'(code), 0, mask);
    end

    // every operand source
    push_op(make_op(OP_RADD, 0, 0, 0, 0, ASEL_SCALAR, 1'b0, 0), 32'h0000_0100);
    push_op(make_op(OP_RIMIN, 0, 0, 0, 0, ASEL_LANE, 1'b0, 0), $urandom);
    push_op(make_op(OP_RIMAX, 0, 0, 0, 0, ASEL_MEM, 1'b0, 33), $urandom);
    push_op(make_op(OP_ROR, 0, 0, 0, 0, ASEL_NEIGHBOR, 1'b0, 0), $urandom);
  endfunction

  // random ops on one bank while I/O traffic runs on the other

  function automatic logic [31:0] random_value();
    case ($urandom % 8)
      0: return 32'($urandom % 4);
      1: return {$urandom % 2 == 1, 31'd0};
      2: return CANONICAL_NAN | 32'($urandom % 2);
      3: return 32'h7F80_0000 | {$urandom % 2 == 1, 31'd0};
      4: return 32'(int'($urandom % 200) - 100);
      5: return {1'($urandom), 8'(120 + $urandom % 40), 23'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  function automatic void random_op(bit bank);
    logic [5:0] opcode;
    int pick;
    int asel;
    logic [63:0] op;
    pick = $urandom % 100;
    if (pick < 12)
      opcode = OP_MOV;
    else if (pick < 27)
      opcode = OP_IEQ + 6'($urandom % 5);
    else if (pick < 37)
      opcode = OP_FEQ + 6'($urandom % 5);
    else if (pick < 42)
      opcode = OP_CVTIF + 6'($urandom % 2);
    else if (pick < 52)
      opcode = OP_STORE;
    else if (pick < 62)
      opcode = OP_NBLO + 6'($urandom % 3);
    else if (pick < 74)
      opcode = OP_WHERE + 6'($urandom % 3);
    else if (pick < 88)
      opcode = OP_RADD + 6'($urandom % 6);
    else if (pick < 92)
      opcode = OP_RELEASE;
    else if (pick < 96)
      opcode = OP_NOP;
    else
      opcode = 6'($urandom);

    // Ops that the issue unit would drop are not sent. The FMA family is left to
    // the directed test, because the model computes it only for short operands.
    if ((opcode == OP_WHERE) && (depth == 8))
      opcode = OP_ENDWHERE;
    if (((opcode == OP_ELSEWHERE) || (opcode == OP_ENDWHERE)) && (depth == 0))
      opcode = OP_WHERE;
    if ((opcode >= OP_FMA) && (opcode <= OP_FMUL))
      opcode = OP_NOP;

    asel = $urandom % 8;
    op = make_op(opcode, $urandom % 32, $urandom % 32, $urandom % 32, $urandom % 32, asel,
                 1'($urandom), $urandom % 256);
    // memory ops stay on the compute bank
    if ((opcode == OP_STORE) || (uses_a(opcode) && (asel == ASEL_MEM)))
      op[F_BANK] = bank;
    if (($urandom % 4) == 0)
      idle($urandom % 3);
    push_op(op, random_value());
  endfunction

  function automatic void test_random();
    for (int phase = 0; phase < 4; phase++) begin
      traffic(1'b1, 1'(phase + 1));
      for (int i = 0; i < random_ops; i++)
        random_op(1'(phase));
      idle(8);
      traffic(1'b0, 1'b0);
      idle(8);
      check_state(112);
    end
  endfunction

  // A reset in the middle of traffic loses whatever was in flight, so the
  // registers and banks are written again afterwards. An op and an I/O access
  // arrive in the first cycle after the reset.
  function automatic void test_reset();
    item_t item;
    traffic(1'b1, 1'b1);
    for (int i = 0; i < 40; i++)
      random_op(1'b0);
    traffic(1'b0, 1'b0);
    push_op(make_op(OP_NBLOAD, 0, 0, 0, 0, ASEL_SCALAR, 1'b0, 0), $urandom);
    push_op(make_op(OP_NBLO, 0, 0, 0, 0, 0, 1'b0, 0), $urandom);
    push_op(make_op(OP_NBHI, 0, 0, 0, 0, 0, 1'b0, 0), $urandom);
    item = new_item(ITEM_RESET);
    item.count = 3;
    schedule.push_back(item);
    depth = 0;

    item = new_item(ITEM_OP);
    item.op = make_op(OP_MOV, 0, 0, 0, 0, ASEL_SCALAR, 1'b0, 0);
    item.scalar = $urandom;
    item.io = 1'b1;
    item.io_write = 1'b1;
    item.io_bank = 1'b1;
    item.io_row = 7'd3;
    item.io_data = {$urandom, $urandom, $urandom, $urandom};
    schedule.push_back(item);

    for (int r = 1; r < NUM_REGS; r++)
      op_scalar(OP_MOV, r, $urandom);
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < 128; row++)
        gather(1'(bank), row, {$urandom, $urandom, $urandom, $urandom});
    push_op(make_op(OP_ROR, 0, 0, 0, 0, ASEL_LANE, 1'b0, 0), $urandom);
    check_state(112);
  endfunction

  // driver

  task automatic run_schedule();
    item_t item;
    while (schedule.size() > 0) begin
      item = schedule.pop_front();
      case (item.kind)
        ITEM_IDLE: begin
          repeat (item.count)
            advance();
        end
        ITEM_TRAFFIC: begin
          io_traffic = item.count != 0;
          io_traffic_bank = item.io_bank;
        end
        ITEM_RESET: begin
          quiet_until = 1 << 30;
          rst = 1'b1;
          repeat (item.count)
            advance();
          rst = 1'b0;
          quiet_until = cycle + 1;
          red_queue.delete();
          io_queue.delete();
          for (int l = 0; l < 2; l++) begin
            model_enable[l] = 1'b1;
            model_nb[l] = '0;
            for (int r = 0; r < NUM_REGS; r++)
              model_regs[l][r] = 'x;
          end
          for (int r = 0; r < NUM_REGS; r++)
            ready_slot[r] = 0;
          for (int c = 0; c < RING; c++) begin
            nb_expect[c][0] = '0;
            nb_expect[c][1] = '0;
          end
        end
        default: begin
          if (item.kind == ITEM_OP) begin
            while (!sources_ready(item.op))
              advance();
            model_execute(item.op, item.scalar);
            bc_valid = 1'b1;
            bc_op = item.op;
            bc_scalar = item.scalar;
          end
          if (item.io) begin
            io_valid = 1'b1;
            io_write = item.io_write;
            io_part = item.io_part;
            io_bank = item.io_bank;
            io_row = item.io_row;
            io_wdata = item.io_data;
            io_model(item.io_part, item.io_write, item.io_bank, item.io_row, item.io_data);
          end
          advance();
        end
      endcase
    end
  endtask

  // run

  initial begin
    if (!$value$plusargs("part=%d", part))
      part = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ops=%d", random_ops))
      random_ops = 400;
    void'($urandom(seed));

    part_id = 3'(part);
    chain_lo_end = part == 0;
    chain_hi_end = part == NUM_PARTS - 1;
    scan_en = 1'b0;
    scan_in = '0;
    rst = 1'b1;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_scalar = '0;
    io_valid = 1'b0;
    io_write = 1'b0;
    io_part = '0;
    io_bank = 1'b0;
    io_row = '0;
    io_wdata = '0;
    cycle = 0;
    quiet_until = 1 << 30;
    checks = 0;
    errors = 0;
    depth = 0;
    io_traffic = 1'b0;
    io_traffic_bank = 1'b0;
    for (int l = 0; l < 2; l++) begin
      model_enable[l] = 1'b1;
      model_nb[l] = '0;
      for (int r = 0; r < NUM_REGS; r++)
        model_regs[l][r] = 'x;
    end
    for (int r = 0; r < NUM_REGS; r++)
      ready_slot[r] = 0;
    for (int c = 0; c < RING; c++) begin
      nb_expect[c][0] = '0;
      nb_expect[c][1] = '0;
      nb_lo_ring[c] = $urandom;
      nb_hi_ring[c] = $urandom;
    end

    // reset, then the tests
    idle(6);
    schedule.push_back(new_item(ITEM_RESET));
    test_memory_io();
    test_moves_and_loads();
    test_integer();
    test_bypass();
    test_float();
    test_predication();
    test_neighbor();
    test_reductions();
    check_state(112);
    test_random();
    test_reset();
    idle(10);

    @(negedge clk);
    run_schedule();

    checks++;
    if ((red_queue.size() != 0) || (io_queue.size() != 0))
      fail($sformatf("%0d reductions and %0d scatter reads never arrived", red_queue.size(), io_queue.size()));

    $display("lane_pair part %0d seed %0d: %0d cycles, %0d checks, %0d errors", part, seed, cycle, checks, errors);
    if (errors != 0)
      $fatal(1, "lane_pair unit test failed");
    $finish;
  end

endmodule
