module dfu_checker
  import dfu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         check_enable,

  // stored operand residues
  input  logic         s1_valid,
  input  logic [3:0]   res_a_r9,
  input  logic [1:0]   res_a_r3,
  input  logic         res_a_ok,
  input  logic [3:0]   res_b_r9,
  input  logic [1:0]   res_b_r3,
  input  logic         res_b_ok,

  // decoded operands
  input  logic [1:0]   s2_op,
  input  logic         s2_a_sign,
  input  logic [1:0]   s2_a_class,
  input  logic [135:0] s2_a_coef,
  input  logic [13:0]  s2_a_exp,
  input  logic         s2_b_sign,
  input  logic [1:0]   s2_b_class,
  input  logic [135:0] s2_b_coef,
  input  logic [13:0]  s2_b_exp,

  // window information from the add path
  input  logic [1:0]   s8_op,
  input  logic [2:0]   s8_rm,
  input  logic         s8_chk_swap,
  input  logic         s8_chk_zero,
  input  logic         s8_chk_sub,
  input  logic         s8_chk_neg,
  input  logic         s8_chk_borrow,
  input  logic [3:0]   s8_chk_drop_r9,
  input  logic [1:0]   s8_chk_exp_off_r3,

  // rounding information and the BCD result register
  input  logic [1:0]   s10_kind,
  input  logic         s10_sign,
  input  logic [135:0] s10_coef,
  input  logic [13:0]  s10_exp,
  input  logic [3:0]   s10_chk_drop_r9,
  input  logic         s10_chk_inc,
  input  logic [1:0]   s10_chk_adj_r3,
  input  logic         s10_chk_max,
  input  logic         s10_chk_inf,

  // result port register and its predicted parities
  input  logic [127:0] res_data,
  input  logic [13:0]  s11_parity,
  input  logic         s11_parity_fmt,

  // tag chain
  input  logic         s12_valid,
  input  logic [6:0]   s12_tag,

  // check port
  output logic         chk_valid,
  output logic [6:0]   chk_tag,
  output logic         chk_err,

  // error event
  output logic         err_pulse,
  output logic [6:0]   err_tag,
  output logic [3:0]   err_pred_r9,
  output logic [1:0]   err_pred_r3,
  output logic [3:0]   err_regen_r9,
  output logic [1:0]   err_regen_r3,
  output logic         err_residue,
  output logic         err_parity
);

  localparam int HALF_DIGITS = COEF_DIGITS / 2;

  function automatic logic [3:0] add9(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 5'd9) ? 4'(sum - 5'd9) : sum[3:0];
  endfunction

  function automatic logic [3:0] sub9(input logic [3:0] a, input logic [3:0] b);
    return (a >= b) ? (a - b) : (a + 4'd9 - b);
  endfunction

  function automatic logic [3:0] mul9(input logic [3:0] a, input logic [3:0] b);
    logic [7:0] product;
    product = {4'd0, a} * {4'd0, b};
    return 4'(product % 8'd9);
  endfunction

  // valid chain
  logic [12:2] valid;
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:2], s1_valid};
    end
  end

  // s2: stored residues
  logic clk_s2;
  dfu_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(clk_s2)
  );

  logic [3:0] s2_a_r9;
  logic [1:0] s2_a_r3;
  logic       s2_a_ok;
  logic [3:0] s2_b_r9;
  logic [1:0] s2_b_r3;
  logic       s2_b_ok;
  always_ff @(posedge clk_s2) begin
    s2_a_r9 <= res_a_r9;
    s2_a_r3 <= res_a_r3;
    s2_a_ok <= res_a_ok;
    s2_b_r9 <= res_b_r9;
    s2_b_r3 <= res_b_r3;
    s2_b_ok <= res_b_ok;
  end

  // cycle 3: residues of the decoded operands, in halves
  logic [3:0] a_low_r9;
  logic [3:0] a_high_r9;
  logic [1:0] a_exp_r3;
  logic [3:0] b_low_r9;
  logic [3:0] b_high_r9;
  logic [1:0] b_exp_r3;

  dfu_residue_gen #(
    .DIGITS(HALF_DIGITS)
  ) u_a_low (
    .digits(s2_a_coef[4*HALF_DIGITS-1:0]),
    .r9(a_low_r9)
  );

  dfu_residue_gen #(
    .DIGITS(HALF_DIGITS)
  ) u_a_high (
    .digits(s2_a_coef[8*HALF_DIGITS-1:4*HALF_DIGITS]),
    .r9(a_high_r9)
  );

  dfu_residue3_gen #(
    .BITS(14)
  ) u_a_exp (
    .value(s2_a_exp),
    .r3(a_exp_r3)
  );

  dfu_residue_gen #(
    .DIGITS(HALF_DIGITS)
  ) u_b_low (
    .digits(s2_b_coef[4*HALF_DIGITS-1:0]),
    .r9(b_low_r9)
  );

  dfu_residue_gen #(
    .DIGITS(HALF_DIGITS)
  ) u_b_high (
    .digits(s2_b_coef[8*HALF_DIGITS-1:4*HALF_DIGITS]),
    .r9(b_high_r9)
  );

  dfu_residue3_gen #(
    .BITS(14)
  ) u_b_exp (
    .value(s2_b_exp),
    .r3(b_exp_r3)
  );

  // cycle 2: sign and class of the result from the operands
  // This repeats the special-value rules of the add path on purpose, so that the prediction never reads the
  // datapath's own sign and class flops.
  logic a_inf;
  logic a_nan;
  logic a_snan;
  logic a_zero;
  logic b_inf;
  logic b_nan;
  logic b_snan;
  logic b_zero;
  logic operand_mul;
  logic b_sign_effective;
  logic take_a_nan;
  logic invalid_clash;
  logic [1:0] operand_class;
  logic operand_sign;

  assign a_inf = s2_a_class == CLASS_INF;
  assign a_nan = s2_a_class[1];
  assign a_snan = s2_a_class == CLASS_SNAN;
  assign a_zero = (s2_a_class == CLASS_FINITE) & (s2_a_coef == '0);
  assign b_inf = s2_b_class == CLASS_INF;
  assign b_nan = s2_b_class[1];
  assign b_snan = s2_b_class == CLASS_SNAN;
  assign b_zero = (s2_b_class == CLASS_FINITE) & (s2_b_coef == '0);
  assign operand_mul = s2_op == OP_MUL;
  assign b_sign_effective = s2_b_sign ^ (s2_op == OP_SUB || s2_op == OP_CMP);
  assign take_a_nan = a_snan | (a_nan & ~b_snan);
  assign invalid_clash = operand_mul ? ((a_inf & b_zero) | (b_inf & a_zero))
                                     : (a_inf & b_inf & (s2_a_sign != b_sign_effective));

  // a finite result keeps A's sign here and takes its final sign in cycle 8
  always_comb begin
    operand_class = KIND_FINITE;
    operand_sign = s2_a_sign;
    if (a_nan | b_nan) begin
      operand_class = KIND_NAN;
      operand_sign = take_a_nan ? s2_a_sign : s2_b_sign;
    end else if (invalid_clash) begin
      operand_class = KIND_NAN;
      operand_sign = 1'b0;
    end else if (a_inf | b_inf) begin
      operand_class = KIND_INF;
      operand_sign = operand_mul ? (s2_a_sign ^ s2_b_sign) : (a_inf ? s2_a_sign : b_sign_effective);
    end
  end

  // cycle 2: stored r3 against the decoded operand; a correct operand gives 0, and any other value is added to the
  // predicted r3, so that an exponent, sign or class storage error of either operand is flagged. The prediction
  // itself takes the decoded exponents, so that each operand's error enters once and one register read as both
  // operands cannot cancel its own error.
  logic [1:0] a_storage_r3;
  logic [1:0] b_storage_r3;
  logic [1:0] storage_delta;

  assign a_storage_r3 = sub3(s2_a_r3, add3((s2_a_class != CLASS_FINITE) ? 2'd0 : a_exp_r3,
                                           control_residue(s2_a_sign, s2_a_class)));
  assign b_storage_r3 = sub3(s2_b_r3, add3((s2_b_class != CLASS_FINITE) ? 2'd0 : b_exp_r3,
                                           control_residue(s2_b_sign, s2_b_class)));
  assign storage_delta = add3(s2_a_ok ? a_storage_r3 : 2'd0, s2_b_ok ? b_storage_r3 : 2'd0);

  // s3: stored r9, decoded exponent residues, and the generated r9 only when a stored one is not usable
  logic clk_s3;
  logic clk_s3_generated;
  dfu_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(valid[2]),
    .scan_en(scan_en),
    .gated_clk(clk_s3)
  );
  dfu_clock_gate u_gate_s3_generated (
    .clk(clk),
    .enable(valid[2] & ~(s2_a_ok & s2_b_ok)),
    .scan_en(scan_en),
    .gated_clk(clk_s3_generated)
  );

  logic [3:0] s3_a_r9;
  logic       s3_a_ok;
  logic [1:0] s3_a_exp_r3;
  logic [3:0] s3_b_r9;
  logic       s3_b_ok;
  logic [1:0] s3_b_exp_r3;
  logic [1:0] s3_class;
  logic       s3_sign;
  logic       s3_b_sign;
  logic [1:0] s3_storage_delta;
  always_ff @(posedge clk_s3) begin
    s3_a_r9 <= s2_a_r9;
    s3_a_ok <= s2_a_ok;
    s3_a_exp_r3 <= a_exp_r3;
    s3_b_r9 <= s2_b_r9;
    s3_b_ok <= s2_b_ok;
    s3_b_exp_r3 <= b_exp_r3;
    s3_class <= operand_class;
    s3_sign <= operand_sign;
    s3_b_sign <= b_sign_effective;
    s3_storage_delta <= storage_delta;
  end

  logic [3:0] s3_a_low_r9;
  logic [3:0] s3_a_high_r9;
  logic [3:0] s3_b_low_r9;
  logic [3:0] s3_b_high_r9;
  always_ff @(posedge clk_s3_generated) begin
    s3_a_low_r9 <= a_low_r9;
    s3_a_high_r9 <= a_high_r9;
    s3_b_low_r9 <= b_low_r9;
    s3_b_high_r9 <= b_high_r9;
  end

  // cycle 4: operand residues
  logic [17:0] operand_residues;
  assign operand_residues[11:8] = s3_a_ok ? s3_a_r9 : add9(s3_a_low_r9, s3_a_high_r9);
  assign operand_residues[7:6] = s3_a_exp_r3;
  assign operand_residues[5:2] = s3_b_ok ? s3_b_r9 : add9(s3_b_low_r9, s3_b_high_r9);
  assign operand_residues[1:0] = s3_b_exp_r3;
  assign operand_residues[15:14] = s3_class;
  assign operand_residues[13] = s3_sign;
  assign operand_residues[12] = s3_b_sign;
  assign operand_residues[17:16] = s3_storage_delta;

  // s4 to s8: operand residues wait for the window
  for (genvar stage = 4; stage <= 8; stage++) begin : g_carry
    logic clk_stage;
    logic [17:0] residues;
    dfu_clock_gate u_gate (
      .clk(clk),
      .enable(valid[stage-1]),
      .scan_en(scan_en),
      .gated_clk(clk_stage)
    );
    if (stage == 4) begin : g_first
      always_ff @(posedge clk_stage) begin
        residues <= operand_residues;
      end
    end else begin : g_later
      always_ff @(posedge clk_stage) begin
        residues <= g_carry[stage-1].residues;
      end
    end
  end

  // cycle 9: residues of the window (add path) or of the product
  logic [3:0] a_r9;
  logic [1:0] a_r3;
  logic [3:0] b_r9;
  logic [1:0] b_r3;
  assign a_r9 = g_carry[8].residues[11:8];
  assign a_r3 = g_carry[8].residues[7:6];
  assign b_r9 = g_carry[8].residues[5:2];
  assign b_r3 = g_carry[8].residues[1:0];

  // cycle 9: sign of a finite result, from the operand signs and the window's swap, complement and zero
  logic [1:0] window_class;
  logic       operand_a_sign;
  logic       operand_b_sign;
  logic       left_sign;
  logic       effective_sub;
  logic       window_sign;
  assign window_class = g_carry[8].residues[15:14];
  assign operand_a_sign = g_carry[8].residues[13];
  assign operand_b_sign = g_carry[8].residues[12];
  assign left_sign = s8_chk_swap ? operand_b_sign : operand_a_sign;
  assign effective_sub = operand_a_sign ^ operand_b_sign;

  always_comb begin
    if (window_class != KIND_FINITE) begin
      window_sign = operand_a_sign;
    end else if (s8_op == OP_MUL) begin
      window_sign = effective_sub;
    end else if (s8_chk_zero & effective_sub) begin
      window_sign = s8_rm == RM_DOWNWARD;
    end else if (s8_chk_zero) begin
      window_sign = left_sign;
    end else begin
      window_sign = left_sign ^ s8_chk_neg;
    end
  end

  logic [3:0] left_r9;
  logic [3:0] right_r9;
  logic [1:0] right_r3;
  logic [3:0] right_kept_r9;
  logic [3:0] window_r9;
  logic [1:0] window_r3;
  assign left_r9 = s8_chk_swap ? b_r9 : a_r9;
  assign right_r9 = s8_chk_swap ? a_r9 : b_r9;
  assign right_r3 = s8_chk_swap ? a_r3 : b_r3;
  assign right_kept_r9 = sub9(right_r9, s8_chk_drop_r9);

  always_comb begin
    if (s8_op == OP_MUL) begin
      window_r9 = mul9(a_r9, b_r9);
      window_r3 = add3(add3(a_r3, b_r3), 2'd1);
    end else if (!s8_chk_sub) begin
      window_r9 = add9(left_r9, right_kept_r9);
      window_r3 = add3(right_r3, s8_chk_exp_off_r3);
    end else if (s8_chk_neg) begin
      window_r9 = sub9(right_kept_r9, left_r9);
      window_r3 = add3(right_r3, s8_chk_exp_off_r3);
    end else begin
      window_r9 = sub9(sub9(left_r9, right_kept_r9), {3'd0, s8_chk_borrow});
      window_r3 = add3(right_r3, s8_chk_exp_off_r3);
    end
  end

  // s9, s10: window residues wait for the rounding
  logic clk_s9;
  logic clk_s10;
  dfu_clock_gate u_gate_s9 (
    .clk(clk),
    .enable(valid[8]),
    .scan_en(scan_en),
    .gated_clk(clk_s9)
  );
  dfu_clock_gate u_gate_s10 (
    .clk(clk),
    .enable(valid[9]),
    .scan_en(scan_en),
    .gated_clk(clk_s10)
  );

  logic [3:0] s9_window_r9;
  logic [1:0] s9_window_r3;
  logic [1:0] s9_window_class;
  logic       s9_window_sign;
  logic [1:0] s9_storage_delta;
  logic [3:0] s10_window_r9;
  logic [1:0] s10_window_r3;
  logic [1:0] s10_window_class;
  logic       s10_window_sign;
  logic [1:0] s10_storage_delta;
  always_ff @(posedge clk_s9) begin
    s9_window_r9 <= window_r9;
    s9_window_r3 <= window_r3;
    s9_window_class <= window_class;
    s9_window_sign <= window_sign;
    s9_storage_delta <= g_carry[8].residues[17:16];
  end
  always_ff @(posedge clk_s10) begin
    s10_window_r9 <= s9_window_r9;
    s10_window_r3 <= s9_window_r3;
    s10_window_class <= s9_window_class;
    s10_window_sign <= s9_window_sign;
    s10_storage_delta <= s9_storage_delta;
  end

  // cycle 11: prediction of the result, first half of the regeneration
  logic [1:0] predicted_class;
  logic       predicted_finite;
  logic [3:0] predicted_r9;
  logic [1:0] predicted_exp_r3;
  logic [1:0] predicted_r3;
  assign predicted_class = (s10_window_class != KIND_FINITE) ? s10_window_class : s10_chk_inf ? KIND_INF : KIND_FINITE;
  assign predicted_finite = predicted_class == KIND_FINITE;
  assign predicted_r9 = s10_chk_max ? 4'd0 : add9(sub9(s10_window_r9, s10_chk_drop_r9), {3'd0, s10_chk_inc});
  // the largest finite number is all nines at the top exponent, which is 2 mod 3 in both formats
  assign predicted_exp_r3 = s10_chk_max ? 2'd2 : add3(s10_window_r3, s10_chk_adj_r3);
  // an infinity or nan counts its exponent as 0
  assign predicted_r3 = add3(add3(predicted_finite ? predicted_exp_r3 : 2'd0, control_residue(s10_window_sign, predicted_class)),
                             s10_storage_delta);

  logic [3:0] result_low_r9;
  logic [3:0] result_high_r9;
  logic [1:0] result_exp_r3;

  dfu_residue_gen #(
    .DIGITS(HALF_DIGITS)
  ) u_result_low (
    .digits(s10_coef[4*HALF_DIGITS-1:0]),
    .r9(result_low_r9)
  );

  dfu_residue_gen #(
    .DIGITS(HALF_DIGITS)
  ) u_result_high (
    .digits(s10_coef[8*HALF_DIGITS-1:4*HALF_DIGITS]),
    .r9(result_high_r9)
  );

  dfu_residue3_gen #(
    .BITS(14)
  ) u_result_exp (
    .value(s10_exp),
    .r3(result_exp_r3)
  );

  logic clk_s11;
  dfu_clock_gate u_gate_s11 (
    .clk(clk),
    .enable(valid[10]),
    .scan_en(scan_en),
    .gated_clk(clk_s11)
  );

  logic       s11_finite;
  logic [3:0] s11_predicted_r9;
  logic [1:0] s11_predicted_r3;
  logic [3:0] s11_low_r9;
  logic [3:0] s11_high_r9;
  logic [1:0] s11_regen_r3;
  always_ff @(posedge clk_s11) begin
    s11_finite <= predicted_finite;
    s11_predicted_r9 <= predicted_r9;
    s11_predicted_r3 <= predicted_r3;
    s11_low_r9 <= result_low_r9;
    s11_high_r9 <= result_high_r9;
    s11_regen_r3 <= add3(result_exp_r3, control_residue(s10_sign, s10_kind));
  end

  // cycle 12: parity of the result port register against its prediction
  logic parity_mismatch;

  dfu_parity_check u_parity (
    .data      (res_data),
    .predicted (s11_parity),
    .fmt       (s11_parity_fmt),
    .mismatch  (parity_mismatch)
  );

  // cycle 12: second half of the regeneration
  logic clk_s12;
  dfu_clock_gate u_gate_s12 (
    .clk(clk),
    .enable(valid[11]),
    .scan_en(scan_en),
    .gated_clk(clk_s12)
  );

  logic       s12_finite;
  logic [3:0] s12_predicted_r9;
  logic [1:0] s12_predicted_r3;
  logic [3:0] s12_regen_r9;
  logic [1:0] s12_regen_r3;
  logic       s12_parity_mismatch;
  always_ff @(posedge clk_s12) begin
    s12_finite <= s11_finite;
    s12_predicted_r9 <= s11_predicted_r9;
    s12_predicted_r3 <= s11_predicted_r3;
    s12_regen_r9 <= add9(s11_low_r9, s11_high_r9);
    s12_regen_r3 <= s11_regen_r3;
    s12_parity_mismatch <= parity_mismatch;
  end

  // cycle 13: compare; r9 only where the prediction is finite, joined with the parity comparison
  logic mismatch;
  logic error;
  assign mismatch = (s12_finite & (s12_predicted_r9 != s12_regen_r9)) | (s12_predicted_r3 != s12_regen_r3);
  assign error = s12_valid & valid[12] & check_enable & (mismatch | s12_parity_mismatch);

  always_ff @(posedge clk) begin
    if (reset) begin
      chk_valid <= 1'b0;
      chk_err <= 1'b0;
    end else begin
      chk_valid <= s12_valid;
      chk_err <= error;
    end
  end

  logic clk_s13;
  dfu_clock_gate u_gate_s13 (
    .clk(clk),
    .enable(s12_valid),
    .scan_en(scan_en),
    .gated_clk(clk_s13)
  );

  always_ff @(posedge clk_s13) begin
    chk_tag <= s12_tag;
    err_pred_r9 <= s12_predicted_r9;
    err_pred_r3 <= s12_predicted_r3;
    err_regen_r9 <= s12_regen_r9;
    err_regen_r3 <= s12_regen_r3;
    err_residue <= mismatch;
    err_parity <= s12_parity_mismatch;
  end

  assign err_pulse = chk_err;
  assign err_tag = chk_tag;

endmodule
