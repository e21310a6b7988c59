module dfu_port_check_tb;
  import dfu_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s", what);
      end
    end
  endtask

  // result register
  logic         s10_valid = 1'b0;
  logic [1:0]   s10_op = OP_ADD;
  logic         s10_fmt = FMT_D64;
  logic [1:0]   s10_kind = KIND_FINITE;
  logic         s10_sign = 1'b0;
  logic [135:0] s10_coef = '0;
  logic [13:0]  s10_exp = '0;
  logic [3:0]   s10_cmp = '0;
  logic         s10_port_flip = 1'b0;
  logic [6:0]   s10_port_index = '0;

  logic         res_valid;
  logic [6:0]   res_tag;
  logic [127:0] res_data;
  logic [4:0]   res_flags;
  logic [13:0]  s11_parity;
  logic         s11_parity_fmt;

  dfu_pack u_pack (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .s10_valid      (s10_valid),
    .s10_op         (s10_op),
    .s10_fmt        (s10_fmt),
    .s10_kind       (s10_kind),
    .s10_sign       (s10_sign),
    .s10_coef       (s10_coef),
    .s10_exp        (s10_exp),
    .s10_flags      (5'd0),
    .s10_cmp        (s10_cmp),
    .s10_tag_valid  (s10_valid),
    .s10_tag        (7'd5),
    .s10_port_flip  (s10_port_flip),
    .s10_port_index (s10_port_index),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .res_flags      (res_flags),
    .s11_parity     (s11_parity),
    .s11_parity_fmt (s11_parity_fmt)
  );

  logic mismatch;

  dfu_parity_check u_check (
    .data      (res_data),
    .predicted (s11_parity),
    .fmt       (s11_parity_fmt),
    .mismatch  (mismatch)
  );

  // the same port register grouped by the other format, as a flip of the registered format bit would group it
  logic swapped_mismatch;

  dfu_parity_check u_swapped (
    .data      (res_data),
    .predicted (s11_parity),
    .fmt       (!s11_parity_fmt),
    .mismatch  (swapped_mismatch)
  );

  // reference encoder: the boolean form of the declet encoding, digit codes above 9 as bit 3 and bit 0
  function automatic logic [9:0] ref_encode(input logic [11:0] digits);
    logic a, b, c, d, e, f, g, h, i, j, k, m;
    logic p, q, r, s, t, u, v, w, x, y;
    {a, b, c, d, e, f, g, h, i, j, k, m} = digits;
    p = (!a && b) || (a && !i && j) || (a && !e && i && f);
    q = (!a && c) || (a && !i && k) || (a && !e && i && g);
    r = d;
    s = (!e && !(a && i) && f) || (!a && e && !i && j) || (e && i);
    t = (!e && !(a && i) && g) || (!a && e && !i && k) || (a && i);
    u = h;
    v = a || e || i;
    w = a || (e && i) || (!e && !i && j);
    x = e || (a && i) || (!a && !i && k);
    y = m;
    return {p, q, r, s, t, u, v, w, x, y};
  endfunction

  // parity groups of an encoded result, unused groups 0
  function automatic logic [13:0] groups(input logic [127:0] data, input logic fmt);
    logic [13:0] parity;
    parity = '0;
    for (int index = 0; index < (fmt ? 11 : 5); index++) begin
      parity[index] = ^data[10 * index +: 10];
    end
    if (fmt) begin
      parity[11] = ^data[121:110];
      parity[12] = ^data[126:122];
      parity[13] = data[127];
    end else begin
      parity[5] = ^data[57:50];
      parity[6] = ^data[62:58];
      parity[7] = data[63];
      parity[8] = ^data[127:64];
    end
    return parity;
  endfunction

  function automatic logic [135:0] random_coef();
    logic [135:0] coef;
    for (int index = 0; index < 34; index++) begin
      // mostly decimal digits, now and then a code above 9
      coef[4 * index +: 4] = ($urandom_range(7) == 0) ? 4'($urandom_range(10, 15)) : 4'($urandom_range(9));
    end
    return coef;
  endfunction

  // result categories: finite, infinity, nan, compare, by format
  int presented [4][2];
  int flagged_flips [4][2];
  int swapped_flagged = 0;
  int swapped_count = 0;

  function automatic int category(input logic [1:0] op, input logic [1:0] kind);
    if (op == OP_CMP) return 3;
    if (kind == KIND_FINITE) return 0;
    if (kind == KIND_INF) return 1;
    return 2;
  endfunction

  // present one result in cycle 10, check the prediction against the encoder's own output before the flip, and
  // the port check one edge later
  task automatic present(input logic [1:0] op, input logic fmt, input logic [1:0] kind, input logic sign,
                         input logic [135:0] coef, input logic [13:0] exp, input logic [3:0] cmp, input logic flip,
                         input int index, input logic expect_flag, input string what);
    @(negedge clk);
    s10_valid = 1'b1;
    s10_op = op;
    s10_fmt = fmt;
    s10_kind = kind;
    s10_sign = sign;
    s10_coef = coef;
    s10_exp = exp;
    s10_cmp = cmp;
    s10_port_flip = flip;
    s10_port_index = 7'(index);
    #1;
    check(u_pack.parity == groups(u_pack.data, fmt), $sformatf("%s: predicted %b, encoded %b (op %0d fmt %0d kind %0d)", what, u_pack.parity, groups(u_pack.data, fmt), op, fmt, kind));
    @(posedge clk);
    #1;
    s10_valid = 1'b0;
    s10_port_flip = 1'b0;
    presented[category(op, kind)][fmt]++;
    check(mismatch === expect_flag, $sformatf("%s: flag %b, expected %b (op %0d fmt %0d kind %0d index %0d)", what, mismatch, expect_flag, op, fmt, kind, index));
    if (flip && mismatch === 1'b1) flagged_flips[category(op, kind)][fmt]++;
    if (!flip) begin
      swapped_count++;
      if (swapped_mismatch) swapped_flagged++;
    end
  endtask

  task automatic present_random(input logic [1:0] op, input logic fmt, input logic [1:0] kind, input logic flip,
                                input int index, input logic expect_flag, input string what);
    present(op, fmt, kind, 1'($urandom), random_coef(), 14'($urandom), 4'($urandom), flip, index, expect_flag, what);
  endtask

  function automatic logic [1:0] random_op();
    case ($urandom_range(7))
      0: return OP_CMP;
      1, 2: return OP_MUL;
      3, 4: return OP_SUB;
      default: return OP_ADD;
    endcase
  endfunction

  // one declet output stuck: flagged exactly where the encoder would have given the other value in a used group
  logic stuck_value;

  task automatic stuck_bit(input int bit_index, input logic value, input int count);
    int flagged;
    int expected;
    logic [1:0] op;
    logic fmt;
    logic [1:0] kind;
    logic [135:0] coef;
    logic encoded;
    logic used;
    flagged = 0;
    expected = 0;
    stuck_value = value;
    case (bit_index)
      0: force u_pack.declets[0] = stuck_value;
      9: force u_pack.declets[9] = stuck_value;
      23: force u_pack.declets[23] = stuck_value;
      46: force u_pack.declets[46] = stuck_value;
      58: force u_pack.declets[58] = stuck_value;
      87: force u_pack.declets[87] = stuck_value;
      109: force u_pack.declets[109] = stuck_value;
      default: $fatal(1, "no force for declet bit %0d", bit_index);
    endcase
    for (int n = 0; n < count; n++) begin
      op = random_op();
      fmt = 1'($urandom);
      kind = 2'($urandom_range(2));
      coef = random_coef();
      encoded = ref_encode(coef[12 * (bit_index / 10) +: 12])[bit_index % 10];
      used = op != OP_CMP && kind != KIND_INF && (fmt || bit_index < 50);
      @(negedge clk);
      s10_valid = 1'b1;
      s10_op = op;
      s10_fmt = fmt;
      s10_kind = kind;
      s10_sign = 1'($urandom);
      s10_coef = coef;
      s10_exp = 14'($urandom);
      s10_cmp = 4'($urandom);
      @(posedge clk);
      #1;
      s10_valid = 1'b0;
      if (used && encoded != value) expected++;
      if (mismatch) flagged++;
      check(mismatch === (used && encoded != value), $sformatf("declet bit %0d stuck at %b: flag %b, expected %b", bit_index, value, mismatch, used && encoded != value));
    end
    case (bit_index)
      0: release u_pack.declets[0];
      9: release u_pack.declets[9];
      23: release u_pack.declets[23];
      46: release u_pack.declets[46];
      58: release u_pack.declets[58];
      87: release u_pack.declets[87];
      109: release u_pack.declets[109];
      default: ;
    endcase
    $display("declet bit %0d stuck at %b: %0d of %0d results flagged, %0d expected", bit_index, value, flagged, count, expected);
    check(flagged > 0, $sformatf("declet bit %0d stuck at %b never flagged", bit_index, value));
  endtask

  int stuck_bits [7] = '{0, 9, 23, 46, 58, 87, 109};

  initial begin
    // a broken prediction, which the bench must catch
    if ($test$plusargs("break_prediction")) begin
      $display("prediction of declet 3 held at 0");
      force u_pack.parity[3] = 1'b0;
    end

    repeat (3) @(posedge clk);
    reset = 1'b0;

    // every 12-bit digit code in every declet position against the encoder, as a finite result and as a payload
    for (int code = 0; code < 4096; code++) begin
      logic [135:0] coef;
      coef = {4'($urandom), {11{12'(code)}}};
      for (int fmt = 0; fmt < 2; fmt++) begin
        for (int kind = 0; kind < 3; kind += 2) begin
          @(negedge clk);
          s10_op = OP_ADD;
          s10_fmt = fmt[0];
          s10_kind = 2'(kind);
          s10_coef = coef;
          #1;
          for (int index = 0; index < (fmt ? 11 : 5); index++) begin
            check(u_pack.parity[index] == ^u_pack.declets[10 * index +: 10] && u_pack.parity[index] == ^ref_encode(12'(code)), $sformatf("code %h declet %0d: predicted %b, encoded %b", code, index, u_pack.parity[index], ^u_pack.declets[10 * index +: 10]));
          end
        end
      end
    end
    $display("4096 digit codes checked in every declet position of both formats");

    // clean results of every kind and both formats, class code 3 among them, never flagged
    for (int n = 0; n < 20000; n++) begin
      present_random(random_op(), 1'($urandom), 2'($urandom), 1'b0, 0, 1'b0, "clean result");
    end
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int kind = 0; kind < 3; kind++) begin
        present(OP_ADD, fmt[0], 2'(kind), 1'b1, '1, '1, 4'd0, 1'b0, 0, 1'b0, "all ones");
        present(OP_SUB, fmt[0], 2'(kind), 1'b0, '0, '0, 4'd0, 1'b0, 0, 1'b0, "all zeros");
      end
      for (int outcome = 0; outcome < 16; outcome++) begin
        present(OP_CMP, fmt[0], 2'($urandom), 1'($urandom), random_coef(), 14'($urandom), 4'(outcome), 1'b0, 0, 1'b0, "compare outcome");
      end
    end

    // every single-bit flip of the port register, both formats, every kind
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int index = 0; index < 128; index++) begin
          present_random(kind == 3 ? OP_CMP : 2'(index % 2), fmt[0], kind == 3 ? 2'($urandom_range(2)) : 2'(kind), 1'b1,
                         index, 1'b1, "port bit flipped");
        end
      end
    end

    // a core reset between results leaves the check clean
    reset = 1'b1;
    repeat (2) @(posedge clk);
    reset = 1'b0;
    present_random(OP_ADD, 1'b1, KIND_FINITE, 1'b0, 0, 1'b0, "first result after a reset");

    // one encoder output bit stuck at a time
    for (int index = 0; index < 7; index++) begin
      stuck_bit(stuck_bits[index], 1'b0, 400);
      stuck_bit(stuck_bits[index], 1'b1, 400);
    end
    present_random(OP_ADD, 1'b1, KIND_FINITE, 1'b0, 0, 1'b0, "result after the stuck bits are released");

    for (int fmt = 0; fmt < 2; fmt++) begin
      $display("%s: presented finite %0d, infinity %0d, nan %0d, compare %0d; single-bit flips flagged %0d, %0d, %0d, %0d of 128 each", fmt ? "decimal128" : "decimal64", presented[0][fmt], presented[1][fmt], presented[2][fmt], presented[3][fmt], flagged_flips[0][fmt], flagged_flips[1][fmt], flagged_flips[2][fmt], flagged_flips[3][fmt]);
    end
    $display("clean results flagged when grouped by the other format: %0d of %0d", swapped_flagged, swapped_count);
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $error("unit check failed");
    end
    $finish;
  end

endmodule
