module dfu_dpd_tb;
  import dfu_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;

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

  function automatic logic [11:0] bcd3(input int value);
    return {4'(value / 100), 4'(value / 10 % 10), 4'(value % 10)};
  endfunction

  // reference decoder: inverse of the encoder over 000 to 999; the 24 redundant declets ignore bits 9 and 8
  logic [11:0] ref_digits [1024];
  logic        ref_known [1024];

  function automatic logic redundant(input logic [9:0] declet);
    return declet[3:1] == 3'b111 && declet[6:5] == 2'b11 && declet[9:8] != 2'b00;
  endfunction

  function automatic logic [9:0] canonical(input logic [9:0] declet);
    return redundant(declet) ? {2'b00, declet[7:0]} : declet;
  endfunction

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s", what);
      end
    end
  endtask

  // declet level
  logic [9:0]  decode_in;
  logic [11:0] decode_out;
  logic [11:0] encode_in;
  logic [9:0]  encode_out;

  dfu_declet_decode u_decode (
    .declet (decode_in),
    .digits (decode_out)
  );

  dfu_declet_encode u_encode (
    .digits (encode_in),
    .declet (encode_out)
  );

  // operand level
  logic         s1_valid;
  logic         s1_fmt;
  logic [127:0] opa_raw;
  logic [127:0] opb_raw;
  logic         s2_valid;
  logic [1:0]   s2_op;
  logic         s2_fmt;
  logic [2:0]   s2_rm;
  logic         s2_a_sign;
  logic [1:0]   s2_a_class;
  logic [13:0]  s2_a_exp;
  logic [135:0] s2_a_coef;
  logic         s2_b_sign;
  logic [1:0]   s2_b_class;
  logic [13:0]  s2_b_exp;
  logic [135:0] s2_b_coef;
  logic         reset;

  dfu_unpack u_unpack (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .s1_valid   (s1_valid),
    .s1_op      (OP_ADD),
    .s1_fmt     (s1_fmt),
    .s1_rm      (RM_NEAREST_EVEN),
    .opa_raw    (opa_raw),
    .opb_raw    (opb_raw),
    .s2_valid   (s2_valid),
    .s2_op      (s2_op),
    .s2_fmt     (s2_fmt),
    .s2_rm      (s2_rm),
    .s2_a_sign  (s2_a_sign),
    .s2_a_class (s2_a_class),
    .s2_a_exp   (s2_a_exp),
    .s2_a_coef  (s2_a_coef),
    .s2_b_sign  (s2_b_sign),
    .s2_b_class (s2_b_class),
    .s2_b_exp   (s2_b_exp),
    .s2_b_coef  (s2_b_coef)
  );

  logic         s10_valid;
  logic [1:0]   s10_op;
  logic         s10_fmt;
  logic [1:0]   s10_kind;
  logic         s10_sign;
  logic [135:0] s10_coef;
  logic [13:0]  s10_exp;
  logic [4:0]   s10_flags;
  logic [3:0]   s10_cmp;
  logic         res_valid;
  logic [6:0]   res_tag;
  logic [127:0] res_data;
  logic [4:0]   res_flags;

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
    .s10_flags      (s10_flags),
    .s10_cmp        (s10_cmp),
    .s10_tag_valid  (s10_valid),
    .s10_tag        (7'd42),
    .s10_port_flip  (1'b0),
    .s10_port_index (7'd0),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .res_flags      (res_flags),
    .s11_parity     (),
    .s11_parity_fmt ()
  );

  // the top digits' gated clock must rise exactly for a decimal128 operand, so a gate opened for a decimal64 one
  // fails here although the digits it loads are zero
  logic gate_check = 1'b0;
  logic expect_high_edge = 1'b0;
  logic expect_high_valid = 1'b0;
  int high_edges = 0;
  int high_open = 0;
  int high_shut = 0;

  always @(posedge u_unpack.u_s2_high_gate.gated_clk) high_edges++;

  always @(posedge clk) begin
    expect_high_valid = s1_valid === 1'b1;
    expect_high_edge = expect_high_valid && s1_fmt == FMT_D128;
  end

  always @(negedge clk) begin
    if (gate_check) begin
      check(high_edges == int'(expect_high_edge),
            $sformatf("clock gate u_s2_high_gate: %0d edges, expected %0d", high_edges, expect_high_edge));
      if (expect_high_edge) begin
        high_open++;
      end else if (expect_high_valid) begin
        high_shut++;
      end
    end
    high_edges = 0;
  end

  // expected fields of an operand
  function automatic logic [135:0] expected_coef(input logic fmt, input logic [127:0] raw, input logic [1:0] kind);
    logic [135:0] coef;
    logic [4:0]   combination;
    logic [3:0]   leading;
    int           declets;
    coef = '0;
    declets = fmt ? 11 : 5;
    combination = fmt ? raw[126:122] : raw[62:58];
    leading = (combination[4:3] == 2'b11) ? {3'b100, combination[0]} : {1'b0, combination[2:0]};
    if (kind == CLASS_INF) begin
      return '0;
    end
    for (int index = 0; index < declets; index++) begin
      coef[12 * index +: 12] = ref_digits[canonical(raw[10 * index +: 10])];
    end
    if (kind == CLASS_FINITE) begin
      coef[12 * declets +: 4] = leading;
    end
    return coef;
  endfunction

  function automatic logic [1:0] expected_class(input logic fmt, input logic [127:0] raw);
    logic [4:0] combination;
    combination = fmt ? raw[126:122] : raw[62:58];
    if (combination == 5'b11110) begin
      return CLASS_INF;
    end
    if (combination == 5'b11111) begin
      return (fmt ? raw[121] : raw[57]) ? CLASS_SNAN : CLASS_QNAN;
    end
    return CLASS_FINITE;
  endfunction

  function automatic logic [13:0] expected_exp(input logic fmt, input logic [127:0] raw);
    logic [4:0] combination;
    logic [1:0] msbs;
    combination = fmt ? raw[126:122] : raw[62:58];
    msbs = (combination[4:3] == 2'b11) ? combination[2:1] : combination[4:3];
    return fmt ? {msbs, raw[121:110]} : {4'd0, msbs, raw[57:50]};
  endfunction

  // canonical encoding of an operand as the port must show it
  function automatic logic [127:0] expected_port(input logic fmt, input logic [127:0] raw);
    logic [127:0] port;
    logic [1:0]   kind;
    int           declets;
    kind = expected_class(fmt, raw);
    declets = fmt ? 11 : 5;
    port = '0;
    if (fmt) begin
      port[127] = raw[127];
    end else begin
      port[63] = raw[63];
    end
    if (kind == CLASS_INF) begin
      if (fmt) begin
        port[126:122] = 5'b11110;
      end else begin
        port[62:58] = 5'b11110;
      end
      return port;
    end
    for (int index = 0; index < declets; index++) begin
      port[10 * index +: 10] = canonical(raw[10 * index +: 10]);
    end
    if (kind != CLASS_FINITE) begin
      if (fmt) begin
        port[126:122] = 5'b11111;
      end else begin
        port[62:58] = 5'b11111;
      end
      return port;
    end
    if (fmt) begin
      port[126:110] = raw[126:110];
    end else begin
      port[62:50] = raw[62:50];
    end
    return port;
  endfunction

  // one operand through unpack, then its decoded form through pack
  task automatic round_trip(input logic fmt, input logic [127:0] a_raw, input logic [127:0] b_raw, input string what);
    logic [1:0] a_kind;
    logic [1:0] b_kind;
    @(negedge clk);
    s1_valid = 1'b1;
    s1_fmt = fmt;
    opa_raw = a_raw;
    opb_raw = b_raw;
    @(negedge clk);
    s1_valid = 1'b0;
    a_kind = expected_class(fmt, a_raw);
    b_kind = expected_class(fmt, b_raw);
    check(s2_valid && s2_fmt == fmt, {what, " valid"});
    check(s2_a_sign == (fmt ? a_raw[127] : a_raw[63]), {what, " a sign"});
    check(s2_a_class == a_kind, {what, " a class"});
    check(s2_a_coef == expected_coef(fmt, a_raw, a_kind), $sformatf("%s a coef %h", what, s2_a_coef));
    check(a_kind != CLASS_FINITE || s2_a_exp == expected_exp(fmt, a_raw), {what, " a exp"});
    check(s2_b_sign == (fmt ? b_raw[127] : b_raw[63]), {what, " b sign"});
    check(s2_b_class == b_kind, {what, " b class"});
    check(s2_b_coef == expected_coef(fmt, b_raw, b_kind), {what, " b coef"});
    check(b_kind != CLASS_FINITE || s2_b_exp == expected_exp(fmt, b_raw), {what, " b exp"});
    s10_valid = 1'b1;
    s10_op = OP_ADD;
    s10_fmt = fmt;
    s10_kind = (s2_a_class == CLASS_FINITE) ? KIND_FINITE : (s2_a_class == CLASS_INF) ? KIND_INF : KIND_NAN;
    s10_sign = s2_a_sign;
    s10_coef = s2_a_coef;
    s10_exp = s2_a_exp;
    s10_flags = 5'b10101;
    s10_cmp = 4'b0000;
    @(negedge clk);
    s10_valid = 1'b0;
    check(res_valid && res_tag == 7'd42 && res_flags == 5'b10101, {what, " port valid"});
    check(res_data == (fmt ? expected_port(fmt, a_raw) : {64'd0, expected_port(fmt, a_raw)[63:0]}),
          $sformatf("%s port %h expected %h", what, res_data, expected_port(fmt, a_raw)));
  endtask

  function automatic logic [127:0] operand(input logic fmt, input logic sign, input logic [4:0] combination,
                                           input logic [11:0] continuation, input logic [109:0] trailing);
    if (fmt) begin
      return {sign, combination, continuation, trailing};
    end
    return {64'd0, sign, combination, continuation[7:0], trailing[49:0]};
  endfunction

  initial begin
    logic [127:0] a_raw;
    logic [127:0] b_raw;
    logic [109:0] trailing;
    logic [4:0]   combination;
    logic [11:0]  continuation;
    int           redundant_count;
    logic         stream_fmt;
    logic         stream_valid;
    logic [1:0]   a_kind;
    logic [1:0]   b_kind;

    // reference tables
    for (int value = 0; value < 1000; value++) begin
      logic [9:0] declet;
      declet = ref_encode(bcd3(value));
      check(!ref_known[declet], $sformatf("reference encoder maps two values to %h", declet));
      ref_known[declet] = 1'b1;
      ref_digits[declet] = bcd3(value);
    end
    redundant_count = 0;
    for (int declet = 0; declet < 1024; declet++) begin
      if (redundant(10'(declet))) begin
        redundant_count++;
        check(!ref_known[declet], "redundant declet reached by the encoder");
      end else begin
        check(ref_known[declet], $sformatf("declet %h not reached by the encoder", declet));
      end
    end
    check(redundant_count == 24, "24 redundant declets");

    // published values
    check(ref_encode(bcd3(999)) == 10'h0ff, "999");
    check(ref_encode(bcd3(99)) == 10'h05f, "099");
    check(ref_encode(bcd3(123)) == 10'h0a3, "123");
    check(ref_encode(bcd3(128)) == 10'h0a8, "128");
    check(ref_encode(bcd3(185)) == 10'h0cb, "185");
    check(ref_encode(bcd3(812)) == 10'h11c, "812");
    check(ref_encode(bcd3(918)) == 10'h0be, "918");
    check(ref_encode(bcd3(893)) == 10'h11f, "893");
    check(ref_encode(bcd3(389)) == 10'h1cf, "389");

    // every declet through the decoder
    for (int declet = 0; declet < 1024; declet++) begin
      decode_in = 10'(declet);
      #1;
      check(decode_out == ref_digits[canonical(10'(declet))], $sformatf("decode %h gives %h", declet, decode_out));
      encode_in = decode_out;
      #1;
      check(encode_out == canonical(10'(declet)), $sformatf("declet %h re-encodes as %h", declet, encode_out));
    end

    // every value through the encoder, canonical output
    for (int value = 0; value < 1000; value++) begin
      encode_in = bcd3(value);
      #1;
      check(encode_out == ref_encode(bcd3(value)), $sformatf("encode %0d gives %h", value, encode_out));
      check(!redundant(encode_out), $sformatf("encode %0d not canonical", value));
      decode_in = encode_out;
      #1;
      check(decode_out == bcd3(value), $sformatf("value %0d decodes back as %h", value, decode_out));
    end

    // digit codes above 9 encode through bits 3 and 0
    for (int code = 0; code < 4096; code++) begin
      logic [11:0] folded;
      folded = 12'(code);
      for (int digit = 0; digit < 3; digit++) begin
        if (folded[4 * digit + 3]) begin
          folded[4 * digit +: 3] = {2'b00, folded[4 * digit]};
        end
      end
      encode_in = 12'(code);
      #1;
      check(encode_out == ref_encode(12'(code)), $sformatf("code %h encodes as %h", code, encode_out));
      check(encode_out == ref_encode(folded), $sformatf("code %h not folded", code));
    end

    // operands: every declet in every position of both formats, leading digits and exponents varied
    reset = 1'b1;
    s1_valid = 1'b0;
    s10_valid = 1'b0;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    gate_check = 1'b1;
    for (int declet = 0; declet < 1024; declet++) begin
      for (int index = 0; index < 11; index++) begin
        trailing[10 * index +: 10] = 10'((declet + 97 * index) % 1024);
      end
      continuation = 12'($urandom);
      combination = 5'(declet % 30);
      a_raw = operand(1'b1, declet[0], combination, continuation, trailing);
      b_raw = operand(1'b1, !declet[0], 5'(29 - declet % 30), ~continuation, ~trailing);
      round_trip(1'b1, a_raw, b_raw, $sformatf("d128 %h", declet));
      a_raw = operand(1'b0, declet[1], combination, continuation, trailing);
      b_raw = operand(1'b0, !declet[1], 5'(29 - declet % 30), ~continuation, {trailing[9:0], trailing[109:10]});
      round_trip(1'b0, a_raw, b_raw, $sformatf("d64 %h", declet));
    end

    // published encodings: 1, the largest finite number, in both formats
    round_trip(1'b0, 128'h2238000000000001, 128'h77fcff3fcff3fcff, "d64 one and largest");
    check(s2_b_coef == 136'h9999999999999999 && s2_b_exp == 14'd767, "d64 largest decoded");
    round_trip(1'b1, 128'h22080000000000000000000000000001, 128'h77ffcff3fcff3fcff3fcff3fcff3fcff,
               "d128 one and largest");
    check(s2_b_coef == {34{4'h9}} && s2_b_exp == 14'd12287, "d128 largest decoded");

    // specials: trailing bits of infinities ignored, nan payloads kept, signaling bit
    for (int trial = 0; trial < 200; trial++) begin
      logic fmt;
      fmt = trial[0];
      trailing = {$urandom, $urandom, $urandom, $urandom};
      continuation = 12'($urandom);
      a_raw = operand(fmt, trial[1], {4'b1111, trial[2]}, continuation, trailing);
      b_raw = operand(fmt, trial[3], {4'b1111, !trial[2]}, ~continuation, ~trailing);
      round_trip(fmt, a_raw, b_raw, $sformatf("special %0d", trial));
    end

    // random operands of both formats back to back, with bubbles
    for (int step = 0; step <= 4000; step++) begin
      @(negedge clk);
      if (step > 0 && stream_valid) begin
        a_kind = expected_class(stream_fmt, a_raw);
        b_kind = expected_class(stream_fmt, b_raw);
        check(s2_valid && s2_fmt == stream_fmt, $sformatf("stream %0d valid", step));
        check(s2_a_sign == (stream_fmt ? a_raw[127] : a_raw[63])
              && s2_b_sign == (stream_fmt ? b_raw[127] : b_raw[63]), $sformatf("stream %0d signs", step));
        check(s2_a_class == a_kind && s2_b_class == b_kind, $sformatf("stream %0d classes", step));
        check(s2_a_coef == expected_coef(stream_fmt, a_raw, a_kind),
              $sformatf("stream %0d a coef %h", step, s2_a_coef));
        check(s2_b_coef == expected_coef(stream_fmt, b_raw, b_kind),
              $sformatf("stream %0d b coef %h", step, s2_b_coef));
        check((a_kind != CLASS_FINITE || s2_a_exp == expected_exp(stream_fmt, a_raw))
              && (b_kind != CLASS_FINITE || s2_b_exp == expected_exp(stream_fmt, b_raw)),
              $sformatf("stream %0d exp", step));
        check(stream_fmt || (s2_a_coef[135:64] == '0 && s2_b_coef[135:64] == '0),
              $sformatf("stream %0d decimal64 digits 16 to 33", step));
      end else if (step > 0) begin
        check(s2_valid == 1'b0, $sformatf("stream %0d bubble", step));
      end
      stream_valid = step < 4000 && $urandom_range(3) != 0;
      stream_fmt = 1'($urandom);
      trailing = {$urandom, $urandom, $urandom, $urandom};
      continuation = 12'($urandom);
      combination = ($urandom_range(7) == 0) ? {4'b1111, 1'($urandom)} : 5'($urandom_range(29));
      a_raw = operand(stream_fmt, 1'($urandom), combination, continuation, trailing);
      trailing = {$urandom, $urandom, $urandom, $urandom};
      continuation = 12'($urandom);
      combination = ($urandom_range(7) == 0) ? {4'b1111, 1'($urandom)} : 5'($urandom_range(29));
      b_raw = operand(stream_fmt, 1'($urandom), combination, continuation, trailing);
      s1_valid = stream_valid;
      s1_fmt = stream_valid ? stream_fmt : 1'($urandom);
      opa_raw = stream_valid ? a_raw : {$urandom, $urandom, $urandom, $urandom};
      opb_raw = stream_valid ? b_raw : {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge clk);

    $display("u_s2_high_gate open %0d, shut for a decimal64 operand %0d", high_open, high_shut);
    check(high_open > 0 && high_shut > 0, "u_s2_high_gate not seen both open and shut");

    // compare outcome
    @(negedge clk);
    s10_valid = 1'b1;
    s10_op = OP_CMP;
    s10_fmt = 1'b1;
    s10_kind = KIND_FINITE;
    s10_coef = '1;
    s10_cmp = 4'b0100;
    @(negedge clk);
    s10_valid = 1'b0;
    check(res_data == 128'h4, "compare outcome alone");

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
