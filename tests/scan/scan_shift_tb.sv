`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 4096;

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

  int length [CHAINS];
  logic sent [CHAINS][2 * MAX_LENGTH + 16];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int parity [CHAINS];
  bit [31:0] state [CHAINS];
  logic shift_clock = 1'b0;
  real clk_delay_ns = 0.0;
  real aclk_delay_ns = 0.0;

  // each port clock follows the shift clock after its own delay, which stresses the lockup latches
  always @(shift_clock) clk <= #(clk_delay_ns) shift_clock;
  always @(shift_clock) aclk <= #(aclk_delay_ns) shift_clock;

  // xorshift, one stream for each chain
  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  initial begin
    int longest;
    int cycles;

    longest = 0;
    void'($value$plusargs("clk_delay_ns=%f", clk_delay_ns));
    void'($value$plusargs("aclk_delay_ns=%f", aclk_delay_ns));
    if (clk_delay_ns < 0.0 || clk_delay_ns > 3.0 || aclk_delay_ns < 0.0 || aclk_delay_ns > 3.0) begin
      $fatal(1, "clock delays must lie within 0 to 3 ns, so that scan_out is read after both edges");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "length %0d of chain %0d is out of range", length[chain], chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h5bd1e995;
      first_known[chain] = -1;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      parity[chain] = -1;
    end
    cycles = 2 * longest + 16;

    // shift mode: scan_en high, both clocks at 10 ns, every functional input unknown
    {iss_valid, iss_op, iss_rm, iss_src_a, iss_src_b, iss_dst, wb_en, wb_tag, wb_data} = 'x;
    {s_axi_awaddr, s_axi_araddr, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_wdata, s_axi_wstrb} = 'x;
    {s_axi_arvalid, s_axi_rready, rst_n, s_axi_aresetn} = 'x;
    scan_en = 1'b1;
    clk = 1'b0;
    aclk = 1'b0;
    scan_in = '0;
    #10;

    // a bit is driven in the low phase and taken at the rising edge, and scan_out is read 4 ns after that edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #5;
      shift_clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shifted = cycle + 1 - length[chain];
        automatic logic observed = scan_out[chain];
        if ($isunknown(observed)) begin
          if (shifted >= 0) begin
            unknown[chain]++;
          end
        end else begin
          if (first_known[chain] < 0) begin
            first_known[chain] = cycle + 1;
          end
          if (shifted < 0) begin
            mismatches[chain]++;
          end else begin
            if (parity[chain] < 0) begin
              parity[chain] = observed ^ sent[chain][shifted];
            end
            if (observed !== (sent[chain][shifted] ^ length[chain][0])) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 3) begin
                $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1, observed,
                         sent[chain][shifted] ^ length[chain][0]);
              end
            end
          end
        end
      end
      #1;
      shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d first_known %0d parity %0d mismatches %0d unknown %0d cycles %0d", chain,
               length[chain], first_known[chain], parity[chain], mismatches[chain], unknown[chain], cycles);
    end
    $finish;
  end

endmodule
