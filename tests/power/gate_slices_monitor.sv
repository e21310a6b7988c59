module gate_slices_monitor;

  import dfu_pkg::*;

  localparam int ENABLES = 25;

  // finite multiplies by stage; stage 2 has no kind register yet, so both operand classes stand for it
  logic multiply_s2;
  logic multiply_s3;
  logic multiply_s4;
  logic multiply_s5;
  logic multiply_s6;
  logic multiply_s7;

  assign multiply_s2 = dfu_tb.dut.u_align.s2_op == OP_MUL && dfu_tb.dut.u_align.s2_a_class == CLASS_FINITE
                       && dfu_tb.dut.u_align.s2_b_class == CLASS_FINITE;
  assign multiply_s3 = dfu_tb.dut.u_align.s3_op == OP_MUL && dfu_tb.dut.u_align.s3_kind == KIND_FINITE;
  assign multiply_s4 = dfu_tb.dut.u_bcd_add.s4_op == OP_MUL && dfu_tb.dut.u_bcd_add.s4_kind == KIND_FINITE;
  assign multiply_s5 = dfu_tb.dut.u_bcd_add.s5_op == OP_MUL && dfu_tb.dut.u_bcd_add.s5_kind == KIND_FINITE;
  assign multiply_s6 = dfu_tb.dut.u_bcd_add.s6_op == OP_MUL && dfu_tb.dut.u_bcd_add.s6_kind == KIND_FINITE;
  assign multiply_s7 = dfu_tb.dut.u_bcd_add.s7_op == OP_MUL && dfu_tb.dut.u_bcd_add.s7_kind == KIND_FINITE;

  // enables, today's gates first
  string names [ENABLES] = '{
    "u_unpack.s1_valid", "u_align.s2_valid", "u_align.s3_valid", "u_bcd_add.s4_valid", "u_bcd_add.s5_valid",
    "u_bcd_add.s6_valid", "u_bcd_add.s7_valid", "u_round.s9_valid", "u_regfile.wb_en_any",
    "u_unpack.s1_valid_d128", "u_align.s2_valid_d128", "u_align.s2_valid_no_multiply",
    "u_align.s3_valid_no_multiply", "u_bcd_add.s4_valid_no_multiply", "u_bcd_add.s5_valid_no_multiply",
    "u_bcd_add.s6_valid_no_multiply", "u_bcd_add.s7_valid_no_multiply", "u_round.s9_valid_d128",
    "u_regfile.wb_en_pair", "u_regfile.wb_en_even_only", "u_regfile.wb_en_even", "u_regfile.wb_en_odd",
    "u_unpack.s1_valid_d64_multiply", "u_unpack.s1_valid_compare", "u_regfile.wb_en_odd_only"
  };
  logic [ENABLES-1:0] high;

  always_comb begin
    high[0] = dfu_tb.dut.u_unpack.s1_valid;
    high[1] = dfu_tb.dut.u_align.s2_valid;
    high[2] = dfu_tb.dut.u_align.s3_valid;
    high[3] = dfu_tb.dut.u_bcd_add.s4_valid;
    high[4] = dfu_tb.dut.u_bcd_add.s5_valid;
    high[5] = dfu_tb.dut.u_bcd_add.s6_valid;
    high[6] = dfu_tb.dut.u_bcd_add.s7_valid;
    high[7] = dfu_tb.dut.u_round.s9_valid;
    high[8] = dfu_tb.dut.u_regfile.wb_en_q != 2'b00;
    high[9] = dfu_tb.dut.u_unpack.s1_valid && dfu_tb.dut.u_unpack.s1_fmt;
    high[10] = dfu_tb.dut.u_align.s2_valid && dfu_tb.dut.u_align.s2_fmt;
    high[11] = dfu_tb.dut.u_align.s2_valid && !multiply_s2;
    high[12] = dfu_tb.dut.u_align.s3_valid && !multiply_s3;
    high[13] = dfu_tb.dut.u_bcd_add.s4_valid && !multiply_s4;
    high[14] = dfu_tb.dut.u_bcd_add.s5_valid && !multiply_s5;
    high[15] = dfu_tb.dut.u_bcd_add.s6_valid && !multiply_s6;
    high[16] = dfu_tb.dut.u_bcd_add.s7_valid && !multiply_s7;
    high[17] = dfu_tb.dut.u_round.s9_valid && dfu_tb.dut.u_round.s9_fmt;
    high[18] = dfu_tb.dut.u_regfile.wb_en_q == 2'b11;
    high[19] = dfu_tb.dut.u_regfile.wb_en_q == 2'b10;
    high[20] = dfu_tb.dut.u_regfile.wb_en_q[1];
    high[21] = dfu_tb.dut.u_regfile.wb_en_q[0];
    high[22] = dfu_tb.dut.u_unpack.s1_valid && dfu_tb.dut.u_unpack.s1_fmt == FMT_D64
               && dfu_tb.dut.u_unpack.s1_op == OP_MUL;
    high[23] = dfu_tb.dut.u_unpack.s1_valid && dfu_tb.dut.u_unpack.s1_op == OP_CMP;
    high[24] = dfu_tb.dut.u_regfile.wb_en_q == 2'b01;
  end

  // counts over every rising edge of the core clock; an unknown enable counts as low
  longint cycles;
  longint counts [ENABLES];

  initial begin
    cycles = 0;
    foreach (counts[index]) counts[index] = 0;
  end

  always @(posedge dfu_tb.clk) begin
    cycles <= cycles + 1;
    foreach (counts[index]) if (high[index] === 1'b1) counts[index] <= counts[index] + 1;
  end

  final begin
    foreach (names[index]) $display("enable %s %0d %0d", names[index], counts[index], cycles);
  end

endmodule
