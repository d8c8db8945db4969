// Self-checking testbench of fp_cmp against the C library
module tb_fp_cmp;

  import simd_pkg::*;

  import "DPI-C" function int unsigned ref_cmp(input int unsigned opcode, input int unsigned a, input int unsigned b);

  localparam int RANDOM_VECTORS = 100000;
  localparam int MAX_REPORTS = 20;

  logic [5:0] opcode = OP_MOV;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] result;

  fp_cmp dut (
    .opcode(opcode),
    .a(a),
    .b(b),
    .result(result)
  );

  logic [5:0] functions [13] = '{
    OP_MOV, OP_FEQ, OP_FLT, OP_FLE, OP_FMIN, OP_FMAX, OP_IEQ, OP_ILT, OP_ILE, OP_IMIN, OP_IMAX,
    OP_CVTIF, OP_CVTFI
  };

  // edge values as floats and as integers, used in every pair
  logic [31:0] specials [34] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h80000001, 32'h007FFFFF, 32'h00800000,
    32'h3F000000, 32'hBF000000, 32'h3F800000, 32'hBF800000, 32'h3FC00000, 32'hBFC00000,
    32'h40200000, 32'hC0200000, 32'h4EFFFFFF, 32'h4F000000, 32'hCF000000, 32'hCF000001,
    32'h7F7FFFFF, 32'hFF7FFFFF, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'hFFC00000,
    32'h7F800001, 32'h7FFFFFFF, 32'h7FFFFFC0, 32'h7FFFFFFE, 32'h80000002, 32'h00FFFFFF,
    32'h01000001, 32'h01000003, 32'hFEFFFFFF, 32'hFFFFFFFF
  };

  int passed = 0;
  int failed = 0;
  int random_vectors = RANDOM_VECTORS;

  task automatic check(input logic [5:0] op, input logic [31:0] op_a, input logic [31:0] op_b, input string kind);
    logic [31:0] expected;
    opcode = op;
    a = op_a;
    b = op_b;
    #1;
    expected = ref_cmp(32'(op), op_a, op_b);
    if (result === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_REPORTS) begin
        $display("MISMATCH %s opcode=%02h: a=%08h b=%08h result=%08h expected=%08h", kind, op, op_a, op_b, result, expected);
      end
    end
  endtask

  function automatic logic coin();
    return 1'($urandom_range(1));
  endfunction

  function automatic logic [31:0] pack(input logic sign, input int exponent, input logic [22:0] fraction);
    int clamped;
    clamped = exponent < 0 ? 0 : (exponent > 255 ? 255 : exponent);
    return {sign, 8'(clamped), fraction};
  endfunction

  function automatic logic [22:0] random_fraction();
    case ($urandom_range(5))
      0: return 23'd0;
      1: return 23'h7FFFFF;
      2: return 23'(1) << $urandom_range(22);
      default: return 23'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] random_float();
    case ($urandom_range(9))
      0: return $urandom;
      1: return pack(coin(), 0, random_fraction());
      2: return pack(coin(), 255, random_fraction());
      3: return coin() ? 32'h80000000 : 32'h00000000;
      default: return pack(coin(), $urandom_range(1, 254), random_fraction());
    endcase
  endfunction

  // second operand near the first: equal, the other zero, one step away, same exponent
  function automatic logic [31:0] partner(input logic [31:0] x, input logic integer_compare);
    case ($urandom_range(7))
      0: return x;
      1: return x ^ 32'h80000000;
      2: return x + 32'd1;
      3: return x - 32'd1;
      4: return integer_compare ? $urandom : {x[31:23], 23'($urandom)};
      5: return integer_compare ? {x[31], 31'($urandom)} : random_float();
      default: return integer_compare ? $urandom : random_float();
    endcase
  endfunction

  // integers of every bit length, and ties where the bits below the 24 kept ones are 10..0
  function automatic logic [31:0] random_integer();
    logic [31:0] value;
    int width;
    width = $urandom_range(1, 32);
    value = $urandom & ((width == 32) ? 32'hFFFFFFFF : ((32'd1 << width) - 1));
    if ($urandom_range(7) == 0) begin
      value = {7'd0, 1'b1, 23'($urandom), 1'b1} << $urandom_range(7);
    end else if ($urandom_range(7) == 0) begin
      value = coin() ? 32'h80000000 : 32'h7FFFFFFF;
    end
    return coin() ? -value : value;
  endfunction

  // floats around the int32 range and halfway between integers
  function automatic logic [31:0] random_convertible();
    logic [22:0] fraction;
    int exponent;
    exponent = $urandom_range(118, 162);
    fraction = random_fraction();
    if ($urandom_range(3) == 0 && exponent >= 127 && exponent < 150) begin
      fraction = (fraction & ~((23'd1 << (150 - exponent)) - 23'd1)) | (23'd1 << (149 - exponent));
    end
    if ($urandom_range(7) == 0) begin
      return random_float();
    end
    return pack(coin(), exponent, fraction);
  endfunction

  initial begin
    int seed;
    logic [31:0] x;
    logic integer_compare;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%d", random_vectors));
    void'($urandom(seed));

    // every pair of edge values under every function
    foreach (functions[f]) begin
      foreach (specials[i]) begin
        foreach (specials[j]) begin
          check(functions[f], specials[i], specials[j], "special");
        end
      end
    end

    foreach (functions[f]) begin
      integer_compare = (functions[f] >= OP_IEQ) && (functions[f] <= OP_IMAX);
      for (int n = 0; n < random_vectors; n++) begin
        case (functions[f])
          OP_CVTIF: begin
            check(functions[f], random_integer(), $urandom, "random");
          end
          OP_CVTFI: begin
            check(functions[f], random_convertible(), $urandom, "random");
          end
          default: begin
            x = integer_compare ? random_integer() : random_float();
            check(functions[f], x, partner(x, integer_compare), "random");
          end
        endcase
      end
    end

    $display("fp_cmp: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
