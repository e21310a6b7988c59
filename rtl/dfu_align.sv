module dfu_align
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic s2_valid,
  input  logic [1:0] s2_op,
  input  logic s2_fmt,
  input  logic [2:0] s2_rm,
  input  logic s2_a_sign,
  input  logic [1:0] s2_a_class,
  input  logic [13:0] s2_a_exp,
  input  logic [135:0] s2_a_coef,
  input  logic s2_b_sign,
  input  logic [1:0] s2_b_class,
  input  logic [13:0] s2_b_exp,
  input  logic [135:0] s2_b_coef,

  output logic s4_valid,
  output logic [1:0] s4_op,
  output logic s4_fmt,
  output logic [2:0] s4_rm,
  output logic [1:0] s4_kind,
  output logic s4_sign,
  output logic s4_sign_fixed,
  output logic s4_invalid,
  output logic [3:0] s4_cmp,
  output logic [135:0] s4_left,
  output logic [143:0] s4_right,
  output logic [135:0] s4_dropped,
  output logic s4_sticky,
  output logic s4_sub,
  output logic s4_swap,
  output logic [1:0] s4_exp_off_r3,
  output logic signed [15:0] s4_exp,
  output logic signed [15:0] s4_pref_exp
);

  function automatic logic [5:0] leading_zero_digits(input logic [135:0] coef);
    logic [5:0] count;
    count = 6'd34;
    for (int digit = 0; digit < 34; digit++) begin
      if (coef[4*digit +: 4] != 4'd0) begin
        count = 6'(33 - digit);
      end
    end
    return count;
  endfunction

  // residue mod 3 of an unsigned number, 4 = 1 mod 3
  function automatic logic [1:0] mod3(input logic [15:0] value);
    logic [4:0] pairs;
    logic [2:0] folded;
    pairs = 5'd0;
    for (int pair = 0; pair < 8; pair++) begin
      pairs = pairs + 5'(value[2*pair +: 2]);
    end
    folded = 3'(pairs[4]) + 3'(pairs[3:2]) + 3'(pairs[1:0]);
    if (folded >= 3'd6) begin
      return 2'(folded - 3'd6);
    end
    if (folded >= 3'd3) begin
      return 2'(folded - 3'd3);
    end
    return 2'(folded);
  endfunction

  function automatic logic [3:0] nines_complement(input logic [3:0] digit);
    return 4'd9 - digit;
  endfunction

  // operand classes
  logic a_inf;
  logic a_qnan;
  logic a_snan;
  logic a_nan;
  logic a_finite;
  logic a_zero;
  logic b_inf;
  logic b_qnan;
  logic b_snan;
  logic b_nan;
  logic b_finite;
  logic b_zero;

  assign a_inf = s2_a_class == CLASS_INF;
  assign a_qnan = s2_a_class == CLASS_QNAN;
  assign a_snan = s2_a_class == CLASS_SNAN;
  assign a_nan = a_qnan | a_snan;
  assign a_finite = s2_a_class == CLASS_FINITE;
  assign a_zero = s2_a_coef == '0;
  assign b_inf = s2_b_class == CLASS_INF;
  assign b_qnan = s2_b_class == CLASS_QNAN;
  assign b_snan = s2_b_class == CLASS_SNAN;
  assign b_nan = b_qnan | b_snan;
  assign b_finite = s2_b_class == CLASS_FINITE;
  assign b_zero = s2_b_coef == '0;

  // effective operation
  logic is_mul;
  logic is_cmp;
  logic b_sign_eff;

  assign is_mul = s2_op == OP_MUL;
  assign is_cmp = s2_op == OP_CMP;
  assign b_sign_eff = s2_b_sign ^ (s2_op == OP_SUB || s2_op == OP_CMP);

  // nan propagation: a snan, b snan, a qnan, b qnan
  logic any_nan;
  logic take_a_nan;
  logic nan_sign;
  logic [135:0] nan_payload;

  assign any_nan = a_nan | b_nan;
  assign take_a_nan = a_snan | (a_qnan & ~b_snan);
  assign nan_sign = take_a_nan ? s2_a_sign : s2_b_sign;
  assign nan_payload = take_a_nan ? s2_a_coef : s2_b_coef;

  // infinities
  logic any_inf;
  logic inf_clash;
  logic inf_sign;
  logic [3:0] inf_cmp;

  assign any_inf = a_inf | b_inf;

  always_comb begin
    if (is_mul) begin
      inf_clash = (a_inf & b_finite & b_zero) | (b_inf & a_finite & a_zero);
      inf_sign = s2_a_sign ^ s2_b_sign;
    end else begin
      inf_clash = a_inf & b_inf & (s2_a_sign != b_sign_eff);
      inf_sign = a_inf ? s2_a_sign : b_sign_eff;
    end
  end

  // a compare of equal infinities takes the clash path of the subtraction
  always_comb begin
    inf_cmp = '0;
    if (inf_clash) begin
      inf_cmp[CMP_EQUAL] = 1'b1;
    end else if (inf_sign) begin
      inf_cmp[CMP_LESS] = 1'b1;
    end else begin
      inf_cmp[CMP_GREATER] = 1'b1;
    end
  end

  // result kind of the specials
  logic [1:0] kind;
  logic special;
  logic invalid;
  logic special_sign;
  logic [3:0] special_cmp;

  always_comb begin
    kind = KIND_FINITE;
    special_sign = 1'b0;
    special_cmp = '0;
    if (any_nan) begin
      kind = KIND_NAN;
      special_sign = nan_sign;
      special_cmp[CMP_UNORDERED] = 1'b1;
    end else if (any_inf && inf_clash) begin
      kind = KIND_NAN;
      special_cmp = inf_cmp;
    end else if (any_inf) begin
      kind = KIND_INF;
      special_sign = inf_sign;
      special_cmp = inf_cmp;
    end
  end

  assign special = kind != KIND_FINITE;
  assign invalid = a_snan | b_snan | (~any_nan & any_inf & inf_clash & ~is_cmp);

  // exponent difference and swap
  logic signed [15:0] a_exp;
  logic signed [15:0] b_exp;
  logic signed [15:0] exp_diff;
  logic swap;
  logic [5:0] exp_distance;
  logic left_sign;
  logic right_sign;

  assign a_exp = signed'({2'b00, s2_a_exp});
  assign b_exp = signed'({2'b00, s2_b_exp});
  assign exp_diff = a_exp - b_exp;
  assign swap = exp_diff < 0;
  assign exp_distance = swap ? 6'(-exp_diff) : exp_diff[5:0];
  assign left_sign = swap ? b_sign_eff : s2_a_sign;
  assign right_sign = swap ? s2_a_sign : b_sign_eff;

  // shift counts for either operand as the left one
  logic [5:0] a_leading_zeros;
  logic [5:0] b_leading_zeros;
  logic signed [15:0] a_right_shift;
  logic signed [15:0] b_right_shift;
  logic signed [15:0] a_left_exp;
  logic signed [15:0] b_left_exp;

  assign a_leading_zeros = leading_zero_digits(s2_a_coef);
  assign b_leading_zeros = leading_zero_digits(s2_b_coef);
  assign a_right_shift = a_exp - b_exp - signed'({10'd0, a_leading_zeros});
  assign b_right_shift = b_exp - a_exp - signed'({10'd0, b_leading_zeros});
  assign a_left_exp = a_exp - signed'({10'd0, a_leading_zeros}) - 16'sd2;
  assign b_left_exp = b_exp - signed'({10'd0, b_leading_zeros}) - 16'sd2;

  // the right operand shifts only when the left one is nonzero and runs out of leading zeros;
  // a positive count also tells which operand is the left one, so the swap stays off this path
  logic a_shift_on;
  logic b_shift_on;
  logic [5:0] a_right_shift_clamped;
  logic [5:0] b_right_shift_clamped;
  logic signed [15:0] min_exp_window;
  logic [5:0] left_shift;
  logic [5:0] right_shift;
  logic [13:0] right_shift_full;
  logic signed [15:0] window_exp;
  logic signed [15:0] min_exp;

  assign a_shift_on = ~a_zero & (a_right_shift > 16'sd0);
  assign b_shift_on = ~b_zero & (b_right_shift > 16'sd0);
  assign a_right_shift_clamped = a_right_shift > 16'sd36 ? 6'd36 : a_right_shift[5:0];
  assign b_right_shift_clamped = b_right_shift > 16'sd36 ? 6'd36 : b_right_shift[5:0];
  assign min_exp = swap ? a_exp : b_exp;
  assign min_exp_window = swap ? a_exp - 16'sd2 : b_exp - 16'sd2;

  // a zero left operand shifts by anything, because it stays zero
  always_comb begin
    if (a_shift_on) begin
      left_shift = a_leading_zeros;
      right_shift = a_right_shift_clamped;
      right_shift_full = a_right_shift[13:0];
      window_exp = a_left_exp;
    end else if (b_shift_on) begin
      left_shift = b_leading_zeros;
      right_shift = b_right_shift_clamped;
      right_shift_full = b_right_shift[13:0];
      window_exp = b_left_exp;
    end else begin
      left_shift = exp_distance;
      right_shift = 6'd0;
      right_shift_full = 14'd0;
      window_exp = min_exp_window;
    end
  end

  // multiply exponent
  logic signed [15:0] product_exp;

  assign product_exp = a_exp + b_exp - (s2_fmt == FMT_D128 ? 16'sd6176 : 16'sd398);

  // stage 3 values; specials and multiply pass only a nan payload through the adder
  logic passthrough;
  logic [135:0] left_next;
  logic [135:0] right_next;
  logic sign_next;
  logic [3:0] cmp_next;
  logic signed [15:0] exp_next;
  logic signed [15:0] pref_exp_next;

  assign passthrough = special | is_mul;
  assign left_next = passthrough ? '0 : (swap ? s2_b_coef : s2_a_coef);

  always_comb begin
    right_next = swap ? s2_a_coef : s2_b_coef;
    if (passthrough) begin
      right_next = any_nan ? nan_payload : '0;
    end
  end

  always_comb begin
    sign_next = left_sign;
    if (special) begin
      sign_next = special_sign;
    end else if (is_mul) begin
      sign_next = s2_a_sign ^ s2_b_sign;
    end
  end

  assign cmp_next = is_cmp ? special_cmp : 4'd0;

  always_comb begin
    exp_next = window_exp;
    pref_exp_next = min_exp;
    if (special) begin
      exp_next = '0;
      pref_exp_next = '0;
    end else if (is_mul) begin
      exp_next = product_exp;
      pref_exp_next = product_exp;
    end
  end

  // stage 3 registers
  logic s3_valid;
  logic [1:0] s3_op;
  logic s3_fmt;
  logic [2:0] s3_rm;
  logic [1:0] s3_kind;
  logic s3_sign;
  logic s3_sign_fixed;
  logic s3_invalid;
  logic [3:0] s3_cmp;
  logic [135:0] s3_left;
  logic [135:0] s3_right;
  logic [63:0] s3_left_low;
  logic [63:0] s3_right_low;
  logic [71:0] s3_left_high;
  logic [71:0] s3_right_high;
  logic [5:0] s3_left_shift;
  logic [5:0] s3_right_shift;
  logic [13:0] s3_right_shift_full;
  logic s3_sub;
  logic s3_swap;
  logic signed [15:0] s3_exp;
  logic signed [15:0] s3_pref_exp;
  logic s3_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // nothing enters stage 3 at a reset, so the stage 4 gate stays shut in the cycle after it
  stage3_empty_after_reset: assert property (@(posedge clk) reset |=> !s3_valid);

  dfu_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op <= s2_op;
    s3_fmt <= s2_fmt;
    s3_rm <= s2_rm;
    s3_kind <= kind;
    s3_sign <= sign_next;
    s3_sign_fixed <= passthrough;
    s3_invalid <= invalid;
    s3_cmp <= cmp_next;
    s3_left_shift <= passthrough ? 6'd0 : left_shift;
    s3_right_shift <= passthrough ? 6'd2 : right_shift;
    s3_right_shift_full <= passthrough ? 14'd2 : right_shift_full;
    s3_sub <= ~passthrough & (left_sign ^ right_sign);
    s3_swap <= ~passthrough & swap;
    s3_exp <= exp_next;
    s3_pref_exp <= pref_exp_next;
  end

  // A finite multiply carries no coefficient through the add path, so the coefficients are clocked for every other
  // operation only, and their top 18 digits for decimal128 operations only. Behind a decimal64 operation those read
  // as zero, as they were written.
  logic finite_multiply;
  logic s3_coef_clk;
  logic s3_high_clk;

  assign finite_multiply = is_mul & a_finite & b_finite;

  dfu_clock_gate u_s3_coef_gate (
    .clk(clk),
    .enable(s2_valid & ~finite_multiply),
    .scan_en(scan_en),
    .gated_clk(s3_coef_clk)
  );

  dfu_clock_gate u_s3_high_gate (
    .clk(clk),
    .enable(s2_valid && s2_fmt == FMT_D128),
    .scan_en(scan_en),
    .gated_clk(s3_high_clk)
  );

  always_ff @(posedge s3_coef_clk) begin
    s3_left_low <= left_next[63:0];
    s3_right_low <= right_next[63:0];
  end

  always_ff @(posedge s3_high_clk) begin
    s3_left_high <= left_next[135:64];
    s3_right_high <= right_next[135:64];
  end

  assign s3_left = {s3_left_high & {72{s3_fmt}}, s3_left_low};
  assign s3_right = {s3_right_high & {72{s3_fmt}}, s3_right_low};

  decimal64_coefficients_have_no_high_digits: assert property (@(posedge clk) disable iff (reset)
    s2_valid && s2_fmt == FMT_D64 |-> left_next[135:64] == '0 && right_next[135:64] == '0);

  // alignment: left by its shift (the guard digits are added in the adder), right by its shift below the guards
  logic [135:0] left_shifted;
  logic [143:0] right_window;
  logic [143:0] right_operand;
  logic [135:0] dropped;

  assign left_shifted = s3_left << {s3_left_shift, 2'b00};
  assign right_window = {s3_right, 8'h00} >> {s3_right_shift, 2'b00};

  always_comb begin
    for (int digit = 0; digit < 34; digit++) begin
      dropped[4*digit +: 4] = s3_right_shift > 6'(digit + 2) ? s3_right[4*digit +: 4] : 4'd0;
    end
  end

  always_comb begin
    for (int digit = 0; digit < 36; digit++) begin
      right_operand[4*digit +: 4] = s3_sub ? nines_complement(right_window[4*digit +: 4])
                                           : right_window[4*digit +: 4];
    end
  end

  // exponent offset of the window from the right operand: right shift - 2 = right shift + 1 mod 3
  logic [1:0] exp_off_r3;

  assign exp_off_r3 = mod3(16'(s3_right_shift_full) + 16'd1);

  // stage 4 registers
  logic s4_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  dfu_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  // the sticky's multiply term is redundant (a multiply's shift of 2 drops no digit) and stays as laid out
  logic s3_finite_multiply;
  logic s4_coef_clk;

  assign s3_finite_multiply = s3_op == OP_MUL && s3_kind == KIND_FINITE;

  dfu_clock_gate u_s4_coef_gate (
    .clk(clk),
    .enable(s3_valid & ~s3_finite_multiply),
    .scan_en(scan_en),
    .gated_clk(s4_coef_clk)
  );

  always_ff @(posedge s4_coef_clk) begin
    s4_left <= left_shifted;
    s4_right <= right_operand;
    s4_dropped <= dropped;
  end

  always_ff @(posedge s4_clk) begin
    s4_op <= s3_op;
    s4_fmt <= s3_fmt;
    s4_rm <= s3_rm;
    s4_kind <= s3_kind;
    s4_sign <= s3_sign;
    s4_sign_fixed <= s3_sign_fixed;
    s4_invalid <= s3_invalid;
    s4_cmp <= s3_cmp;
    s4_sticky <= ~s3_finite_multiply & (dropped != '0);
    s4_sub <= s3_sub;
    s4_swap <= s3_swap;
    s4_exp_off_r3 <= exp_off_r3;
    s4_exp <= s3_exp;
    s4_pref_exp <= s3_pref_exp;
  end

endmodule
