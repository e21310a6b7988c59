`timescale 1ns/1ps

module reset_tb;

  logic         clk, aclk, rst_n, s_axi_aresetn;
  logic         iss_valid;
  logic [3:0]   iss_op;
  logic [2:0]   iss_rm;
  logic [6:0]   iss_src_a, iss_src_b, iss_dst;
  logic [1:0]   wb_en;
  logic [6:0]   wb_tag;
  logic [127:0] wb_data;
  logic         res_valid;
  logic [6:0]   res_tag;
  logic [127:0] res_data;
  logic [4:0]   res_flags;
  logic         chk_valid, chk_err;
  logic [6:0]   chk_tag;
  logic [11:0]  s_axi_awaddr, s_axi_araddr;
  logic         s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
  logic [31:0]  s_axi_wdata, s_axi_rdata;
  logic [3:0]   s_axi_wstrb;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic         s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic         scan_en;
  logic [11:0]  scan_in, scan_out;

  dfu dut (.*);

  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"res_valid", "chk_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                        "s_axi_arready", "s_axi_rvalid", "res_flags", "chk_err"};

  real period_ns = 1.041667;
  int reset_cycles = 8;
  int run_cycles = 64;
  int last_unknown [OUTPUTS];
  int last_high [OUTPUTS];
  int edges = 0;

  // clocks from time 0: aclk rises with every second rising clk edge, the first one included
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) edges <= edges + 1;

  // control outputs as one vector; res_flags and chk_err count only while their valid is high
  function automatic logic [OUTPUTS-1:0] controls();
    return {chk_valid ? chk_err : 1'b0, res_valid ? ^res_flags : 1'b0, s_axi_rvalid, s_axi_arready, s_axi_bvalid,
            s_axi_wready, s_axi_awready, chk_valid, res_valid};
  endfunction

  // cycle n ends with rising clk edge n and is sampled at its falling edge
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    // cycle 1 ends with the first edge, so nothing in it is known yet
    for (int index = 0; index < OUTPUTS; index++) begin
      last_unknown[index] = 1;
      last_high[index] = 0;
    end

    // resets low from time 0, valids idle, data unknown
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    {iss_valid, wb_en, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
    {s_axi_bready, s_axi_rready} = '1;
    {iss_op, iss_rm, iss_src_a, iss_src_b, iss_dst, wb_tag, wb_data} = 'x;
    {s_axi_awaddr, s_axi_araddr, s_axi_wdata, s_axi_wstrb} = 'x;
    scan_en = 1'b0;
    scan_in = '0;

    while (edges + 1 < run_cycles) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        automatic logic [OUTPUTS-1:0] value = controls();
        if ($isunknown(value[index])) begin
          last_unknown[index] = edges + 1;
        end else if (value[index]) begin
          last_high[index] = edges + 1;
        end
      end

      // edges 1 to reset_cycles sample the resets low
      if (edges == reset_cycles) begin
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
      end
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESET output %s last_unknown %0d last_high %0d", NAMES[index], last_unknown[index],
               last_high[index]);
    end
    $display("RESET window reset_cycles %0d run_cycles %0d", reset_cycles, run_cycles);
    $finish;
  end

endmodule
