`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_capture_sizes.svh"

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
  logic         s_axi_arvalid, s_axi_rready, s_axi_arready, s_axi_rvalid;
  logic         scan_en;
  logic [11:0]  scan_in, scan_out;

  dfu dut (.*);

  logic [FLOPS-1:0] load;
  logic [MACROS*64-1:0] macro_data;
  logic [255:0] inputs;
  int both_clocks;
  int patterns = 0;

  `include "scan_capture_dut.svh"

  task automatic apply_inputs();
    {iss_valid, iss_op, iss_rm, iss_src_a, iss_src_b, iss_dst, wb_en, wb_tag, wb_data, s_axi_awaddr, s_axi_awvalid,
     s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready} = inputs;
  endtask

  initial begin
    string pattern_file, scan_in_file, observed_file;
    int patterns_in, scan_words, observed;
    logic [11:0] word;

    if (!$value$plusargs("patterns_file=%s", pattern_file) || !$value$plusargs("scan_in_file=%s", scan_in_file)
        || !$value$plusargs("observed_file=%s", observed_file)) begin
      $fatal(1, "the bench needs +patterns_file, +scan_in_file and +observed_file");
    end
    patterns_in = $fopen(pattern_file, "r");
    scan_words = $fopen(scan_in_file, "r");
    observed = $fopen(observed_file, "w");
    if (patterns_in == 0 || scan_words == 0 || observed == 0) $fatal(1, "cannot open the pattern files");

    // shift with both clocks at 10 ns in phase, resets inactive and the functional inputs of the last capture
    scan_en = 1'b1;
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    inputs = '0;
    apply_inputs();

    // each round loads one pattern and unloads the one before, reading scan_out in the low phase before each edge
    forever begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if ($fscanf(scan_words, "%h\n", word) != 1) $fatal(1, "scan input words end early");
        scan_in = word;
        #5;
        $fwrite(observed, "unload %0d %0d %h\n", patterns, shift, scan_out);
        clk = 1'b1;
        aclk = 1'b1;
        #5;
        clk = 1'b0;
        aclk = 1'b0;
      end
      // the pattern's state came in through the chains, so its copy in the file is only read past here
      if ($fscanf(patterns_in, "%d %h %h %h\n", both_clocks, inputs, macro_data, load) != 4) break;

      // capture with scan_en low, one rising edge of clk, and of aclk where the pattern asks for it
      apply_inputs();
      scan_en = 1'b0;
      force_macros();
      #2;
      clk = 1'b1;
      aclk = both_clocks != 0;
      #3;
      clk = 1'b0;
      aclk = 1'b0;
      release_macros();
      #5;
      scan_en = 1'b1;
      patterns++;
    end

    $fwrite(observed, "done %0d\n", patterns);
    $fclose(observed);
    $display("CAPTURE dut patterns %0d", patterns);
    $finish;
  end

endmodule
