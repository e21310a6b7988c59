package dfu_pkg;

  // operations
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_SUB = 2'd1;
  localparam logic [1:0] OP_CMP = 2'd2;
  localparam logic [1:0] OP_MUL = 2'd3;

  // formats
  localparam logic FMT_D64 = 1'b0;
  localparam logic FMT_D128 = 1'b1;

  // rounding directions
  localparam logic [2:0] RM_NEAREST_EVEN = 3'd0;
  localparam logic [2:0] RM_TOWARD_ZERO = 3'd1;
  localparam logic [2:0] RM_UPWARD = 3'd2;
  localparam logic [2:0] RM_DOWNWARD = 3'd3;
  localparam logic [2:0] RM_NEAREST_AWAY = 3'd4;

  // operand classes
  localparam logic [1:0] CLASS_FINITE = 2'd0;
  localparam logic [1:0] CLASS_INF = 2'd1;
  localparam logic [1:0] CLASS_QNAN = 2'd2;
  localparam logic [1:0] CLASS_SNAN = 2'd3;

  // result kinds
  localparam logic [1:0] KIND_FINITE = 2'd0;
  localparam logic [1:0] KIND_INF = 2'd1;
  localparam logic [1:0] KIND_NAN = 2'd2;

  // compare outcome bits
  localparam int CMP_LESS = 0;
  localparam int CMP_EQUAL = 1;
  localparam int CMP_GREATER = 2;
  localparam int CMP_UNORDERED = 3;

  // flag bits of res_flags
  localparam int FLAG_INEXACT = 0;
  localparam int FLAG_UNDERFLOW = 1;
  localparam int FLAG_OVERFLOW = 2;
  localparam int FLAG_DIVIDE = 3;
  localparam int FLAG_INVALID = 4;

  // format limits, biased exponents
  localparam int D64_DIGITS = 16;
  localparam int D128_DIGITS = 34;
  localparam int D64_BIAS = 398;
  localparam int D128_BIAS = 6176;
  localparam int D64_EXP_MAX = 767;
  localparam int D128_EXP_MAX = 12287;

  // coefficient and window sizes
  localparam int COEF_DIGITS = 34;
  localparam int WINDOW_DIGITS = 37;
  localparam int PRODUCT_DIGITS = 32;

  // mod-3 arithmetic on residues 0 to 2
  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    return 2'(({1'b0, a} + {1'b0, b}) % 3'd3);
  endfunction

  function automatic logic [1:0] sub3(input logic [1:0] a, input logic [1:0] b);
    return add3(a, (b == 2'd0) ? 2'd0 : 2'(3'd3 - {1'b0, b}));
  endfunction

  // sign plus class code, mod 3; the class code is at its binary weight, so code 3 counts as 0
  function automatic logic [1:0] control_residue(input logic sign, input logic [1:0] class_code);
    return add3({1'b0, sign}, (class_code == 2'd3) ? 2'd0 : class_code);
  endfunction

endpackage
