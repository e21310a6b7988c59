`timescale 1ns/1ps
module dfu_release_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         iss_valid;
  logic [3:0]   iss_op;
  logic [2:0]   iss_rm;
  logic [6:0]   iss_src_a, iss_src_b, iss_dst;
  logic [1:0]   wb_en;
  logic [6:0]   wb_tag;
  logic [127:0] wb_data;
  logic [11:0]  s_axi_awaddr, s_axi_araddr;
  logic         s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;

  // outputs, index 0 for the release, 1 for the working tree
  logic         res_valid [2];
  logic [6:0]   res_tag [2];
  logic [127:0] res_data [2];
  logic [4:0]   res_flags [2];
  logic         chk_valid [2], chk_err [2];
  logic [6:0]   chk_tag [2];
  logic         awready [2], wready [2], bvalid [2], arready [2], rvalid [2];
  logic [1:0]   bresp [2], rresp [2];
  logic [31:0]  rdata [2];
  logic [11:0]  scan_out [2];

  released_dfu golden (.clk, .aclk, .rst_n, .s_axi_aresetn, .iss_valid, .iss_op, .iss_rm, .iss_src_a, .iss_src_b,
    .iss_dst, .wb_en, .wb_tag, .wb_data, .res_valid(res_valid[0]), .res_tag(res_tag[0]), .res_data(res_data[0]),
    .res_flags(res_flags[0]), .chk_valid(chk_valid[0]), .chk_err(chk_err[0]), .chk_tag(chk_tag[0]),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready(awready[0]), .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid,
    .s_axi_wready(wready[0]), .s_axi_bresp(bresp[0]), .s_axi_bvalid(bvalid[0]), .s_axi_bready, .s_axi_araddr,
    .s_axi_arvalid, .s_axi_arready(arready[0]), .s_axi_rdata(rdata[0]), .s_axi_rresp(rresp[0]),
    .s_axi_rvalid(rvalid[0]), .s_axi_rready, .scan_en, .scan_in, .scan_out(scan_out[0]));

  dfu dut (.clk, .aclk, .rst_n, .s_axi_aresetn, .iss_valid, .iss_op, .iss_rm, .iss_src_a, .iss_src_b,
    .iss_dst, .wb_en, .wb_tag, .wb_data, .res_valid(res_valid[1]), .res_tag(res_tag[1]), .res_data(res_data[1]),
    .res_flags(res_flags[1]), .chk_valid(chk_valid[1]), .chk_err(chk_err[1]), .chk_tag(chk_tag[1]),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready(awready[1]), .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid,
    .s_axi_wready(wready[1]), .s_axi_bresp(bresp[1]), .s_axi_bvalid(bvalid[1]), .s_axi_bready, .s_axi_araddr,
    .s_axi_arvalid, .s_axi_arready(arready[1]), .s_axi_rdata(rdata[1]), .s_axi_rresp(rresp[1]),
    .s_axi_rvalid(rvalid[1]), .s_axi_rready, .scan_en, .scan_in, .scan_out(scan_out[1]));

  // settings
  int seed = 1;
  int cycles = 20000;
  int special_rate = 15;
  int edge_rate = 33;
  int mul_rate = 40;
  int writeback_rate = 25;
  int pair_rate = 33;
  int cross_rate = 0;
  int reset_rate = 2;
  int axi_reset_rate = 1;
  int fill_unknown = 0;
  int ready_mask = 0;
  int axi_seed = 1;

  int cycle = 0;
  int traffic_cycles = 0;
  int output_errors = 0;
  int internal_errors = 0;
  int unknowns = 0;
  int results = 0;
  int checks = 0;
  int flagged = 0;
  int reads = 0;
  int internal_checks = 0;
  int core_resets = 0;
  int axi_resets = 0;
  int fills = 0;
  int masked_readies = 0;
  int refusing_cycles = 0;
  int seen [string];
  logic [11:0] last_araddr;

  // aclk toggles in the same step as clk, so that at a shared edge the aclk registers sample the clk registers as
  // they were before it, as in the chip; an aclk assigned nonblocking would see the values that edge loads
  always #0.5208335 begin
    clk = ~clk;
    if (clk) aclk = ~aclk;
  end

  task automatic differs(input string name, input string values);
    output_errors++;
    if (output_errors <= 20) $display("MISMATCH cycle %0d: %s %s", cycle, name, values);
  endtask

  task automatic internal_differs(input string name, input string values);
    internal_errors++;
    if (internal_errors <= 20) $display("MISMATCH cycle %0d: internal %s %s", cycle, name, values);
  endtask

  task automatic unknown(input string name, input string values);
    unknowns++;
    if (unknowns <= 20) $display("MISMATCH cycle %0d: %s unknown in the working tree %s", cycle, name, values);
  endtask

  task automatic compare_bit(input string name, input logic golden_bit, input logic dut_bit);
    if (golden_bit !== dut_bit) differs(name, $sformatf("%b / %b", golden_bit, dut_bit));
    else if ($isunknown(dut_bit)) unknown(name, "");
  endtask

  // With +ready_mask=1 the working tree's ready may be 0 where the release's is 1, in an aclk cycle whose closing edge
  // ends a core reset cycle and so must refuse transfers, and nowhere else.
  logic refusing = 1'b0;
  logic rst_n_before = 1'b1;
  string reset_start = "";

  task automatic compare_ready(input string name, input logic golden_bit, input logic dut_bit);
    if (ready_mask && refusing && golden_bit === 1'b1 && dut_bit === 1'b0) begin
      masked_readies++;
      seen[{"masked ready, reset from ", reset_start}]++;
    end else begin
      compare_bit(name, golden_bit, dut_bit);
    end
  endtask

  // outputs on the falling edge, after both resets have settled
  always @(negedge clk) begin
    cycle++;

    // The core domain is in reset in a cycle when rst_n was low in the one before, and the aclk edge that closes an
    // aclk cycle ends its second clk cycle. In the first half (aclk high) that is rst_n now, in the second half rst_n
    // as it was in the first.
    refusing = aclk ? !rst_n : !rst_n_before;
    rst_n_before = rst_n;

    if (cycle > 3) begin
      refusing_cycles += int'(refusing && aclk);
      compare_bit("res_valid", res_valid[0], res_valid[1]);
      if (res_valid[0] === 1'b1 || res_valid[1] === 1'b1) begin
        results++;
        if (res_data[0] !== res_data[1]) differs("res_data", $sformatf("%h / %h", res_data[0], res_data[1]));
        if (res_tag[0] !== res_tag[1]) differs("res_tag", $sformatf("%h / %h", res_tag[0], res_tag[1]));
        if (res_flags[0] !== res_flags[1]) differs("res_flags", $sformatf("%b / %b", res_flags[0], res_flags[1]));
        if ($isunknown({res_data[1], res_tag[1], res_flags[1]}))
          unknown("res", $sformatf("%h %h %b", res_tag[1], res_data[1], res_flags[1]));
      end

      compare_bit("chk_valid", chk_valid[0], chk_valid[1]);
      if (chk_valid[0] === 1'b1 || chk_valid[1] === 1'b1) begin
        checks++;
        flagged += int'(chk_err[1] === 1'b1);
        if (chk_err[0] !== chk_err[1]) differs("chk_err", $sformatf("%b / %b tag %h", chk_err[0], chk_err[1], chk_tag[1]));
        if (chk_tag[0] !== chk_tag[1]) differs("chk_tag", $sformatf("%h / %h", chk_tag[0], chk_tag[1]));
        if ($isunknown({chk_err[1], chk_tag[1]})) unknown("chk", $sformatf("%b %h", chk_err[1], chk_tag[1]));
      end

      compare_ready("s_axi_awready", awready[0], awready[1]);
      compare_ready("s_axi_wready", wready[0], wready[1]);
      compare_ready("s_axi_arready", arready[0], arready[1]);
      compare_bit("s_axi_bvalid", bvalid[0], bvalid[1]);
      compare_bit("s_axi_rvalid", rvalid[0], rvalid[1]);
      if (rvalid[0] === 1'b1 || rvalid[1] === 1'b1) begin
        if (rdata[0] !== rdata[1]) differs("s_axi_rdata", $sformatf("%h / %h at %h", rdata[0], rdata[1], last_araddr));
        if (rresp[0] !== rresp[1]) differs("s_axi_rresp", $sformatf("%b / %b", rresp[0], rresp[1]));
        if ($isunknown({rdata[1], rresp[1]})) unknown("s_axi_rdata", $sformatf("%h", rdata[1]));
      end
      if (bvalid[0] === 1'b1 || bvalid[1] === 1'b1) begin
        if (bresp[0] !== bresp[1]) differs("s_axi_bresp", $sformatf("%b / %b", bresp[0], bresp[1]));
        if ($isunknown(bresp[1])) unknown("s_axi_bresp", "");
      end
    end
  end

  // The result register, the predicted parities and the checker's residues are compared as well, because a
  // difference there can stay hidden at the ports when both residues happen to agree.
  always @(negedge clk) begin
    if (dut.u_round.s10_valid === 1'b1) begin
      internal_checks++;
      if ({golden.s10_kind, golden.s10_sign, golden.s10_coef, golden.s10_exp, golden.s10_fmt, golden.s10_op}
          !== {dut.s10_kind, dut.s10_sign, dut.s10_coef, dut.s10_exp, dut.s10_fmt, dut.s10_op})
        internal_differs("s10 result", $sformatf("%h / %h", golden.s10_coef, dut.s10_coef));
      if ({golden.s10_chk_drop_r9, golden.s10_chk_inc, golden.s10_chk_adj_r3, golden.s10_chk_max, golden.s10_chk_inf}
          !== {dut.s10_chk_drop_r9, dut.s10_chk_inc, dut.s10_chk_adj_r3, dut.s10_chk_max, dut.s10_chk_inf})
        internal_differs("s10 rounding", "");
    end
    if (dut.res_valid === 1'b1 && {golden.s11_parity, golden.s11_parity_fmt} !== {dut.s11_parity, dut.s11_parity_fmt})
      internal_differs("s11 parity", "");
    if (dut.u_checker.valid[12] === 1'b1
        && {golden.u_checker.s12_finite, golden.u_checker.s12_predicted_r9, golden.u_checker.s12_predicted_r3,
            golden.u_checker.s12_regen_r9, golden.u_checker.s12_regen_r3, golden.u_checker.s12_parity_mismatch}
        !== {dut.u_checker.s12_finite, dut.u_checker.s12_predicted_r9, dut.u_checker.s12_predicted_r3,
             dut.u_checker.s12_regen_r9, dut.u_checker.s12_regen_r3, dut.u_checker.s12_parity_mismatch})
      internal_differs("s12 residues", "");
  end

  // The registers that the working tree holds under its split clock gates take random values, or X, in every core
  // reset cycle but the first, so that no result may depend on what they held before the reset.
  `define FILL(path) \
    begin \
      logic [$bits(path)-1:0] value; \
      for (int word = 0; word < $bits(path); word += 32) value[word +: 32] = $urandom; \
      path = fill_unknown ? 'x : value; \
    end

  task automatic fill_held();
    fills++;
    seen[fill_unknown ? "fill unknown" : "fill random"]++;
    `FILL(dut.u_unpack.s2_a_coef_high)
    `FILL(dut.u_unpack.s2_b_coef_high)
    `FILL(dut.u_align.s3_left_low)
    `FILL(dut.u_align.s3_right_low)
    `FILL(dut.u_align.s3_left_high)
    `FILL(dut.u_align.s3_right_high)
    `FILL(dut.u_align.s4_left)
    `FILL(dut.u_align.s4_right)
    `FILL(dut.u_align.s4_dropped)
    `FILL(dut.u_bcd_add.s5_sum_low)
    `FILL(dut.u_bcd_add.s5_sum_high)
    `FILL(dut.u_bcd_add.s5_carry_low)
    `FILL(dut.u_bcd_add.s5_carry_high)
    `FILL(dut.u_bcd_add.s5_drop_r9)
    `FILL(dut.u_bcd_add.s6_window)
    `FILL(dut.u_bcd_add.s6_drop_r9)
    `FILL(dut.u_bcd_add.s7_window)
    `FILL(dut.u_bcd_add.s7_window_digits)
    `FILL(dut.u_bcd_add.s7_zero)
    `FILL(dut.u_bcd_add.s7_drop_r9)
    `FILL(dut.u_bcd_add.s8_window)
    `FILL(dut.u_bcd_add.s8_coef_digits)
    `FILL(dut.u_bcd_add.s8_chk_zero)
    `FILL(dut.u_bcd_add.s8_chk_drop_r9)
    `FILL(dut.u_round.s10_coef_high)
    `FILL(dut.u_regfile.decode_even_leading)
    `FILL(dut.u_regfile.decode_d128_exp)
    `FILL(dut.u_regfile.decode_even_special)
    `FILL(dut.u_regfile.decode_even_control)
    `FILL(dut.u_regfile.decode_odd_trailing)
    `FILL(dut.u_regfile.decode_odd_leading)
    `FILL(dut.u_regfile.decode_odd_special)
    `FILL(dut.u_regfile.decode_odd_exp)
    `FILL(dut.u_regfile.decode_odd_control)
    `FILL(dut.u_regfile.decode_pair_middle)
    `FILL(dut.u_regfile.decode_even_trailing)
  endtask

  logic reset_seen = 1'b0;
  always @(negedge clk) begin
    if (dut.reset === 1'b1 && reset_seen) fill_held();
    reset_seen = dut.reset === 1'b1;
  end

  // what the traffic reached, at the rounder of the working tree
  always @(negedge clk) begin
    if (dut.u_round.s10_valid === 1'b1) begin
      seen[$sformatf("op%0d fmt%0d kind%0d", dut.s10_op, dut.s10_fmt, dut.s10_kind)]++;
      if (dut.s10_flags[1]) seen["underflow"]++;
      if (dut.s10_flags[2] && dut.s10_kind == 2'd0) seen["overflow to largest"]++;
      if (dut.s10_flags[2] && dut.s10_kind == 2'd1) seen["overflow to infinity"]++;
      if (dut.s10_flags[4]) seen["invalid"]++;
      if (dut.s10_kind == 2'd2 && dut.s10_coef != '0) seen["nan with payload"]++;
    end
    if (dut.u_round.inject === 1'b1)
      seen[$sformatf("inject port%0d control%0d field%0d fmt%0d", dut.inj_port, dut.inj_control, dut.inj_field, dut.inj_fmt)]++;
    if (dut.u_regfile.store_en !== 2'b00 && !$isunknown(dut.u_regfile.store_en))
      seen[$sformatf("store %b", dut.u_regfile.store_en)]++;
  end

  // operands
  function automatic logic [9:0] declet();
    return 10'($urandom);
  endfunction

  function automatic int pick_kind();
    if ($urandom_range(99) >= special_rate) return 0;
    return 1 + $urandom_range(2);
  endfunction

  // kind 0 finite, 1 infinity, 2 quiet NaN, 3 signaling NaN, each with a random payload
  function automatic logic [63:0] d64_value(input int kind);
    logic [63:0] value;
    int exponent;
    int leading;
    value[49:0] = {declet(), declet(), declet(), declet(), declet()};
    if ($urandom_range(3) == 0) value[49:0] &= 50'h3ff;
    if ($urandom_range(7) == 0) value[49:0] = '0;
    value[63] = 1'($urandom_range(1));
    if ($urandom_range(99) < edge_rate)
      exponent = $urandom_range(1) ? $urandom_range(20) : 767 - $urandom_range(20);
    else
      exponent = 398 + $urandom_range(24) - 12;
    leading = $urandom_range(2) == 0 ? 0 : $urandom_range(9);
    if (kind == 1) begin
      value[62:58] = 5'b11110;
      value[57:50] = 8'($urandom);
    end else if (kind >= 2) begin
      value[62:58] = 5'b11111;
      value[57] = kind == 3;
      value[56:50] = 7'($urandom);
    end else begin
      value[62:58] = leading >= 8 ? {2'b11, 2'(exponent >> 8), 1'(leading)} : {2'(exponent >> 8), 3'(leading)};
      value[57:50] = 8'(exponent);
    end
    return value;
  endfunction

  function automatic logic [127:0] d128_value(input int kind);
    logic [127:0] value;
    int exponent;
    int leading;
    for (int index = 0; index < 11; index++) value[10 * index +: 10] = declet();
    if ($urandom_range(3) == 0) value[109:0] &= 110'hfffff_ffffffff;
    if ($urandom_range(7) == 0) value[109:0] = '0;
    value[127] = 1'($urandom_range(1));
    if ($urandom_range(99) < edge_rate)
      exponent = $urandom_range(1) ? $urandom_range(40) : 12287 - $urandom_range(40);
    else
      exponent = 6176 + $urandom_range(60) - 30;
    leading = $urandom_range(2) == 0 ? 0 : $urandom_range(9);
    if (kind == 1) begin
      value[126:122] = 5'b11110;
      value[121:110] = 12'($urandom);
    end else if (kind >= 2) begin
      value[126:122] = 5'b11111;
      value[121] = kind == 3;
      value[120:110] = 11'($urandom);
    end else begin
      value[126:122] = leading >= 8 ? {2'b11, 2'(exponent >> 12), 1'(leading)} : {2'(exponent >> 12), 3'(leading)};
      value[121:110] = 12'(exponent);
    end
    return value;
  endfunction

  // core ports on clk
  logic in_reset = 1'b0;
  logic axi_busy = 1'b0;
  logic [1:0] last_wb_en = 2'b00;
  logic [6:0] last_wb_tag;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("special_rate=%d", special_rate));
    void'($value$plusargs("edge_rate=%d", edge_rate));
    void'($value$plusargs("mul_rate=%d", mul_rate));
    void'($value$plusargs("writeback_rate=%d", writeback_rate));
    void'($value$plusargs("pair_rate=%d", pair_rate));
    void'($value$plusargs("cross_rate=%d", cross_rate));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    void'($value$plusargs("axi_reset_rate=%d", axi_reset_rate));
    void'($value$plusargs("fill_unknown=%d", fill_unknown));
    void'($value$plusargs("ready_mask=%d", ready_mask));
    process::self().srandom(seed);
    rst_n = 1'b0;
    iss_valid = 1'b0;
    wb_en = 2'b00;
    {iss_op, iss_rm, iss_src_a, iss_src_b, iss_dst, wb_tag, wb_data} = 'x;
    repeat (6) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // every register written once, even rows as pairs and odd rows as halves
    for (int row = 0; row < 64; row++) begin
      @(posedge clk);
      #0.1;
      wb_en = 2'b11;
      wb_tag = 7'(2 * row);
      wb_data = row % 2 == 0 ? d128_value(pick_kind()) : {d64_value(pick_kind()), d64_value(pick_kind())};
    end
    @(posedge clk);
    #0.1 wb_en = 2'b00;
    repeat (4) @(posedge clk);

    for (int index = 0; index < cycles; index++) begin
      @(posedge clk);
      #0.1;
      traffic_cycles++;
      if (!in_reset && $urandom_range(999) < reset_rate) begin
        core_resets++;
        seen["core reset"]++;
        fork
          begin
            in_reset = 1'b1;

            // With the ready mask the AXI master presents nothing new from here on, and the reset waits for the
            // request in flight and its response, so that no handshake falls where only one design refuses it.
            if (ready_mask) begin
              wait (!axi_busy);
              repeat ($urandom_range(3)) begin
                @(posedge clk);
                #0.1;
              end
              reset_start = aclk ? "mid aclk cycle" : "an aclk edge";
              seen[{"core reset from ", reset_start}]++;
            end

            rst_n = 1'b0;
            repeat (1 + $urandom_range(6)) @(posedge clk);
            #0.1 rst_n = 1'b1;

            // nothing new is presented before the core domain has left the reset
            if (ready_mask) begin
              @(posedge clk);
              #0.1;
            end
            in_reset = 1'b0;
          end
        join_none
      end

      // writeback: a pair, or the even or odd half alone
      if ($urandom_range(99) < writeback_rate)
        wb_en = $urandom_range(99) < pair_rate ? 2'b11 : $urandom_range(1) ? 2'b10 : 2'b01;
      else
        wb_en = 2'b00;
      wb_tag = 7'($urandom);
      case (wb_en)
        2'b11: wb_data = $urandom_range(1) ? d128_value(pick_kind()) : {d64_value(pick_kind()), d64_value(pick_kind())};
        2'b10: wb_data = {d64_value(pick_kind()), 64'($urandom)};
        2'b01: wb_data = {64'($urandom), d64_value(pick_kind())};
        default: wb_data = 'x;
      endcase

      // issue
      iss_valid = $urandom_range(9) < 8;
      iss_src_a = 7'($urandom);
      iss_src_b = $urandom_range(7) == 0 ? iss_src_a : 7'($urandom);
      iss_dst = 7'($urandom);
      iss_rm = $urandom_range(40) == 0 ? 3'($urandom_range(7)) : 3'($urandom_range(4));
      if ($urandom_range(99) < mul_rate) begin
        iss_op = 4'b0011;
      end else begin
        iss_op = {1'($urandom), 1'b0, 2'($urandom_range(2))};
        if ($urandom_range(60) == 0) iss_op = 4'($urandom);
      end

      // read the last written register in the other format: halves of a pair, or the pair of a half
      if (last_wb_en != 2'b00 && $urandom_range(99) < cross_rate) begin
        if (last_wb_en == 2'b11) begin
          iss_op = $urandom_range(99) < mul_rate ? 4'b0011 : {2'b00, 2'($urandom_range(2))};
          iss_src_a = {last_wb_tag[6:1], 1'($urandom)};
        end else begin
          iss_op = {2'b10, 2'($urandom_range(2))};
          iss_src_a = {last_wb_tag[6:1], 1'b0};
        end
        seen[$sformatf("cross read after %b", last_wb_en)]++;
      end
      if (wb_en != 2'b00) begin
        last_wb_en = wb_en;
        last_wb_tag = wb_tag;
      end
    end

    repeat (30) @(posedge clk);
    foreach (seen[key]) $display("seen %s: %0d", key, seen[key]);
    $display("release seed %0d: %0d cycles, %0d results, %0d checks (%0d flagged), %0d reads, %0d internal compares, %0d core resets (%0d fills), %0d AXI resets",
             seed, traffic_cycles, results, checks, flagged, reads, internal_checks, core_resets, fills, axi_resets);
    $display("%0d output differences, %0d internal differences, %0d unknowns", output_errors, internal_errors, unknowns);
    if (ready_mask)
      $display("ready mask: %0d ready compares low in the working tree alone, in %0d aclk cycles that refuse transfers",
               masked_readies, refusing_cycles);
    if (output_errors == 0 && internal_errors == 0 && unknowns == 0 && results > 0 && checks > 0) begin
      $display("RELEASE PASS");
    end else begin
      $display("RELEASE FAIL");
      $error("release lockstep failed");
    end
    $finish;
  end

  // AXI on aclk: injector settings, arms and clears, enables and reads
  initial begin
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_wstrb = 4'hf;

    // the AXI traffic takes its own stream of the seed, so that each seed also varies the transfers
    void'($value$plusargs("seed=%d", axi_seed));
    process::self().srandom(axi_seed + 32'h0000_a5a5);
    repeat (4) @(posedge aclk);
    #0.1 s_axi_aresetn = 1'b1;
    forever begin
      @(posedge aclk);
      #0.1;
      axi_busy = 1'b0;
      if ($urandom_range(999) < axi_reset_rate) begin
        axi_resets++;
        seen["AXI reset"]++;
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        repeat (1 + $urandom_range(3)) @(posedge aclk);
        #0.1 s_axi_aresetn = 1'b1;
        continue;
      end
      if (ready_mask && in_reset) continue;
      axi_busy = 1'b1;
      case ($urandom_range(9))
        0, 1: begin
          // injector: coefficient bits of either format, some exponent, control and port bits
          logic [31:0] value;
          value = '0;
          value[9] = 1'($urandom_range(1));
          value[8] = $urandom_range(4) == 0;
          value[7:0] = 8'($urandom_range(value[9] ? 140 : 70));
          case ($urandom_range(5))
            0: value[10] = 1'b1;
            1: value[11] = 1'b1;
            default: ;
          endcase
          if (value[10]) value[7:0] = 8'($urandom_range(3));
          write(12'h010, value);
        end
        2, 3: write(12'h014, 32'h1);
        4: write(12'h014, 32'h2);
        5: write(12'h000, $urandom_range(7) == 0 ? 32'h0 : 32'h1);
        6, 7, 8: read(12'(4 * $urandom_range(6)));
        default: ;
      endcase
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    forever begin
      @(negedge aclk);
      if (awready[1] === 1'b1 || s_axi_aresetn === 1'b0) break;
    end
    @(posedge aclk);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic read(input logic [11:0] address);
    s_axi_araddr = address;
    last_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(negedge aclk);
      if (arready[1] === 1'b1 || s_axi_aresetn === 1'b0) break;
    end
    @(posedge aclk);
    reads++;
    #0.1 s_axi_arvalid = 1'b0;
  endtask

endmodule
