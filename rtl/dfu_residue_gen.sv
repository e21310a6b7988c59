module dfu_residue_gen #(
  parameter int DIGITS = 34
) (
  input  logic [4*DIGITS-1:0] digits,
  output logic [3:0]          r9
);

  localparam int LEVELS = (DIGITS > 1) ? $clog2(DIGITS) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // A partial residue is three one-hot base-3 digits (high, low, carry) worth
  // 3 * (high + carry) + low mod 9. The carry out of the low digits is kept
  // apart and folded into the high digit only at the root, so every merge is
  // one level of and-or rotations.
  function automatic logic [2:0] add3(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // every 4-bit code at its binary weight, codes above 9 included
  function automatic logic [5:0] leaf(input logic [3:0] code);
    logic [5:0] base3;
    case (code)
      4'd0, 4'd9: base3 = {3'b001, 3'b001};
      4'd1, 4'd10: base3 = {3'b001, 3'b010};
      4'd2, 4'd11: base3 = {3'b001, 3'b100};
      4'd3, 4'd12: base3 = {3'b010, 3'b001};
      4'd4, 4'd13: base3 = {3'b010, 3'b010};
      4'd5, 4'd14: base3 = {3'b010, 3'b100};
      4'd6, 4'd15: base3 = {3'b100, 3'b001};
      4'd7: base3 = {3'b100, 3'b010};
      default: base3 = {3'b100, 3'b100};
    endcase
    return base3;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = LEAVES >> level;
    logic [2:0] high [COUNT];
    logic [2:0] low [COUNT];
    logic [2:0] carry [COUNT];

    if (level == 0) begin : g_leaves
      for (genvar i = 0; i < COUNT; i++) begin : g_leaf
        if (i < DIGITS) begin : g_digit
          logic [5:0] base3;
          assign base3 = leaf(digits[4*i +: 4]);
          assign high[i] = base3[5:3];
          assign low[i] = base3[2:0];
        end else begin : g_pad
          assign high[i] = 3'b001;
          assign low[i] = 3'b001;
        end
        assign carry[i] = 3'b001;
      end
    end else begin : g_merges
      for (genvar j = 0; j < COUNT; j++) begin : g_merge
        logic [2:0] low_a;
        logic [2:0] low_b;
        logic wrap;
        logic [2:0] carry_sum;
        assign low_a = g_level[level-1].low[2*j];
        assign low_b = g_level[level-1].low[2*j+1];
        assign wrap = (low_a[1] & low_b[2]) | (low_a[2] & low_b[1]) | (low_a[2] & low_b[2]);
        assign carry_sum = add3(g_level[level-1].carry[2*j], g_level[level-1].carry[2*j+1]);
        assign low[j] = add3(low_a, low_b);
        assign high[j] = add3(g_level[level-1].high[2*j], g_level[level-1].high[2*j+1]);
        assign carry[j] = wrap ? {carry_sum[1:0], carry_sum[2]} : carry_sum;
      end
    end
  end

  // root
  logic [2:0] root_high;
  logic [2:0] root_low;
  assign root_high = add3(g_level[LEVELS].high[0], g_level[LEVELS].carry[0]);
  assign root_low = g_level[LEVELS].low[0];

  always_comb begin
    case ({root_high, root_low})
      {3'b001, 3'b001}: r9 = 4'd0;
      {3'b001, 3'b010}: r9 = 4'd1;
      {3'b001, 3'b100}: r9 = 4'd2;
      {3'b010, 3'b001}: r9 = 4'd3;
      {3'b010, 3'b010}: r9 = 4'd4;
      {3'b010, 3'b100}: r9 = 4'd5;
      {3'b100, 3'b001}: r9 = 4'd6;
      {3'b100, 3'b010}: r9 = 4'd7;
      default: r9 = 4'd8;
    endcase
  end

endmodule
