module dfu_issue
  import dfu_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       iss_valid_q,
  input  logic [3:0] iss_op_q,
  input  logic [2:0] iss_rm_q,
  input  logic [6:0] iss_src_a_q,
  input  logic [6:0] iss_src_b_q,
  input  logic [6:0] iss_dst_q,
  output logic       rd_valid,
  output logic       rd_fmt,
  output logic [6:0] rd_tag_a,
  output logic [6:0] rd_tag_b,
  output logic       s1_valid,
  output logic [1:0] s1_op,
  output logic       s1_fmt,
  output logic [2:0] s1_rm,
  output logic       illegal_pulse,
  output logic       s10_valid,
  output logic [6:0] s10_tag,
  output logic       s12_valid,
  output logic [6:0] s12_tag
);

  localparam int LAST_STAGE = 12;

  logic legal;
  logic accept;

  // opcode and rounding direction check
  assign legal = !iss_op_q[2] && !(iss_op_q[3] && iss_op_q[1:0] == OP_MUL) && iss_rm_q <= RM_NEAREST_AWAY;
  assign accept = iss_valid_q && legal;

  // register file read in cycle 1
  assign rd_valid = accept;
  assign rd_fmt = iss_op_q[3];
  assign rd_tag_a = iss_src_a_q;
  assign rd_tag_b = iss_src_b_q;

  // s1 control
  logic s1_clk;

  dfu_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op <= iss_op_q[1:0];
    s1_fmt <= iss_op_q[3];
    s1_rm <= iss_rm_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      illegal_pulse <= 1'b0;
    end else begin
      illegal_pulse <= iss_valid_q && !legal;
    end
  end

  // tag chain, s1 to s12
  logic [LAST_STAGE:0] chain_valid;
  logic [6:0]          chain_tag [LAST_STAGE + 1];

  assign chain_valid[0] = accept;
  assign chain_tag[0] = iss_dst_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_valid[LAST_STAGE:1] <= '0;
    end else begin
      chain_valid[LAST_STAGE:1] <= chain_valid[LAST_STAGE - 1:0];
    end
  end

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_tag
    logic stage_clk;

    dfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_valid[stage - 1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [6:0] tag;

    always_ff @(posedge stage_clk) begin
      tag <= chain_tag[stage - 1];
    end

    assign chain_tag[stage] = tag;
  end

  assign s1_valid = chain_valid[1];
  assign s10_valid = chain_valid[10];
  assign s10_tag = chain_tag[10];
  assign s12_valid = chain_valid[12];
  assign s12_tag = chain_tag[12];

endmodule
