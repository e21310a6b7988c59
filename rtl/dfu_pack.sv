module dfu_pack
  import dfu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         s10_valid,
  input  logic [1:0]   s10_op,
  input  logic         s10_fmt,
  input  logic [1:0]   s10_kind,
  input  logic         s10_sign,
  input  logic [135:0] s10_coef,
  input  logic [13:0]  s10_exp,
  input  logic [4:0]   s10_flags,
  input  logic [3:0]   s10_cmp,
  input  logic         s10_tag_valid,
  input  logic [6:0]   s10_tag,
  input  logic         s10_port_flip,
  input  logic [6:0]   s10_port_index,
  output logic         res_valid,
  output logic [6:0]   res_tag,
  output logic [127:0] res_data,
  output logic [4:0]   res_flags,
  output logic [13:0]  s11_parity,
  output logic         s11_parity_fmt
);

  // trailing declets, 0 to 4 shared by both formats
  logic [109:0] declets;

  for (genvar index = 0; index < 11; index++) begin : g_declet
    dfu_declet_encode u_encode (
      .digits (s10_coef[12 * index + 11:12 * index]),
      .declet (declets[10 * index + 9:10 * index])
    );
  end

  function automatic logic [4:0] combination(input logic [1:0] exp_msbs, input logic [3:0] leading);
    if (leading[3]) begin
      return {2'b11, exp_msbs, leading[0]};
    end
    return {exp_msbs, leading[2:0]};
  endfunction

  logic [63:0]  d64;
  logic [127:0] d128;

  always_comb begin
    case (s10_kind)
      KIND_FINITE: begin
        d64 = {s10_sign, combination(s10_exp[9:8], s10_coef[63:60]), s10_exp[7:0], declets[49:0]};
        d128 = {s10_sign, combination(s10_exp[13:12], s10_coef[135:132]), s10_exp[11:0], declets};
      end
      KIND_INF: begin
        d64 = {s10_sign, 5'b11110, 58'd0};
        d128 = {s10_sign, 5'b11110, 122'd0};
      end
      default: begin
        d64 = {s10_sign, 5'b11111, 8'd0, declets[49:0]};
        d128 = {s10_sign, 5'b11111, 12'd0, declets};
      end
    endcase
  end

  logic [127:0] data;

  always_comb begin
    if (s10_op == OP_CMP) begin
      data = {124'd0, s10_cmp};
    end else if (s10_fmt == FMT_D128) begin
      data = d128;
    end else begin
      data = {64'd0, d64};
    end
  end

  // parity prediction from the BCD result register
  logic [13:0] parity;

  dfu_parity_predict u_predict (
    .kind   (s10_kind),
    .sign   (s10_sign),
    .coef   (s10_coef),
    .exp    (s10_exp),
    .fmt    (s10_fmt),
    .op     (s10_op),
    .cmp    (s10_cmp),
    .parity (parity)
  );

  // port injection, after the encoder
  logic [127:0] flip;
  for (genvar index = 0; index < 128; index++) begin : g_flip
    assign flip[index] = s10_port_flip & (s10_port_index == 7'(index));
  end

  port_flip_with_result: assert property (@(posedge clk) disable iff (reset) s10_port_flip |-> s10_tag_valid);

  // result port register and predicted parities
  logic port_clk;

  dfu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (s10_tag_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_tag <= s10_tag;
    res_data <= data ^ flip;
    res_flags <= s10_flags;
    s11_parity <= parity;
    s11_parity_fmt <= s10_fmt;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s10_tag_valid;
    end
  end

endmodule
