module dfu_declet_encode (
  input  logic [11:0] digits,
  output logic [9:0]  declet
);

  logic a;
  logic b;
  logic c;
  logic d;
  logic e;
  logic f;
  logic g;
  logic h;
  logic i;
  logic j;
  logic k;
  logic m;

  assign {a, b, c, d, e, f, g, h, i, j, k, m} = digits;

  // a digit with bit 3 set gives only its bit 0, so a code above 9 encodes as the logic makes it
  always_comb begin
    case ({a, e, i})
      3'b000: declet = {b, c, d, f, g, h, 1'b0, j, k, m};
      3'b001: declet = {b, c, d, f, g, h, 1'b1, 2'b00, m};
      3'b010: declet = {b, c, d, j, k, h, 1'b1, 2'b01, m};
      3'b011: declet = {b, c, d, 2'b10, h, 1'b1, 2'b11, m};
      3'b100: declet = {j, k, d, f, g, h, 1'b1, 2'b10, m};
      3'b101: declet = {f, g, d, 2'b01, h, 1'b1, 2'b11, m};
      3'b110: declet = {j, k, d, 2'b00, h, 1'b1, 2'b11, m};
      default: declet = {2'b00, d, 2'b11, h, 1'b1, 2'b11, m};
    endcase
  end

endmodule
