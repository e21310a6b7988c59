module dfu_addpath_tb;

  import dfu_pkg::*;

  localparam int LATENCY = 6;
  localparam int MAX_VECTORS = 100000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #520 clk = ~clk;

  // s2 operand bundle
  logic s2_valid = 1'b0;
  logic [1:0] s2_op;
  logic s2_fmt;
  logic [2:0] s2_rm;
  logic s2_a_sign;
  logic [1:0] s2_a_class;
  logic [13:0] s2_a_exp;
  logic [135:0] s2_a_coef;
  logic s2_b_sign;
  logic [1:0] s2_b_class;
  logic [13:0] s2_b_exp;
  logic [135:0] s2_b_coef;

  // private interface between the two units
  logic s4_valid;
  logic [1:0] s4_op;
  logic s4_fmt;
  logic [2:0] s4_rm;
  logic [1:0] s4_kind;
  logic s4_sign;
  logic s4_sign_fixed;
  logic s4_invalid;
  logic [3:0] s4_cmp;
  logic [135:0] s4_left;
  logic [143:0] s4_right;
  logic [135:0] s4_dropped;
  logic s4_sticky;
  logic s4_sub;
  logic s4_swap;
  logic [1:0] s4_exp_off_r3;
  logic signed [15:0] s4_exp;
  logic signed [15:0] s4_pref_exp;

  // s8 bundle
  logic s8_valid;
  logic [1:0] s8_op;
  logic s8_fmt;
  logic [2:0] s8_rm;
  logic [1:0] s8_kind;
  logic s8_sign;
  logic s8_invalid;
  logic [147:0] s8_coef;
  logic [5:0] s8_coef_digits;
  logic signed [15:0] s8_exp;
  logic signed [15:0] s8_pref_exp;
  logic s8_sticky;
  logic [3:0] s8_cmp;
  logic s8_chk_swap;
  logic s8_chk_sub;
  logic s8_chk_neg;
  logic s8_chk_borrow;
  logic [3:0] s8_chk_drop_r9;
  logic [1:0] s8_chk_exp_off_r3;
  logic s8_chk_zero;

  dfu_align u_align (.*);
  dfu_bcd_add u_bcd_add (.*);

  // vectors
  typedef struct {
    logic [1:0] op;
    logic fmt;
    logic [2:0] rm;
    logic a_sign;
    logic [1:0] a_class;
    logic [13:0] a_exp;
    logic [135:0] a_coef;
    logic b_sign;
    logic [1:0] b_class;
    logic [13:0] b_exp;
    logic [135:0] b_coef;
    logic [1:0] kind;
    logic sign;
    logic invalid;
    logic [147:0] coef;
    logic [15:0] exp;
    logic [15:0] pref_exp;
    logic sticky;
    logic [3:0] cmp;
    logic swap;
    logic sub;
    logic neg;
    logic borrow;
    logic [3:0] drop_r9;
    logic [1:0] exp_off_r3;
    logic [7:0] digits;
  } vector_t;

  vector_t vectors[MAX_VECTORS];
  int vector_count;

  task automatic load_vectors(input string path);
    int fd;
    int fields;
    vector_t v;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("UNIT FAIL");
      $fatal(1);
    end
    vector_count = 0;
    while (!$feof(fd) && vector_count < MAX_VECTORS) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       v.op, v.fmt, v.rm, v.a_sign, v.a_class, v.a_exp, v.a_coef,
                       v.b_sign, v.b_class, v.b_exp, v.b_coef, v.kind, v.sign, v.invalid,
                       v.coef, v.exp, v.pref_exp, v.sticky, v.cmp, v.swap, v.sub, v.neg,
                       v.borrow, v.drop_r9, v.exp_off_r3, v.digits);
      if (fields == 26) begin
        vectors[vector_count] = v;
        vector_count++;
      end else if (fields > 0) begin
        $display("unparsed vector line after %0d vectors", vector_count);
        $display("UNIT FAIL");
        $fatal(1);
      end
    end
    $fclose(fd);
  endtask

  // residues
  function automatic int digit_residue(input logic [147:0] digits);
    int total;
    total = 0;
    for (int digit = 0; digit < 37; digit++) begin
      total += int'(digits[4*digit +: 4]);
    end
    return total % 9;
  endfunction

  function automatic int modulo(input int value, input int base);
    int remainder;
    remainder = value % base;
    return remainder < 0 ? remainder + base : remainder;
  endfunction

  // scoreboard
  int issued_index[$];
  longint issued_cycle[$];
  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int residue_checked = 0;
  int count_sticky = 0;
  int count_neg = 0;
  int count_zero = 0;
  int count_special = 0;
  int count_held = 0;

  // window of the last result other than a finite multiply
  logic held_valid = 1'b0;
  logic [147:0] held_coef;
  logic [5:0] held_digits;
  logic [3:0] held_drop_r9;
  logic held_zero;

  task automatic fail(input string what, input int index);
    errors++;
    if (errors <= 20) begin
      $display("mismatch %s on vector %0d (op %0d fmt %0d rm %0d)", what, index,
               vectors[index].op, vectors[index].fmt, vectors[index].rm);
    end
  endtask

  task automatic check_output();
    int index;
    longint when;
    vector_t v;
    int r9_a;
    int r9_b;
    int r9_left;
    int r9_right;
    int predicted;
    int right_exp;
    logic b_sign_effective;
    logic left_sign;
    logic window_sign;
    if (issued_index.size() == 0) begin
      errors++;
      $display("result with nothing issued at cycle %0d", cycle);
      return;
    end
    index = issued_index.pop_front();
    when = issued_cycle.pop_front();
    v = vectors[index];
    checked++;
    if (cycle - when != longint'(LATENCY)) fail("latency", index);
    if (s8_op !== v.op || s8_fmt !== v.fmt || s8_rm !== v.rm) fail("control", index);
    if (s8_kind !== v.kind) fail("kind", index);
    if (s8_sign !== v.sign) fail("sign", index);
    if (s8_invalid !== v.invalid) fail("invalid", index);
    // a finite multiply passes no coefficient, so the window and what is derived from it keep their last values
    if (v.op == OP_MUL && v.kind == KIND_FINITE) begin
      if (held_valid && (s8_coef !== held_coef || s8_coef_digits !== held_digits || s8_chk_drop_r9 !== held_drop_r9
                         || s8_chk_zero !== held_zero)) fail("held window", index);
      count_held++;
    end else begin
      if (s8_coef !== v.coef) fail("coefficient window", index);
      if (s8_coef_digits !== v.digits[5:0]) fail("digit count", index);
      if (s8_chk_drop_r9 !== v.drop_r9) fail("dropped digit residue", index);
      held_valid = 1'b1;
      held_coef = s8_coef;
      held_digits = s8_coef_digits;
      held_drop_r9 = s8_chk_drop_r9;
      held_zero = s8_chk_zero;
    end
    if (s8_exp !== v.exp) fail("exponent", index);
    if (s8_pref_exp !== v.pref_exp) fail("preferred exponent", index);
    if (s8_sticky !== v.sticky) fail("sticky", index);
    if (s8_cmp !== v.cmp) fail("compare outcome", index);
    if (s8_chk_swap !== v.swap || s8_chk_sub !== v.sub || s8_chk_neg !== v.neg
        || s8_chk_borrow !== v.borrow) fail("checker flags", index);
    if (s8_chk_exp_off_r3 !== v.exp_off_r3) fail("exponent offset residue", index);

    // the checker's rule, from the unit's own outputs and the operand digits
    if (v.op != OP_MUL && v.kind == KIND_FINITE) begin
      r9_a = digit_residue({12'd0, v.a_coef});
      r9_b = digit_residue({12'd0, v.b_coef});
      r9_left = s8_chk_swap ? r9_b : r9_a;
      r9_right = s8_chk_swap ? r9_a : r9_b;
      right_exp = s8_chk_swap ? int'(v.a_exp) : int'(v.b_exp);
      if (!s8_chk_sub) begin
        predicted = r9_left + r9_right - int'(s8_chk_drop_r9);
      end else if (s8_chk_neg) begin
        predicted = r9_right - r9_left;
      end else begin
        predicted = r9_left - r9_right + int'(s8_chk_drop_r9) - int'(s8_chk_borrow);
      end
      if (modulo(predicted, 9) != digit_residue(s8_coef)) fail("window residue rule", index);
      if (modulo(int'(s8_exp) - right_exp, 3) != int'(s8_chk_exp_off_r3)) fail("exponent residue rule", index);
      if (s8_chk_neg && s8_chk_borrow) fail("negative window with a borrow", index);
      if (s8_chk_zero !== (v.coef == '0 && !v.sticky)) fail("exact zero", index);

      // the checker's sign of a finite result, from the operand signs and the unit's swap, complement and zero
      b_sign_effective = v.b_sign ^ (v.op != OP_ADD);
      left_sign = s8_chk_swap ? b_sign_effective : v.a_sign;
      if (s8_chk_zero && (v.a_sign != b_sign_effective)) begin
        window_sign = v.rm == RM_DOWNWARD;
      end else if (s8_chk_zero) begin
        window_sign = left_sign;
      end else begin
        window_sign = left_sign ^ s8_chk_neg;
      end
      if (window_sign !== s8_sign) fail("sign rule", index);
      residue_checked++;
      count_sticky += int'(s8_sticky);
      count_neg += int'(s8_chk_neg);
      count_zero += int'(s8_coef == '0 && !s8_sticky);
    end else begin
      count_special += int'(v.kind != KIND_FINITE);
    end
  endtask

  always @(negedge clk) begin
    if (s8_valid === 1'b1) begin
      check_output();
    end else if (s8_valid !== 1'b0) begin
      errors++;
      $display("s8_valid unknown at cycle %0d", cycle);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // split clock gates: each bank's gated clock must rise exactly when the stage ahead holds an operation that reads
  // it, so a gate opened for a finite multiply or a decimal64 operation fails here even though it reloads the value
  // its bank already holds
  logic stage_valid [3:7];
  logic stage_multiply [3:7];
  logic expect_coef_edge [3:8];
  logic expect_high_edge;
  logic ahead_valid [3:8];
  int coef_edges [3:8];
  int high_edges = 0;
  int coef_shut [3:8];
  int coef_open [3:8];
  int high_shut = 0;
  int high_open = 0;
  int gate_errors = 0;

  initial begin
    for (int stage = 3; stage <= 8; stage++) begin
      coef_edges[stage] = 0;
      coef_shut[stage] = 0;
      coef_open[stage] = 0;
      expect_coef_edge[stage] = 1'b0;
      ahead_valid[stage] = 1'b0;
      if (stage < 8) begin
        stage_valid[stage] = 1'b0;
        stage_multiply[stage] = 1'b0;
      end
    end
    expect_high_edge = 1'b0;
  end

  always @(posedge u_align.u_s3_coef_gate.gated_clk) coef_edges[3]++;
  always @(posedge u_align.u_s4_coef_gate.gated_clk) coef_edges[4]++;
  always @(posedge u_bcd_add.u_s5_coef_gate.gated_clk) coef_edges[5]++;
  always @(posedge u_bcd_add.u_s6_coef_gate.gated_clk) coef_edges[6]++;
  always @(posedge u_bcd_add.u_s7_coef_gate.gated_clk) coef_edges[7]++;
  always @(posedge u_bcd_add.u_s8_coef_gate.gated_clk) coef_edges[8]++;
  always @(posedge u_align.u_s3_high_gate.gated_clk) high_edges++;

  always @(posedge clk) begin
    logic multiply;
    multiply = s2_op == OP_MUL && s2_a_class == CLASS_FINITE && s2_b_class == CLASS_FINITE;
    ahead_valid[3] = s2_valid;
    expect_coef_edge[3] = s2_valid && !multiply;
    expect_high_edge = s2_valid && s2_fmt == FMT_D128;
    for (int stage = 4; stage <= 8; stage++) begin
      ahead_valid[stage] = stage_valid[stage - 1];
      expect_coef_edge[stage] = stage_valid[stage - 1] && !stage_multiply[stage - 1];
    end
    for (int stage = 7; stage > 3; stage--) begin
      stage_valid[stage] = stage_valid[stage - 1] && !reset;
      stage_multiply[stage] = stage_multiply[stage - 1];
    end
    stage_valid[3] = s2_valid && !reset;
    stage_multiply[3] = multiply;
  end

  task automatic gate_fail(input string gate, input int edges, input logic expected);
    gate_errors++;
    if (gate_errors <= 20) begin
      $display("mismatch clock gate %s: %0d edges, expected %0d, at cycle %0d", gate, edges, expected, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= 2) begin
      for (int stage = 3; stage <= 8; stage++) begin
        if (coef_edges[stage] != int'(expect_coef_edge[stage])) begin
          gate_fail($sformatf("u_s%0d_coef_gate", stage), coef_edges[stage], expect_coef_edge[stage]);
        end
        if (expect_coef_edge[stage]) begin
          coef_open[stage]++;
        end else if (ahead_valid[stage]) begin
          coef_shut[stage]++;
        end
      end
      if (high_edges != int'(expect_high_edge)) gate_fail("u_s3_high_gate", high_edges, expect_high_edge);
      if (expect_high_edge) begin
        high_open++;
      end else if (ahead_valid[3]) begin
        high_shut++;
      end
    end
    for (int stage = 3; stage <= 8; stage++) begin
      coef_edges[stage] = 0;
    end
    high_edges = 0;
  end

  // stimulus: vectors with random bubbles, garbage data in the bubbles; inputs change at the
  // falling edge to keep clear of the sampling edge in every simulator
  task automatic drive_idle();
    s2_valid = 1'b0;
    s2_op = 2'($urandom);
    s2_fmt = 1'($urandom);
    s2_rm = 3'($urandom);
    s2_a_sign = 1'($urandom);
    s2_a_class = 2'($urandom);
    s2_a_exp = 14'($urandom);
    s2_a_coef = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
    s2_b_sign = 1'($urandom);
    s2_b_class = 2'($urandom);
    s2_b_exp = 14'($urandom);
    s2_b_coef = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
  endtask

  task automatic drive_vector(input int index);
    vector_t v;
    v = vectors[index];
    s2_valid = 1'b1;
    s2_op = v.op;
    s2_fmt = v.fmt;
    s2_rm = v.rm;
    s2_a_sign = v.a_sign;
    s2_a_class = v.a_class;
    s2_a_exp = v.a_exp;
    s2_a_coef = v.a_coef;
    s2_b_sign = v.b_sign;
    s2_b_class = v.b_class;
    s2_b_exp = v.b_exp;
    s2_b_coef = v.b_coef;
    issued_index.push_back(index);
    issued_cycle.push_back(cycle);
  endtask

  string path;
  int next;
  int reset_at;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/addpath/vectors.txt";
    end
    load_vectors(path);
    $display("%0d vectors from %s", vector_count, path);
    if (vector_count == 0) begin
      $display("UNIT FAIL");
      $fatal(1);
    end
    reset_at = vector_count / 2;

    drive_idle();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    next = 0;
    while (next < vector_count) begin
      @(negedge clk);
      if (next == reset_at) begin
        // a reset with operations in flight: they must vanish, and are issued again after it
        reset = 1'b1;
        drive_idle();
        repeat (3) @(negedge clk);
        if (issued_index.size() != 0) begin
          next = issued_index[0];
        end
        issued_index.delete();
        issued_cycle.delete();
        reset = 1'b0;
        reset_at = -1;
        continue;
      end
      if (next < 200 || $urandom_range(99) < 80) begin
        drive_vector(next);
        next++;
      end else begin
        drive_idle();
      end
    end
    @(negedge clk);
    drive_idle();
    repeat (LATENCY + 3) @(negedge clk);

    if (issued_index.size() != 0) begin
      errors++;
      $display("%0d results never came out", issued_index.size());
    end
    $display("checked %0d results, %0d against the residue rule (%0d sticky, %0d negative, %0d exact zero, %0d special)",
             checked, residue_checked, count_sticky, count_neg, count_zero, count_special);
    $display("%0d finite multiplies with a held window", count_held);
    for (int stage = 3; stage <= 8; stage++) begin
      $display("u_s%0d_coef_gate open %0d, shut behind a finite multiply %0d", stage, coef_open[stage],
               coef_shut[stage]);
      if (coef_open[stage] == 0 || coef_shut[stage] == 0) gate_errors++;
    end
    $display("u_s3_high_gate open %0d, shut behind a decimal64 operation %0d", high_open, high_shut);
    if (high_open == 0 || high_shut == 0) gate_errors++;
    if (gate_errors != 0) begin
      $display("%0d clock gate errors", gate_errors);
    end
    if (errors == 0 && gate_errors == 0 && checked >= vector_count && count_held > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
      $error("add path unit check failed");
    end
    $finish;
  end

endmodule
