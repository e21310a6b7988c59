module dfu_unpack_operand
  import dfu_pkg::*;
(
  input  logic         fmt,
  input  logic [127:0] raw,
  output logic         sign,
  output logic [1:0]   operand_class,
  output logic [13:0]  exp,
  output logic [135:0] coef
);

  // declets 0 to 4 sit at the same bits in both formats
  logic [131:0] trailing;

  for (genvar index = 0; index < 11; index++) begin : g_declet
    dfu_declet_decode u_decode (
      .declet (raw[10 * index + 9:10 * index]),
      .digits (trailing[12 * index + 11:12 * index])
    );
  end

  logic [4:0]  combination;
  logic        signaling;
  logic [3:0]  leading;
  logic [1:0]  exp_msbs;
  logic        special;

  assign sign = (fmt == FMT_D128) ? raw[127] : raw[63];
  assign combination = (fmt == FMT_D128) ? raw[126:122] : raw[62:58];
  assign signaling = (fmt == FMT_D128) ? raw[121] : raw[57];
  assign special = combination[4:1] == 4'b1111;

  always_comb begin
    if (combination[4:3] == 2'b11) begin
      leading = {3'b100, combination[0]};
      exp_msbs = combination[2:1];
    end else begin
      leading = {1'b0, combination[2:0]};
      exp_msbs = combination[4:3];
    end
  end

  always_comb begin
    if (!special) begin
      operand_class = CLASS_FINITE;
    end else if (!combination[0]) begin
      operand_class = CLASS_INF;
    end else if (signaling) begin
      operand_class = CLASS_SNAN;
    end else begin
      operand_class = CLASS_QNAN;
    end
  end

  // infinity: zero coefficient; nan: payload with a zero leading digit
  logic [3:0]   leading_kept;
  logic [131:0] trailing_kept;

  assign leading_kept = special ? 4'd0 : leading;
  assign trailing_kept = (special && !combination[0]) ? '0 : trailing;

  always_comb begin
    if (fmt == FMT_D128) begin
      exp = special ? 14'd0 : {exp_msbs, raw[121:110]};
      coef = {leading_kept, trailing_kept};
    end else begin
      exp = special ? 14'd0 : {4'd0, exp_msbs, raw[57:50]};
      coef = {72'd0, leading_kept, trailing_kept[59:0]};
    end
  end

endmodule
