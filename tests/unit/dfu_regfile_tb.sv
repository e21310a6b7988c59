module dfu_regfile_tb;
  import dfu_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int errors = 0;
  int checks = 0;
  int specials_written = 0;
  int special_reads = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s", what);
      end
    end
  endtask

  // reference declet encoder (boolean form)
  function automatic logic [9:0] encode_declet(input logic [11:0] digits);
    logic a, b, c, d, e, f, g, h, i, j, k, m;
    {a, b, c, d, e, f, g, h, i, j, k, m} = digits;
    return {(!a && b) || (a && !i && j) || (a && !e && i && f),
            (!a && c) || (a && !i && k) || (a && !e && i && g),
            d,
            (!e && !(a && i) && f) || (!a && e && !i && j) || (e && i),
            (!e && !(a && i) && g) || (!a && e && !i && k) || (a && i),
            h,
            a || e || i,
            a || (e && i) || (!e && !i && j),
            e || (a && i) || (!a && !i && k),
            m};
  endfunction

  // an operand from random digits, sometimes with redundant declets, and now and then an infinity or a NaN; r3 is
  // (E + s + c) mod 3 with E = 0 for an infinity or NaN, and r9 is 0 for those whatever their trailing digits
  task automatic make_operand(input logic fmt, output logic [127:0] raw, output logic [3:0] r9, output logic [1:0] r3);
    int          declets;
    int          digit_sum;
    int          exponent;
    logic [3:0]  leading;
    logic [11:0] digits;
    logic [9:0]  declet;
    logic [4:0]  combination;
    logic [1:0]  msbs;
    int          class_code;
    logic        sign;
    declets = fmt ? 11 : 5;
    raw = '0;
    digit_sum = 0;
    for (int index = 0; index < declets; index++) begin
      for (int digit = 0; digit < 3; digit++) begin
        digits[4 * digit +: 4] = 4'($urandom_range(9));
        digit_sum += digits[4 * digit +: 4];
      end
      declet = encode_declet(digits);
      if (declet[6:5] == 2'b11 && declet[3:1] == 3'b111 && $urandom_range(1) == 1) begin
        declet[9:8] = 2'($urandom_range(3));
      end
      raw[10 * index +: 10] = declet;
    end
    leading = 4'($urandom_range(9));
    digit_sum += leading;
    exponent = fmt ? $urandom_range(12287) : $urandom_range(767);
    msbs = fmt ? 2'(exponent >> 12) : 2'(exponent >> 8);
    combination = leading[3] ? {2'b11, msbs, leading[0]} : {msbs, leading[2:0]};
    sign = 1'($urandom);
    class_code = ($urandom_range(3) == 0) ? $urandom_range(1, 3) : 0;
    if (fmt) begin
      raw[127] = sign;
      raw[126:122] = combination;
      raw[121:110] = 12'(exponent);
    end else begin
      raw[63] = sign;
      raw[62:58] = combination;
      raw[57:50] = 8'(exponent);
    end
    r9 = 4'(digit_sum % 9);
    // an infinity keeps random continuation bits, which the residue must ignore, and a NaN's first one is 1 when
    // it signals
    if (class_code != 0) begin
      combination = (class_code == 1) ? 5'b11110 : 5'b11111;
      if (fmt) begin
        raw[126:122] = combination;
        if (class_code != 1) raw[121] = class_code == 3;
      end else begin
        raw[62:58] = combination;
        if (class_code != 1) raw[57] = class_code == 3;
      end
      exponent = 0;
      r9 = 4'd0;
      specials_written++;
    end
    r3 = 2'((exponent + sign + class_code) % 3);
  endtask

  // design under test
  logic         reset;
  logic [1:0]   wb_en_q;
  logic [6:0]   wb_tag_q;
  logic [127:0] wb_data_q;
  logic         rd_valid;
  logic         rd_fmt;
  logic [6:0]   rd_tag_a;
  logic [6:0]   rd_tag_b;
  logic [127:0] opa_raw;
  logic [127:0] opb_raw;
  logic [3:0]   res_a_r9;
  logic [1:0]   res_a_r3;
  logic         res_a_ok;
  logic [3:0]   res_b_r9;
  logic [1:0]   res_b_r3;
  logic         res_b_ok;

  dfu_regfile u_dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .wb_en_q   (wb_en_q),
    .wb_tag_q  (wb_tag_q),
    .wb_data_q (wb_data_q),
    .rd_valid  (rd_valid),
    .rd_fmt    (rd_fmt),
    .rd_tag_a  (rd_tag_a),
    .rd_tag_b  (rd_tag_b),
    .opa_raw   (opa_raw),
    .opb_raw   (opb_raw),
    .res_a_r9  (res_a_r9),
    .res_a_r3  (res_a_r3),
    .res_a_ok  (res_a_ok),
    .res_b_r9  (res_b_r9),
    .res_b_r3  (res_b_r3),
    .res_b_ok  (res_b_ok)
  );

  // model: contents change at the write edge, residues two edges later
  logic [63:0] model_data [128];
  logic        model_known [128];
  logic [3:0]  model_r9 [128];
  logic [1:0]  model_r3 [128];
  logic        model_special [128];
  logic        model_pair [128];
  logic        model_residue_known [128];
  logic [63:0] model_previous [128];

  typedef struct {
    logic [1:0] en;
    logic [5:0] row;
    logic [3:0] r9_even;
    logic [1:0] r3_even;
    logic [3:0] r9_odd;
    logic [1:0] r3_odd;
    logic       special_even;
    logic       special_odd;
  } residue_write_t;

  residue_write_t pending [3];
  residue_write_t next_write;

  // expected values of the read at the last edge
  logic         expect_data;
  logic [127:0] expect_a;
  logic [127:0] expect_b;
  logic         expect_a_known;
  logic         expect_b_known;
  logic         expect_a_ok;
  logic         expect_b_ok;
  logic [3:0]   expect_a_r9;
  logic [1:0]   expect_a_r3;
  logic [3:0]   expect_b_r9;
  logic [1:0]   expect_b_r3;
  logic         expect_a_special;

  // coverage of the read distance after a write of the same register
  int distance_seen [6];
  int last_write_edge [128];
  int edge_count = 0;

  function automatic logic [127:0] read_value(input logic fmt, input logic [6:0] tag);
    if (fmt) begin
      return {model_data[{tag[6:1], 1'b0}], model_data[{tag[6:1], 1'b1}]};
    end
    return {64'd0, model_data[tag]};
  endfunction

  function automatic logic read_known(input logic fmt, input logic [6:0] tag);
    if (fmt) begin
      return model_known[{tag[6:1], 1'b0}] && model_known[{tag[6:1], 1'b1}];
    end
    return model_known[tag];
  endfunction

  function automatic logic residue_known(input logic fmt, input logic [6:0] tag);
    if (fmt) begin
      return model_residue_known[{tag[6:1], 1'b0}] && model_residue_known[{tag[6:1], 1'b1}];
    end
    return model_residue_known[tag];
  endfunction

  function automatic logic usable(input logic fmt, input logic [6:0] tag);
    if (fmt) begin
      return model_pair[{tag[6:1], 1'b0}] && model_pair[{tag[6:1], 1'b1}];
    end
    return !model_pair[tag];
  endfunction

  always @(posedge clk) begin
    // reads see the state before this edge
    expect_data = rd_valid;
    expect_a = read_value(rd_fmt, rd_tag_a);
    expect_b = read_value(rd_fmt, rd_tag_b);
    expect_a_known = read_known(rd_fmt, rd_tag_a) && residue_known(rd_fmt, rd_tag_a);
    expect_b_known = read_known(rd_fmt, rd_tag_b) && residue_known(rd_fmt, rd_tag_b);
    expect_a_ok = usable(rd_fmt, rd_tag_a);
    expect_b_ok = usable(rd_fmt, rd_tag_b);
    expect_a_r9 = model_r9[rd_fmt ? {rd_tag_a[6:1], 1'b0} : rd_tag_a];
    expect_a_r3 = model_r3[rd_fmt ? {rd_tag_a[6:1], 1'b0} : rd_tag_a];
    expect_b_r9 = model_r9[rd_fmt ? {rd_tag_b[6:1], 1'b0} : rd_tag_b];
    expect_b_r3 = model_r3[rd_fmt ? {rd_tag_b[6:1], 1'b0} : rd_tag_b];
    expect_a_special = model_special[rd_fmt ? {rd_tag_a[6:1], 1'b0} : rd_tag_a];
    if (rd_valid) begin
      if (wb_en_q[rd_tag_a[0] ? 0 : 1] && wb_tag_q[6:1] == rd_tag_a[6:1]) begin
        distance_seen[0]++;
      end
      for (int distance = 1; distance < 6; distance++) begin
        if (last_write_edge[rd_tag_a] == edge_count - distance) begin
          distance_seen[distance]++;
        end
      end
    end

    // residue write that entered two edges ago
    if (!reset && pending[1].en != 2'b00) begin
      for (int half = 0; half < 2; half++) begin
        if (pending[1].en[1 - half]) begin
          model_r9[{pending[1].row, 1'(half)}] = half == 0 ? pending[1].r9_even : pending[1].r9_odd;
          model_r3[{pending[1].row, 1'(half)}] = half == 0 ? pending[1].r3_even : pending[1].r3_odd;
          model_special[{pending[1].row, 1'(half)}] = half == 0 ? pending[1].special_even : pending[1].special_odd;
          model_pair[{pending[1].row, 1'(half)}] = pending[1].en == 2'b11;
          model_residue_known[{pending[1].row, 1'(half)}] = 1'b1;
        end
      end
    end
    pending[1] = reset ? '{default: '0} : pending[0];
    pending[0] = reset ? '{default: '0} : next_write;

    // data write at this edge
    if (wb_en_q[1]) begin
      model_data[{wb_tag_q[6:1], 1'b0}] = wb_data_q[127:64];
      model_known[{wb_tag_q[6:1], 1'b0}] = 1'b1;
      last_write_edge[{wb_tag_q[6:1], 1'b0}] = edge_count;
    end
    if (wb_en_q[0]) begin
      model_data[{wb_tag_q[6:1], 1'b1}] = wb_data_q[63:0];
      model_known[{wb_tag_q[6:1], 1'b1}] = 1'b1;
      last_write_edge[{wb_tag_q[6:1], 1'b1}] = edge_count;
    end
    edge_count++;
  end

  // compare after each edge
  always @(negedge clk) begin
    if (!reset && edge_count > 2) begin
      if (expect_data && expect_a_known) begin
        check(opa_raw == expect_a, $sformatf("edge %0d a data %h expected %h", edge_count, opa_raw, expect_a));
      end
      if (expect_data && expect_b_known) begin
        check(opb_raw == expect_b, $sformatf("edge %0d b data %h expected %h", edge_count, opb_raw, expect_b));
      end
      if (expect_a_known) begin
        check(res_a_ok == expect_a_ok, $sformatf("edge %0d a usable %b", edge_count, res_a_ok));
        check(!expect_a_ok || (res_a_r3 == expect_a_r3 && (res_a_r9 == expect_a_r9 || $isunknown(expect_a_r9))),
              $sformatf("edge %0d a residues %0d %0d expected %0d %0d", edge_count, res_a_r9, res_a_r3, expect_a_r9,
                        expect_a_r3));
        if (expect_a_ok && expect_a_special) special_reads++;
      end
      if (expect_b_known) begin
        check(res_b_ok == expect_b_ok, $sformatf("edge %0d b usable %b", edge_count, res_b_ok));
        check(!expect_b_ok || (res_b_r3 == expect_b_r3 && (res_b_r9 == expect_b_r9 || $isunknown(expect_b_r9))),
              $sformatf("edge %0d b residues %0d %0d expected %0d %0d", edge_count, res_b_r9, res_b_r3, expect_b_r9,
                        expect_b_r3));
      end
    end
  end

  // decode gates: each field's gated clock must rise exactly on a write that reads it (even register, odd register,
  // pair, even register alone), so a gate opened for a write of the other half fails here
  localparam int GATES = 4;
  logic expect_decode_edge [GATES];
  logic write_ahead;
  int decode_edges [GATES];
  int decode_open [GATES];
  int decode_shut [GATES];
  string decode_gate_name [GATES] = '{"u_decode_even_gate", "u_decode_odd_gate", "u_decode_pair_gate",
                                      "u_decode_even_only_gate"};

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      decode_edges[gate] = 0;
      decode_open[gate] = 0;
      decode_shut[gate] = 0;
    end
  end

  always @(posedge u_dut.u_decode_even_gate.gated_clk) decode_edges[0]++;
  always @(posedge u_dut.u_decode_odd_gate.gated_clk) decode_edges[1]++;
  always @(posedge u_dut.u_decode_pair_gate.gated_clk) decode_edges[2]++;
  always @(posedge u_dut.u_decode_even_only_gate.gated_clk) decode_edges[3]++;

  always @(posedge clk) begin
    write_ahead = wb_en_q != 2'b00;
    expect_decode_edge[0] = wb_en_q[1];
    expect_decode_edge[1] = wb_en_q[0];
    expect_decode_edge[2] = wb_en_q == 2'b11;
    expect_decode_edge[3] = wb_en_q == 2'b10;
  end

  always @(negedge clk) begin
    if (edge_count > 2) begin
      for (int gate = 0; gate < GATES; gate++) begin
        check(decode_edges[gate] == int'(expect_decode_edge[gate]),
              $sformatf("edge %0d clock gate %s: %0d edges, expected %0d", edge_count, decode_gate_name[gate],
                        decode_edges[gate], expect_decode_edge[gate]));
        if (expect_decode_edge[gate]) begin
          decode_open[gate]++;
        end else if (write_ahead) begin
          decode_shut[gate]++;
        end
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      decode_edges[gate] = 0;
    end
  end

  // drive one cycle: a writeback (en may be 0) and a read
  task automatic cycle(input logic [1:0] en, input logic [6:0] tag, input logic read, input logic fmt,
                       input logic [6:0] tag_a, input logic [6:0] tag_b);
    logic [127:0] data;
    logic [3:0]   r9_even;
    logic [1:0]   r3_even;
    logic [3:0]   r9_odd;
    logic [1:0]   r3_odd;
    logic [127:0] half;
    @(negedge clk);
    data = {$urandom, $urandom, $urandom, $urandom};
    r9_even = 'x;
    r3_even = 'x;
    r9_odd = 'x;
    r3_odd = 'x;
    if (en == 2'b11) begin
      make_operand(1'b1, data, r9_even, r3_even);
      r9_odd = 4'd0;
      r3_odd = 2'd0;
    end else begin
      if (en[1]) begin
        make_operand(1'b0, half, r9_even, r3_even);
        data[127:64] = half[63:0];
      end
      if (en[0]) begin
        make_operand(1'b0, half, r9_odd, r3_odd);
        data[63:0] = half[63:0];
      end
    end
    wb_en_q = en;
    wb_tag_q = tag;
    wb_data_q = data;
    next_write = '{en: en, row: tag[6:1], r9_even: r9_even, r3_even: r3_even, r9_odd: r9_odd, r3_odd: r3_odd,
                   special_even: data[126:123] == 4'b1111, special_odd: en != 2'b11 && data[62:59] == 4'b1111};
    rd_valid = read;
    rd_fmt = fmt;
    rd_tag_a = tag_a;
    rd_tag_b = tag_b;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      cycle(2'b00, 7'd0, 1'b0, 1'b0, 7'd0, 7'd0);
    end
  endtask

  initial begin
    reset = 1'b1;
    wb_en_q = 2'b00;
    wb_tag_q = '0;
    wb_data_q = '0;
    rd_valid = 1'b0;
    rd_fmt = 1'b0;
    rd_tag_a = '0;
    rd_tag_b = '0;
    next_write = '{default: '0};
    pending[0] = '{default: '0};
    pending[1] = '{default: '0};
    for (int index = 0; index < 128; index++) begin
      model_known[index] = 1'b0;
      model_residue_known[index] = 1'b0;
      model_pair[index] = 1'b0;
      last_write_edge[index] = -100;
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // fill: even rows as pairs, odd rows as two halves
    for (int row = 0; row < 64; row++) begin
      if (row % 2 == 0) begin
        cycle(2'b11, 7'(2 * row), 1'b0, 1'b0, 7'd0, 7'd0);
      end else begin
        cycle(2'b10, 7'(2 * row), 1'b0, 1'b0, 7'd0, 7'd0);
        cycle(2'b01, 7'(2 * row + 1), 1'b0, 1'b0, 7'd0, 7'd0);
      end
    end
    idle(4);

    // every register and pair through both ports, both formats
    for (int tag = 0; tag < 128; tag++) begin
      cycle(2'b00, 7'd0, 1'b1, 1'b0, 7'(tag), 7'(127 - tag));
      cycle(2'b00, 7'd0, 1'b1, 1'b1, 7'(tag), 7'(127 - tag));
    end

    // random traffic on a few rows, so reads meet writes at every distance
    for (int step = 0; step < 20000; step++) begin
      logic [1:0] en;
      en = 2'($urandom_range(3));
      cycle(($urandom_range(2) == 0) ? 2'b00 : en, 7'($urandom_range(7)), 1'($urandom_range(3) != 0), 1'($urandom),
            7'($urandom_range(7)), 7'($urandom_range(7)));
    end
    idle(4);

    // a reset keeps what was written three cycles before it
    cycle(2'b11, 7'd20, 1'b0, 1'b0, 7'd0, 7'd0);
    cycle(2'b10, 7'd22, 1'b0, 1'b0, 7'd0, 7'd0);
    idle(2);
    @(negedge clk);
    reset = 1'b1;
    idle(3);
    @(negedge clk);
    reset = 1'b0;
    cycle(2'b00, 7'd0, 1'b1, 1'b1, 7'd20, 7'd22);
    cycle(2'b00, 7'd0, 1'b1, 1'b0, 7'd21, 7'd22);
    idle(2);

    for (int distance = 0; distance < 6; distance++) begin
      $display("reads at distance %0d after a write: %0d", distance, distance_seen[distance]);
      check(distance_seen[distance] > 0, $sformatf("distance %0d never seen", distance));
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s open %0d, shut for a write of another field %0d", decode_gate_name[gate], decode_open[gate],
               decode_shut[gate]);
      check(decode_open[gate] > 0 && decode_shut[gate] > 0, {decode_gate_name[gate], " not seen both open and shut"});
    end
    $display("infinities and NaNs written %0d, read with stored residues %0d", specials_written, special_reads);
    check(special_reads > 0, "no infinity or NaN read with its stored residues");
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
