module dfu_round
  import dfu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // window from the add path, product from the multiply array
  input  logic               s8_valid,
  input  logic [1:0]         s8_op,
  input  logic               s8_fmt,
  input  logic [2:0]         s8_rm,
  input  logic [1:0]         s8_kind,
  input  logic               s8_sign,
  input  logic               s8_invalid,
  input  logic [147:0]       s8_coef,
  input  logic signed [15:0] s8_exp,
  input  logic signed [15:0] s8_pref_exp,
  input  logic               s8_sticky,
  input  logic [3:0]         s8_cmp,
  input  logic [127:0]       s8_mul_prod,

  // injector settings
  input  logic               inj_armed,
  input  logic               inj_fmt,
  input  logic               inj_field,
  input  logic               inj_control,
  input  logic               inj_port,
  input  logic [7:0]         inj_index,
  output logic               inj_applied,

  // BCD result register
  output logic               s10_valid,
  output logic [1:0]         s10_op,
  output logic               s10_fmt,
  output logic [1:0]         s10_kind,
  output logic               s10_sign,
  output logic [135:0]       s10_coef,
  output logic [13:0]        s10_exp,
  output logic [4:0]         s10_flags,
  output logic [3:0]         s10_cmp,

  // port flip, applied at the result port register
  output logic               s10_port_flip,
  output logic [6:0]         s10_port_index,

  // rounding information for the checker
  output logic [3:0]         s10_chk_drop_r9,
  output logic               s10_chk_inc,
  output logic [1:0]         s10_chk_adj_r3,
  output logic               s10_chk_max,
  output logic               s10_chk_inf
);

  localparam int DIGITS = WINDOW_DIGITS;
  localparam int LZ_LEVELS = $clog2(DIGITS);
  localparam int LZ_LEAVES = 1 << LZ_LEVELS;
  localparam logic [5:0] SHIFT_ALL = 6'(DIGITS + 1);

  // cycle 9

  // window select
  logic       s8_product;
  logic [147:0] window;
  assign s8_product = (s8_op == OP_MUL) && (s8_kind == KIND_FINITE);
  assign window = s8_product ? {20'd0, s8_mul_prod} : s8_coef;

  // leading digit
  logic [DIGITS-1:0] window_nonzero;
  for (genvar i = 0; i < DIGITS; i++) begin : g_window_nonzero
    assign window_nonzero[i] = |window[4*i +: 4];
  end

  for (genvar level = 0; level <= LZ_LEVELS; level++) begin : g_lead
    localparam int COUNT = LZ_LEAVES >> level;
    logic       found [COUNT];
    logic [5:0] index [COUNT];

    if (level == 0) begin : g_leaves
      for (genvar i = 0; i < COUNT; i++) begin : g_leaf
        if (i < DIGITS) begin : g_digit
          assign found[i] = window_nonzero[i];
        end else begin : g_pad
          assign found[i] = 1'b0;
        end
        assign index[i] = 6'd0;
      end
    end else begin : g_merges
      for (genvar j = 0; j < COUNT; j++) begin : g_merge
        logic upper_found;
        assign upper_found = g_lead[level-1].found[2*j+1];
        assign found[j] = upper_found | g_lead[level-1].found[2*j];
        assign index[j] = upper_found ? (g_lead[level-1].index[2*j+1] | 6'(1 << (level - 1))) : g_lead[level-1].index[2*j];
      end
    end
  end

  logic [5:0] lead_index;
  assign lead_index = g_lead[LZ_LEVELS].index[0];

  logic       window_zero;
  assign window_zero = ~g_lead[LZ_LEVELS].found[0];

  // The result's last place is the highest of: the place that keeps p digits,
  // the smallest exponent, and the preferred exponent, but no higher than the
  // top exponent. Every bound is set against the leading digit's place as a
  // threshold from the exponents alone, so only small compares wait for it.
  logic signed [15:0] last_digit;
  logic signed [15:0] exp_top;
  logic signed [15:0] tiny_threshold;
  logic signed [15:0] pref_threshold;
  logic signed [15:0] top_threshold;
  logic signed [15:0] floor_threshold;
  logic signed [15:0] floor_shift;
  logic signed [15:0] top_shift;
  logic signed [15:0] digits_shift;
  logic       floor_is_tiny;
  logic       floor_over;
  logic       floor_at_top;
  assign last_digit = s8_fmt ? 16'sd33 : 16'sd15;
  assign exp_top = s8_fmt ? 16'(D128_EXP_MAX) : 16'(D64_EXP_MAX);
  assign tiny_threshold = last_digit - s8_exp;
  assign pref_threshold = s8_pref_exp - s8_exp + last_digit;
  assign top_threshold = exp_top - s8_exp + last_digit;
  assign floor_is_tiny = s8_pref_exp[15];
  assign floor_threshold = floor_is_tiny ? tiny_threshold : pref_threshold;
  assign floor_shift = floor_is_tiny ? -s8_exp : (s8_pref_exp - s8_exp);
  assign floor_over = (s8_pref_exp > exp_top);
  assign floor_at_top = (s8_pref_exp >= exp_top);
  assign top_shift = exp_top - s8_exp;
  assign digits_shift = $signed({10'd0, lead_index}) - last_digit;

  function automatic logic index_above(input logic [5:0] index, input logic signed [15:0] threshold);
    if (threshold[15]) return 1'b1;
    if (|threshold[14:6]) return 1'b0;
    return index > threshold[5:0];
  endfunction

  logic       above_floor;
  logic       above_top;
  logic       reaches_top;
  logic       below_tiny;
  assign above_floor = index_above(lead_index, floor_threshold);
  assign above_top = index_above(lead_index, top_threshold);
  assign reaches_top = index_above(lead_index, top_threshold - 16'sd1);
  assign below_tiny = ~index_above(lead_index, tiny_threshold - 16'sd1);

  logic       digits_win;
  logic       over_top;
  assign digits_win = ~window_zero & above_floor;
  assign over_top = digits_win ? above_top : floor_over;

  logic       overflow_early;
  logic       subnormal;
  logic       at_top;
  assign overflow_early = ~window_zero & above_top;
  assign subnormal = ~window_zero & below_tiny;
  assign at_top = digits_win ? reaches_top : floor_at_top;

  // shifter controls of each bound: right up to every digit, left (fold-down) up to 15 digits
  typedef struct packed {
    logic       left;
    logic [5:0] right;
    logic [3:0] left_count;
  } shifter_t;

  function automatic shifter_t shifter(input logic signed [15:0] count);
    shifter_t control;
    control.left = count[15];
    control.left_count = 4'd0 - count[3:0];
    if (count[15]) begin
      control.right = 6'd0;
    end else if (count > $signed({10'd0, SHIFT_ALL})) begin
      control.right = SHIFT_ALL;
    end else begin
      control.right = count[5:0];
    end
    return control;
  endfunction

  function automatic logic [DIGITS:0] below(input logic [5:0] count);
    logic [DIGITS:0] mask;
    for (int i = 0; i <= DIGITS; i++) begin
      mask[i] = (count > 6'(i));
    end
    return mask;
  endfunction

  // digits below the last place of p digits: those with a nonzero digit p or more places up
  logic [DIGITS-1:0] nonzero_above;
  logic [DIGITS:0] digits_mask;
  always_comb begin
    nonzero_above[DIGITS-1] = window_nonzero[DIGITS-1];
    for (int i = DIGITS - 2; i >= 0; i--) begin
      nonzero_above[i] = nonzero_above[i+1] | window_nonzero[i];
    end
    digits_mask = '0;
    for (int i = 0; i + 16 < DIGITS; i++) begin
      if (s8_fmt) begin
        digits_mask[i] = (i + 34 < DIGITS) ? nonzero_above[i+34] : 1'b0;
      end else begin
        digits_mask[i] = nonzero_above[i+16];
      end
    end
  end

  shifter_t floor_control;
  shifter_t top_control;
  shifter_t digits_control;
  shifter_t control;
  logic signed [15:0] shift;
  logic [DIGITS:0] drop_mask;
  assign floor_control = shifter(floor_shift);
  assign top_control = shifter(top_shift);
  assign digits_control = shifter(digits_shift);
  always_comb begin
    if (over_top) begin
      control = top_control;
      shift = top_shift;
      drop_mask = below(top_control.right);
    end else if (digits_win) begin
      control = digits_control;
      shift = digits_shift;
      drop_mask = digits_mask;
    end else begin
      control = floor_control;
      shift = floor_shift;
      drop_mask = below(floor_control.right);
    end
  end

  // s9 registers
  logic clk_s9;
  dfu_clock_gate u_gate_s9 (
    .clk(clk),
    .enable(s8_valid),
    .scan_en(scan_en),
    .gated_clk(clk_s9)
  );

  logic s9_valid;
  always_ff @(posedge clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  // nothing enters stage 9 at a reset, so the stage 10 gate stays shut in the cycle after it
  stage9_empty_after_reset: assert property (@(posedge clk) reset |=> !s9_valid);

  logic [1:0]   s9_op;
  logic         s9_fmt;
  logic [2:0]   s9_rm;
  logic [1:0]   s9_kind;
  logic         s9_sign;
  logic         s9_invalid;
  logic [147:0] s9_window;
  logic [13:0]  s9_exp;
  logic signed [15:0] s9_shift;
  logic         s9_sticky;
  logic [3:0]   s9_cmp;
  logic         s9_shift_left;
  logic [5:0]   s9_right_shift;
  logic [3:0]   s9_left_shift;
  logic [DIGITS:0] s9_drop_mask;
  logic         s9_overflow_early;
  logic         s9_subnormal;
  logic         s9_at_top;
  always_ff @(posedge clk_s9) begin
    s9_op <= s8_op;
    s9_fmt <= s8_fmt;
    s9_rm <= s8_rm;
    s9_kind <= s8_kind;
    s9_sign <= s8_sign;
    s9_invalid <= s8_invalid;
    s9_window <= window;
    s9_exp <= s8_exp[13:0];
    s9_shift <= shift;
    s9_sticky <= s8_sticky;
    s9_cmp <= s8_cmp;
    s9_shift_left <= control.left;
    s9_right_shift <= control.right;
    s9_left_shift <= control.left_count;
    s9_drop_mask <= drop_mask;
    s9_overflow_early <= overflow_early;
    s9_subnormal <= subnormal;
    s9_at_top <= at_top;
  end

  // cycle 10

  // alignment to the result's last place, round digit below it
  logic [139:0] right_shifted;
  logic [63:0]  left_shifted;
  logic [135:0] kept;
  logic [3:0]   round_digit;
  assign right_shifted = 140'({s9_window, 4'd0} >> {s9_right_shift, 2'b00});
  assign left_shifted = s9_window[63:0] << {s9_left_shift, 2'b00};
  assign kept = s9_shift_left ? {72'd0, left_shifted} : right_shifted[139:4];
  assign round_digit = right_shifted[3:0];

  // digits below the round digit, and every dropped digit for the checker
  logic [DIGITS-1:0] digit_nonzero;
  logic [DIGITS-1:0] below_round;
  logic [DIGITS-1:0] dropped;
  logic [4*DIGITS-1:0] dropped_digits;
  for (genvar i = 0; i < DIGITS; i++) begin : g_dropped
    assign digit_nonzero[i] = |s9_window[4*i +: 4];
    assign below_round[i] = s9_drop_mask[i+1];
    assign dropped[i] = s9_drop_mask[i];
    assign dropped_digits[4*i +: 4] = dropped[i] ? s9_window[4*i +: 4] : 4'd0;
  end

  logic sticky;
  logic lost;
  assign sticky = s9_sticky | (|(digit_nonzero & below_round));
  assign lost = sticky | (|round_digit);

  logic [3:0] drop_r9;
  dfu_residue_gen #(
    .DIGITS(DIGITS)
  ) u_drop_residue (
    .digits(dropped_digits),
    .r9(drop_r9)
  );

  // rounding decision
  logic above_half;
  logic at_half;
  logic increment;
  assign above_half = (round_digit > 4'd5) | ((round_digit == 4'd5) & sticky);
  assign at_half = (round_digit == 4'd5) & ~sticky;
  always_comb begin
    case (s9_rm)
      RM_NEAREST_EVEN: increment = above_half | (at_half & kept[0]);
      RM_UPWARD: increment = ~s9_sign & lost;
      RM_DOWNWARD: increment = s9_sign & lost;
      RM_NEAREST_AWAY: increment = (round_digit >= 4'd5);
      default: increment = 1'b0;
    endcase
  end

  // increment, carry into digit i when every lower digit is 9
  logic [COEF_DIGITS-1:0] nines;
  logic [7:0] group_nines;
  logic [COEF_DIGITS-1:0] carry_in;
  logic [135:0] incremented;
  for (genvar i = 0; i < COEF_DIGITS; i++) begin : g_nines
    assign nines[i] = (kept[4*i +: 4] == 4'd9);
  end
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_nines[g] = &nines[4*g +: 4];
  end
  for (genvar i = 0; i < COEF_DIGITS; i++) begin : g_increment
    localparam int G = i / 4;
    logic group_carry;
    logic local_carry;
    if (G == 0) begin : g_first
      assign group_carry = 1'b1;
    end else begin : g_later
      assign group_carry = &group_nines[G-1:0];
    end
    if (i % 4 == 0) begin : g_group_start
      assign local_carry = 1'b1;
    end else begin : g_inside
      assign local_carry = &nines[i-1:4*G];
    end
    assign carry_in[i] = group_carry & local_carry;
    assign incremented[4*i +: 4] = ~carry_in[i] ? kept[4*i +: 4] : nines[i] ? 4'd0 : kept[4*i +: 4] + 4'd1;
  end

  // carry out of the last kept digit: the coefficient becomes 10^(p-1)
  logic all_nines;
  logic renormalize;
  logic [135:0] first_power;
  logic [135:0] rounded;
  assign all_nines = s9_fmt ? (&nines) : (&nines[15:0]);
  assign renormalize = increment & all_nines;
  assign first_power = s9_fmt ? {4'd1, 132'd0} : {72'd0, 4'd1, 60'd0};
  assign rounded = ~increment ? kept : renormalize ? first_power : incremented;

  // exponent of the last kept digit
  logic [13:0] exp_base;
  logic [13:0] exp_next;
  logic [13:0] exp_rounded;
  assign exp_base = s9_exp + s9_shift[13:0];
  assign exp_next = exp_base + 14'd1;
  assign exp_rounded = renormalize ? exp_next : exp_base;

  // overflow: infinity, or the largest finite number under a directed rounding toward zero
  logic overflow;
  logic largest_select;
  logic finite_in;
  logic [1:0] kind_out;
  assign finite_in = (s9_kind == KIND_FINITE);
  assign overflow = finite_in & (s9_overflow_early | (s9_at_top & renormalize));
  always_comb begin
    case (s9_rm)
      RM_TOWARD_ZERO: largest_select = overflow;
      RM_UPWARD: largest_select = overflow & s9_sign;
      RM_DOWNWARD: largest_select = overflow & ~s9_sign;
      default: largest_select = 1'b0;
    endcase
  end
  assign kind_out = (overflow & ~largest_select) ? KIND_INF : s9_kind;

  logic [135:0] largest;
  logic [13:0]  largest_exp;
  assign largest = s9_fmt ? {34{4'd9}} : {72'd0, {16{4'd9}}};
  assign largest_exp = s9_fmt ? 14'(D128_EXP_MAX) : 14'(D64_EXP_MAX);

  logic [135:0] coef_out;
  logic [13:0]  exp_out;
  always_comb begin
    case (kind_out)
      KIND_FINITE: coef_out = largest_select ? largest : rounded;
      KIND_INF: coef_out = 136'd0;
      default: coef_out = s9_window[135:0];
    endcase
  end
  assign exp_out = (kind_out != KIND_FINITE) ? 14'd0 : largest_select ? largest_exp : exp_rounded;

  // flags; a compare raises invalid only
  logic [4:0] flags;
  logic arithmetic;
  assign arithmetic = finite_in & (s9_op != OP_CMP);
  assign flags[FLAG_INEXACT] = arithmetic & (lost | overflow);
  assign flags[FLAG_UNDERFLOW] = arithmetic & s9_subnormal & lost;
  assign flags[FLAG_OVERFLOW] = arithmetic & overflow;
  assign flags[FLAG_DIVIDE] = 1'b0;
  assign flags[FLAG_INVALID] = s9_invalid;

  // exponent adjustment mod 3 for the checker
  logic [1:0] shift_r3;
  logic [1:0] adj_r3;
  dfu_residue3_gen #(
    .BITS(16),
    .SIGNED(1'b1)
  ) u_shift_residue (
    .value(s9_shift),
    .r3(shift_r3)
  );
  always_comb begin
    case ({shift_r3, renormalize})
      3'b00_1: adj_r3 = 2'd1;
      3'b01_0: adj_r3 = 2'd1;
      3'b01_1: adj_r3 = 2'd2;
      3'b10_0: adj_r3 = 2'd2;
      default: adj_r3 = 2'd0;
    endcase
  end

  // injector: invert one bit of the next add, subtract or multiply result of the named format, finite unless a
  // control or port bit is named; port over control over field
  logic         field_named;
  logic         control_named;
  logic [135:0] coef_select;
  logic [13:0]  exp_select;
  logic         sign_select;
  logic [1:0]   kind_select;
  logic         port_select;
  assign field_named = ~inj_port & ~inj_control;
  assign control_named = ~inj_port & inj_control;
  for (genvar j = 0; j < 136; j++) begin : g_coef_select
    assign coef_select[j] = field_named & ~inj_field & (inj_index == 8'(j)) & ((j < 64) | inj_fmt);
  end
  for (genvar j = 0; j < 14; j++) begin : g_exp_select
    assign exp_select[j] = field_named & inj_field & (inj_index == 8'(j)) & ((j < 10) | inj_fmt);
  end
  assign sign_select = control_named & (inj_index == 8'd0);
  assign kind_select[0] = control_named & (inj_index == 8'd1);
  assign kind_select[1] = control_named & (inj_index == 8'd2);
  assign port_select = inj_port & ~inj_index[7] & (inj_fmt | ~inj_index[6]);

  logic inject;
  assign inject = s9_valid & inj_armed & ~inj_applied & (inj_port | inj_control | (kind_out == KIND_FINITE))
                & (s9_op != OP_CMP) & (s9_fmt == inj_fmt);

  // the arm level falls one cycle after the pulse, so the pulse itself blocks a second flip
  always_ff @(posedge clk) begin
    if (reset) begin
      inj_applied <= 1'b0;
    end else begin
      inj_applied <= inject;
    end
  end

  // s10 registers
  logic clk_s10;
  dfu_clock_gate u_gate_s10 (
    .clk(clk),
    .enable(s9_valid),
    .scan_en(scan_en),
    .gated_clk(clk_s10)
  );

  // a core reset drops the port flip with its result
  always_ff @(posedge clk) begin
    if (reset) begin
      s10_valid <= 1'b0;
      s10_port_flip <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
      s10_port_flip <= port_select & inject;
    end
  end

  // The top 18 digits are clocked for decimal128 results only and read as zero behind a decimal64 result, whose
  // rounding leaves them zero.
  logic         clk_s10_high;
  logic [63:0]  s10_coef_low;
  logic [71:0]  s10_coef_high;

  dfu_clock_gate u_gate_s10_high (
    .clk(clk),
    .enable(s9_valid && s9_fmt == FMT_D128),
    .scan_en(scan_en),
    .gated_clk(clk_s10_high)
  );

  always_ff @(posedge clk_s10_high) begin
    s10_coef_high <= coef_out[135:64] ^ (coef_select[135:64] & {72{inject}});
  end

  assign s10_coef = {s10_coef_high & {72{s10_fmt}}, s10_coef_low};

  decimal64_results_have_no_high_digits: assert property (@(posedge clk) disable iff (reset)
    s9_valid && s9_fmt == FMT_D64 |-> coef_out[135:64] == '0 && (coef_select[135:64] & {72{inject}}) == '0);

  port_flip_only_with_result: assert property (@(posedge clk) disable iff (reset) s10_port_flip |-> s10_valid);

  always_ff @(posedge clk_s10) begin
    s10_op <= s9_op;
    s10_fmt <= s9_fmt;
    s10_kind <= kind_out ^ (kind_select & {2{inject}});
    s10_sign <= s9_sign ^ (sign_select & inject);
    s10_coef_low <= coef_out[63:0] ^ (coef_select[63:0] & {64{inject}});
    s10_exp <= exp_out ^ (exp_select & {14{inject}});
    s10_flags <= flags;
    s10_cmp <= s9_cmp;
    s10_chk_drop_r9 <= drop_r9;
    s10_chk_inc <= increment;
    s10_chk_adj_r3 <= adj_r3;
    s10_chk_max <= largest_select;
    s10_chk_inf <= overflow & ~largest_select;
    s10_port_index <= inj_index[6:0];
  end

endmodule
