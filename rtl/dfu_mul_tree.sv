module dfu_mul_tree #(
  parameter int DIGITS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                s3_mul_valid,
  input  logic [4*DIGITS-1:0] s3_times1,
  input  logic [4*DIGITS:0]   s3_times2,
  input  logic [4*DIGITS+1:0] s3_times3,
  input  logic [4*DIGITS+1:0] s3_times4,
  input  logic [4*DIGITS+2:0] s3_times5,
  input  logic [DIGITS-1:0]   s3_negative,
  input  logic [5*DIGITS-1:0] s3_select,
  input  logic                s3_top_select,
  output logic                s6_mul_valid,
  output logic [8*DIGITS-1:0] s6_sum_row,
  output logic [8*DIGITS-1:0] s6_carry_row
);

  // the reduction schedule and the register spans are worked out for 17 rows
  localparam int SUPPORTED_DIGITS = 16;
  localparam int ROWS = DIGITS + 1;
  localparam int WIDTH = 8 * DIGITS;
  localparam int ROW_DIGITS = 2 * DIGITS;
  localparam int PP_BITS = 4 * DIGITS + 4;

  if (DIGITS != SUPPORTED_DIGITS) begin : g_unsupported
    $error("dfu_mul_tree supports 16 digits only");
  end

  // 4221 digit to 5211 digit of the same value
  function automatic logic [3:0] to_5211(input logic [3:0] code);
    logic [3:0] recoded;
    case (code)
      4'b0000: recoded = 4'b0000;
      4'b0001: recoded = 4'b0001;
      4'b0010: recoded = 4'b0011;
      4'b0011: recoded = 4'b0110;
      4'b0100: recoded = 4'b0100;
      4'b0101: recoded = 4'b0101;
      4'b0110: recoded = 4'b0111;
      4'b0111: recoded = 4'b1000;
      4'b1000: recoded = 4'b0111;
      4'b1001: recoded = 4'b1000;
      4'b1010: recoded = 4'b1010;
      4'b1011: recoded = 4'b1011;
      4'b1100: recoded = 4'b1001;
      4'b1101: recoded = 4'b1100;
      4'b1110: recoded = 4'b1110;
      default: recoded = 4'b1111;
    endcase
    return recoded;
  endfunction

  // decimal 3:2 counter on 4221 rows
  function automatic logic [WIDTH-1:0] sum_row(input logic [WIDTH-1:0] x,
                                               input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  // the majority row has weight two. a 4221 digit is doubled by recoding it to 5211 and shifting it
  // left by one bit, so its 5 bit becomes the weight-1 bit of the next digit. the carry out of the
  // top digit is dropped because the product is taken modulo 10^32.
  function automatic logic [WIDTH-1:0] carry_row(input logic [WIDTH-1:0] x,
                                                 input logic [WIDTH-1:0] y,
                                                 input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] majority;
    logic [WIDTH-1:0] doubled;
    logic [3:0] recoded;
    majority = (x & y) | (x & z) | (y & z);
    doubled = '0;
    for (int k = 0; k < ROW_DIGITS; k++) begin
      recoded = to_5211(majority[4*k +: 4]);
      doubled[4*k+1 +: 3] = recoded[2:0];
      if (k < ROW_DIGITS - 1) begin
        doubled[4*k+4] = recoded[3];
      end
    end
    return doubled;
  endfunction

  // multiples, zero-extended to 17 digits
  logic [PP_BITS-1:0] multiple [1:5];

  assign multiple[1] = PP_BITS'(s3_times1);
  assign multiple[2] = PP_BITS'(s3_times2);
  assign multiple[3] = PP_BITS'(s3_times3);
  assign multiple[4] = PP_BITS'(s3_times4);
  assign multiple[5] = PP_BITS'(s3_times5);

  // a negative row is its inverted multiple plus one in its lowest digit, and the next row carries
  // that one in the free digit below its own. row i holds 8 + ~sign at digit i + 17, and row 0 holds
  // 9 * sign at digit 17 and ~sign at digit 18, which together extend the signs modulo 10^32.
  logic [WIDTH-1:0] partial [ROWS];

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [PP_BITS-1:0] chosen;
      chosen = '0;
      for (int k = 1; k <= 5; k++) begin
        chosen = chosen | ({PP_BITS{s3_select[5*i+k-1]}} & multiple[k]);
      end
      chosen = chosen ^ {PP_BITS{s3_negative[i]}};
      partial[i] = WIDTH'(chosen) << (4 * i);
      if (i > 0) begin
        partial[i][4*(i-1)] = s3_negative[i-1];
      end
      if (i == 0) begin
        partial[i][4*DIGITS+4 +: 4] = {4{s3_negative[0]}};
        partial[i][4*DIGITS+8] = ~s3_negative[0];
      end else if (i + DIGITS + 1 < ROW_DIGITS) begin
        partial[i][4*(i+DIGITS+1) +: 4] = {3'b111, ~s3_negative[i]};
      end
    end
    partial[DIGITS] = {s3_times1 & {4*DIGITS{s3_top_select}}, {4*DIGITS{1'b0}}};
    partial[DIGITS][4*(DIGITS-1)] = s3_negative[DIGITS-1];
  end

  // cycle 4: 17 -> 12 -> 8 -> 6 rows
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g] = sum_row(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = carry_row(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[10] = partial[15];
    level1[11] = partial[16];

    for (int g = 0; g < 4; g++) begin
      level2[2*g] = sum_row(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = carry_row(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = sum_row(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = carry_row(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
  end

  // register spans are the digits of each row that can be nonzero. digits outside them are zero by
  // construction and are not stored.
  localparam int S4_ROWS = 6;
  localparam int S4_LOW [S4_ROWS] = '{0, 0, 5, 8, 12, 14};
  localparam int S4_HIGH [S4_ROWS] = '{25, 23, 31, 29, 31, 31};
  localparam int S5_ROWS = 3;
  localparam int S5_LOW [S5_ROWS] = '{0, 0, 12};
  localparam int S5_HIGH [S5_ROWS] = '{31, 31, 31};

  // stage 4 registers
  logic s4_clk;
  logic s4_mul_valid;
  logic [WIDTH-1:0] s4_row [S4_ROWS];

  dfu_clock_gate u_clock_gate_s4 (
    .clk       (clk),
    .enable    (s3_mul_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  for (genvar r = 0; r < S4_ROWS; r++) begin : g_s4_row
    localparam int LOW = S4_LOW[r];
    localparam int HIGH = S4_HIGH[r];
    logic [4*(HIGH-LOW+1)-1:0] bank;

    always_ff @(posedge s4_clk) begin
      bank <= level3[r][4*HIGH+3:4*LOW];
    end

    assign s4_row[r] = WIDTH'(bank) << (4 * LOW);
  end

  // cycle 5: 6 -> 4 -> 3 rows
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level4[2*g] = sum_row(s4_row[3*g], s4_row[3*g+1], s4_row[3*g+2]);
      level4[2*g+1] = carry_row(s4_row[3*g], s4_row[3*g+1], s4_row[3*g+2]);
    end

    level5[0] = sum_row(level4[0], level4[1], level4[2]);
    level5[1] = carry_row(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  // stage 5 registers
  logic s5_clk;
  logic s5_mul_valid;
  logic [WIDTH-1:0] s5_row [S5_ROWS];

  dfu_clock_gate u_clock_gate_s5 (
    .clk       (clk),
    .enable    (s4_mul_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  for (genvar r = 0; r < S5_ROWS; r++) begin : g_s5_row
    localparam int LOW = S5_LOW[r];
    localparam int HIGH = S5_HIGH[r];
    logic [4*(HIGH-LOW+1)-1:0] bank;

    always_ff @(posedge s5_clk) begin
      bank <= level5[r][4*HIGH+3:4*LOW];
    end

    assign s5_row[r] = WIDTH'(bank) << (4 * LOW);
  end

  // cycle 6: 3 -> 2 rows
  logic s6_clk;

  dfu_clock_gate u_clock_gate_s6 (
    .clk       (clk),
    .enable    (s5_mul_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_sum_row <= sum_row(s5_row[0], s5_row[1], s5_row[2]);
    s6_carry_row <= carry_row(s5_row[0], s5_row[1], s5_row[2]);
  end

  // valid chain
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_mul_valid <= 1'b0;
      s5_mul_valid <= 1'b0;
      s6_mul_valid <= 1'b0;
    end else begin
      s4_mul_valid <= s3_mul_valid;
      s5_mul_valid <= s4_mul_valid;
      s6_mul_valid <= s5_mul_valid;
    end
  end

endmodule
