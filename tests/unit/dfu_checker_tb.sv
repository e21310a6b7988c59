module dfu_checker_tb;
  import dfu_pkg::*;

  `include "round_vectors.svh"

  typedef struct packed {
    logic [1:0]   op;
    logic         fmt;
    logic [2:0]   rm;
    logic [1:0]   kind;
    logic         sign;
    logic         invalid;
    logic [147:0] coef;
    logic [15:0]  exp;
    logic [15:0]  pref;
    logic         sticky;
    logic [3:0]   cmp;
    logic [127:0] prod;
    logic         swap;
    logic         sub;
    logic         neg;
    logic         borrow;
    logic [3:0]   drop_r9;
    logic [1:0]   exp_off_r3;
    logic         zero;
    logic         a_sign;
    logic [1:0]   a_class;
    logic [135:0] a_coef;
    logic [13:0]  a_exp;
    logic         b_sign;
    logic [1:0]   b_class;
    logic [135:0] b_coef;
    logic [13:0]  b_exp;
    logic [3:0]   a_r9;
    logic [1:0]   a_r3;
    logic [3:0]   b_r9;
    logic [1:0]   b_r3;
    logic [1:0]   x_kind;
    logic         x_sign;
    logic [135:0] x_coef;
    logic [13:0]  x_exp;
    logic [4:0]   x_flags;
    logic [3:0]   x_cmp;
    logic [3:0]   x_r9;
    logic [1:0]   x_r3;
    logic [1:0]   x_exp_r3;
    logic [3:0]   x_w_r9;
    logic [1:0]   x_w_r3;
    logic         x_max;
  } vector_t;

  logic [VECTOR_BITS-1:0] vectors [VECTOR_COUNT];

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = ~clk;

  // issue pipeline of the bench: entry k is the operation whose sk registers are loaded
  localparam int LAST = 13;
  logic       pipe_valid [0:LAST];
  int         pipe_index [0:LAST];
  int         pipe_seq [0:LAST];
  logic       pipe_stored_a [0:LAST];
  logic       pipe_stored_b [0:LAST];
  logic       pipe_corrupt [0:LAST];
  logic [1:0] pipe_shift_a [0:LAST];
  logic [1:0] pipe_shift_b [0:LAST];
  logic       pipe_noise [0:LAST];
  logic [1:0] pipe_tamper_kind [0:LAST];
  logic       pipe_tamper_sign [0:LAST];
  int         pipe_tamper_bit [0:LAST];
  logic       check_enable = 1'b1;

  vector_t v1;
  vector_t v2;
  vector_t v8;
  assign v1 = vector_t'(vectors[pipe_index[1]]);
  assign v2 = vector_t'(vectors[pipe_index[2]]);
  assign v8 = vector_t'(vectors[pipe_index[8]]);

  // stored residues: usable (r9 of A or r3 of either operand possibly wrong), or not usable and then wrong
  logic [3:0] res_a_r9;
  logic [1:0] res_a_r3;
  logic [3:0] res_b_r9;
  logic [1:0] res_b_r3;
  assign res_a_r9 = !pipe_stored_a[1] ? 4'((v1.a_r9 + 4) % 9) : pipe_corrupt[1] ? 4'((v1.a_r9 + 1) % 9) : v1.a_r9;
  assign res_a_r3 = !pipe_stored_a[1] ? 2'((v1.a_r3 + 1) % 3) : 2'((v1.a_r3 + pipe_shift_a[1]) % 3);
  assign res_b_r9 = !pipe_stored_b[1] ? 4'((v1.b_r9 + 5) % 9) : v1.b_r9;
  assign res_b_r3 = !pipe_stored_b[1] ? 2'((v1.b_r3 + 2) % 3) : 2'((v1.b_r3 + pipe_shift_b[1]) % 3);

  // the exact-zero decision counts only for a finite add, subtract or compare, so it is noise elsewhere
  logic s8_zero;
  assign s8_zero = (v8.kind == KIND_FINITE && v8.op != OP_MUL) ? v8.zero : pipe_noise[8];

  logic               inj_armed = 1'b0;
  logic               inj_fmt = 1'b0;
  logic               inj_field = 1'b0;
  logic               inj_control = 1'b0;
  logic               inj_port = 1'b0;
  logic [7:0]         inj_index = 8'd0;
  logic               inj_applied;

  logic               s10_valid;
  logic [1:0]         s10_op;
  logic               s10_fmt;
  logic [1:0]         s10_kind;
  logic               s10_sign;
  logic [135:0]       s10_coef;
  logic [13:0]        s10_exp;
  logic [4:0]         s10_flags;
  logic [3:0]         s10_cmp;
  logic [3:0]         s10_chk_drop_r9;
  logic               s10_chk_inc;
  logic [1:0]         s10_chk_adj_r3;
  logic               s10_chk_max;
  logic               s10_chk_inf;
  logic               s10_port_flip;
  logic [6:0]         s10_port_index;

  dfu_round u_round (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .s8_valid(pipe_valid[8]),
    .s8_op(v8.op),
    .s8_fmt(v8.fmt),
    .s8_rm(v8.rm),
    .s8_kind(v8.kind),
    .s8_sign(v8.sign),
    .s8_invalid(v8.invalid),
    .s8_coef(v8.op == OP_MUL && v8.kind == KIND_FINITE ? 148'd0 : v8.coef),
    .s8_exp(v8.exp),
    .s8_pref_exp(v8.pref),
    .s8_sticky(v8.sticky),
    .s8_cmp(v8.cmp),
    .s8_mul_prod(v8.prod),
    .inj_armed(inj_armed),
    .inj_fmt(inj_fmt),
    .inj_field(inj_field),
    .inj_control(inj_control),
    .inj_port(inj_port),
    .inj_index(inj_index),
    .inj_applied(inj_applied),
    .s10_valid(s10_valid),
    .s10_op(s10_op),
    .s10_fmt(s10_fmt),
    .s10_kind(s10_kind),
    .s10_sign(s10_sign),
    .s10_coef(s10_coef),
    .s10_exp(s10_exp),
    .s10_flags(s10_flags),
    .s10_cmp(s10_cmp),
    .s10_chk_drop_r9(s10_chk_drop_r9),
    .s10_chk_inc(s10_chk_inc),
    .s10_chk_adj_r3(s10_chk_adj_r3),
    .s10_chk_max(s10_chk_max),
    .s10_chk_inf(s10_chk_inf),
    .s10_port_flip(s10_port_flip),
    .s10_port_index(s10_port_index)
  );

  // result port register and predicted parities, from the result register as rounded
  logic         res_valid;
  logic [6:0]   res_tag;
  logic [127:0] res_data;
  logic [4:0]   res_flags;
  logic [13:0]  s11_parity;
  logic         s11_parity_fmt;

  dfu_pack u_pack (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .s10_valid(s10_valid),
    .s10_op(s10_op),
    .s10_fmt(s10_fmt),
    .s10_kind(s10_kind),
    .s10_sign(s10_sign),
    .s10_coef(s10_coef),
    .s10_exp(s10_exp),
    .s10_flags(s10_flags),
    .s10_cmp(s10_cmp),
    .s10_tag_valid(pipe_valid[10]),
    .s10_tag(7'(pipe_seq[10])),
    .s10_port_flip(s10_port_flip),
    .s10_port_index(s10_port_index),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_data(res_data),
    .res_flags(res_flags),
    .s11_parity(s11_parity),
    .s11_parity_fmt(s11_parity_fmt)
  );

  // result register as the checker sees it: the bench may overwrite its sign, class and one coefficient bit
  logic [1:0]   seen_kind;
  logic         seen_sign;
  logic [135:0] seen_coef;
  always_comb begin
    seen_kind = s10_kind;
    seen_sign = s10_sign;
    seen_coef = s10_coef;
    if (pipe_valid[10]) begin
      seen_kind = s10_kind ^ pipe_tamper_kind[10];
      seen_sign = s10_sign ^ pipe_tamper_sign[10];
      if (pipe_tamper_bit[10] >= 0) seen_coef[pipe_tamper_bit[10]] = !s10_coef[pipe_tamper_bit[10]];
    end
  end

  logic       chk_valid;
  logic [6:0] chk_tag;
  logic       chk_err;
  logic       err_pulse;
  logic [6:0] err_tag;
  logic [3:0] err_pred_r9;
  logic [1:0] err_pred_r3;
  logic [3:0] err_regen_r9;
  logic [1:0] err_regen_r3;
  logic       err_residue;
  logic       err_parity;

  dfu_checker dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .check_enable(check_enable),
    .s1_valid(pipe_valid[1]),
    .res_a_r9(res_a_r9),
    .res_a_r3(res_a_r3),
    .res_a_ok(pipe_stored_a[1]),
    .res_b_r9(res_b_r9),
    .res_b_r3(res_b_r3),
    .res_b_ok(pipe_stored_b[1]),
    .s2_op(v2.op),
    .s2_a_sign(v2.a_sign),
    .s2_a_class(v2.a_class),
    .s2_a_coef(v2.a_coef),
    .s2_a_exp(v2.a_exp),
    .s2_b_sign(v2.b_sign),
    .s2_b_class(v2.b_class),
    .s2_b_coef(v2.b_coef),
    .s2_b_exp(v2.b_exp),
    .s8_op(v8.op),
    .s8_rm(v8.rm),
    .s8_chk_swap(v8.swap),
    .s8_chk_zero(s8_zero),
    .s8_chk_sub(v8.sub),
    .s8_chk_neg(v8.neg),
    .s8_chk_borrow(v8.borrow),
    .s8_chk_drop_r9(v8.drop_r9),
    .s8_chk_exp_off_r3(v8.exp_off_r3),
    .s10_kind(seen_kind),
    .s10_sign(seen_sign),
    .s10_coef(seen_coef),
    .s10_exp(s10_exp),
    .s10_chk_drop_r9(s10_chk_drop_r9),
    .s10_chk_inc(s10_chk_inc),
    .s10_chk_adj_r3(s10_chk_adj_r3),
    .s10_chk_max(s10_chk_max),
    .s10_chk_inf(s10_chk_inf),
    .res_data(res_data),
    .s11_parity(s11_parity),
    .s11_parity_fmt(s11_parity_fmt),
    .s12_valid(pipe_valid[12]),
    .s12_tag(7'(pipe_seq[12])),
    .chk_valid(chk_valid),
    .chk_tag(chk_tag),
    .chk_err(chk_err),
    .err_pulse(err_pulse),
    .err_tag(err_tag),
    .err_pred_r9(err_pred_r9),
    .err_pred_r3(err_pred_r3),
    .err_regen_r9(err_regen_r9),
    .err_regen_r3(err_regen_r3),
    .err_residue(err_residue),
    .err_parity(err_parity)
  );

  // residues of a result register, every digit code at its binary weight; class code 3 counts as 0
  function automatic int coef_r9(logic [135:0] coef);
    int sum = 0;
    for (int i = 0; i < 34; i++) sum += int'(coef[4*i +: 4]);
    return sum % 9;
  endfunction

  function automatic int control_r3(logic sign, logic [1:0] kind);
    return (int'(sign) + int'(kind)) % 3;
  endfunction

  int errors = 0;
  int checked = 0;
  int finite_checked = 0;
  int special_checked = 0;
  int flagged = 0;
  int expected_flags = 0;
  int regenerated = 0;
  int corrupted = 0;
  int seq = 0;
  int flipped_seq = -1;
  logic flip_pending = 1'b0;
  logic [135:0] flip_coef;
  logic [13:0] flip_exp;
  logic flip_sign;
  logic [1:0] flip_kind;
  logic flip_port;
  int applied_pulses = 0;
  int injections = 0;
  int detected = 0;
  int missed = 0;
  logic check_enable_used;

  // cases decided by the sign and class rules
  int special_r3_flagged = 0;
  int special_r9_skipped = 0;
  int finite_r9_with_special_class = 0;
  int sign_class_flagged = 0;
  int operand_r3_flagged = 0;
  int control_flipped [3];
  int port_flipped [3];
  int parity_flagged = 0;
  int both_flagged = 0;

  // storage term, by operand (A, B) and case: 0 the operand is L of a finite add, subtract or compare result, 1 it is
  // R or a multiply operand of a finite result, 2 a finite operand of an infinite or NaN result, 3 an infinite or
  // NaN operand; flagged where the stored r3 is used, never where it is regenerated
  int storage_flagged [2][4];
  int storage_ignored [2][4];
  int storage_cancelled = 0;

  function automatic int storage_case(vector_t v, int operand);
    if ((operand ? v.b_class : v.a_class) != CLASS_FINITE) return 3;
    if (v.x_kind != KIND_FINITE) return 2;
    if (v.op != OP_MUL && (operand == 0) == !v.swap) return 0;
    return 1;
  endfunction

  function automatic logic eligible(vector_t v);
    return (inj_port || inj_control || v.x_kind == KIND_FINITE) && (v.op != OP_CMP) && (v.fmt == inj_fmt);
  endfunction

  always @(posedge clk) begin
    vector_t v;
    logic expect_err;
    logic [135:0] coef;
    logic [13:0] exp;
    logic sign;
    logic [1:0] kind;
    logic predicted_finite;
    int r9_shift;
    int r3_shift;
    int predicted_r9;
    int predicted_r3;
    int regen_r9;
    int regen_r3;
    logic r9_differs;
    logic r3_differs;
    logic parity_differs;
    int a_shift;
    int b_shift;
    logic tampered;
    if (!reset) begin
      // the result that takes the flip
      if (pipe_valid[10] && flip_pending) begin
        v = vector_t'(vectors[pipe_index[10]]);
        if (eligible(v)) begin
          flipped_seq = pipe_seq[10];
          flip_pending = 1'b0;
          if (!inj_port && inj_control && inj_index < 3) control_flipped[v.x_kind]++;
          if (inj_port && flip_port) port_flipped[v.x_kind]++;
        end
      end
      if (inj_applied) begin
        applied_pulses++;
        inj_armed <= 1'b0;
      end

      if (chk_valid !== pipe_valid[LAST]) begin
        errors++;
        $display("MISMATCH chk_valid %b expected %b", chk_valid, pipe_valid[LAST]);
      end
      if (pipe_valid[LAST]) begin
        v = vector_t'(vectors[pipe_index[LAST]]);
        checked++;

        // the result register as the checker saw it
        coef = v.x_coef;
        exp = v.x_exp;
        sign = v.x_sign ^ pipe_tamper_sign[LAST];
        kind = v.x_kind ^ pipe_tamper_kind[LAST];
        if (pipe_tamper_bit[LAST] >= 0) coef[pipe_tamper_bit[LAST]] = !coef[pipe_tamper_bit[LAST]];
        if (pipe_seq[LAST] == flipped_seq) begin
          coef = coef ^ flip_coef;
          exp = exp ^ flip_exp;
          sign = sign ^ flip_sign;
          kind = kind ^ flip_kind;
        end
        regen_r9 = coef_r9(coef);
        regen_r3 = (int'(exp) + control_r3(sign, kind)) % 3;

        // prediction from the operands: a wrong stored residue moves it by the operand's share in the window
        predicted_finite = v.x_kind == KIND_FINITE;
        r9_shift = 0;
        r3_shift = 0;
        if (pipe_stored_a[LAST] && pipe_corrupt[LAST]) begin
          if (v.op == OP_MUL) r9_shift = int'(v.b_r9);
          else if (!v.sub || (v.swap == v.neg)) r9_shift = 1;
          else r9_shift = 8;
        end
        // a stored r3 off by a shift moves every predicted r3 by it once (storage term), the exponent residues being
        // taken from the decoded operands
        a_shift = pipe_stored_a[LAST] ? int'(pipe_shift_a[LAST]) : 0;
        b_shift = pipe_stored_b[LAST] ? int'(pipe_shift_b[LAST]) : 0;
        r3_shift = a_shift + b_shift;
        predicted_r9 = v.x_max ? 0 : (int'(v.x_r9) + r9_shift) % 9;
        predicted_r3 = (int'(v.x_r3) + r3_shift) % 3;

        r9_differs = predicted_finite && predicted_r9 != regen_r9;
        r3_differs = predicted_r3 != regen_r3;
        parity_differs = pipe_seq[LAST] == flipped_seq && flip_port;
        expect_err = (r9_differs || r3_differs || parity_differs) && check_enable_used;

        if (predicted_finite) finite_checked++;
        else special_checked++;
        if (expect_err) expected_flags++;
        if (chk_err) flagged++;
        if (chk_tag != 7'(pipe_seq[LAST]) || err_tag != chk_tag || err_pulse != chk_err) begin
          errors++;
          $display("MISMATCH tag %0d expected %0d", chk_tag, 7'(pipe_seq[LAST]));
        end
        if (chk_err && (err_residue !== (r9_differs || r3_differs) || err_parity !== parity_differs)) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d logged residue %b parity %b, expected %b %b", pipe_index[LAST], err_residue, err_parity, r9_differs || r3_differs, parity_differs);
        end
        if (chk_err && err_parity) parity_flagged++;
        if (chk_err && err_parity && err_residue) both_flagged++;
        if (chk_err !== expect_err) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d chk_err %b expected %b (pred %0d %0d regen %0d %0d, expected pred %0d %0d regen %0d %0d)", pipe_index[LAST], chk_err, expect_err, err_pred_r9, err_pred_r3, err_regen_r9, err_regen_r3, predicted_r9, predicted_r3, regen_r9, regen_r3);
        end
        if (int'(err_regen_r9) != regen_r9 || int'(err_regen_r3) != regen_r3) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d regenerated %0d %0d expected %0d %0d", pipe_index[LAST], err_regen_r9, err_regen_r3, regen_r9, regen_r3);
        end
        if (int'(err_pred_r3) != predicted_r3 || (predicted_finite && int'(err_pred_r9) != predicted_r9)) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d predicted %0d %0d expected %0d %0d (kind %0d)", pipe_index[LAST], err_pred_r9, err_pred_r3, predicted_r9, predicted_r3, v.x_kind);
        end

        // tallies of those cases, counted where the flag came out right
        if (check_enable_used && chk_err === expect_err) begin
          if (!predicted_finite && r3_differs) special_r3_flagged++;
          if (!predicted_finite && !r3_differs && predicted_r9 != regen_r9) special_r9_skipped++;
          if (predicted_finite && kind != KIND_FINITE && !r3_differs && r9_differs) finite_r9_with_special_class++;
          if ((sign != v.x_sign || kind != v.x_kind) && r3_differs) sign_class_flagged++;
          if (r3_shift % 3 != 0) operand_r3_flagged++;
        end

        // storage term of one operand, the other operand's stored r3 right and nothing else changed
        tampered = pipe_tamper_kind[LAST] != 2'd0 || pipe_tamper_sign[LAST] || pipe_tamper_bit[LAST] >= 0 ||
                   pipe_seq[LAST] == flipped_seq || pipe_corrupt[LAST];
        if (check_enable_used && chk_err === expect_err && !tampered) begin
          for (int operand = 0; operand < 2; operand++) begin
            logic stored;
            int shift;
            int other;
            stored = operand ? pipe_stored_b[LAST] : pipe_stored_a[LAST];
            shift = int'(operand ? pipe_shift_b[LAST] : pipe_shift_a[LAST]);
            other = operand ? a_shift : b_shift;
            if (shift != 0 && other == 0) begin
              if (stored && expect_err) storage_flagged[operand][storage_case(v, operand)]++;
              if (!stored && !expect_err) storage_ignored[operand][storage_case(v, operand)]++;
            end
          end
          if (a_shift != 0 && b_shift != 0 && !expect_err) storage_cancelled++;
        end
        if (pipe_seq[LAST] == flipped_seq && (flip_coef != '0 || flip_exp != '0 || flip_sign || flip_kind != 2'b00 || flip_port) && check_enable_used) begin
          if (chk_err) detected++;
          else missed++;
        end
        if (pipe_index[LAST] < 2 && v.x_kind == KIND_FINITE) begin
          $display("vector %0d: predicted r9 %0d r3 %0d, regenerated r9 %0d r3 %0d, chk_err %b", pipe_index[LAST], err_pred_r9, err_pred_r3, err_regen_r9, err_regen_r3, chk_err);
        end
      end
    end
    check_enable_used <= check_enable;
    for (int k = LAST; k > 0; k--) begin
      pipe_valid[k] <= pipe_valid[k-1];
      pipe_index[k] <= pipe_index[k-1];
      pipe_seq[k] <= pipe_seq[k-1];
      pipe_stored_a[k] <= pipe_stored_a[k-1];
      pipe_stored_b[k] <= pipe_stored_b[k-1];
      pipe_corrupt[k] <= pipe_corrupt[k-1];
      pipe_shift_a[k] <= pipe_shift_a[k-1];
      pipe_shift_b[k] <= pipe_shift_b[k-1];
      pipe_noise[k] <= pipe_noise[k-1];
      pipe_tamper_kind[k] <= pipe_tamper_kind[k-1];
      pipe_tamper_sign[k] <= pipe_tamper_sign[k-1];
      pipe_tamper_bit[k] <= pipe_tamper_bit[k-1];
    end
  end

  task automatic issue_with(int index, logic stored_a, logic stored_b, logic corrupt, logic [1:0] shift_a,
                            logic [1:0] shift_b, logic [1:0] tamper_kind, logic tamper_sign, int tamper_bit);
    pipe_valid[0] <= 1'b1;
    pipe_index[0] <= index;
    pipe_seq[0] <= seq;
    pipe_stored_a[0] <= stored_a;
    pipe_stored_b[0] <= stored_b;
    pipe_corrupt[0] <= corrupt;
    pipe_shift_a[0] <= shift_a;
    pipe_shift_b[0] <= shift_b;
    pipe_noise[0] <= 1'($urandom_range(1));
    pipe_tamper_kind[0] <= tamper_kind;
    pipe_tamper_sign[0] <= tamper_sign;
    pipe_tamper_bit[0] <= tamper_bit;
    seq++;
  endtask

  task automatic issue(int index, logic stored_a, logic stored_b, logic corrupt);
    issue_with(index, stored_a, stored_b, corrupt, 2'd0, 2'd0, 2'd0, 1'b0, -1);
  endtask

  task automatic bubble();
    pipe_valid[0] <= 1'b0;
    pipe_index[0] <= $urandom_range(VECTOR_COUNT - 1);
    pipe_stored_a[0] <= 1'($urandom_range(1));
    pipe_stored_b[0] <= 1'($urandom_range(1));
    pipe_corrupt[0] <= 1'b0;
    pipe_shift_a[0] <= 2'd0;
    pipe_shift_b[0] <= 2'd0;
    pipe_noise[0] <= 1'($urandom_range(1));
    pipe_tamper_kind[0] <= 2'd0;
    pipe_tamper_sign[0] <= 1'b0;
    pipe_tamper_bit[0] <= -1;
  endtask

  task automatic drain();
    repeat (LAST + 2) begin
      @(posedge clk);
      bubble();
    end
  endtask

  `include "inject_target.svh"

  // add, subtract and multiply vectors by format and result kind, and compares by format
  int by_kind [2][3][$];
  int compares [2][$];
  int by_storage [2][4][$];

  function automatic int pick(ref int list [$]);
    return list[$urandom_range(list.size() - 1)];
  endfunction

  task automatic inject_all(logic enable);
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int field = 0; field < 2; field++) begin
        for (int index = 0; index < (field ? 15 : 137); index++) begin
          @(posedge clk);
          check_enable = enable;
          set_target(fmt[0], 1'b0, 1'b0, field[0], index);
          inj_armed <= 1'b1;
          flip_pending = 1'b1;
          injections++;
          while (flip_pending) begin
            @(posedge clk);
            issue($urandom_range(VECTOR_COUNT - 1), 1'b1, 1'b1, 1'b0);
          end
          drain();
        end
      end
      // control bits on results of every kind, each behind a compare that the injection must pass over
      for (int index = 0; index < 5; index++) begin
        for (int kind = 0; kind < 3; kind++) begin
          @(posedge clk);
          check_enable = enable;
          set_target(fmt[0], 1'b0, 1'b1, 1'($urandom), index);
          inj_armed <= 1'b1;
          flip_pending = 1'b1;
          injections++;
          @(posedge clk);
          issue(pick(compares[fmt]), 1'b1, 1'b1, 1'b0);
          while (flip_pending) begin
            @(posedge clk);
            issue(pick(by_kind[fmt][kind]), 1'b1, 1'b1, 1'b0);
          end
          drain();
        end
      end
      inj_control = 1'b0;
      // port bits on results of every kind, each behind a compare, and two indices past the register
      for (int index = 0; index < (fmt ? 130 : 66); index++) begin
        @(posedge clk);
        check_enable = enable;
        set_target(fmt[0], 1'b1, 1'($urandom), 1'($urandom), index);
        inj_armed <= 1'b1;
        flip_pending = 1'b1;
        injections++;
        @(posedge clk);
        issue(pick(compares[fmt]), 1'b1, 1'b1, 1'b0);
        // every other flip lands on a result whose sign the checker sees inverted, so both checks differ
        while (flip_pending) begin
          @(posedge clk);
          issue_with(pick(by_kind[fmt][index % 3]), 1'b1, 1'b1, 1'b0, 2'd0, 2'd0, 2'd0, 1'(index % 2), -1);
        end
        drain();
      end
      inj_port = 1'b0;
    end
  endtask

  // another sign and class for the result register, with its r3 kept or changed
  task automatic tamper_control(input vector_t v, input logic keep_r3, output logic [1:0] tamper_kind,
                                output logic tamper_sign);
    int count;
    int choice;
    count = 0;
    for (int option = 0; option < 8; option++) begin
      if (option != {v.x_sign, v.x_kind}
          && ((control_r3(option[2], option[1:0]) == control_r3(v.x_sign, v.x_kind)) == keep_r3)) count++;
    end
    choice = $urandom_range(count - 1);
    for (int option = 0; option < 8; option++) begin
      if (option != {v.x_sign, v.x_kind}
          && ((control_r3(option[2], option[1:0]) == control_r3(v.x_sign, v.x_kind)) == keep_r3)) begin
        if (choice == 0) begin
          tamper_sign = option[2] ^ v.x_sign;
          tamper_kind = option[1:0] ^ v.x_kind;
        end
        choice--;
      end
    end
  endtask

  string path;
  int detected_enabled;
  int injections_enabled;
  int flagged_disabled;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "round_vectors.hex";
    $readmemh(path, vectors);
    for (int n = 0; n < VECTOR_COUNT; n++) begin
      vector_t v;
      v = vector_t'(vectors[n]);
      if (v.op == OP_CMP) compares[v.fmt].push_back(n);
      else if (v.x_kind <= KIND_NAN) by_kind[v.fmt][v.x_kind].push_back(n);
      for (int operand = 0; operand < 2; operand++) begin
        if (!v.x_max) by_storage[operand][storage_case(v, operand)].push_back(n);
      end
    end
    for (int operand = 0; operand < 2; operand++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (by_storage[operand][kind].size() == 0) begin
          errors++;
          $display("MISMATCH no vector for the storage term of operand %0d in case %0d", operand, kind);
        end
      end
    end
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (by_kind[fmt][kind].size() == 0) begin
          errors++;
          $display("MISMATCH no vector of format %0d and result kind %0d", fmt, kind);
        end
      end
      if (compares[fmt].size() == 0) begin
        errors++;
        $display("MISMATCH no compare of format %0d", fmt);
      end
    end
    if (errors != 0) begin
      $display("UNIT FAIL");
      $error("unit bench has no vector of a needed kind");
      $finish;
    end
    for (int k = 0; k <= LAST; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_index[k] = 0;
      pipe_seq[k] = 0;
      pipe_stored_a[k] = 1'b1;
      pipe_stored_b[k] = 1'b1;
      pipe_corrupt[k] = 1'b0;
      pipe_shift_a[k] = 2'd0;
      pipe_shift_b[k] = 2'd0;
      pipe_noise[k] = 1'b0;
      pipe_tamper_kind[k] = 2'd0;
      pipe_tamper_sign[k] = 1'b0;
      pipe_tamper_bit[k] = -1;
    end
    repeat (3) @(posedge clk);
    reset <= 1'b0;

    // every vector, stored residues usable, a quarter regenerated, bubbles now and then
    for (int n = 0; n < VECTOR_COUNT; n++) begin
      logic stored_a;
      logic stored_b;
      @(posedge clk);
      while ($urandom_range(9) == 0) begin
        bubble();
        @(posedge clk);
      end
      stored_a = ($urandom_range(3) != 0);
      stored_b = ($urandom_range(3) != 0);
      if (!stored_a || !stored_b) regenerated++;
      issue(n, stored_a, stored_b, 1'b0);
    end
    drain();

    // a wrong stored r9 or r3 is flagged, and ignored where the residue is regenerated
    for (int n = 0; n < 4000; n++) begin
      logic stored_a;
      logic stored_b;
      logic corrupt;
      logic [1:0] shift_a;
      logic [1:0] shift_b;
      @(posedge clk);
      stored_a = ($urandom_range(3) != 0);
      stored_b = ($urandom_range(3) != 0);
      corrupt = 1'($urandom_range(1));
      shift_a = 2'($urandom_range(2));
      shift_b = 2'($urandom_range(2));
      if (!corrupt && shift_a == 2'd0 && shift_b == 2'd0) shift_a = 2'd1;
      corrupted++;
      issue_with($urandom_range(VECTOR_COUNT - 1), stored_a, stored_b, corrupt, shift_a, shift_b, 2'd0, 1'b0, -1);
    end
    drain();

    // storage term of each operand by case, shifted by 1 and 2, with the stored r3 used or regenerated
    for (int repeat_count = 0; repeat_count < 16; repeat_count++) begin
      for (int operand = 0; operand < 2; operand++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int stored = 0; stored < 2; stored++) begin
            for (int shift = 1; shift < 3; shift++) begin
              @(posedge clk);
              issue_with(pick(by_storage[operand][kind]), operand ? 1'b1 : 1'(stored), operand ? 1'(stored) : 1'b1,
                         1'b0, operand ? 2'd0 : 2'(shift), operand ? 2'(shift) : 2'd0, 2'd0, 1'b0, -1);
            end
          end
        end
      end
    end
    drain();

    // the result register's sign and class overwritten, r3 kept or changed, a coefficient bit flipped or not; the
    // r9 comparison follows the predicted class
    for (int n = 0; n < 6000; n++) begin
      vector_t v;
      int index;
      logic [1:0] tamper_kind;
      logic tamper_sign;
      int tamper_bit;
      @(posedge clk);
      index = pick(by_kind[$urandom_range(1)][$urandom_range(1) ? KIND_FINITE : $urandom_range(KIND_INF, KIND_NAN)]);
      v = vector_t'(vectors[index]);
      tamper_kind = 2'd0;
      tamper_sign = 1'b0;
      if ($urandom_range(3) != 0) tamper_control(v, 1'($urandom_range(1)), tamper_kind, tamper_sign);
      tamper_bit = $urandom_range(1) ? -1 : $urandom_range(v.fmt ? 135 : 63);
      issue_with(index, 1'($urandom_range(3) != 0), 1'($urandom_range(3) != 0), 1'b0, 2'd0, 2'd0, tamper_kind,
                 tamper_sign, tamper_bit);
    end
    drain();

    // every injected bit is flagged with checking on, none with it off
    inject_all(1'b1);
    detected_enabled = detected;
    injections_enabled = injections;
    flagged_disabled = flagged;
    inject_all(1'b0);
    flagged_disabled = flagged - flagged_disabled;
    check_enable = 1'b1;
    drain();

    if (applied_pulses != injections) begin
      errors++;
      $display("MISMATCH injector pulses %0d for %0d arms", applied_pulses, injections);
    end
    if (special_r3_flagged == 0 || special_r9_skipped == 0 || finite_r9_with_special_class == 0
        || sign_class_flagged == 0 || operand_r3_flagged == 0) begin
      errors++;
      $display("MISMATCH a case of the r3 and class rules was never reached");
    end
    for (int operand = 0; operand < 2; operand++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (storage_flagged[operand][kind] == 0 || storage_ignored[operand][kind] == 0) begin
          errors++;
          $display("MISMATCH storage term of operand %0d in case %0d: %0d flagged, %0d regenerated and unflagged", operand, kind, storage_flagged[operand][kind], storage_ignored[operand][kind]);
        end
      end
    end
    $display("checked %0d results (%0d predicted finite, %0d predicted infinity or NaN, %0d with a regenerated operand residue, %0d with a wrong stored one)", checked, finite_checked, special_checked, regenerated, corrupted);
    $display("flags raised %0d, expected %0d", flagged, expected_flags);
    $display("flagged on r3 with a predicted infinity or NaN %0d; r9 skipped for a predicted infinity or NaN %0d; r9 flagged with a finite prediction and a special class flop %0d", special_r3_flagged, special_r9_skipped, finite_r9_with_special_class);
    $display("sign or class changes flagged %0d; wrong stored r3 flagged %0d; control flips of finite %0d, infinite %0d, NaN %0d results", sign_class_flagged, operand_r3_flagged, control_flipped[0], control_flipped[1], control_flipped[2]);
    $display("storage term flagged, A then B: L %0d %0d, R or multiply operand %0d %0d, finite operand of a special result %0d %0d, special operand %0d %0d", storage_flagged[0][0], storage_flagged[1][0], storage_flagged[0][1], storage_flagged[1][1], storage_flagged[0][2], storage_flagged[1][2], storage_flagged[0][3], storage_flagged[1][3]);
    $display("regenerated operand with a wrong stored r3 left unflagged, A then B: L %0d %0d, R or multiply operand %0d %0d, finite operand of a special result %0d %0d, special operand %0d %0d", storage_ignored[0][0], storage_ignored[1][0], storage_ignored[0][1], storage_ignored[1][1], storage_ignored[0][2], storage_ignored[1][2], storage_ignored[0][3], storage_ignored[1][3]);
    $display("both stored r3 wrong with terms that cancel, unflagged %0d", storage_cancelled);
    $display("flagged by the port parity %0d, by both checks %0d; port flips of finite %0d, infinite %0d, NaN %0d results", parity_flagged, both_flagged, port_flipped[0], port_flipped[1], port_flipped[2]);
    if (port_flipped[0] == 0 || port_flipped[1] == 0 || port_flipped[2] == 0 || parity_flagged == 0 || both_flagged == 0) begin
      errors++;
      $display("MISMATCH a result kind never took a port flip, or no parity flag");
    end
    $display("injections with checking on %0d, flagged %0d; with checking off %0d, flags %0d; missed %0d", injections_enabled, detected_enabled, injections - injections_enabled, flagged_disabled, missed);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
      $error("unit check failed");
    end
    $finish;
  end

endmodule
