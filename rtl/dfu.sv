module dfu
  import dfu_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         iss_valid,
  input  logic [3:0]   iss_op,
  input  logic [2:0]   iss_rm,
  input  logic [6:0]   iss_src_a,
  input  logic [6:0]   iss_src_b,
  input  logic [6:0]   iss_dst,
  input  logic [1:0]   wb_en,
  input  logic [6:0]   wb_tag,
  input  logic [127:0] wb_data,
  output logic         res_valid,
  output logic [6:0]   res_tag,
  output logic [127:0] res_data,
  output logic [4:0]   res_flags,
  output logic         chk_valid,
  output logic         chk_err,
  output logic [6:0]   chk_tag,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // resets
  logic reset;
  logic areset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge aclk) begin
    areset <= !s_axi_aresetn;
  end

  // issue and writeback port registers
  logic         iss_valid_q;
  logic [3:0]   iss_op_q;
  logic [2:0]   iss_rm_q;
  logic [6:0]   iss_src_a_q;
  logic [6:0]   iss_src_b_q;
  logic [6:0]   iss_dst_q;
  logic [1:0]   wb_en_q;
  logic [6:0]   wb_tag_q;
  logic [127:0] wb_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid_q <= 1'b0;
      wb_en_q <= 2'b00;
    end else begin
      iss_valid_q <= iss_valid;
      wb_en_q <= wb_en;
    end
  end

  always_ff @(posedge clk) begin
    iss_op_q <= iss_op;
    iss_rm_q <= iss_rm;
    iss_src_a_q <= iss_src_a;
    iss_src_b_q <= iss_src_b;
    iss_dst_q <= iss_dst;
    wb_tag_q <= wb_tag;
    wb_data_q <= wb_data;
  end

  // scan chains are stitched in the layout
  assign scan_out = 12'd0;

  // issue
  logic       rd_valid;
  logic       rd_fmt;
  logic [6:0] rd_tag_a;
  logic [6:0] rd_tag_b;
  logic       s1_valid;
  logic [1:0] s1_op;
  logic       s1_fmt;
  logic [2:0] s1_rm;
  logic       illegal_pulse;
  logic       s10_tag_valid;
  logic [6:0] s10_tag;
  logic       s12_valid;
  logic [6:0] s12_tag;

  dfu_issue u_issue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .iss_valid_q   (iss_valid_q),
    .iss_op_q      (iss_op_q),
    .iss_rm_q      (iss_rm_q),
    .iss_src_a_q   (iss_src_a_q),
    .iss_src_b_q   (iss_src_b_q),
    .iss_dst_q     (iss_dst_q),
    .rd_valid      (rd_valid),
    .rd_fmt        (rd_fmt),
    .rd_tag_a      (rd_tag_a),
    .rd_tag_b      (rd_tag_b),
    .s1_valid      (s1_valid),
    .s1_op         (s1_op),
    .s1_fmt        (s1_fmt),
    .s1_rm         (s1_rm),
    .illegal_pulse (illegal_pulse),
    .s10_valid     (s10_tag_valid),
    .s10_tag       (s10_tag),
    .s12_valid     (s12_valid),
    .s12_tag       (s12_tag)
  );

  // register file
  logic [127:0] opa_raw;
  logic [127:0] opb_raw;
  logic [3:0]   res_a_r9;
  logic [1:0]   res_a_r3;
  logic         res_a_ok;
  logic [3:0]   res_b_r9;
  logic [1:0]   res_b_r3;
  logic         res_b_ok;

  dfu_regfile u_regfile (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .wb_en_q   (wb_en_q),
    .wb_tag_q  (wb_tag_q),
    .wb_data_q (wb_data_q),
    .rd_valid  (rd_valid),
    .rd_fmt    (rd_fmt),
    .rd_tag_a  (rd_tag_a),
    .rd_tag_b  (rd_tag_b),
    .opa_raw   (opa_raw),
    .opb_raw   (opb_raw),
    .res_a_r9  (res_a_r9),
    .res_a_r3  (res_a_r3),
    .res_a_ok  (res_a_ok),
    .res_b_r9  (res_b_r9),
    .res_b_r3  (res_b_r3),
    .res_b_ok  (res_b_ok)
  );

  // operand decode
  logic         s2_valid;
  logic [1:0]   s2_op;
  logic         s2_fmt;
  logic [2:0]   s2_rm;
  logic         s2_a_sign;
  logic [1:0]   s2_a_class;
  logic [13:0]  s2_a_exp;
  logic [135:0] s2_a_coef;
  logic         s2_b_sign;
  logic [1:0]   s2_b_class;
  logic [13:0]  s2_b_exp;
  logic [135:0] s2_b_coef;

  dfu_unpack u_unpack (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .s1_valid   (s1_valid),
    .s1_op      (s1_op),
    .s1_fmt     (s1_fmt),
    .s1_rm      (s1_rm),
    .opa_raw    (opa_raw),
    .opb_raw    (opb_raw),
    .s2_valid   (s2_valid),
    .s2_op      (s2_op),
    .s2_fmt     (s2_fmt),
    .s2_rm      (s2_rm),
    .s2_a_sign  (s2_a_sign),
    .s2_a_class (s2_a_class),
    .s2_a_exp   (s2_a_exp),
    .s2_a_coef  (s2_a_coef),
    .s2_b_sign  (s2_b_sign),
    .s2_b_class (s2_b_class),
    .s2_b_exp   (s2_b_exp),
    .s2_b_coef  (s2_b_coef)
  );

  // add path
  logic               s4_valid;
  logic [1:0]         s4_op;
  logic               s4_fmt;
  logic [2:0]         s4_rm;
  logic [1:0]         s4_kind;
  logic               s4_sign;
  logic               s4_sign_fixed;
  logic               s4_invalid;
  logic [3:0]         s4_cmp;
  logic [135:0]       s4_left;
  logic [143:0]       s4_right;
  logic [135:0]       s4_dropped;
  logic               s4_sticky;
  logic               s4_sub;
  logic               s4_swap;
  logic [1:0]         s4_exp_off_r3;
  logic signed [15:0] s4_exp;
  logic signed [15:0] s4_pref_exp;

  dfu_align u_align (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s2_valid      (s2_valid),
    .s2_op         (s2_op),
    .s2_fmt        (s2_fmt),
    .s2_rm         (s2_rm),
    .s2_a_sign     (s2_a_sign),
    .s2_a_class    (s2_a_class),
    .s2_a_exp      (s2_a_exp),
    .s2_a_coef     (s2_a_coef),
    .s2_b_sign     (s2_b_sign),
    .s2_b_class    (s2_b_class),
    .s2_b_exp      (s2_b_exp),
    .s2_b_coef     (s2_b_coef),
    .s4_valid      (s4_valid),
    .s4_op         (s4_op),
    .s4_fmt        (s4_fmt),
    .s4_rm         (s4_rm),
    .s4_kind       (s4_kind),
    .s4_sign       (s4_sign),
    .s4_sign_fixed (s4_sign_fixed),
    .s4_invalid    (s4_invalid),
    .s4_cmp        (s4_cmp),
    .s4_left       (s4_left),
    .s4_right      (s4_right),
    .s4_dropped    (s4_dropped),
    .s4_sticky     (s4_sticky),
    .s4_sub        (s4_sub),
    .s4_swap       (s4_swap),
    .s4_exp_off_r3 (s4_exp_off_r3),
    .s4_exp        (s4_exp),
    .s4_pref_exp   (s4_pref_exp)
  );

  logic               s8_valid;
  logic [1:0]         s8_op;
  logic               s8_fmt;
  logic [2:0]         s8_rm;
  logic [1:0]         s8_kind;
  logic               s8_sign;
  logic               s8_invalid;
  logic [147:0]       s8_coef;
  logic [5:0]         s8_coef_digits;
  logic signed [15:0] s8_exp;
  logic signed [15:0] s8_pref_exp;
  logic               s8_sticky;
  logic [3:0]         s8_cmp;
  logic               s8_chk_swap;
  logic               s8_chk_sub;
  logic               s8_chk_neg;
  logic               s8_chk_borrow;
  logic [3:0]         s8_chk_drop_r9;
  logic [1:0]         s8_chk_exp_off_r3;
  logic               s8_chk_zero;

  dfu_bcd_add u_bcd_add (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .s4_valid          (s4_valid),
    .s4_op             (s4_op),
    .s4_fmt            (s4_fmt),
    .s4_rm             (s4_rm),
    .s4_kind           (s4_kind),
    .s4_sign           (s4_sign),
    .s4_sign_fixed     (s4_sign_fixed),
    .s4_invalid        (s4_invalid),
    .s4_cmp            (s4_cmp),
    .s4_left           (s4_left),
    .s4_right          (s4_right),
    .s4_dropped        (s4_dropped),
    .s4_sticky         (s4_sticky),
    .s4_sub            (s4_sub),
    .s4_swap           (s4_swap),
    .s4_exp_off_r3     (s4_exp_off_r3),
    .s4_exp            (s4_exp),
    .s4_pref_exp       (s4_pref_exp),
    .s8_valid          (s8_valid),
    .s8_op             (s8_op),
    .s8_fmt            (s8_fmt),
    .s8_rm             (s8_rm),
    .s8_kind           (s8_kind),
    .s8_sign           (s8_sign),
    .s8_invalid        (s8_invalid),
    .s8_coef           (s8_coef),
    .s8_coef_digits    (s8_coef_digits),
    .s8_exp            (s8_exp),
    .s8_pref_exp       (s8_pref_exp),
    .s8_sticky         (s8_sticky),
    .s8_cmp            (s8_cmp),
    .s8_chk_swap       (s8_chk_swap),
    .s8_chk_sub        (s8_chk_sub),
    .s8_chk_neg        (s8_chk_neg),
    .s8_chk_borrow     (s8_chk_borrow),
    .s8_chk_drop_r9    (s8_chk_drop_r9),
    .s8_chk_exp_off_r3 (s8_chk_exp_off_r3),
    .s8_chk_zero       (s8_chk_zero)
  );

  // multiply path
  logic         s3_mul_valid;
  logic [63:0]  s3_times1;
  logic [64:0]  s3_times2;
  logic [65:0]  s3_times3;
  logic [65:0]  s3_times4;
  logic [66:0]  s3_times5;
  logic [15:0]  s3_negative;
  logic [79:0]  s3_select;
  logic         s3_top_select;
  logic         s6_mul_valid;
  logic [127:0] s6_sum_row;
  logic [127:0] s6_carry_row;
  logic         s8_mul_valid;
  logic [127:0] s8_mul_prod;

  dfu_mul_multiples u_mul_multiples (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s2_mul_valid  (s2_valid && s2_op == OP_MUL),
    .s2_a_coef     (s2_a_coef[63:0]),
    .s2_b_coef     (s2_b_coef[63:0]),
    .s3_mul_valid  (s3_mul_valid),
    .s3_times1     (s3_times1),
    .s3_times2     (s3_times2),
    .s3_times3     (s3_times3),
    .s3_times4     (s3_times4),
    .s3_times5     (s3_times5),
    .s3_negative   (s3_negative),
    .s3_select     (s3_select),
    .s3_top_select (s3_top_select)
  );

  dfu_mul_tree u_mul_tree (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s3_mul_valid  (s3_mul_valid),
    .s3_times1     (s3_times1),
    .s3_times2     (s3_times2),
    .s3_times3     (s3_times3),
    .s3_times4     (s3_times4),
    .s3_times5     (s3_times5),
    .s3_negative   (s3_negative),
    .s3_select     (s3_select),
    .s3_top_select (s3_top_select),
    .s6_mul_valid  (s6_mul_valid),
    .s6_sum_row    (s6_sum_row),
    .s6_carry_row  (s6_carry_row)
  );

  dfu_mul_final u_mul_final (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .s6_mul_valid (s6_mul_valid),
    .s6_sum_row   (s6_sum_row),
    .s6_carry_row (s6_carry_row),
    .s8_mul_valid (s8_mul_valid),
    .s8_mul_prod  (s8_mul_prod)
  );

  // The multiply valids, which open the multiply path's gates, mark multiplies only. Both valid chains shift and reset
  // together, so a multiply valid set without a multiply reaches stage 8 unless a reset clears it first. The check is
  // off while rst_n is low, because the registers hold nothing to compare before the first reset edge.
  multiply_valid_only_for_multiply: assert property (@(posedge clk) disable iff (!rst_n)
    s8_mul_valid == (s8_valid && s8_op == OP_MUL));

  // rounding
  logic         check_enable;
  logic         inj_armed;
  logic         inj_fmt;
  logic         inj_field;
  logic         inj_control;
  logic         inj_port;
  logic [7:0]   inj_index;
  logic         inj_applied;
  logic         s10_valid;
  logic [1:0]   s10_op;
  logic         s10_fmt;
  logic [1:0]   s10_kind;
  logic         s10_sign;
  logic [135:0] s10_coef;
  logic [13:0]  s10_exp;
  logic [4:0]   s10_flags;
  logic [3:0]   s10_cmp;
  logic [3:0]   s10_chk_drop_r9;
  logic         s10_chk_inc;
  logic [1:0]   s10_chk_adj_r3;
  logic         s10_chk_max;
  logic         s10_chk_inf;
  logic         s10_port_flip;
  logic [6:0]   s10_port_index;

  dfu_round u_round (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .s8_valid       (s8_valid),
    .s8_op          (s8_op),
    .s8_fmt         (s8_fmt),
    .s8_rm          (s8_rm),
    .s8_kind        (s8_kind),
    .s8_sign        (s8_sign),
    .s8_invalid     (s8_invalid),
    .s8_coef        (s8_coef),
    .s8_exp         (s8_exp),
    .s8_pref_exp    (s8_pref_exp),
    .s8_sticky      (s8_sticky),
    .s8_cmp         (s8_cmp),
    .s8_mul_prod    (s8_mul_prod),
    .inj_armed      (inj_armed),
    .inj_fmt        (inj_fmt),
    .inj_field      (inj_field),
    .inj_control    (inj_control),
    .inj_port       (inj_port),
    .inj_index      (inj_index),
    .inj_applied    (inj_applied),
    .s10_valid      (s10_valid),
    .s10_op         (s10_op),
    .s10_fmt        (s10_fmt),
    .s10_kind       (s10_kind),
    .s10_sign       (s10_sign),
    .s10_coef       (s10_coef),
    .s10_exp        (s10_exp),
    .s10_flags      (s10_flags),
    .s10_cmp        (s10_cmp),
    .s10_chk_drop_r9 (s10_chk_drop_r9),
    .s10_chk_inc     (s10_chk_inc),
    .s10_chk_adj_r3  (s10_chk_adj_r3),
    .s10_chk_max     (s10_chk_max),
    .s10_chk_inf     (s10_chk_inf),
    .s10_port_flip   (s10_port_flip),
    .s10_port_index  (s10_port_index)
  );

  // result port
  logic [13:0]  s11_parity;
  logic         s11_parity_fmt;

  dfu_pack u_pack (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .s10_valid      (s10_valid),
    .s10_op         (s10_op),
    .s10_fmt        (s10_fmt),
    .s10_kind       (s10_kind),
    .s10_sign       (s10_sign),
    .s10_coef       (s10_coef),
    .s10_exp        (s10_exp),
    .s10_flags      (s10_flags),
    .s10_cmp        (s10_cmp),
    .s10_tag_valid  (s10_tag_valid),
    .s10_tag        (s10_tag),
    .s10_port_flip  (s10_port_flip),
    .s10_port_index (s10_port_index),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .res_flags      (res_flags),
    .s11_parity     (s11_parity),
    .s11_parity_fmt (s11_parity_fmt)
  );

  // residue check
  logic         err_pulse;
  logic [6:0]   err_tag;
  logic [3:0]   err_pred_r9;
  logic [1:0]   err_pred_r3;
  logic [3:0]   err_regen_r9;
  logic [1:0]   err_regen_r3;
  logic         err_residue;
  logic         err_parity;

  dfu_checker u_checker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .check_enable      (check_enable),
    .s1_valid          (s1_valid),
    .res_a_r9          (res_a_r9),
    .res_a_r3          (res_a_r3),
    .res_a_ok          (res_a_ok),
    .res_b_r9          (res_b_r9),
    .res_b_r3          (res_b_r3),
    .res_b_ok          (res_b_ok),
    .s2_op             (s2_op),
    .s2_a_sign         (s2_a_sign),
    .s2_a_class        (s2_a_class),
    .s2_a_coef         (s2_a_coef),
    .s2_a_exp          (s2_a_exp),
    .s2_b_sign         (s2_b_sign),
    .s2_b_class        (s2_b_class),
    .s2_b_coef         (s2_b_coef),
    .s2_b_exp          (s2_b_exp),
    .s8_op             (s8_op),
    .s8_rm             (s8_rm),
    .s8_chk_swap       (s8_chk_swap),
    .s8_chk_zero       (s8_chk_zero),
    .s8_chk_sub        (s8_chk_sub),
    .s8_chk_neg        (s8_chk_neg),
    .s8_chk_borrow     (s8_chk_borrow),
    .s8_chk_drop_r9    (s8_chk_drop_r9),
    .s8_chk_exp_off_r3 (s8_chk_exp_off_r3),
    .s10_kind          (s10_kind),
    .s10_sign          (s10_sign),
    .s10_coef          (s10_coef),
    .s10_exp           (s10_exp),
    .s10_chk_drop_r9   (s10_chk_drop_r9),
    .s10_chk_inc       (s10_chk_inc),
    .s10_chk_adj_r3    (s10_chk_adj_r3),
    .s10_chk_max       (s10_chk_max),
    .s10_chk_inf       (s10_chk_inf),
    .res_data          (res_data),
    .s11_parity        (s11_parity),
    .s11_parity_fmt    (s11_parity_fmt),
    .s12_valid         (s12_valid),
    .s12_tag           (s12_tag),
    .chk_valid         (chk_valid),
    .chk_tag           (chk_tag),
    .chk_err           (chk_err),
    .err_pulse         (err_pulse),
    .err_tag           (err_tag),
    .err_pred_r9       (err_pred_r9),
    .err_pred_r3       (err_pred_r3),
    .err_regen_r9      (err_regen_r9),
    .err_regen_r3      (err_regen_r3),
    .err_residue       (err_residue),
    .err_parity        (err_parity)
  );

  // control registers
  // The AXI inputs go straight into aclk logic, because the handshake needs the present cycle's valids and readies.
  dfu_axi_regs u_axi_regs (
    .clk             (clk),
    .reset           (reset),
    .aclk            (aclk),
    .areset          (areset),
    .scan_en         (scan_en),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .illegal_pulse   (illegal_pulse),
    .err_pulse       (err_pulse),
    .err_tag         (err_tag),
    .err_pred_r9     (err_pred_r9),
    .err_pred_r3     (err_pred_r3),
    .err_regen_r9    (err_regen_r9),
    .err_regen_r3    (err_regen_r3),
    .err_residue     (err_residue),
    .err_parity      (err_parity),
    .inj_applied     (inj_applied),
    .check_enable    (check_enable),
    .inj_armed       (inj_armed),
    .inj_fmt         (inj_fmt),
    .inj_field       (inj_field),
    .inj_control     (inj_control),
    .inj_port        (inj_port),
    .inj_index       (inj_index)
  );

endmodule
