module dfu_round_tb;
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

  // stimulus
  logic               s8_valid = 1'b0;
  vector_t            s8_vector;
  logic [147:0]       s8_window;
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

  dfu_round dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .s8_valid(s8_valid),
    .s8_op(s8_vector.op),
    .s8_fmt(s8_vector.fmt),
    .s8_rm(s8_vector.rm),
    .s8_kind(s8_vector.kind),
    .s8_sign(s8_vector.sign),
    .s8_invalid(s8_vector.invalid),
    .s8_coef(s8_window),
    .s8_exp(s8_vector.exp),
    .s8_pref_exp(s8_vector.pref),
    .s8_sticky(s8_vector.sticky),
    .s8_cmp(s8_vector.cmp),
    .s8_mul_prod(s8_vector.prod),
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

  // expected results follow the vectors two cycles behind
  int pipe_index [8:10];
  logic pipe_valid [8:10];
  int errors = 0;
  int checked = 0;
  int flipped = 0;
  int applied_pulses = 0;
  int count_inexact = 0;
  int count_underflow = 0;
  int count_overflow = 0;
  int count_largest = 0;
  int count_zero = 0;
  int count_special = 0;
  int count_increment = 0;
  int count_infinity = 0;
  int control_flipped [3];
  int port_flipped [3];

  // expected flip of the current injection target
  logic [135:0] flip_coef;
  logic [13:0]  flip_exp;
  logic         flip_sign;
  logic [1:0]   flip_kind;
  logic         flip_port;
  logic         expect_flip_pending = 1'b0;

  // a control or port bit takes the next add, subtract or multiply result of any class
  function automatic logic eligible(vector_t v);
    return (inj_port || inj_control || v.x_kind == KIND_FINITE) && (v.op != OP_CMP) && (v.fmt == inj_fmt);
  endfunction

  task automatic check_result(int index, logic flip);
    vector_t v;
    logic [135:0] coef;
    logic [13:0] exp;
    logic [1:0] kind;
    logic sign;
    int r9;
    int r3;
    v = vector_t'(vectors[index]);
    coef = v.x_coef ^ (flip ? flip_coef : 136'd0);
    exp = v.x_exp ^ (flip ? flip_exp : 14'd0);
    kind = v.x_kind ^ (flip ? flip_kind : 2'd0);
    sign = v.x_sign ^ (flip ? flip_sign : 1'b0);
    checked++;
    // a port flip leaves the result register as it is and travels beside it
    if (s10_port_flip !== (flip && flip_port) || (s10_port_flip && s10_port_index != inj_index[6:0])) begin
      errors++;
      if (errors < 20) $display("MISMATCH vector %0d port flip %b index %0d, expected %b index %0d", index, s10_port_flip, s10_port_index, flip && flip_port, inj_index);
    end
    if (s10_op != v.op || s10_fmt != v.fmt || s10_kind != kind || s10_sign != sign || s10_flags != v.x_flags || s10_cmp != v.x_cmp) begin
      errors++;
      if (errors < 20) $display("MISMATCH vector %0d control: kind %0d/%0d sign %0d/%0d flags %b/%b cmp %b/%b", index, s10_kind, kind, s10_sign, sign, s10_flags, v.x_flags, s10_cmp, v.x_cmp);
    end
    // overflow to infinity of a finite operation, which the checker predicts as an infinity
    if (s10_chk_inf != (v.kind == KIND_FINITE && v.x_kind == KIND_INF)) begin
      errors++;
      if (errors < 20) $display("MISMATCH vector %0d infinity select %0d, result kind %0d from kind %0d", index, s10_chk_inf, v.x_kind, v.kind);
    end
    if (s10_chk_inf) count_infinity++;
    if (v.x_kind != KIND_INF && (s10_coef != coef || (v.x_kind == KIND_FINITE && s10_exp != exp))) begin
      errors++;
      if (errors < 20) $display("MISMATCH vector %0d value: coef %h/%h exp %0d/%0d", index, s10_coef, coef, s10_exp, exp);
    end
    if (v.x_kind == KIND_INF && s10_coef != 136'd0) begin
      errors++;
      if (errors < 20) $display("MISMATCH vector %0d infinity coefficient %h", index, s10_coef);
    end
    // r3 counts the exponent of an infinity or NaN as 0, and the regeneration reads the register
    if (v.x_kind != KIND_FINITE && s10_exp != 14'd0) begin
      errors++;
      if (errors < 20) $display("MISMATCH vector %0d exponent %0d of an infinity or NaN", index, s10_exp);
    end
    if (v.x_kind == KIND_FINITE) begin
      if (s10_chk_max != v.x_max) begin
        errors++;
        if (errors < 20) $display("MISMATCH vector %0d largest select %0d/%0d", index, s10_chk_max, v.x_max);
      end
      if (!v.x_max) begin
        r9 = (int'(v.x_w_r9) + 9 - int'(s10_chk_drop_r9) + int'(s10_chk_inc)) % 9;
        r3 = (int'(v.x_w_r3) + int'(s10_chk_adj_r3)) % 3;
        if (r9 != int'(v.x_r9) || r3 != int'(v.x_exp_r3)) begin
          errors++;
          if (errors < 20) $display("MISMATCH vector %0d residues %0d %0d, result %0d %0d", index, r9, r3, v.x_r9, v.x_exp_r3);
        end
      end
      if (v.x_coef == 136'd0) count_zero++;
      if (s10_chk_inc) count_increment++;
    end else begin
      count_special++;
    end
    if (v.x_flags[FLAG_INEXACT]) count_inexact++;
    if (v.x_flags[FLAG_UNDERFLOW]) count_underflow++;
    if (v.x_flags[FLAG_OVERFLOW]) count_overflow++;
    if (v.x_max) count_largest++;
  endtask

  `include "inject_target.svh"

  // vectors by format and result class, add, subtract and multiply only, and compares by format
  int by_class [2][3][$];
  int compares [2][$];

  int next_vector = 0;
  logic injecting = 1'b0;

  always @(posedge clk) begin
    logic flip;
    vector_t v;
    if (!reset) begin
      if (s10_valid !== pipe_valid[10]) begin
        errors++;
        $display("MISMATCH valid %b expected %b", s10_valid, pipe_valid[10]);
      end
      if (!pipe_valid[10] && s10_port_flip !== 1'b0) begin
        errors++;
        $display("MISMATCH port flip %b without a result", s10_port_flip);
      end
      if (pipe_valid[10]) begin
        flip = 1'b0;
        v = vector_t'(vectors[pipe_index[10]]);
        if (injecting && expect_flip_pending && eligible(v)) begin
          flip = 1'b1;
          expect_flip_pending = 1'b0;
          flipped++;
          if (!inj_port && inj_control && inj_index < 3) control_flipped[v.x_kind]++;
          if (inj_port && flip_port) port_flipped[v.x_kind]++;
        end
        check_result(pipe_index[10], flip);
      end
      if (inj_applied) begin
        applied_pulses++;
        inj_armed <= 1'b0;
      end
    end
    pipe_index[10] <= pipe_index[9];
    pipe_valid[10] <= pipe_valid[9];
    pipe_index[9] <= pipe_index[8];
    pipe_valid[9] <= pipe_valid[8];
  end

  // the add path holds the window of its last other operation under a finite multiply, so any value can be there
  function automatic logic [147:0] window_of(vector_t v);
    if (v.op == OP_MUL && v.kind == KIND_FINITE) begin
      return {20'($urandom), $urandom, $urandom, $urandom, $urandom};
    end
    return v.coef;
  endfunction

  // the top digits' gated clock must rise exactly for a decimal128 result, so a gate opened behind a decimal64 one
  // fails here although the digits it loads are zero
  logic expect_high_edge = 1'b0;
  logic expect_high_valid = 1'b0;
  int high_edges = 0;
  int high_open = 0;
  int high_shut = 0;
  int high_errors = 0;

  always @(posedge dut.u_gate_s10_high.gated_clk) high_edges++;

  always @(posedge clk) begin
    vector_t v;
    expect_high_valid = pipe_valid[9] === 1'b1;
    expect_high_edge = 1'b0;
    if (expect_high_valid) begin
      v = vector_t'(vectors[pipe_index[9]]);
      expect_high_edge = v.fmt == FMT_D128;
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (high_edges != int'(expect_high_edge)) begin
        high_errors++;
        if (high_errors < 20) $display("MISMATCH clock gate u_gate_s10_high: %0d edges, expected %0d", high_edges, expect_high_edge);
      end
      if (expect_high_edge) high_open++;
      else if (expect_high_valid) high_shut++;
    end
    high_edges = 0;
  end

  task automatic issue(int index);
    s8_valid <= 1'b1;
    s8_vector <= vector_t'(vectors[index]);
    s8_window <= window_of(vector_t'(vectors[index]));
    pipe_index[8] <= index;
    pipe_valid[8] <= 1'b1;
  endtask

  task automatic bubble();
    int index;
    index = $urandom_range(VECTOR_COUNT - 1);
    s8_valid <= 1'b0;
    s8_vector <= vector_t'(vectors[index]);
    s8_window <= window_of(vector_t'(vectors[index]));
    pipe_valid[8] <= 1'b0;
  endtask

  function automatic int pick(ref int list [$]);
    return list[$urandom_range(list.size() - 1)];
  endfunction

  task automatic drain();
    repeat (4) begin
      @(posedge clk);
      bubble();
    end
  endtask

  string path;
  int injections = 0;
  int expected_flips = 0;

  task automatic arm_target(logic fmt, logic port, logic control, logic field, int index);
    @(posedge clk);
    set_target(fmt, port, control, field, index);
    inj_armed <= 1'b1;
    expect_flip_pending = 1'b1;
    injections++;
    expected_flips++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "round_vectors.hex";
    $readmemh(path, vectors);
    pipe_valid[8] = 1'b0;
    pipe_valid[9] = 1'b0;
    pipe_valid[10] = 1'b0;
    s8_vector = '0;
    s8_window = '0;
    for (int n = 0; n < VECTOR_COUNT; n++) begin
      vector_t v;
      v = vector_t'(vectors[n]);
      if (v.op == OP_CMP) compares[v.fmt].push_back(n);
      else if (v.x_kind <= KIND_NAN) by_class[v.fmt][v.x_kind].push_back(n);
    end
    for (int fmt = 0; fmt < 2; fmt++) begin
      if (compares[fmt].size() == 0 || by_class[fmt][KIND_FINITE].size() == 0 || by_class[fmt][KIND_INF].size() == 0
          || by_class[fmt][KIND_NAN].size() == 0) begin
        $display("MISMATCH format %0d lacks a compare or a result kind among the vectors", fmt);
        $display("UNIT FAIL");
        $error("unit bench has no vector of a needed kind");
        $finish;
      end
    end
    repeat (3) @(posedge clk);
    reset <= 1'b0;

    // every vector, with a bubble now and then
    while (next_vector < VECTOR_COUNT) begin
      @(posedge clk);
      if ($urandom_range(9) == 0) begin
        bubble();
      end else begin
        issue(next_vector);
        next_vector++;
      end
    end
    drain();

    // injector: every bit of both fields and formats, and indices past each field
    injecting = 1'b1;
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int field = 0; field < 2; field++) begin
        for (int index = 0; index < 256; index++) begin
          if (index > (field ? 15 : 137) && index != 255) continue;
          arm_target(fmt[0], 1'b0, 1'b0, field[0], index);
          // a compare and a special result of the format pass unflipped first
          @(posedge clk);
          issue(pick(compares[fmt]));
          @(posedge clk);
          issue(pick(by_class[fmt][$urandom_range(KIND_INF, KIND_NAN)]));
          // results stream back to back until the flip lands, and some more behind it
          for (int n = 0; n < 12; n++) begin
            @(posedge clk);
            issue($urandom_range(VECTOR_COUNT - 1));
          end
          drain();
          while (expect_flip_pending) begin
            @(posedge clk);
            issue($urandom_range(VECTOR_COUNT - 1));
            drain();
          end
        end
      end
    end
    drain();

    // control bits: sign and class bits of finite, infinite and NaN results, field ignored; a compare and a result
    // of the other format pass first, unflipped
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int index = 0; index < 256; index++) begin
        if (index > 4 && index != 255) continue;
        for (int kind = 0; kind < 3; kind++) begin
          arm_target(fmt[0], 1'b0, 1'b1, 1'($urandom), index);
          @(posedge clk);
          issue(pick(compares[fmt]));
          @(posedge clk);
          issue(pick(by_class[1 - fmt][$urandom_range(2)]));
          @(posedge clk);
          issue(pick(by_class[fmt][kind]));
          for (int n = 0; n < 6; n++) begin
            @(posedge clk);
            issue($urandom_range(VECTOR_COUNT - 1));
          end
          drain();
        end
      end
    end
    inj_control = 1'b0;
    drain();

    // port bits of finite, infinite and NaN results, control and field ignored, and indices past the register
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int index = 0; index < 256; index++) begin
        if (index > 129 && index != 255) continue;
        arm_target(fmt[0], 1'b1, 1'($urandom), 1'($urandom), index);
        @(posedge clk);
        issue(pick(compares[fmt]));
        @(posedge clk);
        issue(pick(by_class[1 - fmt][$urandom_range(2)]));
        @(posedge clk);
        issue(pick(by_class[fmt][index % 3]));
        for (int n = 0; n < 3; n++) begin
          @(posedge clk);
          issue($urandom_range(VECTOR_COUNT - 1));
        end
        drain();
      end
    end
    inj_port = 1'b0;
    drain();

    // a core reset drops a port flip on its way to the port register, with its result
    @(posedge clk);
    set_target(1'b1, 1'b1, 1'b0, 1'b0, 7);
    inj_armed <= 1'b1;
    @(posedge clk);
    issue(pick(by_class[1][KIND_FINITE]));
    @(posedge clk);
    bubble();
    #1;
    if (dut.inject !== 1'b1) begin
      errors++;
      $display("MISMATCH port injection not taken before the reset");
    end
    reset <= 1'b1;
    inj_armed <= 1'b0;
    @(posedge clk);
    #1;
    if (s10_port_flip !== 1'b0 || s10_valid !== 1'b0 || inj_applied !== 1'b0) begin
      errors++;
      $display("MISMATCH port flip %b valid %b applied %b after a core reset", s10_port_flip, s10_valid, inj_applied);
    end
    drain();
    reset <= 1'b0;
    drain();

    if (applied_pulses != injections) begin
      errors++;
      $display("MISMATCH injector pulses %0d for %0d arms", applied_pulses, injections);
    end
    if (flipped != expected_flips) begin
      errors++;
      $display("MISMATCH injected results %0d for %0d arms", flipped, expected_flips);
    end
    $display("checked %0d results: inexact %0d underflow %0d overflow %0d largest %0d infinity %0d zero %0d increment %0d special %0d", checked, count_inexact, count_underflow, count_overflow, count_largest, count_infinity, count_zero, count_increment, count_special);
    $display("injections %0d, flipped results %0d, pulses %0d; control flips of finite %0d, infinite %0d, NaN %0d results", injections, flipped, applied_pulses, control_flipped[0], control_flipped[1], control_flipped[2]);
    $display("port flips of finite %0d, infinite %0d, NaN %0d results", port_flipped[0], port_flipped[1], port_flipped[2]);
    if (port_flipped[0] == 0 || port_flipped[1] == 0 || port_flipped[2] == 0) begin
      errors++;
      $display("MISMATCH a result kind never took a port flip");
    end
    $display("u_gate_s10_high open %0d, shut behind a decimal64 result %0d", high_open, high_shut);
    if (high_open == 0 || high_shut == 0) begin
      errors++;
      $display("MISMATCH u_gate_s10_high not seen both open and shut");
    end
    errors += high_errors;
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
