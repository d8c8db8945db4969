// Binary32 fused multiply-add a * b + c with one rounding to nearest even, over four
// register stages that are clocked only while they hold a valid op. E1 Booth-encodes b,
// reduces the 13 partial products to four rows and works out how far c must move against
// the product. E2 finishes the tree, shifts c into place and folds it in. E3 adds the two
// rows, takes the magnitude and counts its leading zeros, and E4 normalizes, rounds and
// packs into the W register.
module fp_fma
  import simd_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // stage valid bits and clock gates
  logic valid_e2;
  logic valid_e3;
  logic valid_e4;
  logic clk_e2;
  logic clk_e3;
  logic clk_e4;
  logic clk_w;

  always_ff @(posedge clk) begin
    valid_e2 <= in_valid;
    valid_e3 <= valid_e2;
    valid_e4 <= valid_e3;
  end

  clock_gate u_gate_e2 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(clk_e2));
  clock_gate u_gate_e3 (.clk(clk), .enable(valid_e2), .test_enable(scan_en), .gated_clk(clk_e3));
  clock_gate u_gate_e4 (.clk(clk), .enable(valid_e3), .test_enable(scan_en), .gated_clk(clk_e4));
  clock_gate u_gate_w (.clk(clk), .enable(valid_e4), .test_enable(scan_en), .gated_clk(clk_w));

  // E1 stage

  // operand classes
  logic a_exp_zero;
  logic b_exp_zero;
  logic c_exp_zero;
  logic a_exp_max;
  logic b_exp_max;
  logic c_exp_max;
  logic a_frac_zero;
  logic b_frac_zero;
  logic c_frac_zero;
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;

  assign a_exp_zero = (a[30:23] == 8'd0);
  assign b_exp_zero = (b[30:23] == 8'd0);
  assign c_exp_zero = (c[30:23] == 8'd0);
  assign a_exp_max = (a[30:23] == 8'hFF);
  assign b_exp_max = (b[30:23] == 8'hFF);
  assign c_exp_max = (c[30:23] == 8'hFF);
  assign a_frac_zero = (a[22:0] == 23'd0);
  assign b_frac_zero = (b[22:0] == 23'd0);
  assign c_frac_zero = (c[22:0] == 23'd0);
  assign a_zero = a_exp_zero & a_frac_zero;
  assign b_zero = b_exp_zero & b_frac_zero;
  assign a_inf = a_exp_max & a_frac_zero;
  assign b_inf = b_exp_max & b_frac_zero;
  assign c_inf = c_exp_max & c_frac_zero;
  assign a_nan = a_exp_max & !a_frac_zero;
  assign b_nan = b_exp_max & !b_frac_zero;
  assign c_nan = c_exp_max & !c_frac_zero;

  // significands, and c's exponent with subnormals at 1
  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic [23:0] c_sig;
  logic [7:0] c_exp;

  assign a_sig = {!a_exp_zero, a[22:0]};
  assign b_sig = {!b_exp_zero, b[22:0]};
  assign c_sig = {!c_exp_zero, c[22:0]};
  assign c_exp = {c[30:24], c[23] | c_exp_zero};

  // special results
  logic product_sign;
  logic effective_sub;
  logic product_inf;
  logic invalid;
  logic special_nan;
  logic special_inf;
  logic special_inf_sign;

  assign product_sign = a[31] ^ b[31];
  assign effective_sub = product_sign ^ c[31];
  assign product_inf = a_inf | b_inf;
  assign invalid = (a_inf & b_zero) | (b_inf & a_zero) | (product_inf & c_inf & effective_sub);
  assign special_nan = a_nan | b_nan | c_nan | invalid;
  assign special_inf = product_inf | c_inf;
  assign special_inf_sign = product_inf ? product_sign : c[31];

  // alignment
  // The 76-bit window holds the product in bits 49:2 and c, before its shift, in bits
  // 75:52. The two bits below the product keep the round bit of a subnormal times a normal
  // inside the window. A c further above the product than that stops at the top, because
  // the product is then under a quarter of c's ulp and only counts as sticky.
  // window_exp is the biased exponent of window bit 75. The subnormal corrections enter
  // the sums as single bits so that the zero detectors do not delay the adders.
  logic [9:0] product_exp;
  logic [9:0] align_diff;
  logic product_small;
  logic [8:0] window_exp;

  assign product_exp = {2'b00, a[30:23]} + {2'b00, b[30:23]} + {9'd0, a_exp_zero} + {9'd0, b_exp_zero} - 10'd100;
  assign align_diff = {2'b00, a[30:23]} + {2'b00, b[30:23]} - {2'b00, c[30:23]} + {9'd0, a_exp_zero} + {9'd0, b_exp_zero} - {9'd0, c_exp_zero} - 10'd100;
  assign product_small = align_diff[9] | a_zero | b_zero;
  assign window_exp = product_small ? {1'b0, c_exp} : product_exp[8:0];

  // addend sticky
  // Set bits of c fall below the window once the shift passes 52 plus c's trailing zeros.
  // We compare the exponents against the trailing-zero count, so no shifter is needed here.
  logic [4:0] c_trailing;
  logic [10:0] sticky_diff;
  logic c_sticky;

  for (genvar level = 0; level < 6; level++) begin : g_tz
    logic [(32 >> level) - 1:0] empty;
    logic [(32 >> level) - 1:0][4:0] count;
    if (level == 0) begin : g_leaf
      assign empty = ~{8'd0, c_sig};
      assign count = '0;
    end else begin : g_node
      for (genvar n = 0; n < (32 >> level); n++) begin : g_pair
        assign empty[n] = g_tz[level - 1].empty[2 * n + 1] & g_tz[level - 1].empty[2 * n];
        assign count[n] = g_tz[level - 1].empty[2 * n] ? (g_tz[level - 1].count[2 * n + 1] | 5'(1 << (level - 1))) : g_tz[level - 1].count[2 * n];
      end
    end
  end

  assign c_trailing = g_tz[5].count[0];
  assign sticky_diff = {3'b000, a[30:23]} + {3'b000, b[30:23]} - {3'b000, c[30:23]} + {10'd0, a_exp_zero} + {10'd0, b_exp_zero} - {10'd0, c_exp_zero} - {6'd0, c_trailing} - 11'd153;
  assign c_sticky = !product_small & !sticky_diff[10] & !(c_exp_zero & c_frac_zero);

  // Booth radix-4 digits of b
  logic [26:0] b_digits;
  logic [12:0] booth_one;
  logic [12:0] booth_two;
  logic [12:0] booth_neg;
  logic [12:0][24:0] booth_field;

  assign b_digits = {2'b00, b_sig, 1'b0};

  for (genvar i = 0; i < 13; i++) begin : g_booth
    logic [2:0] triple;
    logic [24:0] magnitude;
    assign triple = b_digits[2 * i +: 3];
    assign booth_one[i] = triple[1] ^ triple[0];
    assign booth_two[i] = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
    assign booth_neg[i] = triple[2];
    assign magnitude = ({25{booth_one[i]}} & {1'b0, a_sig}) | ({25{booth_two[i]}} & {a_sig, 1'b0});
    assign booth_field[i] = magnitude ^ {25{booth_neg[i]}};
  end

  // partial product rows
  // A negative row is its inverted field plus one, and that one sits in the next row. The
  // sign extensions are folded into constant bits, so the rows add up to the product plus
  // 2^48, which E2 takes back out.
  logic [12:0][48:0] pp_row;

  assign pp_row[0] = {21'd0, !booth_neg[0], booth_neg[0], booth_neg[0], booth_field[0]};

  for (genvar i = 1; i < 13; i++) begin : g_row
    logic [48:0] body;
    if (i <= 10) begin : g_extended
      assign body = {22'd0, 1'b1, !booth_neg[i], booth_field[i]};
    end else begin : g_top
      assign body = {23'd0, !booth_neg[i], booth_field[i]};
    end
    assign pp_row[i] = (body << (2 * i)) | (49'(booth_neg[i - 1]) << (2 * i - 2));
  end

  // carry-save tree, 13 to 9 to 6 to 4 rows
  logic [8:0][48:0] tree_1;
  logic [5:0][48:0] tree_2;
  logic [3:0][48:0] tree_3;

  for (genvar g = 0; g < 4; g++) begin : g_tree_1
    logic [48:0] x;
    logic [48:0] y;
    logic [48:0] z;
    assign x = pp_row[3 * g];
    assign y = pp_row[3 * g + 1];
    assign z = pp_row[3 * g + 2];
    assign tree_1[2 * g] = x ^ y ^ z;
    assign tree_1[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
  end
  assign tree_1[8] = pp_row[12];

  for (genvar g = 0; g < 3; g++) begin : g_tree_2
    logic [48:0] x;
    logic [48:0] y;
    logic [48:0] z;
    assign x = tree_1[3 * g];
    assign y = tree_1[3 * g + 1];
    assign z = tree_1[3 * g + 2];
    assign tree_2[2 * g] = x ^ y ^ z;
    assign tree_2[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_tree_3
    logic [48:0] x;
    logic [48:0] y;
    logic [48:0] z;
    assign x = tree_2[3 * g];
    assign y = tree_2[3 * g + 1];
    assign z = tree_2[3 * g + 2];
    assign tree_3[2 * g] = x ^ y ^ z;
    assign tree_3[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  // E2 registers
  logic [3:0][48:0] e2_rows;
  logic [23:0] e2_c_sig;
  logic e2_product_small;
  logic [8:0] e2_align_diff;
  logic e2_c_sticky;
  logic e2_effective_sub;
  logic e2_product_sign;
  logic [8:0] e2_window_exp;
  logic e2_nan;
  logic e2_inf;
  logic e2_inf_sign;

  always_ff @(posedge clk_e2) begin
    e2_rows <= tree_3;
    e2_c_sig <= c_sig;
    e2_product_small <= product_small;
    e2_align_diff <= align_diff[8:0];
    e2_c_sticky <= c_sticky;
    e2_effective_sub <= effective_sub;
    e2_product_sign <= product_sign;
    e2_window_exp <= window_exp;
    e2_nan <= special_nan;
    e2_inf <= special_inf;
    e2_inf_sign <= special_inf_sign;
  end

  // E2 stage

  // addend row
  // The shift of c waits until E2, where the short tree leaves time for it. On an
  // effective subtraction c enters inverted without the +1, which E3 adds where needed.
  // The 2^50 taken off here is the 2^48 offset of the product rows, seen in the window.
  logic [6:0] align_shift;
  logic [99:0] c_shifted;
  logic [76:0] c_term;
  logic [76:0] c_row;

  assign align_shift = e2_product_small ? 7'd0 : ((e2_align_diff > 9'd76) ? 7'd76 : e2_align_diff[6:0]);
  assign c_shifted = {e2_c_sig, 76'd0} >> align_shift;
  assign c_term = {1'b0, c_shifted[99:24]} ^ {77{e2_effective_sub}};
  assign c_row = {c_term[76:50] - 27'd1, c_term[49:0]};

  // carry-save tree, 4 to 3 to 2 rows
  logic [48:0] tree_4_sum;
  logic [48:0] tree_4_carry;
  logic [48:0] product_sum;
  logic [48:0] product_carry;

  assign tree_4_sum = e2_rows[0] ^ e2_rows[1] ^ e2_rows[2];
  assign tree_4_carry = ((e2_rows[0] & e2_rows[1]) | (e2_rows[0] & e2_rows[2]) | (e2_rows[1] & e2_rows[2])) << 1;
  assign product_sum = tree_4_sum ^ tree_4_carry ^ e2_rows[3];
  assign product_carry = ((tree_4_sum & tree_4_carry) | (tree_4_sum & e2_rows[3]) | (tree_4_carry & e2_rows[3])) << 1;

  // addend merge
  logic [76:0] window_sum;
  logic [76:0] window_carry;
  logic [76:0] merge_sum;
  logic [76:0] merge_carry;

  assign window_sum = {26'd0, product_sum, 2'b00};
  assign window_carry = {26'd0, product_carry, 2'b00};
  assign merge_sum = window_sum ^ window_carry ^ c_row;
  assign merge_carry = ((window_sum & window_carry) | (window_sum & c_row) | (window_carry & c_row)) << 1;

  // E3 registers
  logic [76:0] e3_sum;
  logic [76:0] e3_carry;
  logic e3_c_sticky;
  logic e3_effective_sub;
  logic e3_product_sign;
  logic [8:0] e3_window_exp;
  logic e3_nan;
  logic e3_inf;
  logic e3_inf_sign;

  always_ff @(posedge clk_e3) begin
    e3_sum <= merge_sum;
    e3_carry <= merge_carry;
    e3_c_sticky <= e2_c_sticky;
    e3_effective_sub <= e2_effective_sub;
    e3_product_sign <= e2_product_sign;
    e3_window_exp <= e2_window_exp;
    e3_nan <= e2_nan;
    e3_inf <= e2_inf;
    e3_inf_sign <= e2_inf_sign;
  end

  // E3 stage

  // magnitude
  // On a subtraction the sum is the product minus c minus one. A negative sum inverts to
  // the magnitude. A positive one gets the one back, unless c lost bits below the window,
  // whose borrow then accounts for it.
  logic [76:0] sum_plain;
  logic [76:0] sum_plus_one;
  logic negative;
  logic take_plus_one;
  logic [75:0] magnitude;

  assign sum_plain = e3_sum + e3_carry;
  assign sum_plus_one = e3_sum + e3_carry + 77'd1;
  assign negative = sum_plain[76];
  assign take_plus_one = e3_effective_sub & !e3_c_sticky & !negative;
  assign magnitude = negative ? ~sum_plain[75:0] : (take_plus_one ? sum_plus_one[75:0] : sum_plain[75:0]);

  // subnormal limit
  // A marker bit stops the count where the exponent would fall below 1, so a tiny result
  // is shifted only as far as the subnormal format allows.
  logic [75:0] limit;

  assign limit = (e3_window_exp <= 9'd76) ? (76'd1 << (7'd76 - e3_window_exp[6:0])) : 76'd0;

  // leading-zero count
  // The one below the window stops a zero magnitude at a count of 76.
  logic [127:0] lz_source;
  logic [6:0] leading_zeros;

  assign lz_source = {magnitude | limit, 1'b1, 51'd0};

  for (genvar level = 0; level < 8; level++) begin : g_lz
    logic [(128 >> level) - 1:0] empty;
    logic [(128 >> level) - 1:0][6:0] count;
    if (level == 0) begin : g_leaf
      assign empty = ~lz_source;
      assign count = '0;
    end else begin : g_node
      for (genvar n = 0; n < (128 >> level); n++) begin : g_pair
        assign empty[n] = g_lz[level - 1].empty[2 * n + 1] & g_lz[level - 1].empty[2 * n];
        assign count[n] = g_lz[level - 1].empty[2 * n + 1] ? (g_lz[level - 1].count[2 * n] | 7'(1 << (level - 1))) : g_lz[level - 1].count[2 * n + 1];
      end
    end
  end

  assign leading_zeros = g_lz[7].count[0];

  // result sign
  logic magnitude_zero;
  logic result_sign;

  assign magnitude_zero = (magnitude == 76'd0);
  assign result_sign = magnitude_zero ? (e3_product_sign & !e3_effective_sub) : (e3_product_sign ^ negative);

  // E4 registers
  logic [75:0] e4_magnitude;
  logic [6:0] e4_leading_zeros;
  logic e4_sign;
  logic e4_c_sticky;
  logic [8:0] e4_window_exp;
  logic e4_nan;
  logic e4_inf;
  logic e4_inf_sign;

  always_ff @(posedge clk_e4) begin
    e4_magnitude <= magnitude;
    e4_leading_zeros <= leading_zeros;
    e4_sign <= result_sign;
    e4_c_sticky <= e3_c_sticky;
    e4_window_exp <= e3_window_exp;
    e4_nan <= e3_nan;
    e4_inf <= e3_inf;
    e4_inf_sign <= e3_inf_sign;
  end

  // E4 stage

  // normalize and round
  logic [75:0] normalized;
  logic [23:0] mantissa;
  logic round_bit;
  logic sticky;
  logic round_up;
  logic [24:0] mantissa_rounded;

  assign normalized = e4_magnitude << e4_leading_zeros;
  assign mantissa = normalized[75:52];
  assign round_bit = normalized[51];
  assign sticky = (normalized[50:0] != 51'd0) | e4_c_sticky;
  assign round_up = round_bit & (sticky | mantissa[0]);
  assign mantissa_rounded = {1'b0, mantissa} + 25'(round_up);

  // exponent
  // A subnormal result has bit 23 clear and gets exponent field 0, unless rounding
  // carries into bit 23.
  logic [8:0] exp_base;
  logic [8:0] exp_next;
  logic [8:0] exp_final;
  logic overflow;
  logic [7:0] exp_field;

  assign exp_base = e4_window_exp - {2'b00, e4_leading_zeros};
  assign exp_next = exp_base + 9'd1;
  assign exp_final = mantissa_rounded[24] ? exp_next : exp_base;
  assign overflow = (exp_final >= 9'd255);
  assign exp_field = (mantissa_rounded[24] | mantissa_rounded[23]) ? exp_final[7:0] : 8'd0;

  // pack
  logic [31:0] packed_result;

  always_comb begin
    if (e4_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (e4_inf) begin
      packed_result = {e4_inf_sign, 8'hFF, 23'd0};
    end else if (overflow) begin
      packed_result = {e4_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {e4_sign, exp_field, mantissa_rounded[22:0]};
    end
  end

  always_ff @(posedge clk_w) begin
    result <= packed_result;
  end

endmodule
