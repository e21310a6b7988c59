module dfu_parity_predict
  import dfu_pkg::*;
(
  input  logic [1:0]   kind,
  input  logic         sign,
  input  logic [135:0] coef,
  input  logic [13:0]  exp,
  input  logic         fmt,
  input  logic [1:0]   op,
  input  logic [3:0]   cmp,
  output logic [13:0]  parity
);

  // Every bit of a small digit and bit 0 of a large digit appear once in the declet, and the remaining bits are
  // constant for each combination of large digits. Their parity is 1 when only the low digit is large or when the
  // high and middle digits both are.
  function automatic logic declet_parity(input logic [11:0] digits);
    logic high_large;
    logic middle_large;
    logic low_large;
    logic constant;
    high_large = digits[11];
    middle_large = digits[7];
    low_large = digits[3];
    constant = (high_large & middle_large) | (~high_large & ~middle_large & low_large);
    return digits[8] ^ digits[4] ^ digits[0] ^ (~high_large & (digits[10] ^ digits[9]))
         ^ (~middle_large & (digits[6] ^ digits[5])) ^ (~low_large & (digits[2] ^ digits[1])) ^ constant;
  endfunction

  function automatic logic leading_parity(input logic [3:0] leading);
    return leading[3] ? leading[0] : (leading[2] ^ leading[1] ^ leading[0]);
  endfunction

  // declets
  logic [10:0] declets;
  for (genvar index = 0; index < 11; index++) begin : g_declet
    assign declets[index] = declet_parity(coef[12 * index + 11:12 * index]);
  end

  // exponent continuation and combination of a finite result
  logic d64_continuation;
  logic d128_continuation;
  logic d64_combination;
  logic d128_combination;
  assign d64_continuation = ^exp[7:0];
  assign d128_continuation = ^exp[11:0];
  assign d64_combination = exp[9] ^ exp[8] ^ leading_parity(coef[63:60]);
  assign d128_combination = exp[13] ^ exp[12] ^ leading_parity(coef[135:132]);

  // by class; a class code of 3 is encoded as a nan
  logic finite;
  logic nan;
  logic payload;
  assign finite = kind == KIND_FINITE;
  assign nan = kind[1];
  assign payload = finite | nan;

  logic [13:0] d64;
  logic [13:0] d128;
  assign d64 = {5'd0, 1'b0, sign, nan | (finite & d64_combination), finite & d64_continuation, declets[4:0] & {5{payload}}};
  assign d128 = {sign, nan | (finite & d128_combination), finite & d128_continuation, declets & {11{payload}}};

  always_comb begin
    if (op == OP_CMP) begin
      parity = {13'd0, ^cmp};
    end else if (fmt == FMT_D128) begin
      parity = d128;
    end else begin
      parity = d64;
    end
  end

endmodule
