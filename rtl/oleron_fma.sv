// Lane FP32 fused multiply-add pipe
//
// We add the exact product and the aligned addend in one 77-bit fixed-point field
// and round once, to nearest even. The product sits at bits [49:2], and the addend
// starts at [75:52] and is shifted right by the exponent difference, so bits that
// fall below the field only set a sticky bit. Stage 1 forms the carry-save product,
// stage 2 adds it and shifts the addend, stage 3 does the wide add and the
// leading-zero count, and the output logic normalizes, rounds and picks the special
// results.
module oleron_fma
  import oleron_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_active,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic        in_neg_product,
  input  logic        in_neg_addend,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic [3:0]  out_flags
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Operand classes
  logic       a_exp_zero;
  logic       b_exp_zero;
  logic       c_exp_zero;
  logic       a_exp_max;
  logic       b_exp_max;
  logic       c_exp_max;
  logic       a_frac_zero;
  logic       b_frac_zero;
  logic       c_frac_zero;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_zero;
  logic       b_zero;
  logic       any_nan;
  logic       any_snan;
  logic       inf_times_zero;
  logic       product_inf;
  logic       sign_product;
  logic       sign_addend;
  logic       invalid;

  assign a_exp_zero = ~|in_a[30:23];
  assign b_exp_zero = ~|in_b[30:23];
  assign c_exp_zero = ~|in_c[30:23];
  assign a_exp_max = &in_a[30:23];
  assign b_exp_max = &in_b[30:23];
  assign c_exp_max = &in_c[30:23];
  assign a_frac_zero = ~|in_a[22:0];
  assign b_frac_zero = ~|in_b[22:0];
  assign c_frac_zero = ~|in_c[22:0];

  assign a_nan = a_exp_max & ~a_frac_zero;
  assign b_nan = b_exp_max & ~b_frac_zero;
  assign c_nan = c_exp_max & ~c_frac_zero;
  assign a_inf = a_exp_max & a_frac_zero;
  assign b_inf = b_exp_max & b_frac_zero;
  assign c_inf = c_exp_max & c_frac_zero;
  assign a_zero = a_exp_zero & a_frac_zero;
  assign b_zero = b_exp_zero & b_frac_zero;

  assign any_nan = a_nan | b_nan | c_nan;
  assign any_snan = (a_nan & ~in_a[22]) | (b_nan & ~in_b[22]) | (c_nan & ~in_c[22]);
  assign inf_times_zero = (a_inf & b_zero) | (a_zero & b_inf);
  assign product_inf = (a_inf & ~b_nan) | (b_inf & ~a_nan);

  assign sign_product = in_a[31] ^ in_b[31] ^ in_neg_product;
  assign sign_addend = in_c[31] ^ in_neg_addend;

  assign invalid = any_snan | inf_times_zero | (product_inf & c_inf & (sign_product ^ sign_addend));

  // Significands and exponents, with a subnormal's exponent taken as 1
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;

  assign mant_a = {~a_exp_zero, in_a[22:0]};
  assign mant_b = {~b_exp_zero, in_b[22:0]};
  assign mant_c = {~c_exp_zero, in_c[22:0]};
  assign exp_a = {in_a[30:24], in_a[23] | a_exp_zero};
  assign exp_b = {in_b[30:24], in_b[23] | b_exp_zero};
  assign exp_c = {in_c[30:24], in_c[23] | c_exp_zero};

  // Addend alignment
  //
  // The right shift is exp_a + exp_b - exp_c - 100. A negative shift, or a zero
  // product, leaves the addend at the top of the field. The product is then under a
  // quarter of the addend's ulp, where only its sticky effect counts. With a zero
  // addend a negative shift means a product under 2**-152, which still rounds to the
  // right zero.
  //
  // Subnormal significands are not normalized, so the product's leading one can be
  // as low as field bit 25. The two field bits under the product keep the guard and
  // round positions inside the field then.
  logic [10:0] align_raw;
  logic        align_clamp;
  logic        align_full;
  logic [6:0]  align_shift;
  logic [8:0]  exp_sum;
  logic [8:0]  top_exp;

  assign align_raw = {3'd0, exp_a} + {3'd0, exp_b} - {3'd0, exp_c} - 11'd100;
  assign align_clamp = align_raw[10] | a_zero | b_zero;
  assign align_full = align_raw[9:0] >= 10'd76;
  assign align_shift = align_clamp ? 7'd0 : (align_full ? 7'd76 : align_raw[6:0]);

  // Biased exponent of a result whose leading one is at field bit 76
  assign exp_sum = {1'b0, exp_a} + {1'b0, exp_b};
  assign top_exp = align_clamp ? ({1'b0, exp_c} + 9'd1) : (exp_sum - 9'd99);

  // Significand product
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  oleron_fma_multiplier u_multiplier (
    .multiplicand (mant_a),
    .multiplier   (mant_b),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // Stage 1 register
  logic        s1_valid;
  logic        s1_active;
  logic [47:0] s1_product_sum;
  logic [47:0] s1_product_carry;
  logic [23:0] s1_mant_c;
  logic [6:0]  s1_align_shift;
  logic [8:0]  s1_top_exp;
  logic        s1_sign_product;
  logic        s1_sign_addend;
  logic        s1_nan;
  logic        s1_invalid;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_active <= in_active;
    s1_product_sum <= product_sum;
    s1_product_carry <= product_carry;
    s1_mant_c <= mant_c;
    s1_align_shift <= align_shift;
    s1_top_exp <= top_exp;
    s1_sign_product <= sign_product;
    s1_sign_addend <= sign_addend;
    s1_nan <= any_nan | invalid;
    s1_invalid <= invalid;
    s1_inf <= product_inf | c_inf;
    s1_inf_sign <= product_inf ? sign_product : sign_addend;
  end

  // Product add and addend shift
  logic [47:0] product;
  logic [99:0] addend_shifted;
  logic        addend_sticky;
  logic        effective_sub;
  logic [75:0] addend_operand;

  oleron_fma_adder #(
    .WIDTH (48)
  ) u_product_adder (
    .x              (s1_product_sum),
    .y              (s1_product_carry),
    .sum            (product),
    .sum_plus_one   (),
    .carry          (),
    .carry_plus_one ()
  );

  assign addend_shifted = {s1_mant_c, 76'd0} >> s1_align_shift;
  assign addend_sticky = |addend_shifted[23:0];
  assign effective_sub = s1_sign_product ^ s1_sign_addend;
  assign addend_operand = addend_shifted[99:24] ^ {76{effective_sub}};

  // Stage 2 register
  logic        s2_valid;
  logic        s2_active;
  logic [47:0] s2_product;
  logic [75:0] s2_addend_operand;
  logic        s2_effective_sub;
  logic        s2_sticky;
  logic [8:0]  s2_top_exp;
  logic        s2_sign_product;
  logic        s2_sign_addend;
  logic        s2_nan;
  logic        s2_invalid;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_active <= s1_active;
    s2_product <= product;
    s2_addend_operand <= addend_operand;
    s2_effective_sub <= effective_sub;
    s2_sticky <= addend_sticky;
    s2_top_exp <= s1_top_exp;
    s2_sign_product <= s1_sign_product;
    s2_sign_addend <= s1_sign_addend;
    s2_nan <= s1_nan;
    s2_invalid <= s1_invalid;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // Wide add
  //
  // For a subtraction the addend comes in ones' complement, and one adder gives both
  // P - C - 1 and P - C. The first is the result when addend bits were shifted out
  // below the field, because the addend is then far below the product. When P < C,
  // the inverted P - C - 1 is C - P.
  logic [76:0] product_field;
  logic [76:0] addend_field;
  logic [76:0] sum;
  logic [76:0] sum_plus_one;
  logic        carry;
  logic        carry_plus_one;
  logic        negative;
  logic        cancelled;
  logic [76:0] magnitude;
  logic        result_sign;

  assign product_field = {27'd0, s2_product, 2'd0};
  assign addend_field = {s2_effective_sub, s2_addend_operand};

  oleron_fma_adder #(
    .WIDTH (77)
  ) u_field_adder (
    .x              (product_field),
    .y              (addend_field),
    .sum            (sum),
    .sum_plus_one   (sum_plus_one),
    .carry          (carry),
    .carry_plus_one (carry_plus_one)
  );

  assign negative = s2_effective_sub & ~carry_plus_one;
  assign magnitude = negative ? ~sum : ((s2_effective_sub & ~s2_sticky) ? sum_plus_one : sum);

  // An exact cancellation (P + ~C all ones) gives +0. Any other zero is a sum of two
  // zeros of one sign and keeps it.
  assign cancelled = s2_effective_sub & carry_plus_one & ~carry;
  assign result_sign = negative ? s2_sign_addend : (s2_sign_product & ~cancelled);

  // Normalization count
  //
  // A marker bit stops the count where the exponent would reach 1, so a tiny result
  // comes out already denormalized. top_exp is at least 2 for every finite case.
  logic        limit_on;
  logic [6:0]  limit_index;
  logic [76:0] limit_bit;
  logic [6:0]  norm_shift;

  assign limit_on = s2_top_exp <= 9'd77;
  assign limit_index = 7'd77 - s2_top_exp[6:0];
  assign limit_bit = {76'd0, limit_on} << limit_index;

  oleron_fma_lzc u_lzc (
    .value ({magnitude | limit_bit, 1'b1, 50'd0}),
    .count (norm_shift)
  );

  // Stage 3 register
  logic        s3_valid;
  logic        s3_active;
  logic [76:0] s3_magnitude;
  logic [6:0]  s3_norm_shift;
  logic [8:0]  s3_top_exp;
  logic        s3_sticky;
  logic        s3_sign;
  logic        s3_nan;
  logic        s3_invalid;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_active <= s2_active;
    s3_magnitude <= magnitude;
    s3_norm_shift <= norm_shift;
    s3_top_exp <= s2_top_exp;
    s3_sticky <= s2_sticky;
    s3_sign <= result_sign;
    s3_nan <= s2_nan;
    s3_invalid <= s2_invalid;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // Normalize
  logic [76:0] normalized;
  logic [22:0] fraction;
  logic        guard;
  logic        round;
  logic [7:0]  sticky_width;
  logic [76:0] sticky_mask;
  logic        sticky;
  logic [8:0]  exp_normal;
  logic [8:0]  exp_field;

  assign normalized = s3_magnitude << s3_norm_shift;
  assign fraction = normalized[75:53];
  assign guard = normalized[52];
  assign round = normalized[51];

  // The bits that land below the round bit are picked from the magnitude before the
  // shift, which takes the 51-bit OR off the path through the shifter.
  assign sticky_width = 8'd51 - {1'b0, s3_norm_shift};
  assign sticky_mask = sticky_width[7] ? 77'd0 : ~({77{1'b1}} << sticky_width[6:0]);
  assign sticky = (|(s3_magnitude & sticky_mask)) | s3_sticky;

  oleron_fma_adder #(
    .WIDTH (9)
  ) u_exp_adder (
    .x              (s3_top_exp),
    .y              (~{2'd0, s3_norm_shift}),
    .sum            (),
    .sum_plus_one   (exp_normal),
    .carry          (),
    .carry_plus_one ()
  );

  assign exp_field = normalized[76] ? exp_normal : 9'd0;

  // Round to nearest even
  //
  // The increment runs into the exponent field, which takes a subnormal up to the
  // smallest normal and a full significand to the next binade. Tininess is judged
  // after rounding, so a subnormal that would round to 2**-126 at full precision is
  // not tiny.
  logic        round_up;
  logic        inexact;
  logic [31:0] unrounded;
  logic [31:0] incremented;
  logic [31:0] rounded;
  logic        overflow;
  logic        tiny;
  logic        finite;
  logic [31:0] finite_result;
  logic [31:0] result;
  logic [3:0]  flags;

  assign round_up = guard & (fraction[0] | round | sticky);
  assign inexact = guard | round | sticky;
  assign unrounded = {exp_field, fraction};

  oleron_fma_adder #(
    .WIDTH (32)
  ) u_round_adder (
    .x              (unrounded),
    .y              (32'd0),
    .sum            (),
    .sum_plus_one   (incremented),
    .carry          (),
    .carry_plus_one ()
  );

  assign rounded = round_up ? incremented : unrounded;

  // Overflow is decided beside the increment rather than from its exponent.
  assign overflow = (exp_field >= 9'd255) | ((exp_field == 9'd254) & (&fraction) & round_up);
  assign tiny = ~normalized[76] & ~(&fraction & guard & round);

  assign finite_result = overflow ? {s3_sign, 8'hFF, 23'd0} : {s3_sign, rounded[30:0]};
  assign finite = ~s3_nan & ~s3_inf;

  // Special results
  assign result = s3_nan ? CANONICAL_NAN : (s3_inf ? {s3_inf_sign, 8'hFF, 23'd0} : finite_result);
  assign flags = {s3_invalid, finite & overflow, finite & tiny & inexact, finite & (inexact | overflow)};

  assign out_valid = s3_valid;
  assign out_result = result;
  assign out_flags = s3_active ? flags : 4'd0;

endmodule
