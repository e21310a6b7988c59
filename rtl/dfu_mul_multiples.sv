module dfu_mul_multiples #(
  parameter int DIGITS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                s2_mul_valid,
  input  logic [4*DIGITS-1:0] s2_a_coef,
  input  logic [4*DIGITS-1:0] s2_b_coef,
  output logic                s3_mul_valid,
  output logic [4*DIGITS-1:0] s3_times1,
  output logic [4*DIGITS:0]   s3_times2,
  output logic [4*DIGITS+1:0] s3_times3,
  output logic [4*DIGITS+1:0] s3_times4,
  output logic [4*DIGITS+2:0] s3_times5,
  output logic [DIGITS-1:0]   s3_negative,
  output logic [5*DIGITS-1:0] s3_select,
  output logic                s3_top_select
);

  // multiples leave in bcd-4221 code, whose inverted bits give the nine's complement. the top digit
  // of kA is below k and the code puts the values 0 to 4 into bits 2:0, so only those bits are kept.
  function automatic logic [3:0] to_4221(input logic [3:0] bcd);
    logic [3:0] code;
    code[3] = bcd[3] | (bcd[2] & bcd[1]);
    code[2] = bcd[3] | (bcd[2] & ~bcd[1]);
    code[1] = bcd[3] | bcd[2] | bcd[1];
    code[0] = bcd[0];
    return code;
  endfunction

  function automatic logic [4*DIGITS+3:0] to_4221_row(input logic [4*DIGITS+3:0] bcd);
    logic [4*DIGITS+3:0] code;
    for (int k = 0; k <= DIGITS; k++) begin
      code[4*k +: 4] = to_4221(bcd[4*k +: 4]);
    end
    return code;
  endfunction

  // doubling without carry propagation: each digit takes one from a lower digit of 5 or more
  function automatic logic [4*DIGITS+3:0] double_bcd(input logic [4*DIGITS+3:0] value);
    logic [4*DIGITS+3:0] result;
    logic [4:0] twice;
    logic lower_carry;
    for (int k = 0; k <= DIGITS; k++) begin
      twice = {value[4*k +: 4], 1'b0};
      lower_carry = (k > 0) && (value[4*k-4 +: 4] >= 4'd5);
      if (twice >= 5'd10) begin
        twice = twice - 5'd10;
      end
      result[4*k +: 4] = twice[3:0] | {3'b000, lower_carry};
    end
    return result;
  endfunction

  logic [4*DIGITS+3:0] times1_bcd;
  logic [4*DIGITS+3:0] times2_bcd;
  logic [4*DIGITS+3:0] times3_bcd;
  logic [4*DIGITS+3:0] times4_bcd;
  logic [4*DIGITS+3:0] times5_bcd;
  logic [4*DIGITS-1:0] times1_code;
  logic [4*DIGITS:0] times2_code;
  logic [4*DIGITS+1:0] times3_code;
  logic [4*DIGITS+1:0] times4_code;
  logic [4*DIGITS+2:0] times5_code;

  // easy multiples
  assign times1_bcd = {4'd0, s2_a_coef};
  assign times2_bcd = double_bcd(times1_bcd);
  assign times4_bcd = double_bcd(times2_bcd);

  // 5A digit: five times the low bit of the digit plus half of the digit below
  always_comb begin
    for (int k = 0; k <= DIGITS; k++) begin
      times5_bcd[4*k +: 4] = times1_bcd[4*k] ? 4'd5 : 4'd0;
      if (k > 0) begin
        times5_bcd[4*k +: 4] = times5_bcd[4*k +: 4] + {1'b0, times1_bcd[4*k-3 +: 3]};
      end
    end
  end

  // 3A = A + 2A, the only multiple with a carry chain
  logic [DIGITS+1:0] triple_carry;
  logic [4:0] triple_digit_sum [DIGITS+1];

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int k = 0; k <= DIGITS; k++) begin
      triple_digit_sum[k] = {1'b0, times1_bcd[4*k +: 4]} + {1'b0, times2_bcd[4*k +: 4]};
      triple_carry[k] = carry;
      carry = (triple_digit_sum[k] >= 5'd10) | ((triple_digit_sum[k] == 5'd9) & carry);
    end
    triple_carry[DIGITS+1] = carry;
  end

  always_comb begin
    for (int k = 0; k <= DIGITS; k++) begin
      logic [4:0] total;
      total = triple_digit_sum[k] + {4'd0, triple_carry[k]};
      if (triple_carry[k+1]) begin
        total = total - 5'd10;
      end
      times3_bcd[4*k +: 4] = total[3:0];
    end
  end

  assign times1_code = (4*DIGITS)'(to_4221_row(times1_bcd));
  assign times2_code = (4*DIGITS+1)'(to_4221_row(times2_bcd));
  assign times3_code = (4*DIGITS+2)'(to_4221_row(times3_bcd));
  assign times4_code = (4*DIGITS+2)'(to_4221_row(times4_bcd));
  assign times5_code = (4*DIGITS+3)'(to_4221_row(times5_bcd));

  // multiplier digits are recoded to signed digits -5..5 without a carry chain. a digit of 5 or more
  // passes one to the digit above and turns negative, and the top transfer selects an extra row of 1A.
  logic [DIGITS:0] transfer;
  logic [DIGITS-1:0] negative;
  logic [5*DIGITS-1:0] select;

  always_comb begin
    transfer[0] = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [3:0] digit;
      logic [3:0] magnitude;
      digit = s2_b_coef[4*i +: 4];
      transfer[i+1] = digit >= 4'd5;
      if (transfer[i+1]) begin
        magnitude = 4'd10 - digit - {3'b000, transfer[i]};
      end else begin
        magnitude = digit + {3'b000, transfer[i]};
      end
      negative[i] = transfer[i+1];
      for (int k = 1; k <= 5; k++) begin
        select[5*i+k-1] = magnitude == 4'(k);
      end
    end
  end

  // stage 3 registers
  logic s3_clk;

  dfu_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (s2_mul_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_times1 <= times1_code;
    s3_times2 <= times2_code;
    s3_times3 <= times3_code;
    s3_times4 <= times4_code;
    s3_times5 <= times5_code;
    s3_negative <= negative;
    s3_select <= select;
    s3_top_select <= transfer[DIGITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_mul_valid <= 1'b0;
    end else begin
      s3_mul_valid <= s2_mul_valid;
    end
  end

  // nothing enters stage 3 at a reset, so the tree's stage 4 gate stays shut in the cycle after it
  multiply_stage3_empty_after_reset: assert property (@(posedge clk) reset |=> !s3_mul_valid);

endmodule
