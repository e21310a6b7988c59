`timescale 1ns/1ps

module scan_reference_tb;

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

  // the synthesized netlist without scan, whose flip-flops are scan_capture_flop below
  dfu_reference dut (.*);

  logic [FLOPS-1:0] load, expected;
  logic [MACROS*64-1:0] macro_data;
  logic [255:0] inputs;
  int both_clocks;
  int patterns = 0;

  `include "scan_capture_reference.svh"

  task automatic apply_inputs();
    {iss_valid, iss_op, iss_rm, iss_src_a, iss_src_b, iss_dst, wb_en, wb_tag, wb_data, s_axi_awaddr, s_axi_awvalid,
     s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_rready} = inputs;
  endtask

  initial begin
    string pattern_file, expected_file;
    int patterns_in, results;

    if (!$value$plusargs("patterns_file=%s", pattern_file) || !$value$plusargs("expected_file=%s", expected_file)) begin
      $fatal(1, "the bench needs +patterns_file and +expected_file");
    end
    patterns_in = $fopen(pattern_file, "r");
    results = $fopen(expected_file, "w");
    if (patterns_in == 0 || results == 0) $fatal(1, "cannot open the pattern files");

    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    aclk = 1'b0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // each pattern sets the state by name and applies the inputs and macro read data of the scanned run, then one edge
    while ($fscanf(patterns_in, "%d %h %h %h\n", both_clocks, inputs, macro_data, load) == 4) begin
      apply_inputs();
      set_state();
      force_macros();
      #2;
      clk = 1'b1;
      aclk = both_clocks != 0;
      #3;
      read_state();
      $fwrite(results, "expected %0d %h\n", patterns, expected);
      clk = 1'b0;
      aclk = 1'b0;
      release_macros();
      #5;
      patterns++;
    end

    $fwrite(results, "done %0d\n", patterns);
    $fclose(results);
    $display("CAPTURE reference patterns %0d", patterns);
    $finish;
  end

endmodule

// a plain flip-flop whose state the bench sets by instance name
module scan_capture_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  always @(posedge CLK) state <= !D;

  // the same small output delay as the kit's storage cells, so that gated and ungated clocks do not race
  assign #0.02 QN = state;

endmodule
