// Compare, min/max and convert unit of a lane, combinational within the first half of E1.
// FP and signed integer compares share one magnitude comparator, min and max follow
// IEEE 754-2019 minimumNumber and maximumNumber, and both conversions round to nearest even.
module fp_cmp
  import simd_pkg::*;
(
  input  logic [5:0] opcode,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // operand classes
  logic a_nan;
  logic b_nan;
  logic any_nan;
  logic both_zero;

  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign any_nan = a_nan | b_nan;
  assign both_zero = (a[30:0] == 31'd0) & (b[30:0] == 31'd0);

  // ordering
  // One magnitude compare serves both orders. Signs that differ decide at once. For two
  // negative FP values the larger magnitude is the lower value, while two's complement
  // integers keep the order of their low bits, so the opcode only picks the final term.
  logic fp_order;
  logic magnitude_less;
  logic magnitude_greater;
  logic less;
  logic equal;

  assign fp_order = (opcode == OP_FLT) | (opcode == OP_FLE) | (opcode == OP_FMIN) | (opcode == OP_FMAX);
  assign magnitude_less = (a[30:0] < b[30:0]);
  assign magnitude_greater = (b[30:0] < a[30:0]);
  assign less = (a[31] != b[31]) ? a[31] : ((fp_order & a[31]) ? magnitude_greater : magnitude_less);
  assign equal = (a == b);

  // FP compares
  logic fp_equal;
  logic fp_less;
  logic [31:0] fp_min;
  logic [31:0] fp_max;

  assign fp_equal = !any_nan & (equal | both_zero);
  assign fp_less = !any_nan & less & !both_zero;

  always_comb begin
    if (a_nan & b_nan) begin
      fp_min = CANONICAL_NAN;
      fp_max = CANONICAL_NAN;
    end else if (a_nan) begin
      fp_min = b;
      fp_max = b;
    end else if (b_nan) begin
      fp_min = a;
      fp_max = a;
    end else begin
      fp_min = less ? a : b;
      fp_max = less ? b : a;
    end
  end

  // int32 to FP32
  // The count runs on the one's complement of a negative input, beside the negation. It is
  // one too high only for -2^k, whose leading one then lands in bit 32 of the shifted word,
  // and that value needs no rounding.
  logic int_negative;
  logic int_zero;
  logic [31:0] int_ones;
  logic [31:0] int_magnitude;
  logic [4:0] int_leading_zeros;

  assign int_negative = a[31];
  assign int_zero = (a == 32'd0);
  assign int_ones = a ^ {32{int_negative}};
  assign int_magnitude = int_ones + {31'd0, int_negative};

  for (genvar level = 0; level < 6; level++) begin : g_lz
    logic [(32 >> level) - 1:0] empty;
    logic [(32 >> level) - 1:0][4:0] count;
    if (level == 0) begin : g_leaf
      assign empty = ~int_ones;
      assign count = '0;
    end else begin : g_node
      for (genvar n = 0; n < (32 >> level); n++) begin : g_pair
        assign empty[n] = g_lz[level - 1].empty[2 * n + 1] & g_lz[level - 1].empty[2 * n];
        assign count[n] = g_lz[level - 1].empty[2 * n + 1] ? (g_lz[level - 1].count[2 * n] | 5'(1 << (level - 1))) : g_lz[level - 1].count[2 * n + 1];
      end
    end
  end

  assign int_leading_zeros = g_lz[5].count[0];

  // normalize, widest step first because the low count bits settle last
  logic [32:0] int_normalized;

  for (genvar step = 0; step < 6; step++) begin : g_normalize
    logic [32:0] value;
    if (step == 0) begin : g_first
      assign value = {1'b0, int_magnitude};
    end else begin : g_shift
      assign value = int_leading_zeros[5 - step] ? (g_normalize[step - 1].value << (1 << (5 - step))) : g_normalize[step - 1].value;
    end
  end

  assign int_normalized = g_normalize[5].value;

  // round
  // The guard bits of the normalized word come from the low nine bits of the magnitude
  // alone, so the decision is formed beside the wide shift.
  logic [8:0] int_low;
  logic int_round_up;
  logic int_power;
  logic [24:0] int_mantissa_next;
  logic [23:0] int_mantissa;
  logic int_carry;
  logic [7:0] int_exp_base;
  logic [7:0] int_exponent;
  logic [31:0] int_to_float;

  assign int_low = 9'(int_magnitude[8:0] << int_leading_zeros);
  assign int_round_up = int_low[7] & ((int_low[6:0] != 7'd0) | int_low[8]);
  assign int_power = int_normalized[32];
  assign int_mantissa_next = {1'b0, int_normalized[31:8]} + 25'd1;
  assign int_mantissa = int_round_up ? int_mantissa_next[23:0] : int_normalized[31:8];
  assign int_carry = int_round_up & int_mantissa_next[24];
  assign int_exp_base = 8'd158 - {3'd0, int_leading_zeros};
  assign int_exponent = (int_power | int_carry) ? int_exp_base + 8'd1 : int_exp_base;
  assign int_to_float = int_zero ? 32'd0 : {int_negative, int_exponent, int_mantissa[22:0]};

  // FP32 to int32
  // The significand is shifted so that bit 32 of the word is the units bit. The amount,
  // 157 minus the exponent, is the inverted low exponent bits less 2, and we take the 2
  // off by starting the word two bits higher. Exponents 126 and 127 shift 32 further.
  logic [7:0] float_exponent;
  logic float_small;
  logic float_large;
  logic [5:0] float_shift;
  logic [64:0] float_shifted;
  logic [31:0] float_integer;

  assign float_exponent = a[30:23];
  assign float_small = (float_exponent < 8'd126);
  assign float_large = (float_exponent > 8'd157);
  assign float_shift = {!float_exponent[7], ~float_exponent[4:0]};
  assign float_shifted = {1'b1, a[22:0], 41'd0} >> float_shift;
  assign float_integer = {1'b0, float_shifted[62:32]};

  // round and sign
  // The sticky bit compares the trailing zeros with the exponent beside the shift. The
  // candidates are formed beside the round decision: a negative result is the inverted
  // magnitude, plus one unless it rounds up.
  logic [31:0] float_up;
  logic [31:0] float_down;
  logic [4:0] float_trailing;
  logic float_sticky;
  logic float_round_up;
  logic [31:0] float_to_int;

  assign float_up = float_integer + 32'd1;
  assign float_down = float_integer - 32'd1;

  for (genvar level = 0; level < 6; level++) begin : g_tz
    logic [(32 >> level) - 1:0] empty;
    logic [(32 >> level) - 1:0][4:0] count;
    if (level == 0) begin : g_leaf
      assign empty = ~{8'd0, 1'b1, a[22:0]};
      assign count = '0;
    end else begin : g_node
      for (genvar n = 0; n < (32 >> level); n++) begin : g_pair
        assign empty[n] = g_tz[level - 1].empty[2 * n + 1] & g_tz[level - 1].empty[2 * n];
        assign count[n] = g_tz[level - 1].empty[2 * n] ? (g_tz[level - 1].count[2 * n + 1] | 5'(1 << (level - 1))) : g_tz[level - 1].count[2 * n];
      end
    end
  end

  assign float_trailing = g_tz[5].count[0];
  assign float_sticky = ({1'b0, float_exponent} + {4'd0, float_trailing}) <= 9'd148;
  assign float_round_up = float_shifted[31] & (float_sticky | float_shifted[32]);

  always_comb begin
    if (a_nan | float_small) begin
      float_to_int = 32'd0;
    end else if (float_large) begin
      float_to_int = a[31] ? 32'h80000000 : 32'h7FFFFFFF;
    end else if (a[31]) begin
      float_to_int = float_round_up ? ~float_integer : ~float_down;
    end else begin
      float_to_int = float_round_up ? float_up : float_integer;
    end
  end

  // result select
  always_comb begin
    case (opcode)
      OP_MOV: result = a;
      OP_FEQ: result = {31'd0, fp_equal};
      OP_FLT: result = {31'd0, fp_less};
      OP_FLE: result = {31'd0, fp_less | fp_equal};
      OP_FMIN: result = fp_min;
      OP_FMAX: result = fp_max;
      OP_IEQ: result = {31'd0, equal};
      OP_ILT: result = {31'd0, less};
      OP_ILE: result = {31'd0, less | equal};
      OP_IMIN: result = less ? a : b;
      OP_IMAX: result = less ? b : a;
      OP_CVTIF: result = int_to_float;
      OP_CVTFI: result = float_to_int;
      default: result = a;
    endcase
  end

endmodule
