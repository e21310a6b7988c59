module dfu_declet_decode (
  input  logic [9:0]  declet,
  output logic [11:0] digits
);

  logic p;
  logic q;
  logic r;
  logic s;
  logic t;
  logic u;
  logic v;
  logic w;
  logic x;
  logic y;

  assign {p, q, r, s, t, u, v, w, x, y} = declet;

  always_comb begin
    if (!v) begin
      digits = {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
    end else begin
      case ({w, x, s, t}) inside
        4'b00??: digits = {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
        4'b01??: digits = {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
        4'b10??: digits = {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
        4'b1100: digits = {3'b100, r, 3'b100, u, 1'b0, p, q, y};
        4'b1101: digits = {3'b100, r, 1'b0, p, q, u, 3'b100, y};
        4'b1110: digits = {1'b0, p, q, r, 3'b100, u, 3'b100, y};
        // the 24 redundant declets land here, bits p and q ignored
        default: digits = {3'b100, r, 3'b100, u, 3'b100, y};
      endcase
    end
  end

endmodule
