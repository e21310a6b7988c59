module dfu_unpack
  import dfu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic [1:0]   s1_op,
  input  logic         s1_fmt,
  input  logic [2:0]   s1_rm,
  input  logic [127:0] opa_raw,
  input  logic [127:0] opb_raw,
  output logic         s2_valid,
  output logic [1:0]   s2_op,
  output logic         s2_fmt,
  output logic [2:0]   s2_rm,
  output logic         s2_a_sign,
  output logic [1:0]   s2_a_class,
  output logic [13:0]  s2_a_exp,
  output logic [135:0] s2_a_coef,
  output logic         s2_b_sign,
  output logic [1:0]   s2_b_class,
  output logic [13:0]  s2_b_exp,
  output logic [135:0] s2_b_coef
);

  logic         a_sign;
  logic [1:0]   a_class;
  logic [13:0]  a_exp;
  logic [135:0] a_coef;
  logic         b_sign;
  logic [1:0]   b_class;
  logic [13:0]  b_exp;
  logic [135:0] b_coef;

  dfu_unpack_operand u_a (
    .fmt    (s1_fmt),
    .raw    (opa_raw),
    .sign   (a_sign),
    .operand_class (a_class),
    .exp    (a_exp),
    .coef   (a_coef)
  );

  dfu_unpack_operand u_b (
    .fmt    (s1_fmt),
    .raw    (opb_raw),
    .sign   (b_sign),
    .operand_class (b_class),
    .exp    (b_exp),
    .coef   (b_coef)
  );

  // s2 registers
  logic s2_clk;

  dfu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  logic [63:0] s2_a_coef_low;
  logic [63:0] s2_b_coef_low;

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_fmt <= s1_fmt;
    s2_rm <= s1_rm;
    s2_a_sign <= a_sign;
    s2_a_class <= a_class;
    s2_a_exp <= a_exp;
    s2_a_coef_low <= a_coef[63:0];
    s2_b_sign <= b_sign;
    s2_b_class <= b_class;
    s2_b_exp <= b_exp;
    s2_b_coef_low <= b_coef[63:0];
  end

  // The top 18 digits are clocked for decimal128 operands only and read as zero behind a decimal64 one, which
  // decodes them as zero.
  logic s2_high_clk;
  logic [71:0] s2_a_coef_high;
  logic [71:0] s2_b_coef_high;

  dfu_clock_gate u_s2_high_gate (
    .clk       (clk),
    .enable    (s1_valid && s1_fmt == FMT_D128),
    .scan_en   (scan_en),
    .gated_clk (s2_high_clk)
  );

  always_ff @(posedge s2_high_clk) begin
    s2_a_coef_high <= a_coef[135:64];
    s2_b_coef_high <= b_coef[135:64];
  end

  assign s2_a_coef = {s2_a_coef_high & {72{s2_fmt}}, s2_a_coef_low};
  assign s2_b_coef = {s2_b_coef_high & {72{s2_fmt}}, s2_b_coef_low};

  decimal64_operands_have_no_high_digits: assert property (@(posedge clk) disable iff (reset)
    s1_valid && s1_fmt == FMT_D64 |-> a_coef[135:64] == '0 && b_coef[135:64] == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

endmodule
