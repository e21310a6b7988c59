module dfu_residue3_gen #(
  parameter int BITS = 14,
  parameter bit SIGNED = 1'b0
) (
  input  logic [BITS-1:0] value,
  output logic [1:0]      r3
);

  localparam int PAIRS = (BITS + 1) / 2;
  localparam int LEVELS = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int LEAVES = 1 << LEVELS;

  function automatic logic [2:0] add3(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // base-4 digits, every power of 4 is 1 mod 3
  logic [2*PAIRS-1:0] padded;
  assign padded = (2*PAIRS)'(value);

  // one-hot residues, bit j set for the value j
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = LEAVES >> level;
    logic [2:0] node [COUNT];

    if (level == 0) begin : g_leaves
      for (genvar i = 0; i < COUNT; i++) begin : g_leaf
        if (i < PAIRS) begin : g_pair
          logic [1:0] pair;
          assign pair = padded[2*i +: 2];
          if (SIGNED && i == PAIRS - 1 && BITS % 2 == 0) begin : g_sign_high
            // the sign bit weighs -2 against this pair, which is 1 mod 3
            assign node[i] = {pair[1] & pair[0], pair[1] ^ pair[0], ~(pair[1] | pair[0])};
          end else if (SIGNED && i == PAIRS - 1) begin : g_sign_low
            // the sign bit alone weighs -1, which is 2 mod 3
            assign node[i] = {pair[0], 1'b0, ~pair[0]};
          end else begin : g_plain
            assign node[i] = {pair[1] & ~pair[0], pair[0] & ~pair[1], ~(pair[1] ^ pair[0])};
          end
        end else begin : g_pad
          assign node[i] = 3'b001;
        end
      end
    end else begin : g_merges
      for (genvar j = 0; j < COUNT; j++) begin : g_merge
        assign node[j] = add3(g_level[level-1].node[2*j], g_level[level-1].node[2*j+1]);
      end
    end
  end

  assign r3 = {g_level[LEVELS].node[0][2], g_level[LEVELS].node[0][1]};

endmodule
