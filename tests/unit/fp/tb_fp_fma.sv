// Self-checking testbench of fp_fma against the C library's fmaf
module tb_fp_fma;

  import "DPI-C" function int unsigned ref_fma(input int unsigned a, input int unsigned b, input int unsigned c);
  import "DPI-C" function int unsigned ref_mul(input int unsigned a, input int unsigned b);

  localparam int RANDOM_VECTORS = 200000;
  localparam int SPECIAL_ROUNDS = 20000;
  localparam int LATENCY = 4;
  localparam int MAX_REPORTS = 20;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;

  logic clk = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] result;

  fp_fma dut (
    .clk(clk),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  always #5 clk = !clk;

  // operations in flight, index 0 driven last
  logic [LATENCY-1:0] flight_valid = '0;
  logic [31:0] flight_a [LATENCY];
  logic [31:0] flight_b [LATENCY];
  logic [31:0] flight_c [LATENCY];
  string flight_kind [LATENCY];

  int passed = 0;
  int failed = 0;
  int random_vectors = RANDOM_VECTORS;

  // result classes seen, to show that the biased vectors reach every range
  int seen_zero = 0;
  int seen_subnormal = 0;
  int seen_normal = 0;
  int seen_infinite = 0;
  int seen_nan = 0;

  function automatic void count_class(input logic [31:0] value);
    if (value[30:0] == 31'd0) begin
      seen_zero++;
    end else if (value[30:23] == 8'd0) begin
      seen_subnormal++;
    end else if (value[30:23] != 8'hFF) begin
      seen_normal++;
    end else if (value[22:0] == 23'd0) begin
      seen_infinite++;
    end else begin
      seen_nan++;
    end
  endfunction

  task automatic check_oldest();
    logic [31:0] expected;
    if (flight_valid[LATENCY - 1]) begin
      expected = ref_fma(flight_a[LATENCY - 1], flight_b[LATENCY - 1], flight_c[LATENCY - 1]);
      count_class(expected);
      if (result === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= MAX_REPORTS) begin
          $display("MISMATCH %s: a=%08h b=%08h c=%08h result=%08h expected=%08h", flight_kind[LATENCY - 1],
                   flight_a[LATENCY - 1], flight_b[LATENCY - 1], flight_c[LATENCY - 1], result, expected);
        end
      end
    end
  endtask

  // one clock: check the op that leaves, then present the next one
  task automatic step(input logic valid, input logic [31:0] op_a, input logic [31:0] op_b, input logic [31:0] op_c,
                      input string kind);
    @(negedge clk);
    check_oldest();
    for (int i = LATENCY - 1; i > 0; i--) begin
      flight_valid[i] = flight_valid[i - 1];
      flight_a[i] = flight_a[i - 1];
      flight_b[i] = flight_b[i - 1];
      flight_c[i] = flight_c[i - 1];
      flight_kind[i] = flight_kind[i - 1];
    end
    flight_valid[0] = valid;
    flight_a[0] = op_a;
    flight_b[0] = op_b;
    flight_c[0] = op_c;
    flight_kind[0] = kind;
    in_valid = valid;
    a = op_a;
    b = op_b;
    c = op_c;
  endtask

  // A tenth of the cycles carry no op and random operands, so the clock gates must hold
  // every stage that has no valid op.
  task automatic issue(input logic [31:0] op_a, input logic [31:0] op_b, input logic [31:0] op_c, input string kind);
    if ($urandom_range(9) == 0) begin
      step(1'b0, $urandom, $urandom, $urandom, "bubble");
    end
    step(1'b1, op_a, op_b, op_c, kind);
  endtask

  // value builders
  function automatic logic coin();
    return 1'($urandom_range(1));
  endfunction

  function automatic logic [31:0] pack(input logic sign, input int exponent, input logic [22:0] fraction);
    int clamped;
    clamped = exponent < 0 ? 0 : (exponent > 255 ? 255 : exponent);
    return {sign, 8'(clamped), fraction};
  endfunction

  function automatic logic [22:0] random_fraction();
    case ($urandom_range(7))
      0: return 23'd0;
      1: return 23'h7FFFFF;
      2: return 23'(1) << $urandom_range(22);
      3: return 23'($urandom) & 23'($urandom) & 23'($urandom);
      4: return 23'h7FFFFF ^ (23'(1) << $urandom_range(22));
      default: return 23'($urandom);
    endcase
  endfunction

  // an integer of up to 25 bits as a float scaled by 2^scale
  function automatic logic [31:0] integer_value(input logic sign, input int unsigned value, input int scale);
    int width;
    logic [31:0] normalized;
    width = $clog2(value + 1);
    normalized = 32'(value) << (24 - width);
    return pack(sign, 126 + width + scale, normalized[22:0]);
  endfunction

  // edge values, used in every combination
  logic [31:0] specials [32] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h80000001, 32'h00000003, 32'h007FFFFF,
    32'h807FFFFF, 32'h00400000, 32'h00800000, 32'h80800000, 32'h00800001, 32'h3F800000,
    32'hBF800000, 32'h3F800001, 32'h3F7FFFFF, 32'h3FC00000, 32'h40000000, 32'hC0400000,
    32'h3F000000, 32'h33800000, 32'h34000000, 32'h4B800000, 32'h5F000000, 32'h7F7FFFFF,
    32'hFF7FFFFF, 32'h7F000000, 32'h1F800000, 32'h7F800000, 32'hFF800000, 32'h7FC00000,
    32'h7F800001, 32'hFFC00001
  };

  task automatic run_specials();
    foreach (specials[i]) begin
      foreach (specials[j]) begin
        foreach (specials[k]) begin
          issue(specials[i], specials[j], specials[k], "special");
        end
      end
    end
  endtask

  // exact cancellation, x - x and the product minus its own rounding
  task automatic run_cancellation(input int count);
    logic [31:0] x;
    logic [31:0] y;
    for (int n = 0; n < count; n++) begin
      x = pack(coin(), $urandom_range(1, 254), random_fraction());
      issue(x, ONE, x ^ 32'h80000000, "x-x");
      issue(x, 32'hBF800000, x, "-x+x");
      x = pack(coin(), $urandom_range(40, 214), random_fraction());
      y = pack(coin(), 254 - int'(x[30:23]) + int'($urandom_range(250)) - 150, random_fraction());
      issue(x, y, ref_mul(x, y) ^ 32'h80000000, "cancel");
    end
  endtask

  // ties at the rounding point, in the normal and the subnormal range
  task automatic run_halfway(input int count);
    logic [31:0] x;
    logic [31:0] half;
    int unsigned m1;
    int unsigned m2;
    int scale;
    for (int n = 0; n < count; n++) begin
      x = pack(coin(), $urandom_range(26, 254), random_fraction());
      half = pack(coin(), int'(x[30:23]) - 24, 23'd0);
      issue(x, ONE, half, "tie-add");
      m1 = 32'h1001 | ($urandom_range(32'hFFF) << 1);
      m2 = 32'h801 | ($urandom_range(32'h7FF) << 1);
      case ($urandom_range(3))
        0: scale = -150;
        1: scale = -int'($urandom_range(151, 175));
        default: scale = int'($urandom_range(180)) - 90;
      endcase
      issue(integer_value(coin(), m1, scale / 2), integer_value(coin(), m2, scale - scale / 2),
            coin() ? 32'h00000000 : 32'h80000000, "tie-mul");
    end
  endtask

  // biased random operands: exponents that make the addend overlap, cancel, underflow
  // or overflow against the product, and subnormal or special operands now and then
  function automatic int random_exponent();
    case ($urandom_range(15))
      0: return 0;
      1: return 255;
      2: return 1;
      3: return 254;
      default: return $urandom_range(1, 254);
    endcase
  endfunction

  task automatic run_random(input int count);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int product_exp;
    int ex;
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(9))
        0, 1: begin
          issue($urandom, $urandom, $urandom, "uniform");
        end
        2: begin
          x = pack(coin(), random_exponent(), random_fraction());
          z = pack(coin(), random_exponent(), random_fraction());
          issue(x, ONE, z, "fadd");
        end
        3: begin
          x = pack(coin(), random_exponent(), random_fraction());
          y = pack(coin(), random_exponent(), random_fraction());
          issue(x, y, MINUS_ZERO, "fmul");
        end
        default: begin
          case ($urandom_range(4))
            0: product_exp = $urandom_range(0, 160) - 180;
            1: product_exp = $urandom_range(100, 140);
            2: product_exp = $urandom_range(0, 60) - 30;
            default: product_exp = $urandom_range(0, 250) - 125;
          endcase
          ex = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 254);
          if (ex == 0) begin
            x = pack(coin(), 0, random_fraction());
          end else begin
            x = pack(coin(), ex, random_fraction());
          end
          y = pack(coin(), product_exp + 254 - (ex == 0 ? 1 : ex), random_fraction());
          case ($urandom_range(3))
            0: z = pack(coin(), product_exp + 127 + $urandom_range(6) - 3, random_fraction());
            1: z = pack(coin(), product_exp + 127 + $urandom_range(100) - 50, random_fraction());
            2: z = pack(coin(), $urandom_range(3) == 0 ? 0 : product_exp + 127 - 24 - $urandom_range(30), random_fraction());
            default: z = pack(coin(), random_exponent(), random_fraction());
          endcase
          issue(x, y, z, "biased");
        end
      endcase
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%d", random_vectors));
    void'($urandom(seed));

    run_specials();
    run_cancellation(SPECIAL_ROUNDS / 2);
    run_halfway(SPECIAL_ROUNDS / 2);
    run_random(random_vectors);
    repeat (LATENCY + 1) begin
      step(1'b0, '0, '0, '0, "drain");
    end

    $display("fp_fma results: %0d zero, %0d subnormal, %0d normal, %0d infinite, %0d NaN",
             seen_zero, seen_subnormal, seen_normal, seen_infinite, seen_nan);
    $display("fp_fma: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
