module dfu_regfile
  import dfu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   wb_en_q,
  input  logic [6:0]   wb_tag_q,
  input  logic [127:0] wb_data_q,
  input  logic         rd_valid,
  input  logic         rd_fmt,
  input  logic [6:0]   rd_tag_a,
  input  logic [6:0]   rd_tag_b,
  output logic [127:0] opa_raw,
  output logic [127:0] opb_raw,
  output logic [3:0]   res_a_r9,
  output logic [1:0]   res_a_r3,
  output logic         res_a_ok,
  output logic [3:0]   res_b_r9,
  output logic [1:0]   res_b_r3,
  output logic         res_b_ok
);

  localparam int REGISTERS = 128;

  // macros
  logic [63:0] a_even;
  logic [63:0] a_odd;
  logic [63:0] b_even;
  logic [63:0] b_odd;

  dfu_sram_64x64 u_a_even (
    .clk           (clk),
    .read_enable   (rd_valid),
    .read_address  (rd_tag_a[6:1]),
    .read_data     (a_even),
    .write_enable  (wb_en_q[1]),
    .write_address (wb_tag_q[6:1]),
    .write_data    (wb_data_q[127:64])
  );

  dfu_sram_64x64 u_a_odd (
    .clk           (clk),
    .read_enable   (rd_valid),
    .read_address  (rd_tag_a[6:1]),
    .read_data     (a_odd),
    .write_enable  (wb_en_q[0]),
    .write_address (wb_tag_q[6:1]),
    .write_data    (wb_data_q[63:0])
  );

  dfu_sram_64x64 u_b_even (
    .clk           (clk),
    .read_enable   (rd_valid),
    .read_address  (rd_tag_b[6:1]),
    .read_data     (b_even),
    .write_enable  (wb_en_q[1]),
    .write_address (wb_tag_q[6:1]),
    .write_data    (wb_data_q[127:64])
  );

  dfu_sram_64x64 u_b_odd (
    .clk           (clk),
    .read_enable   (rd_valid),
    .read_address  (rd_tag_b[6:1]),
    .read_data     (b_odd),
    .write_enable  (wb_en_q[0]),
    .write_address (wb_tag_q[6:1]),
    .write_data    (wb_data_q[63:0])
  );

  // operand select after the read
  logic read_fmt;
  logic read_a_odd;
  logic read_b_odd;

  always_ff @(posedge clk) begin
    read_fmt <= rd_fmt;
    read_a_odd <= rd_tag_a[0];
    read_b_odd <= rd_tag_b[0];
  end

  always_comb begin
    if (read_fmt == FMT_D128) begin
      opa_raw = {a_even, a_odd};
      opb_raw = {b_even, b_odd};
    end else begin
      opa_raw = {64'd0, read_a_odd ? a_odd : a_even};
      opb_raw = {64'd0, read_b_odd ? b_odd : b_even};
    end
  end

  // writeback residues, decode stage
  logic [1:0]   decode_en;
  logic [5:0]   decode_row;
  logic [135:0] decode_d128_coef;
  logic [13:0]  decode_d128_exp;
  logic [59:0]  decode_even_trailing;
  logic [3:0]   decode_odd_leading;
  logic [9:0]   decode_odd_exp;
  logic [1:0]   decode_even_control;
  logic         decode_even_special;
  logic         decode_odd_special;
  logic [1:0]   decode_odd_control;

  logic [131:0] d128_trailing;
  logic [59:0]  even_trailing;

  for (genvar index = 0; index < 11; index++) begin : g_d128_declet
    dfu_declet_decode u_decode (
      .declet (wb_data_q[10 * index + 9:10 * index]),
      .digits (d128_trailing[12 * index + 11:12 * index])
    );
  end

  for (genvar index = 0; index < 5; index++) begin : g_d64_declet
    dfu_declet_decode u_even (
      .declet (wb_data_q[64 + 10 * index + 9:64 + 10 * index]),
      .digits (even_trailing[12 * index + 11:12 * index])
    );
  end

  // combination field: leading digit and exponent msbs
  function automatic logic [3:0] leading_digit(input logic [4:0] combination);
    if (combination[4:3] == 2'b11) begin
      return {3'b100, combination[0]};
    end
    return {1'b0, combination[2:0]};
  endfunction

  function automatic logic [1:0] exponent_msbs(input logic [4:1] combination);
    if (combination[4:3] == 2'b11) begin
      return combination[2:1];
    end
    return combination[4:3];
  endfunction

  // class code of a written value: 1 infinity, 2 quiet nan, 3 signaling nan
  function automatic logic [1:0] class_code(input logic [4:0] combination, input logic signaling);
    if (combination == 5'b11110) begin
      return 2'd1;
    end
    if (combination == 5'b11111) begin
      return {1'b1, signaling};
    end
    return 2'd0;
  endfunction

  logic [1:0] d128_class;
  logic [1:0] even_class;
  logic [1:0] odd_class;

  assign d128_class = class_code(wb_data_q[126:122], wb_data_q[121]);
  assign even_class = d128_class;
  assign odd_class = class_code(wb_data_q[62:58], wb_data_q[57]);

  // Each field is clocked only by a write that reads it: the even half's fields by a write of the even register, the
  // odd half's by a write of the odd register, the middle digits of a pair by a pair write, and the even trailing
  // digits by a write of the even register alone. The store stage reads a field only for such a write.
  logic decode_clk;
  logic decode_even_clk;
  logic decode_odd_clk;
  logic decode_pair_clk;
  logic decode_even_only_clk;

  dfu_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (wb_en_q != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  dfu_clock_gate u_decode_even_gate (
    .clk       (clk),
    .enable    (wb_en_q[1]),
    .scan_en   (scan_en),
    .gated_clk (decode_even_clk)
  );

  dfu_clock_gate u_decode_odd_gate (
    .clk       (clk),
    .enable    (wb_en_q[0]),
    .scan_en   (scan_en),
    .gated_clk (decode_odd_clk)
  );

  dfu_clock_gate u_decode_pair_gate (
    .clk       (clk),
    .enable    (wb_en_q == 2'b11),
    .scan_en   (scan_en),
    .gated_clk (decode_pair_clk)
  );

  dfu_clock_gate u_decode_even_only_gate (
    .clk       (clk),
    .enable    (wb_en_q == 2'b10),
    .scan_en   (scan_en),
    .gated_clk (decode_even_only_clk)
  );

  // an infinity or nan is kept with an exponent of 0 here and r9 = 0 at the store. The odd half's trailing digits,
  // the even half's leading digit and its exponent are bits of the decimal128 decode, so only that copy is stored.
  logic [3:0]  decode_even_leading;
  logic [71:0] decode_pair_middle;
  logic [59:0] decode_odd_trailing;

  always_ff @(posedge decode_clk) begin
    decode_row <= wb_tag_q[6:1];
  end

  always_ff @(posedge decode_even_clk) begin
    decode_even_leading <= leading_digit(wb_data_q[126:122]);
    decode_d128_exp <= (d128_class != 2'd0) ? 14'd0 : {exponent_msbs(wb_data_q[126:123]), wb_data_q[121:110]};
    decode_even_special <= even_class != 2'd0;
    decode_even_control <= control_residue(wb_data_q[127], even_class);
  end

  always_ff @(posedge decode_odd_clk) begin
    decode_odd_trailing <= d128_trailing[59:0];
    decode_odd_leading <= leading_digit(wb_data_q[62:58]);
    decode_odd_special <= odd_class != 2'd0;
    decode_odd_exp <= (odd_class != 2'd0) ? 10'd0 : {exponent_msbs(wb_data_q[62:59]), wb_data_q[57:50]};
    decode_odd_control <= control_residue(wb_data_q[63], odd_class);
  end

  always_ff @(posedge decode_pair_clk) begin
    decode_pair_middle <= d128_trailing[131:60];
  end

  always_ff @(posedge decode_even_only_clk) begin
    decode_even_trailing <= even_trailing;
  end

  assign decode_d128_coef = {decode_even_leading, decode_pair_middle, decode_odd_trailing};

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_en <= 2'b00;
    end else begin
      decode_en <= wb_en_q;
    end
  end

  // writeback residues, digit sum stage
  logic [3:0] d128_r9;
  logic [3:0] even_r9;
  logic [3:0] odd_r9;

  dfu_residue_gen #(.DIGITS(34)) u_d128_residue (
    .digits (decode_d128_coef),
    .r9     (d128_r9)
  );

  dfu_residue_gen #(.DIGITS(16)) u_even_residue (
    .digits ({decode_d128_coef[135:132], decode_even_trailing}),
    .r9     (even_r9)
  );

  dfu_residue_gen #(.DIGITS(16)) u_odd_residue (
    .digits ({decode_odd_leading, decode_d128_coef[59:0]}),
    .r9     (odd_r9)
  );

  logic [1:0] d128_exp_r3;
  logic [1:0] even_exp_r3;
  logic [1:0] odd_exp_r3;

  dfu_residue3_gen #(.BITS(14)) u_d128_exponent (
    .value (decode_d128_exp),
    .r3    (d128_exp_r3)
  );

  dfu_residue3_gen #(.BITS(10)) u_even_exponent (
    .value (decode_d128_exp[13:4]),
    .r3    (even_exp_r3)
  );

  dfu_residue3_gen #(.BITS(10)) u_odd_exponent (
    .value (decode_odd_exp),
    .r3    (odd_exp_r3)
  );

  // r3 covers exponent, sign and class; a pair's sign and class sit in the even half
  logic [1:0] d128_r3;
  logic [1:0] even_r3;
  logic [1:0] odd_r3;

  assign d128_r3 = add3(d128_exp_r3, decode_even_control);
  assign even_r3 = add3(even_exp_r3, decode_even_control);
  assign odd_r3 = add3(odd_exp_r3, decode_odd_control);

  logic [1:0] store_en;
  logic [5:0] store_row;
  logic       store_pair;
  logic [3:0] store_even_r9;
  logic [1:0] store_even_r3;
  logic [3:0] store_odd_r9;
  logic [1:0] store_odd_r3;

  logic store_clk;

  dfu_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (decode_en != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  // a pair keeps the residues of the decimal128 value with its even register
  always_ff @(posedge store_clk) begin
    store_row <= decode_row;
    store_pair <= decode_en == 2'b11;
    store_even_r9 <= decode_even_special ? 4'd0 : (decode_en == 2'b11) ? d128_r9 : even_r9;
    store_even_r3 <= (decode_en == 2'b11) ? d128_r3 : even_r3;
    store_odd_r9 <= decode_odd_special ? 4'd0 : odd_r9;
    store_odd_r3 <= odd_r3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_en <= 2'b00;
    end else begin
      store_en <= decode_en;
    end
  end

  // residue and format flops, written at the edge that ends cycle w+3
  logic [3:0] stored_r9 [REGISTERS];
  logic [1:0] stored_r3 [REGISTERS];
  logic       stored_pair [REGISTERS];

  for (genvar index = 0; index < REGISTERS; index++) begin : g_residue
    logic write;
    logic register_clk;

    assign write = store_row == 6'(index / 2) && store_en[(index % 2 == 0) ? 1 : 0];

    dfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (register_clk)
    );

    logic [3:0] r9;
    logic [1:0] r3;
    logic       pair;

    always_ff @(posedge register_clk) begin
      r9 <= (index % 2 == 0) ? store_even_r9 : store_odd_r9;
      r3 <= (index % 2 == 0) ? store_even_r3 : store_odd_r3;
      pair <= store_pair;
    end

    assign stored_r9[index] = r9;
    assign stored_r3[index] = r3;
    assign stored_pair[index] = pair;
  end

  // stored residues of the operands, usable when read in the written format
  logic [6:0] a_entry;
  logic [6:0] b_entry;
  logic       a_usable;
  logic       b_usable;

  assign a_entry = (rd_fmt == FMT_D128) ? {rd_tag_a[6:1], 1'b0} : rd_tag_a;
  assign b_entry = (rd_fmt == FMT_D128) ? {rd_tag_b[6:1], 1'b0} : rd_tag_b;

  // both formats read the pair flags of one row, so each port selects the row once
  logic a_even_pair;
  logic a_odd_pair;
  logic b_even_pair;
  logic b_odd_pair;

  assign a_even_pair = stored_pair[{rd_tag_a[6:1], 1'b0}];
  assign a_odd_pair = stored_pair[{rd_tag_a[6:1], 1'b1}];
  assign b_even_pair = stored_pair[{rd_tag_b[6:1], 1'b0}];
  assign b_odd_pair = stored_pair[{rd_tag_b[6:1], 1'b1}];

  always_comb begin
    if (rd_fmt == FMT_D128) begin
      a_usable = a_even_pair && a_odd_pair;
      b_usable = b_even_pair && b_odd_pair;
    end else begin
      a_usable = !(rd_tag_a[0] ? a_odd_pair : a_even_pair);
      b_usable = !(rd_tag_b[0] ? b_odd_pair : b_even_pair);
    end
  end

  always_ff @(posedge clk) begin
    res_a_r9 <= stored_r9[a_entry];
    res_a_r3 <= stored_r3[a_entry];
    res_a_ok <= a_usable;
    res_b_r9 <= stored_r9[b_entry];
    res_b_r3 <= stored_r3[b_entry];
    res_b_ok <= b_usable;
  end

endmodule
