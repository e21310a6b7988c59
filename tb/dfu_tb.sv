`timescale 1ns/1ps

module dfu_tb;

  localparam logic [11:0] CTRL = 12'h000, STATUS = 12'h004, ERROR_COUNT = 12'h008, ERROR_LOG = 12'h00c,
                          INJECT = 12'h010, COMMAND = 12'h014;

  // ports
  logic         clk, aclk, rst_n, s_axi_aresetn;
  logic         iss_valid;
  logic [3:0]   iss_op;
  logic [2:0]   iss_rm;
  logic [6:0]   iss_src_a, iss_src_b, iss_dst;
  logic [1:0]   wb_en;
  logic [6:0]   wb_tag;
  logic [127:0] wb_data;
  logic         res_valid;
  logic [6:0]   res_tag;
  logic [127:0] res_data;
  logic [4:0]   res_flags;
  logic         chk_valid, chk_err;
  logic [6:0]   chk_tag;
  logic [11:0]  s_axi_awaddr, s_axi_araddr;
  logic         s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
  logic [31:0]  s_axi_wdata, s_axi_rdata;
  logic [3:0]   s_axi_wstrb;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic         s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic         scan_en;
  logic [11:0]  scan_in, scan_out;

  dfu dut (.*);

  // run settings
  string test = "workload";
  string cases = "tests/cases";
  real period_ns = 1.041667;
  int ops = 2400;
  longint cyc = 0;
  int errors = 0;
  bit judge = 0;
  bit axi_judge = 0;
  bit trace = 0;

  // clocks: aclk toggles on every rising clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    aclk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) begin
      $display("mismatch in cycle %0d: %s", cyc, msg);
      $display("BENCH FAIL");
      $error("%s", msg);
    end
  endfunction

  // watchdog
  longint limit = 400000;

  initial begin
    void'($value$plusargs("limit=%d", limit));
    #(limit * period_ns);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // dpd coding
  // Functions that read no module state carry no_inline_task, so that Verilator keeps them out of line. Inlined at
  // every call, they made a 30 MB C++ file that took the bench's build 40 minutes.

  function automatic logic [9:0] dpd_enc(logic [11:0] d);
    /*verilator no_inline_task*/
    logic [3:0] a = d[11:8], b = d[7:4], c = d[3:0];
    case ({a[3], b[3], c[3]})
      3'b000: return {a[2:0], b[2:0], 1'b0, c[2:0]};
      3'b001: return {a[2:0], b[2:0], 3'b100, c[0]};
      3'b010: return {a[2:0], c[2:1], b[0], 3'b101, c[0]};
      3'b100: return {c[2:1], a[0], b[2:0], 3'b110, c[0]};
      3'b110: return {c[2:1], a[0], 2'b00, b[0], 3'b111, c[0]};
      3'b101: return {b[2:1], a[0], 2'b01, b[0], 3'b111, c[0]};
      3'b011: return {a[2:0], 2'b10, b[0], 3'b111, c[0]};
      default: return {2'b00, a[0], 2'b11, b[0], 3'b111, c[0]};
    endcase
  endfunction

  function automatic logic [11:0] dpd_dec(logic [9:0] x);
    /*verilator no_inline_task*/
    if (!x[3]) return {1'b0, x[9:7], 1'b0, x[6:4], 1'b0, x[2:0]};
    case (x[2:1])
      2'b00: return {1'b0, x[9:7], 1'b0, x[6:4], 3'b100, x[0]};
      2'b01: return {1'b0, x[9:7], 3'b100, x[4], 1'b0, x[6:5], x[0]};
      2'b10: return {3'b100, x[7], 1'b0, x[6:4], 1'b0, x[9:8], x[0]};
      default:
        case (x[6:5])
          2'b00: return {3'b100, x[7], 3'b100, x[4], 1'b0, x[9:8], x[0]};
          2'b01: return {3'b100, x[7], 1'b0, x[9:8], x[4], 3'b100, x[0]};
          2'b10: return {1'b0, x[9:7], 3'b100, x[4], 3'b100, x[0]};
          default: return {3'b100, x[7], 3'b100, x[4], 3'b100, x[0]};
        endcase
    endcase
  endfunction

  // finite operand from sign, biased exponent and bcd coefficient (decimal64 in the low half)
  function automatic logic [127:0] dfp_enc(bit wide, bit sign, int bexp, logic [135:0] bcd);
    /*verilator no_inline_task*/
    logic [127:0] x = '0;
    logic [3:0] msd = wide ? bcd[135:132] : bcd[63:60];
    logic [1:0] top = wide ? bexp[13:12] : bexp[9:8];
    logic [4:0] comb = msd[3] ? {2'b11, top, msd[0]} : {top, msd[2:0]};
    for (int i = 0; i < (wide ? 11 : 5); i++) x[10*i +: 10] = dpd_enc(bcd[12*i +: 12]);
    if (wide) begin
      x[127] = sign;
      x[126:122] = comb;
      x[121:110] = bexp[11:0];
    end else begin
      x[63] = sign;
      x[62:58] = comb;
      x[57:50] = bexp[7:0];
    end
    return x;
  endfunction

  function automatic bit dfp_dec(bit wide, logic [127:0] x, output bit sign, output int bexp, output logic [135:0] bcd);
    /*verilator no_inline_task*/
    logic [4:0] comb = wide ? x[126:122] : x[62:58];
    logic [1:0] top;
    bcd = '0;
    for (int i = 0; i < (wide ? 11 : 5); i++) bcd[12*i +: 12] = dpd_dec(x[10*i +: 10]);
    sign = wide ? x[127] : x[63];
    if (comb[4:3] == 2'b11) begin
      top = comb[2:1];
      if (wide) bcd[135:132] = {3'b100, comb[0]}; else bcd[63:60] = {3'b100, comb[0]};
    end else begin
      top = comb[4:3];
      if (wide) bcd[135:132] = {1'b0, comb[2:0]}; else bcd[63:60] = {1'b0, comb[2:0]};
    end
    bexp = wide ? {top, x[121:110]} : {top, x[57:50]};
    return comb[4:1] != 4'b1111;
  endfunction

  function automatic int digit_sum(logic [135:0] bcd);
    /*verilator no_inline_task*/
    int s = 0;
    for (int i = 0; i < 34; i++) s += bcd[4*i +: 4];
    return s;
  endfunction

  function automatic logic [127:0] rand_x(bit wide);
    /*verilator no_inline_task*/
    logic [135:0] bcd = '0;
    for (int i = 0; i < (wide ? 34 : 16); i++) bcd[4*i +: 4] = 4'($urandom_range(9, 0));
    bcd[3:0] = 4'($urandom_range(9, 1));
    return dfp_enc(wide, 1'($urandom), $urandom_range(wide ? 12287 : 767, 0), bcd);
  endfunction

  function automatic logic [127:0] zero_x(bit wide);
    /*verilator no_inline_task*/
    return dfp_enc(wide, 0, wide ? 12287 : 767, '0);
  endfunction

  // result of an injection into the finite value x; ok is 0 where the port value is not a number
  function automatic logic [127:0] flip(bit wide, logic [127:0] x, bit field, int index, output bit ok,
                                        output int r9, output int r3, output int g9, output int g3);
    /*verilator no_inline_task*/
    bit sign;
    int bexp, v;
    logic [135:0] bcd;
    void'(dfp_dec(wide, x, sign, bexp, bcd));
    r9 = digit_sum(bcd) % 9;
    r3 = (bexp + sign) % 3;
    g9 = r9;
    g3 = r3;
    ok = 1;
    if (!field) begin
      v = bcd[4*(index/4) +: 4];
      bcd[index] = ~bcd[index];
      g9 = (r9 + 18 + int'(bcd[4*(index/4) +: 4]) - v) % 9;
      if (bcd[4*(index/4) +: 4] > 9) begin
        ok = 0;
        g9 = -1;
      end
    end else begin
      bexp = bexp ^ (1 << index);
      g3 = (bexp + sign) % 3;
      ok = bexp <= (wide ? 12287 : 767);
    end
    return dfp_enc(wide, sign, bexp, bcd);
  endfunction

  // class code of an encoding: 0 finite, 1 infinity, 2 quiet nan, 3 signaling nan
  function automatic int value_class(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    logic [4:0] comb = wide ? x[126:122] : x[62:58];
    if (comb == 5'b11110) return 1;
    if (comb == 5'b11111) return (wide ? x[121] : x[57]) ? 3 : 2;
    return 0;
  endfunction

  // r3 of a value: biased exponent (0 for a special) plus sign plus class code
  function automatic int r3_of(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    bit sign;
    int bexp, c = value_class(wide, x);
    logic [135:0] bcd;
    void'(dfp_dec(wide, x, sign, bexp, bcd));
    return ((c == 0 ? bexp : 0) + sign + c) % 3;
  endfunction

  // infinity or nan with a bcd payload
  function automatic logic [127:0] special_x(bit wide, bit sign, int c, logic [135:0] payload = '0);
    /*verilator no_inline_task*/
    logic [127:0] x = '0;
    if (c != 1) for (int i = 0; i < (wide ? 11 : 5); i++) x[10*i +: 10] = dpd_enc(payload[12*i +: 12]);
    if (wide) begin
      x[127] = sign;
      x[126:122] = c == 1 ? 5'b11110 : 5'b11111;
      x[121] = c == 3;
    end else begin
      x[63] = sign;
      x[62:58] = c == 1 ? 5'b11110 : 5'b11111;
      x[57] = c == 3;
    end
    return x;
  endfunction

  // result of a control injection into any result x: the sign and class leave on the port, and the regenerated r3
  // takes the exponent flops as they are (0 for a special), whatever the flipped class flops say
  function automatic logic [127:0] flip_control(bit wide, logic [127:0] x, int index, output int c, output bit s,
                                                output int r9, output int r3, output int g9, output int g3);
    /*verilator no_inline_task*/
    bit sign;
    int bexp, e;
    logic [135:0] bcd;
    logic [127:0] y = x;
    c = value_class(wide, x);
    void'(dfp_dec(wide, x, sign, bexp, bcd));
    e = c == 0 ? bexp : 0;
    r9 = c == 0 ? digit_sum(bcd) % 9 : -1;
    g9 = r9;
    r3 = (e + sign + c) % 3;
    s = sign ^ (index == 0);
    if (index == 1) c = c ^ 1;
    if (index == 2) c = c ^ 2;
    g3 = (e + s + c) % 3;
    if (wide) y[127] = s; else y[63] = s;
    return y;
  endfunction

  function automatic int port_class(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    int c = value_class(wide, x);
    return c == 3 ? 2 : c;
  endfunction

  // port parity groups: declets, exponent continuation, combination, sign, and the decimal64 upper half
  function automatic logic [13:0] port_parity(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    logic [13:0] p = '0;
    for (int i = 0; i < (wide ? 11 : 5); i++) p[i] = ^x[10*i +: 10];
    if (wide) begin
      p[11] = ^x[121:110];
      p[12] = ^x[126:122];
      p[13] = x[127];
    end else begin
      p[5] = ^x[57:50];
      p[6] = ^x[62:58];
      p[7] = x[63];
      p[8] = ^x[127:64];
    end
    return p;
  endfunction

  function automatic bit declet_parity(logic [11:0] d);
    /*verilator no_inline_task*/
    bit p = d[8] ^ d[4] ^ d[0];
    for (int i = 0; i < 3; i++) if (!d[4*i+3]) p ^= d[4*i+1] ^ d[4*i+2];
    return p ^ ((d[3] && !d[7] && !d[11]) || (d[11] && d[7]));
  endfunction

  // prediction from a result register: sign, class code, exponent flops and digit codes
  function automatic logic [13:0] predict_parity(bit wide, bit sign, int c, int bexp, logic [135:0] bcd);
    /*verilator no_inline_task*/
    logic [13:0] p = '0;
    logic [13:0] e = 14'(bexp);
    logic [3:0] msd = wide ? bcd[135:132] : bcd[63:60];
    if (c != 1) for (int i = 0; i < (wide ? 11 : 5); i++) p[i] = declet_parity(bcd[12*i +: 12]);
    if (c == 0) begin
      p[wide ? 11 : 5] = wide ? ^e[11:0] : ^e[7:0];
      p[wide ? 12 : 6] = (wide ? ^e[13:12] : ^e[9:8]) ^ (msd[3] ? msd[0] : ^msd[2:0]);
    end else if (c != 1) p[wide ? 12 : 6] = 1;
    p[wide ? 13 : 7] = sign;
    return p;
  endfunction

  // parity bit of the log after a register injection into result y: kind 1 a coefficient bit, 2 an exponent bit,
  // 3 a control bit. The register of an infinity holds zeros and that of a nan its payload under a zero leading digit.
  function automatic bit register_flip_parity(bit wide, logic [127:0] y, int kind, int index);
    /*verilator no_inline_task*/
    bit sign;
    int bexp, c = value_class(wide, y);
    logic [135:0] bcd;
    logic [127:0] port;
    void'(dfp_dec(wide, y, sign, bexp, bcd));
    if (c != 0) begin
      bexp = 0;
      if (wide) bcd[135:132] = '0; else bcd[63:60] = '0;
    end
    if (c == 1) bcd = '0;
    c = c == 3 ? 2 : c;
    if (kind == 1 && index < (wide ? 136 : 64)) bcd[index] = ~bcd[index];
    if (kind == 2 && index < (wide ? 14 : 10)) bexp = bexp ^ (1 << index);
    if (kind == 3 && index == 0) sign = ~sign;
    if (kind == 3 && index == 1) c = c ^ 1;
    if (kind == 3 && index == 2) c = c ^ 2;
    port = c == 0 ? dfp_enc(wide, sign, bexp, bcd) : special_x(wide, sign, c == 1 ? 1 : 2, bcd);
    return predict_parity(wide, sign, c, bexp, bcd) != port_parity(wide, port);
  endfunction

  // scoreboard

  typedef struct {
    longint t;
    longint tr;
    logic [6:0] tag;
    logic [127:0] data;
    logic [4:0] flags;
    int check_data;
    int err;
    int id;
    bit mul;
    bit no_chk;
    bit wide;
    int cls;
    bit sign;
  } exp_t;

  exp_t res_q[$], chk_q[$];
  int next_id = 0;
  bit ignore_issues = 0;
  bit seen_err [int];
  logic [127:0] seen_data [int];
  int data_mismatches = 0, log_mismatches = 0;
  int n_results = 0;
  longint first_res = -1, last_res = -1, last_mul_res = -1;
  int max_chk_delay = 0, max_mul_latency = 0, max_mul_interval = 0;

  // check_data 0 ignores res_data, 1 compares it whole, 2 compares only the sign and the class on the port
  function automatic int expect_result(logic [6:0] tag, logic [127:0] data, logic [4:0] flags, int check_data = 1,
                                       int err = 0, bit mul = 0, bit wide = 0, int cls = 0, bit sign = 0);
    exp_t e;
    e.t = cyc;
    e.tr = -1;
    e.tag = tag;
    e.data = data;
    e.flags = flags;
    e.check_data = check_data;
    e.err = err;
    e.id = next_id++;
    e.mul = mul;
    e.no_chk = 0;
    e.wide = wide;
    e.cls = cls;
    e.sign = sign;
    if (!ignore_issues) res_q.push_back(e);
    if (trace) $display("%0d: issue tag %0d%s", cyc, tag, ignore_issues ? " (ignored)" : "");
    return e.id;
  endfunction

  // a core reset in cycle last-1: what is due after cycle last never leaves
  function automatic void cut_after(longint last);
    exp_t keep[$];
    foreach (res_q[i])
      if (res_q[i].t + 12 <= last) begin
        keep.push_back(res_q[i]);
        if (res_q[i].t + 14 > last) keep[$].no_chk = 1;
      end
    res_q = keep;
    keep = {};
    foreach (chk_q[i]) if (chk_q[i].tr + 2 <= last) keep.push_back(chk_q[i]);
    chk_q = keep;
  endfunction

  always @(negedge clk) if (judge) begin
    exp_t e;

    // result port
    if (trace && res_valid === 1'b1) $display("%0d: result tag %0d", cyc, res_tag);
    if (trace && chk_valid === 1'b1) $display("%0d: check tag %0d err %b", cyc, chk_tag, chk_err);
    if (res_valid === 1'b1) begin
      if (res_q.size() == 0) fail($sformatf("unexpected result, tag %0d data %h", res_tag, res_data));
      else begin
        e = res_q.pop_front();
        if (cyc != e.t + 12) fail($sformatf("tag %0d issued in cycle %0d: result after %0d cycles", e.tag, e.t, cyc - e.t));
        if (res_tag !== e.tag) fail($sformatf("result tag %0d, expected %0d", res_tag, e.tag));
        if (e.check_data == 1 && res_data !== e.data) begin
          fail($sformatf("tag %0d: res_data %h, expected %h", e.tag, res_data, e.data));
          data_mismatches++;
        end
        seen_data[e.id] = res_data;
        if (e.check_data == 2 && (port_class(e.wide, res_data) != e.cls || res_data[e.wide ? 127 : 63] !== e.sign ||
                                  (!e.wide && res_data[127:64] !== '0)))
          fail($sformatf("tag %0d: res_data %h, expected class %0d and sign %0d", e.tag, res_data, e.cls, e.sign));
        if (res_flags !== e.flags) fail($sformatf("tag %0d: res_flags %b, expected %b", e.tag, res_flags, e.flags));
        if (e.mul) begin
          if (cyc - e.t > max_mul_latency) max_mul_latency = int'(cyc - e.t);
          if (last_mul_res >= 0 && cyc - last_mul_res > max_mul_interval) max_mul_interval = int'(cyc - last_mul_res);
          last_mul_res = cyc;
        end
        e.tr = cyc;
        n_results++;
        if (first_res < 0) first_res = cyc;
        last_res = cyc;
        if (!e.no_chk) chk_q.push_back(e);
      end
    end else if (res_valid !== 1'b0) fail("res_valid unknown");
    if (res_q.size() && cyc > res_q[0].t + 20) begin
      fail($sformatf("no result for tag %0d issued in cycle %0d", res_q[0].tag, res_q[0].t));
      void'(res_q.pop_front());
    end

    // check flag port
    if (chk_valid === 1'b1) begin
      if (chk_q.size() == 0) fail($sformatf("unexpected check flag, tag %0d", chk_tag));
      else begin
        e = chk_q.pop_front();
        if (cyc - e.tr > max_chk_delay) max_chk_delay = int'(cyc - e.tr);
        if (cyc != e.tr + 2) fail($sformatf("tag %0d: check flag %0d cycles after its result", e.tag, cyc - e.tr));
        if (chk_tag !== e.tag) fail($sformatf("check tag %0d, expected %0d", chk_tag, e.tag));
        if (e.err != 2 && chk_err !== e.err[0])
          fail($sformatf("tag %0d: chk_err %b, expected %0d", e.tag, chk_err, e.err));
        seen_err[e.id] = chk_err === 1'b1;
      end
    end else if (chk_valid !== 1'b0) fail("chk_valid unknown");
    if (chk_q.size() && cyc > chk_q[0].tr + 8) begin
      fail($sformatf("no check flag for tag %0d", chk_q[0].tag));
      void'(chk_q.pop_front());
    end
  end

  // issue and writeback

  task automatic iss_idle();
    iss_valid = 0;
    iss_op = 4'($urandom);
    iss_rm = 3'($urandom);
    iss_src_a = 7'($urandom);
    iss_src_b = 7'($urandom);
    iss_dst = 7'($urandom);
  endtask

  task automatic wb_idle();
    wb_en = 0;
    wb_tag = 7'($urandom);
    wb_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic next(int n = 1);
    repeat (n) begin
      @(negedge clk);
      iss_idle();
      wb_idle();
    end
  endtask

  // drives for the current cycle
  function automatic void issue(logic [3:0] op, logic [2:0] rm, logic [6:0] a, logic [6:0] b, logic [6:0] dst);
    iss_valid = 1;
    iss_op = op;
    iss_rm = rm;
    iss_src_a = a;
    iss_src_b = b;
    iss_dst = dst;
  endfunction

  function automatic void writeback(logic [1:0] en, logic [6:0] tag, logic [127:0] data);
    wb_en = en;
    wb_tag = tag;
    wb_data = data;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // single registers and pairs, one cycle each
  task automatic put64(int r, logic [63:0] x);
    if (r % 2) writeback(2'b01, 7'(r), {$urandom, $urandom, x});
    else writeback(2'b10, 7'(r), {x, $urandom, $urandom});
    next();
  endtask

  task automatic put128(int r, logic [127:0] x);
    writeback(2'b11, 7'(r | $urandom_range(1, 0)), x);
    next();
  endtask

  task automatic put_x(bit wide, int r, logic [127:0] x);
    if (wide) put128(r, x);
    else put64(r, x[63:0]);
  endtask

  // the same write, in the current cycle
  function automatic void write_x(bit wide, int r, logic [127:0] x);
    if (wide) writeback(2'b11, 7'(r), x);
    else if (r % 2) writeback(2'b01, 7'(r), {$urandom, $urandom, x[63:0]});
    else writeback(2'b10, 7'(r), {x[63:0], $urandom, $urandom});
  endfunction

  // x + 0 with the zero of the largest exponent gives x exactly; inj expects the flipped result
  int tag_count = 0;

  function automatic int issue_x(bit wide, int ra, int rz, logic [127:0] x, int err = 0, bit inj = 0,
                                 bit field = 0, int index = 0);
    logic [127:0] y = x;
    bit ok = 1;
    int r9, r3, g9, g3;
    logic [6:0] tag = 7'(tag_count);
    tag_count++;
    if (inj) y = flip(wide, x, field, index, ok, r9, r3, g9, g3);
    if ($urandom_range(1, 0)) issue(wide ? 4'b1000 : 4'b0000, 3'($urandom_range(4, 0)), 7'(ra), 7'(rz), tag);
    else issue(wide ? 4'b1000 : 4'b0000, 3'($urandom_range(4, 0)), 7'(rz), 7'(ra), tag);
    return expect_result(tag, y, 0, ok, err);
  endfunction

  // x + 0 with x on the named port
  function automatic int issue_on(bit port_b, bit wide, int r, int rz, logic [127:0] x, int err = 0,
                                  logic [4:0] flags = 0);
    logic [6:0] tag = 7'(tag_count);
    tag_count++;
    if (port_b) issue(wide ? 4'b1000 : 4'b0000, 3'($urandom_range(4, 0)), 7'(rz), 7'(r), tag);
    else issue(wide ? 4'b1000 : 4'b0000, 3'($urandom_range(4, 0)), 7'(r), 7'(rz), tag);
    return expect_result(tag, x, flags, 1, err);
  endfunction

  // x + 0 with bit index of the port register inverted
  function automatic int issue_port(bit wide, int ra, int rz, logic [127:0] x, int index, int err);
    logic [127:0] y = x;
    logic [6:0] tag = 7'(tag_count);
    tag_count++;
    if (index < (wide ? 128 : 64)) y[index] = ~y[index];
    issue(wide ? 4'b1000 : 4'b0000, 3'($urandom_range(4, 0)), 7'(ra), 7'(rz), tag);
    return expect_result(tag, y, 0, 1, err);
  endfunction

  // r9 and r3 of a finite value in one number
  function automatic int residues(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    bit sign;
    int bexp;
    logic [135:0] bcd;
    void'(dfp_dec(wide, x, sign, bexp, bcd));
    return 3 * (digit_sum(bcd) % 9) + r3_of(wide, x);
  endfunction

  function automatic int r9_of(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    bit sign;
    int bexp;
    logic [135:0] bcd;
    void'(dfp_dec(wide, x, sign, bexp, bcd));
    return digit_sum(bcd) % 9;
  endfunction

  // stored r9 of a value, 0 for an infinity or NaN
  function automatic int stored_r9(bit wide, logic [127:0] x);
    /*verilator no_inline_task*/
    return value_class(wide, x) != 0 ? 0 : r9_of(wide, x);
  endfunction

  // r9 of the window or product from the operands' r9 alone. The dropped digits, borrow and increment come from the
  // datapath, which sees the new value, so they are the same for the old and the new residues and are left out.
  function automatic int operand_r9(logic [1:0] op, bit subtract, int a, int b);
    /*verilator no_inline_task*/
    if (op == 2'b11) return a * b % 9;
    return subtract ? (a + 9 - b) % 9 : (a + b) % 9;
  endfunction

  // flag of an issue 1 or 2 cycles after the writeback of an operand, which is read as the new value with the old
  // residues. a_old and a_new are operand A before and after its writeback (the same value where its register was
  // not rewritten), and so for B. r9_checked is 0 for an infinite or NaN prediction and for the largest finite number.
  function automatic int stale_err(bit wide, logic [1:0] op, logic [127:0] a_old, logic [127:0] a_new,
                                   logic [127:0] b_old, logic [127:0] b_new, bit r9_checked = 1);
    /*verilator no_inline_task*/
    bit subtract = (wide ? a_new[127] ^ b_new[127] : a_new[63] ^ b_new[63]) ^ (op == 2'b01 || op == 2'b10);
    int term = (r3_of(wide, a_old) + r3_of(wide, b_old) + 6 - r3_of(wide, a_new) - r3_of(wide, b_new)) % 3;
    if (term != 0) return 1;
    return r9_checked && operand_r9(op, subtract, stored_r9(wide, a_old), stored_r9(wide, b_old)) !=
                         operand_r9(op, subtract, stored_r9(wide, a_new), stored_r9(wide, b_new));
  endfunction

  // x + 0 with x read stale
  function automatic int stale_alone(bit wide, logic [127:0] old, logic [127:0] young, bit r9_checked = 1);
    /*verilator no_inline_task*/
    return stale_err(wide, 2'b00, old, young, zero_x(wide), zero_x(wide), r9_checked);
  endfunction

  function automatic logic [127:0] rand_other(bit wide, logic [127:0] old);
    /*verilator no_inline_task*/
    logic [127:0] y;
    do y = rand_x(wide); while (residues(wide, y) == residues(wide, old));
    return y;
  endfunction

  // decimal128 value with the digits of one register redrawn: digits 0 to 17 lie in the odd register, 21 to 32 in
  // the even one
  function automatic logic [127:0] redraw_half(logic [127:0] x, bit even);
    bit sign;
    int bexp;
    logic [135:0] bcd;
    logic [127:0] y;
    void'(dfp_dec(1, x, sign, bexp, bcd));
    do begin
      if (even) for (int i = 21; i < 33; i++) bcd[4*i +: 4] = 4'($urandom_range(9, 0));
      else for (int i = 0; i < 18; i++) bcd[4*i +: 4] = 4'($urandom_range(9, 0));
      y = dfp_enc(1, sign, bexp, bcd);
    end while (residues(1, y) == residues(1, x));
    if (even ? y[63:0] !== x[63:0] : y[127:64] !== x[127:64]) fail("bench: a redrawn half reached the other register");
    return y;
  endfunction

  // axi4-lite master

  longint wacc, racc, bacc, racc_rd;
  int w_lat = 0, r_lat = 0, max_accept = 0;
  bit b_due = 0, r_due = 0;

  task automatic alate();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic aearly();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic aw_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
  endtask

  task automatic ar_idle();
    s_axi_arvalid = 0;
    s_axi_araddr = 12'($urandom);
  endtask

  // starts in the first half of an aclk cycle; bdelay aclk cycles of bready low
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf, int bdelay = 0,
                           bit aligned = 0);
    longint t0;
    if (!aligned) aearly();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    t0 = cyc;
    do begin
      alate();
      if (cyc - t0 > 40) begin
        fail($sformatf("write to %h not accepted", addr));
        aw_idle();
        return;
      end
    end while (s_axi_awready !== 1'b1);
    wacc = cyc;
    w_lat = int'(cyc - t0 + 1) / 2;
    if (w_lat > max_accept) max_accept = w_lat;
    if (s_axi_bvalid !== 1'b0) fail("bvalid high in the accepting cycle");
    aearly();
    aw_idle();
    b_due = 1;
    for (int i = 0; i < bdelay; i++) begin
      alate();
      if (s_axi_bvalid !== 1'b1) fail("bvalid not held");
      aearly();
    end
    s_axi_bready = 1;
    alate();
    if (s_axi_bvalid !== 1'b1) fail($sformatf("no write response for %h in the next aclk cycle", addr));
    bacc = cyc;
    aearly();
    s_axi_bready = 0;
    b_due = 0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int rdelay = 0, input bit aligned = 0);
    longint t0;
    if (!aligned) aearly();
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    t0 = cyc;
    data = 'x;
    do begin
      alate();
      if (cyc - t0 > 40) begin
        fail($sformatf("read of %h not accepted", addr));
        ar_idle();
        return;
      end
    end while (s_axi_arready !== 1'b1);
    racc = cyc;
    r_lat = int'(cyc - t0 + 1) / 2;
    if (r_lat > max_accept) max_accept = r_lat;
    if (s_axi_rvalid !== 1'b0) fail("rvalid high in the accepting cycle");
    aearly();
    ar_idle();
    r_due = 1;
    for (int i = 0; i < rdelay; i++) begin
      alate();
      if (s_axi_rvalid !== 1'b1) fail("rvalid not held");
      aearly();
    end
    s_axi_rready = 1;
    alate();
    if (s_axi_rvalid !== 1'b1) fail($sformatf("no read data for %h in the next aclk cycle", addr));
    data = s_axi_rdata;
    racc_rd = cyc;
    aearly();
    s_axi_rready = 0;
    r_due = 0;
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] value, string what = "");
    logic [31:0] d;
    axi_read(addr, d);
    if (d !== value) fail($sformatf("%sread of %h gave %h, expected %h", what, addr, d, value));
  endtask

  task automatic read_status(bit error, bit illegal, bit armed, bit logged);
    read_expect(STATUS, {28'd0, logged, armed, illegal, error}, "status: ");
  endtask

  // r9 or g9 of -1 leaves that field unchecked
  task automatic check_log(logic [6:0] tag, int r9, int r3, int g9, int g3, bit residue = 1, bit parity = 0);
    logic [31:0] d;
    axi_read(ERROR_LOG, d);
    if (d[31:21] !== 0 || d[6:0] !== tag || (r9 >= 0 && d[10:7] !== 4'(r9)) || d[12:11] !== 2'(r3) ||
        (g9 >= 0 && d[16:13] !== 4'(g9)) || d[18:17] !== 2'(g3) || d[19] !== residue || d[20] !== parity) begin
      fail($sformatf("error log %h: expected tag %0d predicted %0d/%0d regenerated %0d/%0d residue %0d parity %0d",
                     d, tag, r9, r3, g9, g3, residue, parity));
      log_mismatches++;
    end
  endtask

  // protocol, sampled at the end of every aclk cycle
  always @(negedge clk) if (axi_judge && aclk === 1'b0) begin
    if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) fail("awready without both valids");
    if (s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1 && r_due) fail("read accepted while read data was pending");
    if (s_axi_awready === 1'bx || s_axi_arready === 1'bx) fail("ready unknown");
    if (s_axi_bvalid !== 1'b0 && !b_due) fail("write response without a write");
    if (s_axi_rvalid !== 1'b0 && !r_due) fail("read data without a read");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00) fail("bresp not OKAY");
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00) fail("rresp not OKAY");
  end

  // one response per accepted transfer, counted at every aclk edge; an axi reset drops what is outstanding
  bit axi_count = 0;
  longint writes_accepted = 0, write_responses = 0, reads_accepted = 0, read_responses = 0;

  always @(posedge aclk) if (axi_count) begin
    bit write_accept, read_accept, write_response, read_response;
    write_accept = s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_accept = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    write_response = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    read_response = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    if (s_axi_bvalid !== (writes_accepted != write_responses))
      fail($sformatf("bvalid %b with %0d writes accepted and %0d responses", s_axi_bvalid, writes_accepted,
                     write_responses));
    if (s_axi_rvalid !== (reads_accepted != read_responses))
      fail($sformatf("rvalid %b with %0d reads accepted and %0d responses", s_axi_rvalid, reads_accepted,
                     read_responses));
    if (write_accept && writes_accepted != write_responses) fail("write accepted while its response was outstanding");
    if (read_accept && reads_accepted != read_responses) fail("read accepted while its response was outstanding");
    writes_accepted += write_accept;
    write_responses += write_response;
    reads_accepted += read_accept;
    read_responses += read_response;
    if (s_axi_aresetn === 1'b0) begin
      write_responses = writes_accepted;
      read_responses = reads_accepted;
    end
  end

  // back-to-back transfers, each presented in the aclk cycle after the previous one is accepted; ready policy 0 holds
  // the ready high throughout, 1 drops it for one aclk cycle after each response, 2 raises it 1 to 3 aclk cycles late
  task automatic axi_burst(bit read, int policy, logic [11:0] addr [$], logic [31:0] data [$],
                           output logic [31:0] got [$]);
    int n = addr.size(), accepted = 0, responses = 0, outstanding = 0, waited = 0, delay = 1, cycles = 0;
    bit ready = policy == 0;
    got = {};
    aearly();
    if (read) begin
      s_axi_rready = ready;
      s_axi_araddr = addr[0];
      s_axi_arvalid = 1;
    end else begin
      s_axi_bready = ready;
      s_axi_awaddr = addr[0];
      s_axi_wdata = data[0];
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
    end
    while (responses < n && cycles < 40 * n) begin
      bit accept, response, valid;
      alate();
      accept = read ? s_axi_arready === 1'b1 && s_axi_arvalid : s_axi_awready === 1'b1 && s_axi_awvalid;
      response = ready && (read ? s_axi_rvalid === 1'b1 : s_axi_bvalid === 1'b1);
      if (response && read) got.push_back(s_axi_rdata);
      aearly();
      cycles++;
      responses += response;
      outstanding += int'(accept) - int'(response);
      if (read) r_due = outstanding > 0; else b_due = outstanding > 0;
      if (accept) begin
        accepted++;
        if (accepted < n && read) s_axi_araddr = addr[accepted];
        else if (accepted < n) begin
          s_axi_awaddr = addr[accepted];
          s_axi_wdata = data[accepted];
        end else if (read) ar_idle();
        else aw_idle();
      end
      valid = read ? s_axi_rvalid === 1'b1 : s_axi_bvalid === 1'b1;
      if (policy == 1) ready = !response;
      if (policy == 2) begin
        if (response) begin
          ready = 0;
          waited = 0;
          delay = $urandom_range(3, 1);
        end else if (valid) begin
          waited++;
          if (waited >= delay) ready = 1;
        end
      end
      if (read) s_axi_rready = ready; else s_axi_bready = ready;
    end
    if (responses < n) fail($sformatf("%0d of %0d responses in a burst under ready policy %0d", responses, n, policy));
    ar_idle();
    aw_idle();
    s_axi_rready = 0;
    s_axi_bready = 0;
    r_due = 0;
    b_due = 0;
  endtask

  // resets

  task automatic reset_all();
    rst_n = 0;
    s_axi_aresetn = 0;
    scan_en = 0;
    scan_in = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    iss_idle();
    wb_idle();
    aw_idle();
    ar_idle();
    next(4);
    judge = 1;
    next(4);
    aearly();
    rst_n = 1;
    s_axi_aresetn = 1;
    aearly();
    axi_judge = 1;
    axi_count = 1;
    next(2);
  endtask

  task automatic drain();
    int n = 0;
    while ((res_q.size() || chk_q.size()) && n < 100) begin
      next();
      n++;
    end
    next(24);
  endtask

  // vector files

  logic [415:0] vec [0:4095];

  function automatic int load(string name);
    int n;
    for (int i = 0; i < 4096; i++) vec[i] = '0;
    $readmemh({cases, "/", name, ".vec"}, vec);
    for (n = 0; n < 4096 && !(&vec[n]); n++) begin
      if ($isunknown(vec[n]) || vec[n][414] || vec[n][411] || vec[n][410:408] > 4 ||
          vec[n][415:412] == 4'b1011) begin
        fail($sformatf("%s.vec line %0d unreadable", name, n + 1));
        return 0;
      end
    end
    if (n == 4096) fail($sformatf("%s.vec has no terminating line", name));
    if (n == 0) fail($sformatf("%s.vec has no vectors", name));
    $display("%s.vec: %0d vectors", name, n);
    return n == 4096 ? 0 : n;
  endfunction

  // operand streams

  // every write slot fills one register pair; an operation issues 3 or more cycles after its last slot
  typedef struct {
    int pair;
    logic [1:0] en;
    logic [127:0] data;
    int prev;
    int readers;
    longint done;
  } slot_t;

  typedef struct {
    logic [3:0] op;
    logic [2:0] rm;
    logic [6:0] a, b;
    int sa, sb;
    logic [127:0] data;
    logic [4:0] flags;
  } sop_t;

  slot_t slots[$];
  sop_t sops[$];
  int pair_slot[64];
  int ring = 0;
  bit scatter = 0;

  function automatic int new_slot(logic [1:0] en, logic [127:0] data);
    slot_t s;
    int p = ring;
    bit near;
    if (scatter) begin
      do begin
        p = $urandom_range(63, 0);
        near = 0;
        for (int i = 1; i <= 6 && i <= slots.size(); i++) if (slots[slots.size() - i].pair == p) near = 1;
      end while (near);
    end else ring = (ring + 1) % 64;
    s.pair = p;
    s.en = en;
    s.data = data;
    s.prev = pair_slot[p];
    s.readers = 0;
    s.done = -1;
    pair_slot[p] = slots.size();
    slots.push_back(s);
    return slots.size() - 1;
  endfunction

  function automatic void plan(logic [415:0] v, int repeats = 0);
    sop_t s;
    logic [127:0] a = v[407:280], b = v[279:152];
    int n = 1;
    bit swap = 1'($urandom);
    s.op = v[415:412];
    s.rm = v[410:408];
    s.data = v[151:24];
    s.flags = v[20:16];
    if (!s.op[3] && (repeats == 1 || (repeats == 0 && $urandom_range(1, 0)))) begin
      s.sa = new_slot(2'b11, swap ? {b[63:0], a[63:0]} : {a[63:0], b[63:0]});
      s.sb = s.sa;
      s.a = 7'(2 * slots[s.sa].pair + swap);
      s.b = 7'(2 * slots[s.sa].pair + !swap);
    end else if (!s.op[3]) begin
      s.sa = new_slot(swap ? 2'b01 : 2'b10, swap ? {$urandom, $urandom, a[63:0]} : {a[63:0], $urandom, $urandom});
      s.sb = new_slot(swap ? 2'b10 : 2'b01, swap ? {b[63:0], $urandom, $urandom} : {$urandom, $urandom, b[63:0]});
      s.a = 7'(2 * slots[s.sa].pair + swap);
      s.b = 7'(2 * slots[s.sb].pair + !swap);
      n = 2;
    end else begin
      s.sa = new_slot(2'b11, a);
      s.sb = new_slot(2'b11, b);
      s.a = 7'(2 * slots[s.sa].pair + $urandom_range(1, 0));
      s.b = 7'(2 * slots[s.sb].pair + $urandom_range(1, 0));
      n = 2;
    end
    if (scatter && repeats == 0) n = $urandom_range(2, 1);
    slots[s.sa].readers += n;
    if (s.sb != s.sa) slots[s.sb].readers += n;
    repeat (n) sops.push_back(s);
  endfunction

  task automatic run_stream(int gaps = 0);
    int wi = 0;
    while (sops.size() || wi < slots.size()) begin
      int need = sops.size() ? (sops[0].sa > sops[0].sb ? sops[0].sa : sops[0].sb) : 0;
      if (sops.size() && need < wi && slots[need].done + 3 <= cyc && !(gaps > 0 && $urandom_range(gaps, 0) == 0)) begin
        sop_t s = sops.pop_front();
        logic [6:0] tag = scatter ? 7'($urandom) : 7'(tag_count);
        tag_count++;
        issue(s.op, s.rm, s.a, s.b, tag);
        void'(expect_result(tag, s.data, s.flags, 1, 0, s.op[1:0] == 2'b11));
        slots[s.sa].readers--;
        if (s.sb != s.sa) slots[s.sb].readers--;
      end
      if (wi < slots.size() && (slots[wi].prev < 0 || slots[slots[wi].prev].readers == 0) &&
          !(gaps > 0 && $urandom_range(gaps, 0) == 0)) begin
        writeback(slots[wi].en, 7'(2 * slots[wi].pair + $urandom_range(1, 0)), slots[wi].data);
        slots[wi].done = cyc;
        wi++;
      end
      next();
    end
    slots = {};
    foreach (pair_slot[i]) pair_slot[i] = -1;
  endtask

  // tests

  task automatic t_workload();
    logic [415:0] v64 [$], v128 [$];
    int n = load("d64_random");
    for (int i = 0; i < n; i++) v64.push_back(vec[i]);
    n = load("d128_random");
    for (int i = 0; i < n; i++) v128.push_back(vec[i]);
    if (!v64.size() || !v128.size()) return;
    for (int i = 0; i < ops; i++)
      if (i % 2) plan(v64[(i / 2) % v64.size()]);
      else plan(v128[(i / 2) % v128.size()]);
    first_res = -1;
    n_results = 0;
    run_stream();
    drain();
    $display("%0d results in cycles %0d to %0d", n_results, first_res, last_res);
    $display("FIGURE add_per_cycle %0.3f", real'(n_results) / real'(last_res - first_res + 1));
    $display("FIGURE check_delay_cycles %0d", max_chk_delay);
  endtask

  task automatic t_mul_stream();
    string files[5] = '{"d64_random", "subnormal", "overflow", "clamp", "dropped"};
    int muls = 0;
    foreach (files[f]) begin
      int n = load(files[f]);
      for (int i = 0; i < n; i++) if (vec[i][415:412] == 4'b0011) begin
        plan(vec[i], 1);
        muls++;
      end
    end
    if (muls < 16) fail($sformatf("only %0d multiply vectors", muls));
    run_stream();
    drain();
    $display("%0d multiplies issued back to back", muls);
    $display("FIGURE mul_interval_cycles %0d", max_mul_interval);
    $display("FIGURE mul_digits_per_pass 16");
    $display("FIGURE mul_latency_cycles %0d", max_mul_latency);
  endtask

  task automatic t_vectors();
    string files[8] = '{"specials", "subnormal", "overflow", "clamp", "effsub", "noncanonical", "inject", "dropped"};
    foreach (files[f]) begin
      int n = load(files[f]);
      for (int i = 0; i < n; i++) plan(vec[i]);
    end
    run_stream();
    drain();
  endtask

  task automatic t_random();
    int n;
    scatter = 1;
    n = load("d64_random");
    for (int i = 0; i < n; i++) plan(vec[i]);
    n = load("d128_random");
    for (int i = 0; i < n; i++) plan(vec[i]);
    run_stream(6);
    drain();
  endtask

  // injection operands: decimal64 digit v in r(2v) and its zero in r(2v+1), decimal128 in pairs 16+v and 32+v
  logic [415:0] iv [2][10];

  function automatic int inject_issue(bit wide, int v, int err, bit inj = 0, bit field = 0, int index = 0,
                                      output int r9, output int r3, output int g9, output int g3);
    logic [127:0] y = iv[wide][v][151:24];
    bit ok = 1;
    logic [6:0] tag = 7'(tag_count);
    tag_count++;
    r9 = iv[wide][v][15:8];
    r3 = iv[wide][v][7:0];
    g9 = r9;
    g3 = r3;
    if (inj) begin
      int p9, p3;
      y = flip(wide, y, field, index, ok, p9, p3, g9, g3);
      if (p9 != r9 || p3 != r3) fail($sformatf("inject vector %0d/%0d: residues %0d/%0d, file says %0d/%0d",
                                             wide, v, p9, p3, r9, r3));
    end
    if (wide) issue(4'b1000, iv[wide][v][410:408], 7'(2 * (16 + v)), 7'(2 * (32 + v) + 1), tag);
    else issue(4'b0000, iv[wide][v][410:408], 7'(2 * v), 7'(2 * v + 1), tag);
    return expect_result(tag, y, iv[wide][v][20:16], ok, err);
  endfunction

  // an operation of known result with an optional injection: kind 1 a coefficient bit, 2 an exponent bit, 3 a
  // control bit, 4 a port bit; r9 is -1 where the log's r9 fields mean nothing
  function automatic int issue_known(bit wide, logic [3:0] op, int a, int b, logic [127:0] y, logic [4:0] flags,
                                     int kind, int index, output int r9, output int r3, output int g9, output int g3);
    logic [6:0] tag = 7'(tag_count);
    logic [127:0] z = y;
    int mode = 1, c = 0;
    bit s = 0, ok;
    tag_count++;
    if (kind == 3) begin
      z = flip_control(wide, y, index, c, s, r9, r3, g9, g3);
      if (index != 0) mode = 2;
      c = c == 3 ? 2 : c;
    end else if (kind == 4) begin
      void'(flip_control(wide, y, 3, c, s, r9, r3, g9, g3));
      if (index < (wide ? 128 : 64)) z[index] = ~z[index];
    end else if (kind != 0) begin
      z = flip(wide, y, kind == 2, index, ok, r9, r3, g9, g3);
      mode = ok;
    end else void'(flip_control(wide, y, 3, c, s, r9, r3, g9, g3));
    issue(op, 3'($urandom_range(4, 0)), 7'(a), 7'(b), tag);
    return expect_result(tag, z, flags, mode, kind != 0, op[1:0] == 2'b11, wide, c, s);
  endfunction

  // finite value of the given exponent residue and sign
  function automatic logic [127:0] rand_kind(bit wide, int k, bit s);
    /*verilator no_inline_task*/
    logic [127:0] x;
    bit sign;
    int bexp;
    logic [135:0] bcd;
    do begin
      x = rand_x(wide);
      void'(dfp_dec(wide, x, sign, bexp, bcd));
    end while (bexp % 3 != k || sign != s);
    return x;
  endfunction

  typedef struct {
    logic [3:0] op;
    int a, b;
    logic [127:0] y;
    logic [4:0] flags;
    bit finite;
  } known_t;

  // results of known value for the control and port injections, and the zero operand of each format
  known_t known [2][$];
  int known_zero [2];

  // an injected result must carry its flip, be flagged and be logged with its residues and the check that differed;
  // the status is read now and then. Any of these failing counts as a miss.
  task automatic settle_injection(int id, logic [6:0] tag, int r9, int r3, int g9, int g3, inout int missed,
                                  inout int k, input bit residue = 1, input bit parity = 0);
    int data_before = data_mismatches, log_before = log_mismatches;
    next(18);
    check_log(tag, r9, r3, g9, g3, residue, parity);
    if (!seen_err.exists(id) || !seen_err[id] || data_mismatches != data_before || log_mismatches != log_before)
      missed++;
    if (k % 4 == 0) begin
      read_status(1, 0, 0, 1);
      read_expect(ERROR_COUNT, 1);
    end
    k++;
  endtask

  task automatic t_inject();
    bit [9:0] have [2] = '{10'd0, 10'd0};
    int n = load("inject"), missed = 0, positions = 0, control_positions = 0, port_positions = 0, k = 0;
    int r9, r3, g9, g3;
    for (int i = 0; i < n; i++) begin
      bit wide = vec[i][415], sign;
      int bexp;
      logic [135:0] bcd;
      void'(dfp_dec(wide, vec[i][407:280], sign, bexp, bcd));
      if (vec[i][413:412] != 0 || vec[i][15:8] == 8'hff) fail("inject.vec holds something other than finite adds");
      else begin
        iv[wide][bcd[3:0]] = vec[i];
        have[wide][bcd[3:0]] = 1;
      end
    end
    for (int w = 0; w < 2; w++) for (int v = 0; v < 10; v++) if (!have[w][v]) begin
      fail($sformatf("inject.vec lacks format %0d digit %0d", w, v));
      return;
    end

    // operands
    for (int v = 0; v < 10; v++) begin
      put64(2 * v, iv[0][v][343:280]);
      put64(2 * v + 1, iv[0][v][215:152]);
      put128(2 * (16 + v), iv[1][v][407:280]);
      put128(2 * (32 + v), iv[1][v][279:152]);
    end
    next(3);
    for (int v = 0; v < 10; v++) begin
      void'(inject_issue(0, v, 0, 0, 0, 0, r9, r3, g9, g3));
      next();
      void'(inject_issue(1, v, 0, 0, 0, 0, r9, r3, g9, g3));
      next();
    end
    drain();
    axi_write(CTRL, 1);

    // every coefficient bit under every digit value, then every exponent bit
    for (int wide = 0; wide < 2; wide++) for (int field = 0; field < 2; field++) begin
      int width = field ? (wide ? 14 : 10) : (wide ? 136 : 64);
      for (int index = 0; index < width; index++) begin
        positions++;
        for (int v = 0; v < 10; v++) begin
          int id;
          logic [6:0] tag;
          if (field && v != index % 10) continue;
          axi_write(INJECT, {22'd0, 1'(wide), 1'(field), 8'(index)});
          axi_write(COMMAND, 32'h3);
          next(1);
          if (k % 8 == 0) read_status(0, 0, 1, 0);
          void'(inject_issue(!wide, v, 0, 0, 0, 0, r9, r3, g9, g3));
          next();
          tag = 7'(tag_count);
          id = inject_issue(wide, v, 1, 1, field, index, r9, r3, g9, g3);
          settle_injection(id, tag, r9, r3, g9, g3, missed, k, 1,
                           register_flip_parity(wide, iv[wide][v][151:24], field + 1, index));
        end
      end
    end

    // an index beyond the field changes nothing
    foreach (iv[wide]) for (int field = 0; field < 2; field++) begin
      axi_write(INJECT, {22'd0, 1'(wide), 1'(field), field ? 8'(wide ? 14 : 10) : 8'(wide ? 136 : 64)});
      axi_write(COMMAND, 32'h3);
      next(1);
      void'(inject_issue(wide, 3, 0, 0, 0, 0, r9, r3, g9, g3));
      next(18);
    end
    read_expect(ERROR_COUNT, 0, "after out-of-range indices: ");
    drain();
    control_injections(missed, control_positions, k);
    port_injections(missed, port_positions, k);
    $display("%0d injections", k);
    $display("FIGURE inject_cases %0d", positions);
    $display("FIGURE inject_control_cases %0d", control_positions);
    $display("FIGURE inject_port_cases %0d", port_positions);
    $display("FIGURE inject_missed %0d", missed);
    $display("FIGURE check_delay_cycles %0d", max_chk_delay);
  endtask

  // control bits on finite, infinite and nan results of add, subtract and multiply; decimal64 registers r20 to r31
  // and r120, decimal128 pairs 42 to 54
  task automatic control_injections(inout int missed, inout int positions, inout int k);
    bit done [2][3];
    logic [135:0] quiet_payload [2], signaling_payload [2];
    int r9, r3, g9, g3, three [2], four [2], plus_inf [2], minus_inf [2], quiet [2], signaling [2];
    logic [127:0] x;

    // operands
    for (int w = 0; w < 2; w++) begin
      int base = w ? 84 : 20;
      int step = w ? 2 : 1;
      quiet_payload[w] = '0;
      signaling_payload[w] = '0;
      for (int i = 0; i < (w ? 33 : 15); i++) begin
        quiet_payload[w][4*i +: 4] = 4'($urandom_range(9, 0));
        signaling_payload[w][4*i +: 4] = 4'($urandom_range(9, 0));
      end
      known_zero[w] = base;
      three[w] = base + 7 * step;
      four[w] = base + 8 * step;
      plus_inf[w] = base + 9 * step;
      minus_inf[w] = base + 10 * step;
      quiet[w] = base + 11 * step;
      signaling[w] = w ? base + 12 * step : 120;
      for (int j = 0; j < 6; j++) begin
        known_t o;
        x = rand_kind(w, j / 2, j % 2);
        o.op = {1'(w), 3'b000};
        o.a = j % 2 ? known_zero[w] : base + (j + 1) * step;
        o.b = j % 2 ? base + (j + 1) * step : known_zero[w];
        o.y = x;
        o.flags = 0;
        o.finite = 1;
        known[w].push_back(o);
        put_x(w, w ? base + (j + 1) * step : base + j + 1, x);
      end
      put_x(w, known_zero[w], zero_x(w));
      put_x(w, three[w], dfp_enc(w, 0, w ? 6176 : 398, 136'h3));
      put_x(w, four[w], dfp_enc(w, 0, w ? 6176 : 398, 136'h4));
      put_x(w, plus_inf[w], special_x(w, 0, 1));
      put_x(w, minus_inf[w], special_x(w, 1, 1));
      put_x(w, quiet[w], special_x(w, 1, 2, quiet_payload[w]));
      put_x(w, signaling[w], special_x(w, 0, 3, signaling_payload[w]));
      // 3 + 4, 3 x 4, then infinities and nans
      known[w].push_back('{{1'(w), 3'b000}, three[w], four[w], dfp_enc(w, 0, w ? 6176 : 398, 136'h7), 5'b0, 1});
      if (!w) known[w].push_back('{4'b0011, three[w], four[w], dfp_enc(0, 0, 398, 136'h12), 5'b0, 1});
      known[w].push_back('{{1'(w), 3'b000}, known[w][1].b, plus_inf[w], special_x(w, 0, 1), 5'b0, 0});
      known[w].push_back('{{1'(w), 3'b001}, three[w], plus_inf[w], special_x(w, 1, 1), 5'b0, 0});
      known[w].push_back('{{1'(w), 3'b000}, minus_inf[w], four[w], special_x(w, 1, 1), 5'b0, 0});
      known[w].push_back('{{1'(w), 3'b000}, three[w], quiet[w], special_x(w, 1, 2, quiet_payload[w]), 5'b0, 0});
      known[w].push_back('{{1'(w), 3'b000}, signaling[w], four[w], special_x(w, 0, 2, signaling_payload[w]), 5'b10000,
                            0});
      known[w].push_back('{{1'(w), 3'b000}, plus_inf[w], minus_inf[w], special_x(w, 0, 2), 5'b10000, 0});
      if (!w) begin
        known[w].push_back('{4'b0011, minus_inf[w], three[w], special_x(0, 1, 1), 5'b0, 0});
        known[w].push_back('{4'b0011, known_zero[w], plus_inf[w], special_x(0, 0, 2), 5'b10000, 0});
      end
    end
    next(3);

    // each result once as it is
    foreach (known[w, i]) begin
      void'(issue_known(w, known[w][i].op, known[w][i].a, known[w][i].b, known[w][i].y, known[w][i].flags, 0, 0, r9,
                        r3, g9, g3));
      next();
    end
    drain();

    // sign and both class bits of every result; the other format and a compare of the same format go first and are
    // never injected, and field is set on every other case because control overrides it
    foreach (known[w, i]) for (int index = 0; index < 3; index++) begin
      int id;
      logic [6:0] tag;
      axi_write(INJECT, {21'd0, 1'b1, 1'(w), 1'(k % 2), 8'(index)});
      axi_write(COMMAND, 32'h3);
      next(1);
      if (k % 8 == 0) read_status(0, 0, 1, 0);
      void'(inject_issue(!w, i % 10, 0, 0, 0, 0, r9, r3, g9, g3));
      next();
      tag = 7'(tag_count);
      tag_count++;
      issue({1'(w), 3'b010}, 3'($urandom_range(4, 0)), 7'(known_zero[w]), 7'(known_zero[w]), tag);
      void'(expect_result(tag, 128'h2, 0));
      next();
      tag = 7'(tag_count);
      id = issue_known(w, known[w][i].op, known[w][i].a, known[w][i].b, known[w][i].y, known[w][i].flags, 3, index,
                       r9, r3, g9, g3);
      if (known[w][i].finite) done[w][index] = 1;
      settle_injection(id, tag, r9, r3, g9, g3, missed, k, 1, register_flip_parity(w, known[w][i].y, 3, index));
    end
    foreach (done[w, index]) positions += done[w][index];

    // a control index above 2 inverts nothing, on a finite or a special result
    foreach (known[w, i]) if (i == 0 || i == known[w].size() - 3) begin
      int index = i ? 255 : 3 + w;
      axi_write(INJECT, {21'd0, 1'b1, 1'(w), 1'(i % 2), 8'(index)});
      axi_write(COMMAND, 32'h3);
      next(1);
      void'(issue_known(w, known[w][i].op, known[w][i].a, known[w][i].b, known[w][i].y, known[w][i].flags, 0, 0, r9,
                        r3, g9, g3));
      next(18);
    end
    read_expect(ERROR_COUNT, 0, "after control indices above 2: ");

    // a coefficient or exponent injection passes over infinite and nan results
    foreach (known[w]) begin
      known_t s = known[w][w ? 7 : 11];
      axi_write(INJECT, {21'd0, 1'b0, 1'(w), 1'(w), 8'(w ? 3 : 40)});
      axi_write(COMMAND, 32'h3);
      next(1);
      void'(issue_known(w, s.op, s.a, s.b, s.y, s.flags, 0, 0, r9, r3, g9, g3));
      next();
      void'(issue_known(w, known[w][0].op, known[w][0].a, known[w][0].b, known[w][0].y, 0, w ? 2 : 1, w ? 3 : 40,
                        r9, r3, g9, g3));
      next(18);
      check_log(7'(tag_count - 1), r9, r3, g9, g3);
      read_status(1, 0, 0, 1);
      read_expect(ERROR_COUNT, 1);
    end
    axi_write(INJECT, 0);
    drain();
  endtask

  // every port register bit of each format on a finite, an infinite and a nan result of add, subtract or multiply,
  // with the control and field bits set at random because port overrides them; the other format and a compare of
  // the same format go first and are never injected
  task automatic port_injections(inout int missed, inout int positions, inout int k);
    int finite [2][$], infinite [2][$], nan [2][$];
    int r9, r3, g9, g3;

    foreach (known[w, i]) begin
      int c = value_class(w, known[w][i].y);
      if (c == 0) finite[w].push_back(i);
      else if (c == 1) infinite[w].push_back(i);
      else nan[w].push_back(i);
    end
    for (int w = 0; w < 2; w++) for (int index = 0; index < (w ? 128 : 64); index++) begin
      int missed_before = missed;
      for (int kind = 0; kind < 3; kind++) begin
        int i = kind == 0 ? finite[w][index % finite[w].size()] :
                kind == 1 ? infinite[w][index % infinite[w].size()] : nan[w][index % nan[w].size()];
        int id;
        logic [6:0] tag;
        axi_write(INJECT, {20'd0, 1'b1, 1'($urandom), 1'(w), 1'($urandom), 8'(index)});
        axi_write(COMMAND, 32'h3);
        next(1);
        if (k % 8 == 0) read_status(0, 0, 1, 0);
        void'(inject_issue(!w, (index + kind) % 10, 0, 0, 0, 0, r9, r3, g9, g3));
        next();
        tag = 7'(tag_count);
        tag_count++;
        issue({1'(w), 3'b010}, 3'($urandom_range(4, 0)), 7'(known_zero[w]), 7'(known_zero[w]), tag);
        void'(expect_result(tag, 128'h2, 0));
        next();
        tag = 7'(tag_count);
        id = issue_known(w, known[w][i].op, known[w][i].a, known[w][i].b, known[w][i].y, known[w][i].flags, 4, index,
                         r9, r3, g9, g3);
        settle_injection(id, tag, r9, r3, r9, r3, missed, k, 0, 1);
      end
      if (missed == missed_before) positions++;
    end

    // an index at or beyond the width inverts nothing and uses up the arm, on a finite or a special result
    for (int w = 0; w < 2; w++) for (int j = 0; j < 3; j++) begin
      int index = j == 0 ? (w ? 128 : 64) : j == 1 ? (w ? 200 : 127) : 255;
      int i = j == 1 ? nan[w][0] : finite[w][j];
      axi_write(INJECT, {20'd0, 1'b1, 1'(j == 2), 1'(w), 1'(j == 1), 8'(index)});
      axi_write(COMMAND, 32'h3);
      next(4);
      read_status(0, 0, 1, 0);
      void'(issue_known(w, known[w][i].op, known[w][i].a, known[w][i].b, known[w][i].y, known[w][i].flags, 0, 0, r9,
                        r3, g9, g3));
      next(18);
      read_status(0, 0, 0, 0);
      void'(issue_known(w, known[w][0].op, known[w][0].a, known[w][0].b, known[w][0].y, 0, 0, 0, r9, r3, g9, g3));
      next(18);
    end
    read_expect(ERROR_COUNT, 0, "after port indices beyond the width: ");
    read_expect(ERROR_LOG, 0, "after port indices beyond the width: ");
    axi_write(INJECT, 0);
    drain();
  endtask

  task automatic t_regfile();
    logic [127:0] x [128], p [64], y, z;
    bit sign;
    int bexp;
    logic [135:0] bcd;

    // zeros in r0 (decimal64) and pair 1 (decimal128)
    put64(0, zero_x(0));
    put128(2, zero_x(1));

    // every register as decimal64 by single writes, read back in the writing order
    for (int r = 4; r < 128; r++) begin
      x[r] = rand_x(0);
      put64(r, x[r][63:0]);
    end
    next(3);
    for (int r = 4; r < 128; r++) begin
      void'(issue_x(0, r, 0, x[r]));
      next();
    end

    // every pair as decimal128 by pair writes
    for (int q = 2; q < 64; q++) begin
      p[q] = rand_x(1);
      put128(2 * q, p[q]);
    end
    next(3);
    for (int q = 2; q < 64; q++) begin
      void'(issue_x(1, 2 * q + (q % 2), 2, p[q]));
      next();
    end
    drain();

    // half enables: the pair written as decimal128, each half then read as decimal64
    for (int q = 4; q < 12; q++) begin
      x[2 * q] = rand_x(0);
      x[2 * q + 1] = rand_x(0);
      put128(2 * q, {x[2 * q][63:0], x[2 * q + 1][63:0]});
    end
    next(3);
    for (int q = 4; q < 12; q++) begin
      void'(issue_x(0, 2 * q, 0, x[2 * q]));
      next();
      void'(issue_x(0, 2 * q + 1, 0, x[2 * q + 1]));
      next();
    end

    // one half rewritten, the other kept
    for (int q = 4; q < 12; q++) begin
      int r = 2 * q + (q % 2);
      x[r] = rand_x(0);
      put64(r, x[r][63:0]);
    end
    next(3);
    for (int r = 8; r < 24; r++) begin
      void'(issue_x(0, r, 0, x[r]));
      next();
    end

    // decimal128 pairs written in two halves, either order, and a decimal128 pair with one half replaced
    for (int q = 12; q < 20; q++) begin
      p[q] = rand_x(1);
      if (q % 2) begin
        writeback(2'b10, 7'(2 * q + 1), {p[q][127:64], 64'($urandom)});
        next();
        writeback(2'b01, 7'(2 * q), {64'($urandom), p[q][63:0]});
        next();
      end else begin
        writeback(2'b01, 7'(2 * q), {64'($urandom), p[q][63:0]});
        next();
        writeback(2'b10, 7'(2 * q), {p[q][127:64], 64'($urandom)});
        next();
      end
    end
    for (int q = 20; q < 28; q++) begin
      p[q] = rand_x(1);
      put128(2 * q, p[q]);
      void'(dfp_dec(1, p[q], sign, bexp, bcd));
      // digits 0 to 17 lie in the low half, 21 to 32 in the high half
      if (q % 2) for (int i = 0; i < 18; i++) bcd[4*i +: 4] = 4'($urandom_range(9, 0));
      else for (int i = 21; i < 33; i++) bcd[4*i +: 4] = 4'($urandom_range(9, 0));
      y = dfp_enc(1, sign, bexp, bcd);
      if (q % 2) begin
        if (y[127:64] !== p[q][127:64]) fail("bench: low-digit change reached the high half");
        writeback(2'b01, 7'(2 * q), y);
      end else begin
        if (y[63:0] !== p[q][63:0]) fail("bench: high-digit change reached the low half");
        writeback(2'b10, 7'(2 * q + 1), y);
      end
      p[q] = y;
      next();
    end
    next(3);
    for (int q = 12; q < 28; q++) begin
      void'(issue_x(1, 2 * q, 2, p[q]));
      next();
    end
    drain();

    // distance between writeback and issue: the old value in the write's own cycle, the new one with the old
    // residues at 1 and 2, the new residues from 3 on; r9, r3, both or neither changed
    for (int k = 0; k < 16; k++) begin
      bit wide = k % 2;
      bit r9_changes = k / 2 % 2;
      bit r3_changes = k / 4 % 2;
      int r = wide ? 2 * (40 + k % 8) : 100 + k % 8;
      int err;
      logic [127:0] old = rand_x(wide), young;
      put_x(wide, r, old);
      next(3);
      do young = rand_x(wide);
      while ((r9_of(wide, old) != r9_of(wide, young)) != r9_changes ||
             (r3_of(wide, old) != r3_of(wide, young)) != r3_changes);
      err = stale_alone(wide, old, young);
      write_x(wide, r, young);
      void'(issue_x(wide, r, wide ? 2 : 0, old));
      next();
      void'(issue_x(wide, r, wide ? 2 : 0, young, err));
      next();
      void'(issue_x(wide, r, wide ? 2 : 0, young, err));
      next();
      void'(issue_x(wide, r, wide ? 2 : 0, young));
      next();
    end
    drain();

    // pairs with one register rewritten alone, read as decimal128 on each port
    for (int even = 0; even < 2; even++) begin
      for (int q = 2; q < 64; q++) begin
        p[q] = rand_x(1);
        put128(2 * q, p[q]);
      end
      for (int q = 2; q < 64; q++) begin
        p[q] = redraw_half(p[q], even);
        writeback(even ? 2'b10 : 2'b01, 7'(2 * q + $urandom_range(1, 0)), p[q]);
        next();
      end
      next(3);
      for (int q = 2; q < 64; q++) begin
        void'(issue_on(1, 1, 2 * q + $urandom_range(1, 0), 2, p[q]));
        next();
        void'(issue_on(0, 1, 2 * q + $urandom_range(1, 0), 2, p[q]));
        next();
      end
    end

    // both halves of every pair read as decimal64 on each port
    for (int q = 2; q < 64; q++) begin
      x[2 * q] = rand_x(0);
      x[2 * q + 1] = rand_x(0);
      put128(2 * q, {x[2 * q][63:0], x[2 * q + 1][63:0]});
    end
    next(3);
    for (int r = 4; r < 128; r++) begin
      void'(issue_on(1, 0, r, 0, x[r]));
      next();
      void'(issue_on(0, 0, r, 0, x[r]));
      next();
    end
    drain();

    // every register and pair at distances 1, 2 and 3 on each port, with the zeros moved out of the way
    distance_sweep(0, 64, 127, 0);
    distance_sweep(1, 32, 63, 2);
    put64(125, zero_x(0));
    put128(126, zero_x(1));
    next(3);
    distance_sweep(0, 0, 63, 125);
    distance_sweep(1, 0, 31, 126);
    drain();

    // nothing flagged with checking disabled, also where an enabled check would flag a changed r3 of a special
    axi_write(CTRL, 0);
    for (int k = 0; k < 8; k++) begin
      bit wide = k % 2;
      int r = wide ? 2 * (16 + k) : 64 + k;
      logic [127:0] old = rand_x(wide), young = rand_other(wide, old);
      if (k >= 4) do young = special_x(wide, 1'($urandom), $urandom_range(2, 1));
                  while (r3_of(wide, young) == r3_of(wide, old));
      put_x(wide, r, old);
      next(3);
      write_x(wide, r, young);
      next();
      void'(issue_on(k % 4 >= 2, wide, r, wide ? 126 : 125, young));
      next();
      void'(issue_on(k % 4 < 2, wide, r, wide ? 126 : 125, young));
      next();
    end
    drain();
    axi_write(CTRL, 1);

    // an infinity or NaN written over a finite value: flagged exactly when r3 changes, because the r9 comparison is
    // skipped on an infinite or NaN result
    for (int k = 0; k < 24; k++) begin
      bit wide = k % 2;
      bit sign = k / 2 % 2;
      int c = 1 + k / 4 % 3;
      bit same_r3 = k >= 12;
      int r = wide ? 2 * (24 + k % 8) : 80 + k % 8;
      logic [127:0] old, young = special_x(wide, sign, c), y = special_x(wide, sign, c == 3 ? 2 : c);
      do old = rand_x(wide); while ((r3_of(wide, old) == r3_of(wide, young)) != same_r3);
      put_x(wide, r, old);
      next(3);
      write_x(wide, r, young);
      next();
      void'(issue_on(same_r3, wide, r, wide ? 126 : 125, y, stale_alone(wide, old, young, 0), c == 3 ? 5'b10000 : 0));
      next();
      void'(issue_on(!same_r3, wide, r, wide ? 126 : 125, y, stale_alone(wide, old, young, 0), c == 3 ? 5'b10000 : 0));
      next();
    end
    drain();

    // a finite value written over an infinity or NaN: flagged on the finite result when r3 changes, and with the
    // same r3 when the value's r9 differs from the special's stored r9 of 0
    for (int k = 0; k < 24; k++) begin
      bit wide = k % 2;
      bit same_r3 = k >= 12;
      int r = wide ? 2 * (24 + k % 8) : 80 + k % 8;
      logic [127:0] old = special_x(wide, k / 2 % 2, 1 + k / 4 % 3), young;
      do young = rand_x(wide); while ((r3_of(wide, young) == r3_of(wide, old)) != same_r3);
      put_x(wide, r, old);
      next(3);
      write_x(wide, r, young);
      next();
      void'(issue_on(k / 2 % 2, wide, r, wide ? 126 : 125, young, stale_alone(wide, old, young)));
      next();
      void'(issue_on(k / 2 % 2 == 0, wide, r, wide ? 126 : 125, young, stale_alone(wide, old, young)));
      next();
    end
    drain();

    // format flags that make the checker regenerate the operand: never flagged, the residues being made from the
    // value read. A pair written in halves and then whole is read as decimal128, and a pair written whole and then in
    // one half is read in that half as decimal64.
    for (int k = 0; k < 8; k++) begin
      int q = 24 + k;
      int r = 2 * q + k / 2 % 2;
      logic [127:0] young;
      if (k % 2 == 0) begin
        put64(2 * q, rand_x(0));
        put64(2 * q + 1, rand_x(0));
        next(3);
        young = rand_x(1);
        write_x(1, 2 * q, young);
        next();
        void'(issue_on(k / 2 % 2, 1, 2 * q, 126, young));
        next();
        void'(issue_on(k / 2 % 2 == 0, 1, 2 * q + 1, 126, young));
        next();
      end else begin
        put128(2 * q, rand_x(1));
        next(3);
        young = rand_x(0);
        write_x(0, r, young);
        next();
        void'(issue_on(k / 2 % 2, 0, r, 125, young));
        next();
        void'(issue_on(k / 2 % 2 == 0, 0, r, 125, young));
        next();
      end
    end
    drain();

    // the storage term read through the hazard, and the exceptions of the rule
    stale_cases();
    drain();
    stale_rules();
    drain();

    // pair 10 and 11 written whole, then r11 (wb_en[0]) or r10 (wb_en[1]) rewritten alone: a decimal128 read
    // regenerates the residues, so the result is clean, and an injection into it is still flagged
    put128(120, zero_x(1));
    for (int even = 0; even < 2; even++) for (int kind = 0; kind < 4; kind++) begin
      logic [127:0] whole = rand_x(1), half;
      logic [6:0] tag;
      int r9, r3, g9, g3;
      int index = kind == 1 ? $urandom_range(135, 0) : kind == 2 ? $urandom_range(13, 0) : $urandom_range(2, 0);
      put128(10, whole);
      if (kind % 2) next(4);
      half = redraw_half(whole, even);
      writeback(even ? 2'b10 : 2'b01, even ? 7'd10 : 7'd11, half);
      next();
      next(3);
      if (kind) begin
        axi_write(INJECT, {21'd0, 1'(kind == 3), 1'b1, 1'(kind == 2), 8'(index)});
        axi_write(COMMAND, 32'h3);
        next(1);
      end else begin
        void'(issue_known(1, 4'b1000, 120, 10 + $urandom_range(1, 0), half, 0, 0, 0, r9, r3, g9, g3));
        next();
      end
      tag = 7'(tag_count);
      void'(issue_known(1, 4'b1000, 10 + $urandom_range(1, 0), 120, half, 0, kind, index, r9, r3, g9, g3));
      next(18);
      if (kind) begin
        check_log(tag, r9, r3, g9, g3);
        read_expect(ERROR_COUNT, 1);
      end
    end
    axi_write(INJECT, 0);
    drain();
  endtask

  // registers (decimal64) or pairs (decimal128) first to last, each rewritten with new residues twice and read at
  // distances 1, 2 and 3, once on each port; the read at distance 3 falls in the cycle of the next writeback
  task automatic distance_sweep(bit wide, int first, int last, int rz);
    logic [127:0] v [128], young, seen;
    int seen_r = -1;
    bit seen_b;
    for (int r = first; r <= last; r++) begin
      v[r] = rand_x(wide);
      if (wide) put128(2 * r, v[r]); else put64(r, v[r][63:0]);
    end
    next(3);
    for (int r = first; r <= last; r++) for (int port_b = 0; port_b < 2; port_b++) begin
      int name = wide ? 2 * r + $urandom_range(1, 0) : r;
      young = rand_other(wide, v[r]);
      write_x(wide, name, young);
      if (seen_r >= 0) void'(issue_on(seen_b, wide, seen_r, rz, seen));
      next();
      void'(issue_on(port_b, wide, name, rz, young, stale_alone(wide, v[r], young)));
      next();
      void'(issue_on(port_b, wide, name, rz, young, stale_alone(wide, v[r], young)));
      next();
      v[r] = young;
      seen = young;
      seen_r = name;
      seen_b = port_b;
    end
    void'(issue_on(seen_b, wide, seen_r, rz, seen));
    next();
  endtask

  // register r holds old from 3 or more cycles before, young is written in cycle w and the operation issued in cycle
  // w + distance; y_old and y are its results from old and young
  task automatic stale_case(bit wide, int r, logic [127:0] old, logic [127:0] young, int distance, logic [3:0] op,
                            int a, int b, logic [127:0] y_old, logic [127:0] y, logic [4:0] flags, int err);
    logic [6:0] tag = 7'(tag_count);
    tag_count++;
    put_x(wide, r, old);
    next(3);
    write_x(wide, r, young);
    if (distance) next(distance);
    issue(op, 3'($urandom_range(4, 0)), 7'(a), 7'(b), tag);
    void'(expect_result(tag, distance ? y : y_old, flags, 1, distance == 1 || distance == 2 ? err : 0,
                        op[1:0] == 2'b11));
    next();
  endtask

  // result of an operation on a special x and the value 1, x on port B when on_b; compare outcome in [3:0]
  function automatic logic [127:0] special_result(bit wide, logic [1:0] op, bit on_b, logic [127:0] x,
                                                  output logic [4:0] flags);
    /*verilator no_inline_task*/
    int c = value_class(wide, x);
    bit sign = wide ? x[127] : x[63];
    flags = c == 3 ? 5'b10000 : 5'b00000;
    if (op == 2'b10) return c >= 2 ? 128'h8 : (sign ^ on_b) ? 128'h1 : 128'h4;
    if (c >= 2) return special_x(wide, sign, 2);
    return special_x(wide, sign ^ (on_b && op == 2'b01), 1);
  endfunction

  // a stale stored r3 emulates a storage error of the exponent, sign or class, for L as well as for R, on finite
  // and special results: 1E+5 rewritten with 1E+4 (r3 from 1 to 0, r9 unchanged) and read with 1E0 at distances 0 to 3
  // on either port, then infinities and NaNs rewritten with another sign or class
  task automatic stale_cases();
    int cases = 0, specials = 0;
    for (int w = 0; w < 2; w++) begin
      int bias = w ? 6176 : 398;
      int r = w ? 40 : 5;
      int one = w ? 42 : 6;
      logic [127:0] e5 = dfp_enc(w, 0, bias + 5, 136'h1), e4 = dfp_enc(w, 0, bias + 4, 136'h1);
      logic [127:0] unit = dfp_enc(w, 0, bias, 136'h1);
      put_x(w, one, unit);
      for (int op = 0; op < (w ? 3 : 4); op++) for (int on_b = 0; on_b < 2; on_b++)
        for (int distance = 0; distance < 4; distance++) begin
          logic [127:0] y_old, y;
          case (op)
            0: begin
              y_old = dfp_enc(w, 0, bias, 136'h100001);
              y = dfp_enc(w, 0, bias, 136'h10001);
            end
            1: begin
              y_old = dfp_enc(w, on_b, bias, 136'h99999);
              y = dfp_enc(w, on_b, bias, 136'h9999);
            end
            2: begin
              y_old = on_b ? 128'h1 : 128'h4;
              y = y_old;
            end
            default: begin
              y_old = e5;
              y = e4;
            end
          endcase
          stale_case(w, r, e5, e4, distance, {1'(w), 1'b0, 2'(op)}, on_b ? one : r, on_b ? r : one, y_old, y, 0,
                     stale_err(w, 2'(op), on_b ? unit : e5, on_b ? unit : e4, on_b ? e5 : unit, on_b ? e4 : unit));
          cases++;
        end

      // sign and class: r3 of +inf 1, -inf 2, +qNaN 2, -qNaN 0, +sNaN 0, -sNaN 1
      for (int k = 0; k < 7; k++) begin
        logic [127:0] old, young;
        case (k)
          0: begin old = special_x(w, 0, 1); young = special_x(w, 1, 1); end
          1: begin old = special_x(w, 1, 1); young = special_x(w, 0, 1); end
          2: begin old = special_x(w, 0, 2); young = special_x(w, 1, 2); end
          3: begin old = special_x(w, 0, 1); young = special_x(w, 0, 2); end
          4: begin old = special_x(w, 0, 3); young = special_x(w, 1, 3); end
          // the same r3, which no residue can tell apart
          5: begin old = special_x(w, 0, 2); young = special_x(w, 1, 1); end
          default: begin old = special_x(w, 1, 1); young = special_x(w, 0, 2); end
        endcase
        for (int op = 0; op < (w ? 3 : 4); op++) for (int on_b = 0; on_b < 2; on_b++)
          for (int distance = 0; distance < 4; distance++) begin
            logic [4:0] flags_old, flags;
            logic [127:0] y_old = special_result(w, 2'(op), on_b, old, flags_old);
            logic [127:0] y = special_result(w, 2'(op), on_b, young, flags);
            if (distance == 0) flags = flags_old;
            stale_case(w, r, old, young, distance, {1'(w), 1'b0, 2'(op)}, on_b ? one : r, on_b ? r : one, y_old, y,
                       flags, stale_err(w, 2'(op), on_b ? unit : old, on_b ? unit : young, on_b ? old : unit,
                                        on_b ? young : unit, 0));
            specials++;
          end
      end
    end
    $display("stale reads of a rewritten register: %0d finite and %0d special cases", cases, specials);
  endtask

  // one stale read of each exception of the rule, and of two rewritten registers; old2 and young2 go to r2, written
  // in the cycle after r, and the issue follows r2's write by one cycle
  int rule_misses = 0;

  task automatic stale_rule(string what, bit wide, int r, logic [127:0] old, logic [127:0] young, logic [3:0] op,
                            logic [2:0] rm, int a, int b, logic [127:0] y, logic [4:0] flags, int err, int r2 = -1,
                            logic [127:0] old2 = '0, logic [127:0] young2 = '0);
    int id;
    logic [6:0] tag = 7'(tag_count);
    tag_count++;
    put_x(wide, r, old);
    if (r2 >= 0) put_x(wide, r2, old2);
    next(3);
    write_x(wide, r, young);
    next();
    if (r2 >= 0) begin
      write_x(wide, r2, young2);
      next();
    end
    issue(op, rm, 7'(a), 7'(b), tag);
    id = expect_result(tag, y, flags, 1, 2, op[1:0] == 2'b11);
    next(18);
    if (!seen_err.exists(id)) fail($sformatf("stale read %s: no check flag", what));
    else begin
      $display("stale read %s: chk_err %0d, the rule gives %0d", what, seen_err[id], err);
      if (seen_err[id] != err) begin
        rule_misses++;
        fail($sformatf("stale read %s: chk_err %0d, the rule gives %0d", what, seen_err[id], err));
      end
    end
  endtask

  task automatic stale_rules();
    logic [127:0] e5 = dfp_enc(0, 0, 403, 136'h1), e4 = dfp_enc(0, 0, 402, 136'h1);
    logic [127:0] e2 = dfp_enc(0, 0, 400, 136'h1), e1 = dfp_enc(0, 0, 399, 136'h1), e3 = dfp_enc(0, 0, 401, 136'h1);
    logic [127:0] n [10];
    logic [127:0] big = dfp_enc(0, 0, 767, 136'h1), huge = dfp_enc(0, 0, 767, 136'h5);
    logic [127:0] largest = dfp_enc(0, 0, 767, 136'h9999999999999999);
    logic [127:0] e300 = dfp_enc(0, 0, 698, 136'h1), five_e300 = dfp_enc(0, 0, 698, 136'h5);
    logic [127:0] zero_e300 = dfp_enc(0, 0, 698, 136'h0), wide_e5 = dfp_enc(1, 0, 6181, 136'h1);
    logic [127:0] wide_e4 = dfp_enc(1, 0, 6180, 136'h1);
    foreach (n[i]) n[i] = dfp_enc(0, 0, 398, 136'(i));
    put64(6, n[3]);
    put64(8, e300);
    put64(9, n[9]);
    put64(10, big);

    // one register read as both operands: its term counts twice
    stale_rule("ADD64 r5, r5 with r5 from 1E+5 to 1E+4", 0, 5, e5, e4, 4'b0000, 0, 5, 5, dfp_enc(0, 0, 402, 136'h2),
               0, stale_err(0, 2'b00, e5, e4, e5, e4));
    stale_rule("SUB64 r5, r5 with r5 from 1E+5 to 1E+4", 0, 5, e5, e4, 4'b0001, 0, 5, 5, dfp_enc(0, 0, 402, 136'h0),
               0, stale_err(0, 2'b01, e5, e4, e5, e4));
    stale_rule("CMP64 r5, r5 with r5 from 1E+5 to 1E+4", 0, 5, e5, e4, 4'b0010, 0, 5, 5, 128'h2, 0,
               stale_err(0, 2'b10, e5, e4, e5, e4));
    stale_rule("MUL64 r5, r5 with r5 from 1E+5 to 1E+4", 0, 5, e5, e4, 4'b0011, 0, 5, 5, dfp_enc(0, 0, 406, 136'h1),
               0, stale_err(0, 2'b11, e5, e4, e5, e4));
    stale_rule("ADD64 r5, r5 with r5 from 1 to 2", 0, 5, n[1], n[2], 4'b0000, 0, 5, 5, n[4], 0,
               stale_err(0, 2'b00, n[1], n[2], n[1], n[2]));
    stale_rule("SUB64 r5, r5 with r5 from 1 to 2", 0, 5, n[1], n[2], 4'b0001, 0, 5, 5, n[0], 0,
               stale_err(0, 2'b01, n[1], n[2], n[1], n[2]));
    stale_rule("CMP64 r5, r5 with r5 from 1 to 2", 0, 5, n[1], n[2], 4'b0010, 0, 5, 5, 128'h2, 0,
               stale_err(0, 2'b10, n[1], n[2], n[1], n[2]));
    stale_rule("ADD128 r40, r40 with the pair from 1E+5 to 1E+4", 1, 40, wide_e5, wide_e4, 4'b1000, 0, 40, 41,
               dfp_enc(1, 0, 6180, 136'h2), 0, stale_err(1, 2'b00, wide_e5, wide_e4, wide_e5, wide_e4));

    // a compare of finite operands has a finite prediction, so an r9 change alone is flagged
    stale_rule("CMP64 r5, r6 with r5 from 1 to 2 and r6 = 3", 0, 5, n[1], n[2], 4'b0010, 0, 5, 6, 128'h1, 0,
               stale_err(0, 2'b10, n[1], n[2], n[3], n[3]));

    // products: flagged when the product of the old r9 differs from that of the new, so a square of 1 or 8 is not
    stale_rule("MUL64 r5, r6 with r5 from 1 to 4 and r6 = 3", 0, 5, n[1], n[4], 4'b0011, 0, 5, 6,
               dfp_enc(0, 0, 398, 136'h12), 0, stale_err(0, 2'b11, n[1], n[4], n[3], n[3]));
    stale_rule("MUL64 r5, r6 with r5 from 1 to 2 and r6 = 3", 0, 5, n[1], n[2], 4'b0011, 0, 5, 6, n[6], 0,
               stale_err(0, 2'b11, n[1], n[2], n[3], n[3]));
    stale_rule("MUL64 r6, r9 with r6 from 3 to 6 and r9 = 9", 0, 6, n[3], n[6], 4'b0011, 0, 6, 9,
               dfp_enc(0, 0, 398, 136'h54), 0, stale_err(0, 2'b11, n[3], n[6], n[9], n[9]));
    stale_rule("MUL64 r5, r5 with r5 from 1 to 8", 0, 5, n[1], n[8], 4'b0011, 0, 5, 5, dfp_enc(0, 0, 398, 136'h64),
               0, stale_err(0, 2'b11, n[1], n[8], n[1], n[8]));
    stale_rule("MUL64 r5, r5 with r5 from 1 to 2", 0, 5, n[1], n[2], 4'b0011, 0, 5, 5, n[4], 0,
               stale_err(0, 2'b11, n[1], n[2], n[1], n[2]));

    // the largest finite number toward zero is substituted with r9 = 0, but a clamped zero takes its r9 from the
    // operands like any result
    stale_rule("MUL64 r5, r10 toward zero, largest finite, with r5 from 1E+369 to 5E+369", 0, 5, big, huge, 4'b0011,
               3'd1, 5, 10, largest, 5'b00101, stale_err(0, 2'b11, big, huge, big, big, 0));
    stale_rule("MUL64 r5, r10 toward zero, largest finite, with r5 from 1E+369 to 1E+368", 0, 5, big,
               dfp_enc(0, 0, 766, 136'h1), 4'b0011, 3'd1, 5, 10, largest, 5'b00101,
               stale_err(0, 2'b11, big, dfp_enc(0, 0, 766, 136'h1), big, big, 0));
    stale_rule("MUL64 r5, r8 with r5 from 5E+300 to 0E+300 and r8 = 1E+300, a clamped zero", 0, 5, five_e300,
               zero_e300, 4'b0011, 0, 5, 8, dfp_enc(0, 0, 767, 136'h0), 0,
               stale_err(0, 2'b11, five_e300, zero_e300, e300, e300));

    // two rewritten registers: flagged unless their r3 terms sum to 0 modulo 3 and their r9 differences cancel in
    // the prediction, which takes their sum in an effective addition and their difference in an effective subtraction
    stale_rule("ADD64 r5, r7 with r5 from 1E+5 to 1E+4 and r7 from 1E+2 to 1E+1", 0, 5, e5, e4, 4'b0000, 0, 5, 7,
               dfp_enc(0, 0, 399, 136'h1001), 0, stale_err(0, 2'b00, e5, e4, e2, e1), 7, e2, e1);
    stale_rule("ADD64 r5, r7 with r5 from 1E+5 to 1E+4 and r7 from 1E+2 to 1E+3", 0, 5, e5, e4, 4'b0000, 0, 5, 7,
               dfp_enc(0, 0, 401, 136'h11), 0, stale_err(0, 2'b00, e5, e4, e2, e3), 7, e2, e3);
    stale_rule("ADD64 r5, r7 with r5 from 1E+5 to 2E+4 and r7 from 1E+2 to 1E+3", 0, 5, e5, dfp_enc(0, 0, 402, 136'h2),
               4'b0000, 0, 5, 7, dfp_enc(0, 0, 401, 136'h21), 0,
               stale_err(0, 2'b00, e5, dfp_enc(0, 0, 402, 136'h2), e2, e3), 7, e2, e3);
    stale_rule("MUL64 r5, r7 with r5 from 1E+5 to 1E+4 and r7 from 1E+2 to 1E+3", 0, 5, e5, e4, 4'b0011, 0, 5, 7,
               dfp_enc(0, 0, 405, 136'h1), 0, stale_err(0, 2'b11, e5, e4, e2, e3), 7, e2, e3);
    stale_rule("ADD64 r5, r7 with r5 from 1 to 2 and r7 from 3 to 2", 0, 5, n[1], n[2], 4'b0000, 0, 5, 7, n[4], 0,
               stale_err(0, 2'b00, n[1], n[2], n[3], n[2]), 7, n[3], n[2]);
    stale_rule("ADD64 r5, r7 with r5 from 1 to 2 and r7 from 3 to 4", 0, 5, n[1], n[2], 4'b0000, 0, 5, 7, n[6], 0,
               stale_err(0, 2'b00, n[1], n[2], n[3], n[4]), 7, n[3], n[4]);
    stale_rule("SUB64 r5, r7 with r5 from 1 to 2 and r7 from 3 to 4", 0, 5, n[1], n[2], 4'b0001, 0, 5, 7,
               dfp_enc(0, 1, 398, 136'h2), 0, stale_err(0, 2'b01, n[1], n[2], n[3], n[4]), 7, n[3], n[4]);
    stale_rule("SUB64 r5, r7 with r5 from 1 to 2 and r7 from 3 to 2", 0, 5, n[1], n[2], 4'b0001, 0, 5, 7, n[0], 0,
               stale_err(0, 2'b01, n[1], n[2], n[3], n[2]), 7, n[3], n[2]);
    $display("FIGURE stale_rule_misses %0d", rule_misses);
  endtask

  task automatic t_axi();
    logic [31:0] d;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01c, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                                   12'h800, 12'hffc};
    logic [127:0] x = rand_x(0);
    logic [6:0] first;
    longint b_first;
    int r9, r3, g9, g3;
    bit ok;

    // reset values and unmapped addresses
    read_expect(CTRL, 1);
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0);
    read_expect(ERROR_LOG, 0);
    read_expect(INJECT, 0);
    read_expect(COMMAND, 0);
    foreach (unmapped[i]) read_expect(unmapped[i], 0);
    foreach (unmapped[i]) read_expect(unmapped[i] | 12'h010, 0);

    // read and write
    axi_write(CTRL, 32'hffff_fffe);
    read_expect(CTRL, 0);
    axi_write(CTRL, 32'hffff_ffff);
    read_expect(CTRL, 1);
    axi_write(INJECT, 32'hffff_ffff);
    read_expect(INJECT, 32'hfff);
    axi_write(INJECT, 32'h0000_0000, 4'b0010);
    read_expect(INJECT, 32'h0ff);
    axi_write(INJECT, 32'h0000_0400, 4'b0010);
    read_expect(INJECT, 32'h4ff);
    axi_write(INJECT, 32'h0000_f800, 4'b0010);
    read_expect(INJECT, 32'h8ff);
    axi_write(INJECT, 32'h0000_f000, 4'b0010);
    read_expect(INJECT, 32'h0ff);
    axi_write(INJECT, 32'h2a5);
    read_expect(INJECT, 32'h2a5);
    axi_write(INJECT, 32'h15a);
    read_expect(INJECT, 32'h15a);

    // byte strobes
    axi_write(INJECT, 32'hffff_ffff, 4'b0001);
    read_expect(INJECT, 32'h1ff);
    axi_write(INJECT, 32'h0000_02a5, 4'b0010);
    read_expect(INJECT, 32'h2ff);
    axi_write(INJECT, 32'h0000_0000, 4'b1100);
    axi_write(INJECT, 32'h0000_0000, 4'b0000);
    read_expect(INJECT, 32'h2ff);
    axi_write(CTRL, 32'h0000_0000, 4'b1110);
    read_expect(CTRL, 1);
    axi_write(CTRL, 32'hffff_ff00, 4'b0001);
    read_expect(CTRL, 0);
    axi_write(CTRL, 32'h0000_0001, 4'b0001);
    read_expect(CTRL, 1);

    // read-only registers and unmapped addresses ignore writes, aliases included
    axi_write(STATUS, 32'hffff_ffff);
    axi_write(ERROR_COUNT, 32'hffff_ffff);
    axi_write(ERROR_LOG, 32'hffff_ffff);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'h0);
      axi_write(unmapped[i] | 12'h010, 32'h0);
      axi_write(unmapped[i] | 12'h014, 32'h3);
    end
    read_expect(CTRL, 1);
    read_expect(INJECT, 32'h2ff);
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0);
    read_expect(ERROR_LOG, 0);

    // one write valid ahead of the other
    for (int k = 0; k < 2; k++) begin
      aearly();
      s_axi_awaddr = INJECT;
      s_axi_wdata = k ? 32'h0aa : 32'h155;
      s_axi_wstrb = 4'hf;
      if (k) s_axi_wvalid = 1; else s_axi_awvalid = 1;
      repeat (3) begin
        alate();
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) fail("write accepted with one valid");
        aearly();
      end
      axi_write(INJECT, k ? 32'h0aa : 32'h155, 4'hf, 0, 1);
      read_expect(INJECT, k ? 32'h0aa : 32'h155);
    end

    // handshakes: response held until ready, nothing accepted while a response is pending
    axi_write(INJECT, 32'h0, 4'hf, 5);
    fork
      begin
        axi_write(INJECT, 32'h105, 4'hf, 3);
        b_first = bacc;
      end
      begin
        alate();
        while (s_axi_awready !== 1'b1) alate();
        alate();
        aearly();
        axi_write(INJECT, 32'h005, 4'hf, 0, 1);
      end
    join
    if (wacc <= b_first) fail("second write accepted while a response was pending");
    read_expect(INJECT, 32'h005);
    fork
      begin
        axi_read(INJECT, d, 4);
        b_first = racc_rd;
        if (d !== 32'h005) fail("first read");
      end
      begin
        logic [31:0] e;
        alate();
        while (s_axi_arready !== 1'b1) alate();
        alate();
        aearly();
        axi_read(CTRL, e, 0, 1);
        if (e !== 1) fail("second read");
      end
    join
    if (racc <= b_first) fail("second read accepted while read data was pending");

    // back-to-back writes and reads under each ready policy
    for (int policy = 0; policy < 3; policy++) begin
      logic [11:0] addr [$];
      logic [31:0] data [$], got [$], want [$];
      for (int i = 0; i < 8; i++) begin
        addr.push_back(i % 2 ? CTRL : INJECT);
        data.push_back(i % 2 ? 32'(i / 2 % 2) : 32'h100 * policy + 32'h10 * i + 32'h3);
      end
      axi_burst(0, policy, addr, data, got);
      addr = {CTRL, INJECT, STATUS, COMMAND, 12'h018, INJECT, CTRL, ERROR_COUNT, CTRL, INJECT};
      want = {1, data[6], 0, 0, 0, data[6], 1, 0, 1, data[6]};
      axi_burst(1, policy, addr, data, got);
      foreach (got[i]) if (i < want.size() && got[i] !== want[i])
        fail($sformatf("burst read %0d of %h under ready policy %0d gave %h, expected %h", i, addr[i], policy, got[i],
                       want[i]));
      if (got.size() != want.size())
        fail($sformatf("%0d read responses for %0d reads under ready policy %0d", got.size(), want.size(), policy));
    end
    axi_write(INJECT, 32'h005);
    axi_write(CTRL, 1);

    // a read and a write accepted in the same aclk cycle
    for (int k = 0; k < 2; k++) begin
      logic [11:0] a = k ? INJECT : CTRL;
      logic [31:0] old = k ? 32'h005 : 1, young = k ? 32'h2aa : 0;
      longint wa, ra;
      int dw, dr;
      // unhindered transfers first, to line the two up
      axi_write(a, old);
      read_expect(a, old);
      dw = r_lat > w_lat ? r_lat - w_lat : 0;
      dr = w_lat > r_lat ? w_lat - r_lat : 0;
      fork
        begin
          aearly();
          repeat (dw) aearly();
          axi_write(a, young, 4'hf, 0, 1);
          wa = wacc;
        end
        begin
          aearly();
          repeat (dr) aearly();
          axi_read(a, d, 0, 1);
          ra = racc;
        end
      join
      if (wa != ra) fail($sformatf("read and write accepted in cycles %0d and %0d, not together", ra, wa));
      else if (d !== old) fail($sformatf("read in the write's cycle gave %h, expected %h", d, old));
      read_expect(a, young);
    end
    axi_write(CTRL, 1);

    // flagged results: count, first one logged
    put64(0, zero_x(0));
    put64(11, x[63:0]);
    next(3);
    axi_write(INJECT, 32'h004);
    axi_write(COMMAND, 32'h1);
    next(4);
    read_status(0, 0, 1, 0);
    first = 7'(tag_count);
    void'(issue_x(0, 11, 0, x, 1, 1, 0, 4));
    next();
    void'(flip(0, x, 0, 4, ok, r9, r3, g9, g3));
    next(18);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 1);
    check_log(first, r9, r3, g9, g3);

    // the log is read only, its residue and parity bits included
    axi_write(ERROR_LOG, 32'h0000_0000);
    axi_write(ERROR_LOG, 32'hffff_ffff);
    check_log(first, r9, r3, g9, g3);

    // arming twice gives one injection; the log keeps the first
    axi_write(COMMAND, 32'h1);
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 11, 0, x, 1, 1, 0, 4));
    next();
    void'(issue_x(0, 11, 0, x, 0));
    next(18);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 2);
    check_log(first, r9, r3, g9, g3);

    // commands on other lanes or addresses do nothing
    axi_write(COMMAND, 32'h0303_0300, 4'b1110);
    foreach (unmapped[i]) axi_write(unmapped[i] | 12'h014, 32'h3);
    next(4);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 2);

    // illegal, then clear
    issue(4'b0100, 0, 0, 0, 0);
    next(16);
    read_status(1, 1, 0, 1);
    axi_write(COMMAND, 32'h2);
    next(4);
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0);
    read_expect(ERROR_LOG, 0);
    read_expect(COMMAND, 0);

    // checking off: the injection still reaches the port but nothing is flagged or logged
    axi_write(CTRL, 0);
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 11, 0, x, 0, 1, 0, 4));
    next();
    void'(issue_x(0, 11, 0, x, 0));
    next(18);
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0);
    read_expect(ERROR_LOG, 0);

    // and a port bit likewise
    axi_write(INJECT, 32'h811);
    axi_write(COMMAND, 32'h1);
    next(4);
    read_status(0, 0, 1, 0);
    void'(issue_port(0, 11, 0, x, 17, 0));
    next();
    void'(issue_x(0, 11, 0, x, 0));
    next(18);
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0);
    read_expect(ERROR_LOG, 0);

    // checking on: a port bit is logged by its parity alone, with equal residues
    axi_write(CTRL, 1);
    axi_write(COMMAND, 32'h1);
    next(4);
    first = 7'(tag_count);
    void'(issue_port(0, 11, 0, x, 17, 1));
    next();
    void'(issue_x(0, 11, 0, x, 0));
    next(18);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 1);
    r9 = r9_of(0, x);
    r3 = r3_of(0, x);
    check_log(first, r9, r3, r9, r3, 0, 1);
    axi_write(ERROR_LOG, 32'hffff_ffff);
    axi_write(ERROR_LOG, 32'h0000_0000);
    check_log(first, r9, r3, r9, r3, 0, 1);
    axi_write(COMMAND, 32'h2);
    axi_write(INJECT, 32'h004);
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 11, 0, x, 1, 1, 0, 4));
    next(18);
    read_status(1, 0, 0, 1);
    drain();
  endtask

  task automatic t_illegal();
    logic [3:0] bad_ops [9] = '{4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011, 4'b1100, 4'b1101, 4'b1110, 4'b1111};
    logic [3:0] good_ops [7] = '{4'b0000, 4'b0001, 4'b0010, 4'b0011, 4'b1000, 4'b1001, 4'b1010};
    logic [127:0] x = rand_x(0), y = rand_x(1);

    put64(0, zero_x(0));
    put128(2, zero_x(1));
    put64(5, x[63:0]);
    put128(8, y);
    next(3);
    axi_write(COMMAND, 32'h2);

    // legal traffic with every rounding direction, and reserved codes without iss_valid
    for (int i = 0; i < 40; i++) begin
      void'(issue_x(i % 2, i % 2 ? 8 : 5, i % 2 ? 2 : 0, i % 2 ? y : x));
      iss_rm = 3'(i % 5);
      next();
      iss_op = 4'b1111;
      iss_rm = 3'b111;
      next();
    end
    next(16);
    read_status(0, 0, 0, 0);

    // each reserved opcode and rounding direction on its own, between legal issues
    for (int k = 0; k < 9 + 7 * 3; k++) begin
      axi_write(COMMAND, 32'h2);
      next(4);
      read_status(0, 0, 0, 0);
      void'(issue_x(0, 5, 0, x));
      next();
      if (k < 9) issue(bad_ops[k], 3'($urandom_range(4, 0)), 5, 0, 7'($urandom));
      else issue(good_ops[(k - 9) / 3], 3'(5 + (k - 9) % 3), 5, 0, 7'($urandom));
      next();
      void'(issue_x(1, 8, 2, y));
      next(16);
      read_status(0, 1, 0, 0);
    end
    drain();
  endtask

  // decimal128 traffic every cycle with the core in reset from cycle c+1 to r; late puts the end of r on an aclk edge
  task automatic core_reset_pulse(bit late, logic [127:0] y, logic [127:0] lost);
    logic [31:0] d;
    longint c, r, first;
    int lat_w;

    // unhindered acceptance for comparison
    axi_write(CTRL, 0);
    lat_w = w_lat;
    if (late) alate(); else aearly();

    for (int i = 0; i < 40; i++) begin
      if (i == 20) begin
        rst_n = 0;
        c = cyc;
        cut_after(c + 1);
        ignore_issues = 1;
      end
      if (i == 24) rst_n = 1;
      if (i >= 21 && i < 25) writeback(2'b11, 12, lost);

      // a read held through the reset and a write presented in the first aclk cycle after it
      if (i == 22) fork
        begin
          axi_read(CTRL, d);
          // with registered ports, a reset that ends on an aclk edge is seen there one aclk cycle late
          if (racc != first && !(first == r + 2 && racc == first + 2))
            fail($sformatf("read held through a core reset to cycle %0d accepted in cycle %0d, first aclk cycle after it ends in cycle %0d",
                           r, racc, first));
          if (d !== 0) fail("ctrl not kept by the core reset");
        end
      join_none
      if (i == 25) begin
        r = cyc - 1;
        first = aclk === 1'b1 ? r + 2 : r + 3;
        ignore_issues = 0;
        fork
          begin
            axi_write(CTRL, 32'h0, 4'hf, 0, aclk === 1'b1);
            if (wacc != first + 2 * (lat_w - 1))
              fail($sformatf("write presented in the first aclk cycle after a core reset to cycle %0d accepted in cycle %0d, expected %0d",
                             r, wacc, first + 2 * (lat_w - 1)));
          end
        join_none
      end
      void'(issue_x(1, 8, 2, y));
      next();
    end
    drain();
  endtask

  // core reset in mid-traffic, the arm already applied so that its toggle stays at 1
  task automatic t_core_reset();
    logic [127:0] x = rand_x(0), y = rand_x(1), kept = rand_x(1), lost = rand_x(1);
    logic [31:0] d;
    longint c, r;
    int boundary = 0;
    int r9, r3, g9, g3;
    bit ok;

    put64(0, zero_x(0));
    put128(2, zero_x(1));
    put64(5, x[63:0]);
    put128(8, y);
    put128(12, kept);
    next(3);

    // error, illegal and an armed injection before the reset
    axi_write(INJECT, 32'h004);
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 5, 0, x, 1, 1, 0, 4));
    next();
    issue(4'b0111, 0, 0, 0, 0);
    next(18);
    axi_write(CTRL, 0);
    axi_write(INJECT, 32'h008);
    axi_write(COMMAND, 32'h1);
    next(4);
    read_status(1, 1, 1, 1);
    read_expect(ERROR_COUNT, 1);

    core_reset_pulse(0, y, lost);
    drain();
    read_expect(CTRL, 0, "after core reset: ");
    read_expect(INJECT, 32'h008, "after core reset: ");
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0);
    read_expect(ERROR_LOG, 0);

    // again with the reset ending in the other half of an aclk cycle, a port injection armed
    axi_write(INJECT, 32'h808);
    axi_write(COMMAND, 32'h1);
    next(4);
    read_status(0, 0, 1, 0);
    core_reset_pulse(1, y, lost);
    read_expect(INJECT, 32'h808, "after core reset: ");
    read_status(0, 0, 0, 0);
    axi_write(INJECT, 32'h008);

    // register kept, no injection made up, arming still works
    axi_write(CTRL, 1);
    next(4);
    void'(issue_x(1, 12, 2, kept));
    next();
    for (int i = 0; i < 8; i++) begin
      void'(issue_x(0, 5, 0, x));
      next();
    end
    next(16);
    read_status(0, 0, 0, 0);
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 5, 0, x, 1, 1, 0, 8));
    void'(flip(0, x, 0, 8, ok, r9, r3, g9, g3));
    next(18);
    read_status(1, 0, 0, 1);
    check_log(7'(tag_count - 1), r9, r3, g9, g3);
    drain();

    // arm writes around a core reset, for a coefficient bit and for a port bit
    for (int port = 0; port < 2; port++) begin
      boundary = 0;
      for (int mode = 0; mode < 3; mode++) core_reset_arm(mode, x, boundary, port);
      if (!boundary) fail("no arm was presented in the first aclk cycle of a core reset and held off, so that case went untested");
    end

    // a one-cycle reset over multiplies
    core_reset_single(x, 0);
    core_reset_single(x, 1);

    // a port flip on its way to the port register
    core_reset_port_flight(x);
  endtask

  // a port injection into a decimal64 result issued in cycle t, with a core reset from cycle t + depth to
  // t + depth + 2: at depth 10 the result rounds in the reset, at 11 its flip is on its way to the port register when
  // the reset begins, and at 12 it leaves with its flip in the first cycle of the reset. Issues from the first cycle
  // after the reset must give clean results.
  task automatic core_reset_port_flight(logic [127:0] x);
    axi_write(CTRL, 1);
    for (int depth = 10; depth <= 12; depth++) begin
      longint t;
      int id;
      axi_write(INJECT, 32'h805);
      axi_write(COMMAND, 32'h3);
      next(4);
      read_status(0, 0, 1, 0);
      t = cyc;
      id = issue_port(0, 5, 0, x, 5, 1);
      next(depth - 1);
      rst_n = 0;
      cut_after(t + depth);
      ignore_issues = 1;
      next(3);
      rst_n = 1;
      next();
      ignore_issues = 0;
      for (int i = 0; i < 6; i++) begin
        void'(issue_x(0, 5, 0, x));
        next();
      end
      next(18);
      if (depth == 12 && !seen_data.exists(id)) fail("result in the first cycle of a core reset lost");
      if (depth < 12 && seen_data.exists(id))
        fail($sformatf("result discarded by a core reset at depth %0d left", depth));
      read_status(0, 0, 0, 0);
      read_expect(ERROR_COUNT, 0, $sformatf("after a core reset at depth %0d: ", depth));
    end
    axi_write(INJECT, 0);
  endtask

  // one injection, on the first decimal64 result after a core reset, and logged
  task automatic expect_injection_after_reset(logic [127:0] x, string what, bit port = 0);
    int r9, r3, g9, g3;
    bit ok;
    logic [6:0] tag;

    tag = 7'(tag_count);
    if (port) begin
      void'(issue_port(0, 5, 0, x, 12, 1));
      r9 = r9_of(0, x);
      r3 = r3_of(0, x);
      g9 = r9;
      g3 = r3;
    end else begin
      void'(issue_x(0, 5, 0, x, 1, 1, 0, 12));
      void'(flip(0, x, 0, 12, ok, r9, r3, g9, g3));
    end
    next(3);
    void'(issue_x(0, 5, 0, x));
    next(18);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 1, what);
    check_log(tag, r9, r3, g9, g3, !port, port);
  endtask

  // injector aimed at decimal64 coefficient bit 12, or port bit 12, with nothing armed or logged
  task automatic injector_bit_12(bit port = 0);
    axi_write(INJECT, port ? 32'h80c : 32'h00c);
    axi_write(COMMAND, 32'h2);
    next(4);
    read_status(0, 0, 0, 0);
    drain();
  endtask

  // an arm write and a core reset of cycles r to r + 8: mode 0 starts the reset on an aclk edge and mode 1 in mid aclk
  // cycle, with the write presented so that the readies would accept it at the end of the first aclk cycle that
  // overlaps the reset; mode 2 presents it in mid-reset. No transfer is accepted while the core domain is in reset, so
  // the write is held off until after it, and the arm is carried out exactly once, on the next decimal64 result after
  // the reset.
  task automatic core_reset_arm(int mode, logic [127:0] x, inout int boundary, input bit port = 0);
    longint r, e, edge_cycle;

    injector_bit_12(port);
    aearly();
    fork
      begin
        if (mode < 2) axi_write(COMMAND, 32'h1, 4'hf, 0, 1);
        else begin
          wait_cycles(5);
          axi_write(COMMAND, 32'h1);
        end
      end
      begin
        alate();
        if (mode == 1) aearly();
        rst_n = 0;
        r = cyc + 1;
        cut_after(r);
        ignore_issues = 1;
        wait_cycles(9);
        rst_n = 1;
        e = cyc;
        next();
        ignore_issues = 0;
      end
    join

    // the first overlapping aclk cycle ends with cycle r + 1 (mode 0) or r (mode 1); the write must wait for the end
    // of the reset
    edge_cycle = mode == 0 ? r + 1 : r;
    if (wacc <= e)
      fail($sformatf("arm write accepted in cycle %0d, before the end of a core reset from cycle %0d to %0d", wacc, r, e));
    else if (mode < 2) boundary++;
    $display("core reset from cycle %0d to %0d, mode %0d%s: arm accepted in cycle %0d%s", r, e, mode,
             port ? ", port bit" : "", wacc,
             mode < 2 ? $sformatf(", presented for the end of cycle %0d, the first aclk cycle of the reset", edge_cycle) : "");

    // one injection, on the first decimal64 result after the reset
    expect_injection_after_reset(x, "after an arm across a core reset: ", port);
    next(20);
    void'(issue_x(0, 5, 0, x));
    next(18);
    read_expect(ERROR_COUNT, 1, "after an arm across a core reset, later: ");
  endtask

  // decimal64 multiplies x * 0 in every cycle up to a core reset of the single cycle r, which starts on an aclk edge,
  // and an arm accepted at the end of cycle r - 1. The reset discards the multiplies in flight, so the arm is carried
  // out on the first result issued after it, and no stage may keep a discarded multiply that would take the injection.
  task automatic core_reset_single(logic [127:0] x, bit port = 0);
    longint r;

    injector_bit_12(port);

    aearly();
    for (int i = 0; i < 20; i++) begin
      if (i == 14) fork
        axi_write(COMMAND, 32'h1, 4'hf, 0, 1);
      join_none
      if (i < 17) begin
        issue(4'b0011, 0, 5, 0, 7'(tag_count));
        void'(expect_result(7'(tag_count), '0, 0, 0, 0, 1));
        tag_count++;
      end
      if (i == 17) begin
        rst_n = 0;
        r = cyc + 1;
        cut_after(r);
      end
      if (i == 18) rst_n = 1;
      next();
    end
    if (wacc != r - 1) fail($sformatf("arm for the one-cycle core reset in cycle %0d accepted in cycle %0d", r, wacc));

    expect_injection_after_reset(x, "after an arm across a one-cycle core reset: ", port);
    drain();
  endtask

  // s_axi_aresetn low from an aclk cycle's second half, so first sampled at the coming edge, for three aclk edges
  task automatic axi_reset_pulse();
    axi_judge = 0;
    s_axi_aresetn = 0;
    repeat (3) aearly();
    s_axi_aresetn = 1;
    aearly();
    b_due = 0;
    r_due = 0;
    axi_judge = 1;
  endtask

  // decimal64 and decimal128 results after a cancelled injection: uncorrupted and unflagged with checking enabled
  task automatic clean_after_cancel(logic [127:0] x, logic [127:0] y, string what);
    read_status(0, 0, 0, 0);
    for (int i = 0; i < 24; i++) begin
      if (i % 2) void'(issue_x(1, 8, 2, y)); else void'(issue_x(0, 5, 0, x));
      next();
    end
    next(18);
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0, what);
    read_expect(CTRL, 1, what);
    read_expect(INJECT, 0, what);
  endtask

  // an armed decimal128 exponent injection (bit 5), or port bit 5, with error state cleared
  task automatic arm_wide_exponent(bit port = 0);
    axi_write(CTRL, 1);
    axi_write(INJECT, {20'd0, 1'(port), 1'b0, 1'b1, 1'b1, 8'd5});
    axi_write(COMMAND, 32'h3);
    next(4);
    read_status(0, 0, 1, 0);
  endtask

  // axi reset in mid-traffic, first with a pending arm and clear, then with nothing pending
  task automatic t_axi_reset();
    logic [127:0] x = rand_x(0), y = rand_x(1);
    logic [31:0] d;
    int r9, r3, g9, g3, n;
    longint first;
    bit ok, stop = 0;

    put64(0, zero_x(0));
    put128(2, zero_x(1));
    put64(5, x[63:0]);
    put128(8, y);
    next(3);
    axi_write(INJECT, 32'h004);
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 5, 0, x, 1, 1, 0, 4));
    next(18);
    read_status(1, 0, 0, 1);
    axi_write(INJECT, 32'h000);
    axi_write(CTRL, 0);

    fork
      // decimal128 traffic, never eligible for a decimal64 injection
      while (!stop) begin
        void'(issue_x(1, 8, 2, y));
        next();
      end
      begin
        for (int k = 0; k < 2; k++) begin
          wait_cycles(8);
          aearly();
          s_axi_awaddr = COMMAND;
          s_axi_wdata = k ? 32'h0 : 32'h3;
          s_axi_wstrb = 4'hf;
          s_axi_awvalid = 1;
          s_axi_wvalid = 1;
          if (k) begin
            s_axi_arvalid = 1;
            s_axi_araddr = CTRL;
          end
          n = 0;
          do begin
            alate();
            n++;
          end while (s_axi_awready !== 1'b1 && n < 20);
          // reset sampled at the accepting edge; bready stays low, so the response is pending
          axi_judge = 0;
          s_axi_aresetn = 0;
          aearly();
          aw_idle();
          ar_idle();
          repeat (3) aearly();
          if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("response not dropped by the axi reset");
          // a transfer held through the reset is not accepted before it ends
          s_axi_arvalid = 1;
          s_axi_araddr = CTRL;
          alate();
          if (s_axi_arready === 1'b1) fail("read accepted in axi reset");
          aearly();
          s_axi_aresetn = 1;
          alate();
          if (s_axi_arready === 1'b1) fail("read accepted in axi reset");
          aearly();
          ar_idle();
          axi_judge = 1;
          first = cyc + 1;
          axi_read(CTRL, d, 0, 1);
          if (racc != first)
            fail($sformatf("read held through an axi reset accepted in cycle %0d, not in the first aclk cycle after it (ending in cycle %0d)",
                           racc, first));
          if (d !== 1) fail("ctrl not back to its reset value");
          read_expect(INJECT, 0);
          wait_cycles(8);
          read_status(0, 0, 0, 0);
          read_expect(ERROR_COUNT, 0);
        end
        stop = 1;
      end
    join

    // the arm accepted at the edge that first sampled the reset was cancelled, the clear with it carried out
    clean_after_cancel(x, y, "after an arm at the reset edge: ");

    // the injector still works: one injection after a new arm
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 5, 0, x, 1, 1, 0, 0));
    void'(flip(0, x, 0, 0, ok, r9, r3, g9, g3));
    next();
    void'(issue_x(0, 5, 0, x));
    next(18);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 1);
    check_log(7'(tag_count - 2), r9, r3, g9, g3);
    drain();

    // armed decimal128 exponent injection, reset before any decimal128 result rounds, decimal64 results running on
    arm_wide_exponent();
    stop = 0;
    fork
      while (!stop) begin
        void'(issue_x(0, 5, 0, x));
        next();
      end
      begin
        wait_cycles(7);
        alate();
        axi_reset_pulse();
        read_status(0, 0, 0, 0);
        stop = 1;
      end
    join
    clean_after_cancel(x, y, "after an armed injection cancelled: ");

    // the same for a port injection, with INJECT read in the first aclk cycle after the reset
    arm_wide_exponent(1);
    read_expect(INJECT, 32'hb05);
    stop = 0;
    fork
      while (!stop) begin
        void'(issue_x(0, 5, 0, x));
        next();
      end
      begin
        wait_cycles(7);
        alate();
        axi_reset_pulse();
        first = cyc + 1;
        axi_read(INJECT, d, 0, 1);
        if (racc != first)
          fail($sformatf("read in the first aclk cycle after an axi reset accepted in cycle %0d, not %0d", racc,
                         first));
        if (d !== 0) fail($sformatf("INJECT read %h in the first aclk cycle after an axi reset", d));
        read_status(0, 0, 0, 0);
        stop = 1;
      end
    join
    clean_after_cancel(x, y, "after an armed port injection cancelled: ");

    // a port injection: not applied to a result that rounds in the reset. One that rounds at the edge that first
    // samples the reset is chosen there, and its flip is made in the first core cycle of the reset.
    for (int at_edge = 0; at_edge < 2; at_edge++) begin
      logic [6:0] tag;
      logic [127:0] z = y;
      int id;
      bit flipped;
      arm_wide_exponent(1);
      alate();
      if (!at_edge) next();
      tag = 7'(tag_count);
      tag_count++;
      issue(4'b1000, 3'($urandom_range(4, 0)), 7'(8), 7'(2), tag);
      id = expect_result(tag, y, 0, at_edge ? 0 : 1, at_edge ? 2 : 0);
      next(at_edge ? 10 : 9);
      if (aclk !== 1'b0) fail("bench: axi reset off its aclk edge");
      axi_reset_pulse();
      next(8);
      z[5] = ~z[5];
      if (at_edge) begin
        flipped = seen_data.exists(id) && seen_data[id] === z;
        if (!flipped)
          fail("port injection at the axi reset edge: result not flipped at bit 5");
        else if (!seen_err.exists(id) || seen_err[id] !== 1'b1)
          fail("port injection at the axi reset edge: flipped result not flagged");
        $display("port injection of a result rounding at the edge that first samples an axi reset: %s",
                 flipped ? "applied" : "not applied");
        read_status(flipped, 0, 0, flipped);
        read_expect(ERROR_COUNT, flipped, "port injection at the reset edge: ");
        if (flipped) check_log(tag, r9_of(1, y), r3_of(1, y), r9_of(1, y), r3_of(1, y), 0, 1);
      end else begin
        read_status(0, 0, 0, 0);
        read_expect(ERROR_COUNT, 0, "port injection, rounding after the reset edge: ");
      end
      axi_write(COMMAND, 32'h2);
      next(4);
      clean_after_cancel(x, y, at_edge ? "after the port injection at the reset edge: " : "after the reset edge: ");
    end

    // a decimal128 result whose rounding stage is the first core cycle of the reset is not injected, and one whose
    // rounding stage ends at the edge that first samples the reset is
    for (int at_edge = 0; at_edge < 2; at_edge++) begin
      logic [6:0] tag;
      arm_wide_exponent();
      alate();
      if (!at_edge) next();
      tag = 7'(tag_count);
      void'(issue_x(1, 8, 2, y, at_edge, at_edge, 1, 5));
      void'(flip(1, y, 1, 5, ok, r9, r3, g9, g3));
      next(at_edge ? 10 : 9);
      if (aclk !== 1'b0) fail("bench: axi reset off its aclk edge");
      axi_reset_pulse();
      read_status(at_edge, 0, 0, at_edge);
      next(8);
      read_expect(ERROR_COUNT, at_edge, at_edge ? "rounding at the reset edge: " : "rounding after the reset edge: ");
      if (at_edge) check_log(tag, r9, r3, g9, g3);
      axi_write(COMMAND, 32'h2);
      next(4);
      clean_after_cancel(x, y, at_edge ? "after the injection at the reset edge: " : "after the reset edge: ");
    end

    // a clear accepted one aclk edge before the reset is carried out, and only once
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 5, 0, x, 1, 1, 0, 0));
    next(18);
    read_status(1, 0, 0, 1);
    aearly();
    s_axi_awaddr = COMMAND;
    s_axi_wdata = 32'h2;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    n = 0;
    do begin
      alate();
      n++;
    end while (s_axi_awready !== 1'b1 && n < 20);
    aearly();
    aw_idle();
    b_due = 1;
    alate();
    axi_reset_pulse();
    read_status(0, 0, 0, 0);
    read_expect(ERROR_COUNT, 0, "after a clear before the reset: ");
    read_expect(ERROR_LOG, 0, "after a clear before the reset: ");
    axi_write(COMMAND, 32'h1);
    next(4);
    void'(issue_x(0, 5, 0, x, 1, 1, 0, 0));
    next(40);
    read_status(1, 0, 0, 1);
    read_expect(ERROR_COUNT, 1, "after a clear before the reset and a new error: ");
    drain();
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("ops=%d", ops));
    trace = $test$plusargs("trace");
    foreach (pair_slot[i]) pair_slot[i] = -1;
    reset_all();
    case (test)
      "workload": t_workload();
      "mul_stream": t_mul_stream();
      "inject": t_inject();
      "vectors": t_vectors();
      "random": t_random();
      "regfile": t_regfile();
      "axi": t_axi();
      "core_reset": t_core_reset();
      "axi_reset": t_axi_reset();
      "illegal": t_illegal();
      default: fail($sformatf("no test %s", test));
    endcase
    drain();
    $display("test %s: %0d results, %0d cycles, %0d errors, longest axi accept %0d aclk cycles",
             test, n_results, cyc, errors, max_accept);
    if (errors) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
