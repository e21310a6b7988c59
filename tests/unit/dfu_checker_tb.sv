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
    logic [135:0] a_coef;
    logic [13:0]  a_exp;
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
  logic     pipe_valid [0:LAST];
  int       pipe_index [0:LAST];
  int       pipe_seq [0:LAST];
  logic     pipe_stored_a [0:LAST];
  logic     pipe_stored_b [0:LAST];
  logic     pipe_corrupt [0:LAST];
  logic     check_enable = 1'b1;

  vector_t v1;
  vector_t v2;
  vector_t v8;
  assign v1 = vector_t'(vectors[pipe_index[1]]);
  assign v2 = vector_t'(vectors[pipe_index[2]]);
  assign v8 = vector_t'(vectors[pipe_index[8]]);

  // stored residues: usable, corrupted, or not usable (then garbage)
  logic [3:0] res_a_r9;
  logic [1:0] res_a_r3;
  logic [3:0] res_b_r9;
  logic [1:0] res_b_r3;
  assign res_a_r9 = !pipe_stored_a[1] ? 4'((v1.a_r9 + 4) % 9) : pipe_corrupt[1] ? 4'((v1.a_r9 + 1) % 9) : v1.a_r9;
  assign res_a_r3 = !pipe_stored_a[1] ? 2'((v1.a_r3 + 1) % 3) : v1.a_r3;
  assign res_b_r9 = !pipe_stored_b[1] ? 4'((v1.b_r9 + 5) % 9) : v1.b_r9;
  assign res_b_r3 = !pipe_stored_b[1] ? 2'((v1.b_r3 + 2) % 3) : v1.b_r3;

  logic               inj_armed = 1'b0;
  logic               inj_fmt = 1'b0;
  logic               inj_field = 1'b0;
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
    .s10_chk_max(s10_chk_max)
  );

  logic       chk_valid;
  logic [6:0] chk_tag;
  logic       chk_err;
  logic       err_pulse;
  logic [6:0] err_tag;
  logic [3:0] err_pred_r9;
  logic [1:0] err_pred_r3;
  logic [3:0] err_regen_r9;
  logic [1:0] err_regen_r3;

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
    .s2_a_coef(v2.a_coef),
    .s2_a_exp(v2.a_exp),
    .s2_b_coef(v2.b_coef),
    .s2_b_exp(v2.b_exp),
    .s8_op(v8.op),
    .s8_chk_swap(v8.swap),
    .s8_chk_sub(v8.sub),
    .s8_chk_neg(v8.neg),
    .s8_chk_borrow(v8.borrow),
    .s8_chk_drop_r9(v8.drop_r9),
    .s8_chk_exp_off_r3(v8.exp_off_r3),
    .s10_kind(s10_kind),
    .s10_coef(s10_coef),
    .s10_exp(s10_exp),
    .s10_chk_drop_r9(s10_chk_drop_r9),
    .s10_chk_inc(s10_chk_inc),
    .s10_chk_adj_r3(s10_chk_adj_r3),
    .s10_chk_max(s10_chk_max),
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
    .err_regen_r3(err_regen_r3)
  );

  // residues of a result register, every digit code at its binary weight
  function automatic int coef_r9(logic [135:0] coef);
    int sum = 0;
    for (int i = 0; i < 34; i++) sum += int'(coef[4*i +: 4]);
    return sum % 9;
  endfunction

  int errors = 0;
  int checked = 0;
  int finite_checked = 0;
  int flagged = 0;
  int expected_flags = 0;
  int regenerated = 0;
  int corrupted = 0;
  int seq = 0;
  int flipped_seq = -1;
  logic flip_pending = 1'b0;
  logic [135:0] flip_coef;
  logic [13:0] flip_exp;
  int applied_pulses = 0;
  int injections = 0;
  int detected = 0;
  int missed = 0;
  logic check_enable_used;

  function automatic logic eligible(vector_t v);
    return (v.x_kind == KIND_FINITE) && (v.op != OP_CMP) && (v.fmt == inj_fmt);
  endfunction

  always @(posedge clk) begin
    vector_t v;
    logic expect_err;
    logic [135:0] coef;
    logic [13:0] exp;
    if (!reset) begin
      // the result that takes the flip
      if (pipe_valid[10] && flip_pending && eligible(vector_t'(vectors[pipe_index[10]]))) begin
        flipped_seq = pipe_seq[10];
        flip_pending = 1'b0;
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
        expect_err = 1'b0;
        coef = v.x_coef;
        exp = v.x_exp;
        if (v.x_kind == KIND_FINITE) begin
          finite_checked++;
          if (pipe_seq[LAST] == flipped_seq) begin
            expect_err = 1'b1;
            coef = coef ^ flip_coef;
            exp = exp ^ flip_exp;
            if (flip_coef == '0 && flip_exp == '0) expect_err = 1'b0;
          end
          // a wrong operand residue shows unless the product or a substitution hides it
          if (pipe_corrupt[LAST] && pipe_stored_a[LAST] && !v.x_max && (v.op != OP_MUL || v.b_r9 != 4'd0)) expect_err = 1'b1;
        end
        expect_err = expect_err & check_enable_used;
        if (expect_err) expected_flags++;
        if (chk_err) flagged++;
        if (chk_tag != 7'(pipe_seq[LAST]) || err_tag != chk_tag || err_pulse != chk_err) begin
          errors++;
          $display("MISMATCH tag %0d expected %0d", chk_tag, 7'(pipe_seq[LAST]));
        end
        if (chk_err !== expect_err) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d chk_err %b expected %b (pred %0d %0d regen %0d %0d, result %0d %0d)", pipe_index[LAST], chk_err, expect_err, err_pred_r9, err_pred_r3, err_regen_r9, err_regen_r3, v.x_r9, v.x_r3);
        end
        if (v.x_kind == KIND_FINITE && (int'(err_regen_r9) != coef_r9(coef) || int'(err_regen_r3) != int'(exp) % 3)) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d regenerated %0d %0d expected %0d %0d", pipe_index[LAST], err_regen_r9, err_regen_r3, coef_r9(coef), int'(exp) % 3);
        end
        if (v.x_kind == KIND_FINITE && !pipe_corrupt[LAST] && (err_pred_r9 != v.x_r9 || err_pred_r3 != v.x_r3)) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d predicted %0d %0d expected %0d %0d", pipe_index[LAST], err_pred_r9, err_pred_r3, v.x_r9, v.x_r3);
        end
        if (pipe_seq[LAST] == flipped_seq && v.x_kind == KIND_FINITE && (flip_coef != '0 || flip_exp != '0) && check_enable_used) begin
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
    end
  end

  task automatic issue(int index, logic stored_a, logic stored_b, logic corrupt);
    pipe_valid[0] <= 1'b1;
    pipe_index[0] <= index;
    pipe_seq[0] <= seq;
    pipe_stored_a[0] <= stored_a;
    pipe_stored_b[0] <= stored_b;
    pipe_corrupt[0] <= corrupt;
    seq++;
  endtask

  task automatic bubble();
    pipe_valid[0] <= 1'b0;
    pipe_index[0] <= $urandom_range(VECTOR_COUNT - 1);
    pipe_stored_a[0] <= 1'($urandom_range(1));
    pipe_stored_b[0] <= 1'($urandom_range(1));
    pipe_corrupt[0] <= 1'b0;
  endtask

  task automatic drain();
    repeat (LAST + 2) begin
      @(posedge clk);
      bubble();
    end
  endtask

  task automatic set_target(logic fmt, logic field, int index);
    inj_fmt = fmt;
    inj_field = field;
    inj_index = 8'(index);
    flip_coef = '0;
    flip_exp = '0;
    if (!field && index < (fmt ? 136 : 64)) flip_coef[index] = 1'b1;
    if (field && index < (fmt ? 14 : 10)) flip_exp[index] = 1'b1;
  endtask

  task automatic inject_all(logic enable);
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int field = 0; field < 2; field++) begin
        for (int index = 0; index < (field ? 15 : 137); index++) begin
          @(posedge clk);
          check_enable = enable;
          set_target(fmt[0], field[0], index);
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
    end
  endtask

  string path;
  int detected_enabled;
  int injections_enabled;
  int flagged_disabled;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "round_vectors.hex";
    $readmemh(path, vectors);
    for (int k = 0; k <= LAST; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_index[k] = 0;
      pipe_seq[k] = 0;
      pipe_stored_a[k] = 1'b1;
      pipe_stored_b[k] = 1'b1;
      pipe_corrupt[k] = 1'b0;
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

    // a wrong stored residue is flagged, and ignored where the residue is regenerated
    for (int n = 0; n < 2000; n++) begin
      logic stored_a;
      @(posedge clk);
      stored_a = ($urandom_range(3) != 0);
      corrupted++;
      issue($urandom_range(VECTOR_COUNT - 1), stored_a, 1'b1, 1'b1);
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
    $display("checked %0d results (%0d finite, %0d with a regenerated operand residue, %0d with a corrupted one)", checked, finite_checked, regenerated, corrupted);
    $display("flags raised %0d, expected %0d", flagged, expected_flags);
    $display("injections with checking on %0d, flagged %0d; with checking off %0d, flags %0d; missed %0d", injections_enabled, detected_enabled, injections - injections_enabled, flagged_disabled, missed);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
