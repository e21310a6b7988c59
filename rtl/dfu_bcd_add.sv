module dfu_bcd_add
  import dfu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic s4_valid,
  input  logic [1:0] s4_op,
  input  logic s4_fmt,
  input  logic [2:0] s4_rm,
  input  logic [1:0] s4_kind,
  input  logic s4_sign,
  input  logic s4_sign_fixed,
  input  logic s4_invalid,
  input  logic [3:0] s4_cmp,
  input  logic [135:0] s4_left,
  input  logic [143:0] s4_right,
  input  logic [135:0] s4_dropped,
  input  logic s4_sticky,
  input  logic s4_sub,
  input  logic s4_swap,
  input  logic [1:0] s4_exp_off_r3,
  input  logic signed [15:0] s4_exp,
  input  logic signed [15:0] s4_pref_exp,

  output logic s8_valid,
  output logic [1:0] s8_op,
  output logic s8_fmt,
  output logic [2:0] s8_rm,
  output logic [1:0] s8_kind,
  output logic s8_sign,
  output logic s8_invalid,
  output logic [147:0] s8_coef,
  output logic [5:0] s8_coef_digits,
  output logic signed [15:0] s8_exp,
  output logic signed [15:0] s8_pref_exp,
  output logic s8_sticky,
  output logic [3:0] s8_cmp,
  output logic s8_chk_swap,
  output logic s8_chk_sub,
  output logic s8_chk_neg,
  output logic s8_chk_borrow,
  output logic [3:0] s8_chk_drop_r9,
  output logic [1:0] s8_chk_exp_off_r3,
  output logic s8_chk_zero
);

  // digit sums, each with and without an incoming carry
  logic [143:0] left_window;
  logic [35:0] digit_generate;
  logic [35:0] digit_propagate;
  logic [143:0] sum_plain;
  logic [143:0] sum_plus_one;

  assign left_window = {s4_left, 8'h00};

  always_comb begin
    for (int digit = 0; digit < 36; digit++) begin
      logic [4:0] total;
      total = 5'(left_window[4*digit +: 4]) + 5'(s4_right[4*digit +: 4]);
      digit_generate[digit] = total >= 5'd10;
      digit_propagate[digit] = total == 5'd9;
      sum_plain[4*digit +: 4] = total >= 5'd10 ? 4'(total - 5'd10) : 4'(total);
      sum_plus_one[4*digit +: 4] = total >= 5'd9 ? 4'(total - 5'd9) : 4'(total + 5'd1);
    end
  end

  // decimal carries: a binary add of generate and (generate | propagate) has the same carry chain,
  // and its sum bit is the propagate bit xor the incoming carry
  logic [36:0] chain_low;
  logic [36:0] chain_high;
  logic [36:0] carry_low;
  logic [36:0] carry_high;

  assign chain_low = 37'(digit_generate) + 37'(digit_generate | digit_propagate);
  assign chain_high = 37'(digit_generate) + 37'(digit_generate | digit_propagate) + 37'd1;
  assign carry_low = chain_low ^ {1'b0, digit_propagate};
  assign carry_high = chain_high ^ {1'b0, digit_propagate};

  // both sums: left + right and left + right + 1
  logic [143:0] sum_low;
  logic [143:0] sum_high;

  always_comb begin
    for (int digit = 0; digit < 36; digit++) begin
      sum_low[4*digit +: 4] = carry_low[digit] ? sum_plus_one[4*digit +: 4] : sum_plain[4*digit +: 4];
      sum_high[4*digit +: 4] = carry_high[digit] ? sum_plus_one[4*digit +: 4] : sum_plain[4*digit +: 4];
    end
  end

  // residue of the dropped digits
  logic [8:0] dropped_total;
  logic [3:0] drop_r9;

  always_comb begin
    dropped_total = '0;
    for (int digit = 0; digit < 34; digit++) begin
      dropped_total = dropped_total + 9'(s4_dropped[4*digit +: 4]);
    end
  end

  assign drop_r9 = 4'(dropped_total % 9'd9);

  // stage 5 registers
  logic s5_valid;
  logic [1:0] s5_op;
  logic s5_fmt;
  logic [2:0] s5_rm;
  logic [1:0] s5_kind;
  logic s5_sign;
  logic s5_sign_fixed;
  logic s5_invalid;
  logic [3:0] s5_cmp;
  logic [143:0] s5_sum_low;
  logic [143:0] s5_sum_high;
  logic s5_carry_low;
  logic s5_carry_high;
  logic s5_sticky;
  logic s5_sub;
  logic s5_swap;
  logic [3:0] s5_drop_r9;
  logic [1:0] s5_exp_off_r3;
  logic signed [15:0] s5_exp;
  logic signed [15:0] s5_pref_exp;
  logic s5_clk;
  logic s5_coef_clk;
  logic s4_finite_multiply;

  assign s4_finite_multiply = s4_op == OP_MUL && s4_kind == KIND_FINITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  dfu_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_op <= s4_op;
    s5_fmt <= s4_fmt;
    s5_rm <= s4_rm;
    s5_kind <= s4_kind;
    s5_sign <= s4_sign;
    s5_sign_fixed <= s4_sign_fixed;
    s5_invalid <= s4_invalid;
    s5_cmp <= s4_cmp;
    s5_sticky <= s4_sticky;
    s5_sub <= s4_sub;
    s5_swap <= s4_swap;
    s5_exp_off_r3 <= s4_exp_off_r3;
    s5_exp <= s4_exp;
    s5_pref_exp <= s4_pref_exp;
  end

  // A finite multiply passes no coefficient, so the window and what is derived from it are clocked for every other
  // operation only. The rounder and the checker select the product for a finite multiply and never read these.
  dfu_clock_gate u_s5_coef_gate (
    .clk(clk),
    .enable(s4_valid & ~s4_finite_multiply),
    .scan_en(scan_en),
    .gated_clk(s5_coef_clk)
  );

  always_ff @(posedge s5_coef_clk) begin
    s5_sum_low <= sum_low;
    s5_sum_high <= sum_high;
    s5_carry_low <= carry_low[36];
    s5_carry_high <= carry_high[36];
    s5_drop_r9 <= drop_r9;
  end

  // window select: for a subtraction the right operand came in nines-complemented, so
  // left - right = low sum + 1 with a carry out, and right - left = nines complement of the low sum
  // without one; a nonzero sticky takes the borrow by dropping the + 1
  logic negative;
  logic borrow;
  logic [144:0] window;

  assign negative = s5_sub & ~s5_sticky & ~s5_carry_high;
  assign borrow = s5_sub & s5_sticky;

  always_comb begin
    if (~s5_sub) begin
      window = {s5_carry_low, s5_sum_low};
    end else if (s5_sticky) begin
      window = {1'b0, s5_sum_low};
    end else if (s5_carry_high) begin
      window = {1'b0, s5_sum_high};
    end else begin
      window[144] = 1'b0;
      for (int digit = 0; digit < 36; digit++) begin
        window[4*digit +: 4] = 4'd9 - s5_sum_low[4*digit +: 4];
      end
    end
  end

  // stage 6 registers
  logic s6_valid;
  logic [1:0] s6_op;
  logic s6_fmt;
  logic [2:0] s6_rm;
  logic [1:0] s6_kind;
  logic s6_sign;
  logic s6_sign_fixed;
  logic s6_invalid;
  logic [3:0] s6_cmp;
  logic [144:0] s6_window;
  logic s6_sticky;
  logic s6_sub;
  logic s6_swap;
  logic s6_negative;
  logic s6_borrow;
  logic [3:0] s6_drop_r9;
  logic [1:0] s6_exp_off_r3;
  logic signed [15:0] s6_exp;
  logic signed [15:0] s6_pref_exp;
  logic s6_clk;
  logic s6_coef_clk;
  logic s5_finite_multiply;

  assign s5_finite_multiply = s5_op == OP_MUL && s5_kind == KIND_FINITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  dfu_clock_gate u_s6_gate (
    .clk(clk),
    .enable(s5_valid),
    .scan_en(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_op <= s5_op;
    s6_fmt <= s5_fmt;
    s6_rm <= s5_rm;
    s6_kind <= s5_kind;
    s6_sign <= s5_sign;
    s6_sign_fixed <= s5_sign_fixed;
    s6_invalid <= s5_invalid;
    s6_cmp <= s5_cmp;
    s6_sticky <= s5_sticky;
    s6_sub <= s5_sub;
    s6_swap <= s5_swap;
    s6_negative <= negative;
    s6_borrow <= borrow;
    s6_exp_off_r3 <= s5_exp_off_r3;
    s6_exp <= s5_exp;
    s6_pref_exp <= s5_pref_exp;
  end

  dfu_clock_gate u_s6_coef_gate (
    .clk(clk),
    .enable(s5_valid & ~s5_finite_multiply),
    .scan_en(scan_en),
    .gated_clk(s6_coef_clk)
  );

  always_ff @(posedge s6_coef_clk) begin
    s6_window <= window;
    s6_drop_r9 <= s5_drop_r9;
  end

  // exact zero: x - x is +0, or -0 when rounding toward -infinity
  logic exact_zero;
  logic result_sign;
  logic [3:0] result_cmp;

  assign exact_zero = (s6_window == '0) & ~s6_sticky;

  always_comb begin
    result_sign = s6_sign ^ s6_negative;
    if (s6_sign_fixed) begin
      result_sign = s6_sign;
    end else if (exact_zero && s6_sub) begin
      result_sign = s6_rm == RM_DOWNWARD;
    end else if (exact_zero) begin
      result_sign = s6_sign;
    end
  end

  always_comb begin
    result_cmp = s6_cmp;
    if (s6_op == OP_CMP && s6_kind == KIND_FINITE) begin
      result_cmp = '0;
      if (exact_zero) begin
        result_cmp[CMP_EQUAL] = 1'b1;
      end else if (result_sign) begin
        result_cmp[CMP_LESS] = 1'b1;
      end else begin
        result_cmp[CMP_GREATER] = 1'b1;
      end
    end
  end

  // significant digits of the window
  logic [5:0] window_digits;

  always_comb begin
    window_digits = 6'd0;
    for (int digit = 0; digit < 36; digit++) begin
      if (s6_window[4*digit +: 4] != 4'd0) begin
        window_digits = 6'(digit + 1);
      end
    end
    if (s6_window[144]) begin
      window_digits = 6'd37;
    end
  end

  // stage 7 registers
  logic s7_valid;
  logic [1:0] s7_op;
  logic s7_fmt;
  logic [2:0] s7_rm;
  logic [1:0] s7_kind;
  logic s7_sign;
  logic s7_invalid;
  logic [3:0] s7_cmp;
  logic [144:0] s7_window;
  logic [5:0] s7_window_digits;
  logic s7_sticky;
  logic s7_sub;
  logic s7_swap;
  logic s7_negative;
  logic s7_borrow;
  logic [3:0] s7_drop_r9;
  logic [1:0] s7_exp_off_r3;
  logic s7_zero;
  logic signed [15:0] s7_exp;
  logic signed [15:0] s7_pref_exp;
  logic s7_clk;
  logic s7_coef_clk;
  logic s6_finite_multiply;

  assign s6_finite_multiply = s6_op == OP_MUL && s6_kind == KIND_FINITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  dfu_clock_gate u_s7_gate (
    .clk(clk),
    .enable(s6_valid),
    .scan_en(scan_en),
    .gated_clk(s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_op <= s6_op;
    s7_fmt <= s6_fmt;
    s7_rm <= s6_rm;
    s7_kind <= s6_kind;
    s7_sign <= result_sign;
    s7_invalid <= s6_invalid;
    s7_cmp <= result_cmp;
    s7_sticky <= s6_sticky;
    s7_sub <= s6_sub;
    s7_swap <= s6_swap;
    s7_negative <= s6_negative;
    s7_borrow <= s6_borrow;
    s7_exp_off_r3 <= s6_exp_off_r3;
    s7_exp <= s6_exp;
    s7_pref_exp <= s6_pref_exp;
  end

  dfu_clock_gate u_s7_coef_gate (
    .clk(clk),
    .enable(s6_valid & ~s6_finite_multiply),
    .scan_en(scan_en),
    .gated_clk(s7_coef_clk)
  );

  always_ff @(posedge s7_coef_clk) begin
    s7_window <= s6_window;
    s7_window_digits <= window_digits;
    s7_zero <= exact_zero;
    s7_drop_r9 <= s6_drop_r9;
  end

  // stage 8 registers, a delay to meet the multiply at the rounder; the carry digit is 0 or 1
  logic [144:0] s8_window;
  logic s8_clk;
  logic s8_coef_clk;
  logic s7_finite_multiply;

  assign s7_finite_multiply = s7_op == OP_MUL && s7_kind == KIND_FINITE;

  assign s8_coef = {3'b000, s8_window};

  always_ff @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  dfu_clock_gate u_s8_gate (
    .clk(clk),
    .enable(s7_valid),
    .scan_en(scan_en),
    .gated_clk(s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_op <= s7_op;
    s8_fmt <= s7_fmt;
    s8_rm <= s7_rm;
    s8_kind <= s7_kind;
    s8_sign <= s7_sign;
    s8_invalid <= s7_invalid;
    s8_exp <= s7_exp;
    s8_pref_exp <= s7_pref_exp;
    s8_sticky <= s7_sticky;
    s8_cmp <= s7_cmp;
    s8_chk_swap <= s7_swap;
    s8_chk_sub <= s7_sub;
    s8_chk_neg <= s7_negative;
    s8_chk_borrow <= s7_borrow;
    s8_chk_exp_off_r3 <= s7_exp_off_r3;
  end

  dfu_clock_gate u_s8_coef_gate (
    .clk(clk),
    .enable(s7_valid & ~s7_finite_multiply),
    .scan_en(scan_en),
    .gated_clk(s8_coef_clk)
  );

  always_ff @(posedge s8_coef_clk) begin
    s8_window <= s7_window;
    s8_coef_digits <= s7_window_digits;
    s8_chk_zero <= s7_zero;
    s8_chk_drop_r9 <= s7_drop_r9;
  end

endmodule
