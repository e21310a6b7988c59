module dfu_mul_final #(
  parameter int DIGITS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                s6_mul_valid,
  input  logic [8*DIGITS-1:0] s6_sum_row,
  input  logic [8*DIGITS-1:0] s6_carry_row,
  output logic                s8_mul_valid,
  output logic [8*DIGITS-1:0] s8_mul_prod
);

  localparam int HALF = DIGITS;

  function automatic logic [4:0] value_4221(input logic [3:0] code);
    return {2'b00, code[3], 2'b00} + {3'b000, code[2], 1'b0} + {3'b000, code[1], 1'b0} + {4'b0000, code[0]};
  endfunction

  // the low half is summed in cycle 7 and the high half, with the carry between them, in cycle 8
  function automatic logic [3:0] add_carry(input logic [4:0] digit_sum,
                                           input logic carry_in,
                                           input logic carry_out);
    logic [4:0] total;
    total = digit_sum + {4'd0, carry_in};
    if (carry_out) begin
      total = total - 5'd10;
    end
    return total[3:0];
  endfunction

  // digit sums
  logic [4:0] digit_sum [2*DIGITS];

  always_comb begin
    for (int k = 0; k < 2 * DIGITS; k++) begin
      digit_sum[k] = value_4221(s6_sum_row[4*k +: 4]) + value_4221(s6_carry_row[4*k +: 4]);
    end
  end

  // cycle 7: low half
  logic [HALF:0] low_carry;
  logic [4*HALF-1:0] low_digits;

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int k = 0; k < HALF; k++) begin
      low_carry[k] = carry;
      carry = (digit_sum[k] >= 5'd10) | ((digit_sum[k] == 5'd9) & carry);
      low_digits[4*k +: 4] = add_carry(digit_sum[k], low_carry[k], carry);
    end
    low_carry[HALF] = carry;
  end

  // stage 7 registers
  logic s7_clk;
  logic s7_mul_valid;
  logic [4*HALF-1:0] s7_low_digits;
  logic s7_middle_carry;
  logic [4:0] s7_high_sum [HALF];

  dfu_clock_gate u_clock_gate_s7 (
    .clk       (clk),
    .enable    (s6_mul_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_low_digits <= low_digits;
    s7_middle_carry <= low_carry[HALF];
    for (int k = 0; k < HALF; k++) begin
      s7_high_sum[k] <= digit_sum[HALF+k];
    end
  end

  // cycle 8: high half, carry out of the top digit dropped
  logic [HALF-1:0] high_carry;
  logic [4*HALF-1:0] high_digits;

  always_comb begin
    logic carry;
    carry = s7_middle_carry;
    for (int k = 0; k < HALF; k++) begin
      high_carry[k] = carry;
      carry = (s7_high_sum[k] >= 5'd10) | ((s7_high_sum[k] == 5'd9) & carry);
      high_digits[4*k +: 4] = add_carry(s7_high_sum[k], high_carry[k], carry);
    end
  end

  // stage 8 registers
  logic s8_clk;

  dfu_clock_gate u_clock_gate_s8 (
    .clk       (clk),
    .enable    (s7_mul_valid),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_mul_prod <= {high_digits, s7_low_digits};
  end

  // valid chain
  always_ff @(posedge clk) begin
    if (reset) begin
      s7_mul_valid <= 1'b0;
      s8_mul_valid <= 1'b0;
    end else begin
      s7_mul_valid <= s6_mul_valid;
      s8_mul_valid <= s7_mul_valid;
    end
  end

endmodule
