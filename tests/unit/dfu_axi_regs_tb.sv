module dfu_axi_regs_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;

  // aclk is clk divided by two, rising edges aligned
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      aclk = !aclk;
      #5;
      clk = 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("%0t MISMATCH %s", $time, what);
      end
    end
  endtask

  // port side, as the top registers it
  logic        rst_n;
  logic        s_axi_aresetn;
  logic [11:0] awaddr;
  logic        awvalid;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        rready;

  logic        reset;
  logic        areset;
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge aclk) begin
    areset <= !s_axi_aresetn;
  end

  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        illegal_pulse;
  logic        err_pulse;
  logic [6:0]  err_tag;
  logic [3:0]  err_pred_r9;
  logic [1:0]  err_pred_r3;
  logic [3:0]  err_regen_r9;
  logic [1:0]  err_regen_r3;
  logic        err_residue;
  logic        err_parity;
  logic        inj_applied;
  logic        check_enable;
  logic        inj_armed;
  logic        inj_fmt;
  logic        inj_field;
  logic        inj_control;
  logic        inj_port;
  logic [7:0]  inj_index;

  dfu_axi_regs u_dut (
    .clk             (clk),
    .reset           (reset),
    .aclk            (aclk),
    .areset          (areset),
    .scan_en         (1'b0),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awaddr    (awaddr),
    .s_axi_awvalid   (awvalid),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_wvalid    (wvalid),
    .s_axi_bready    (bready),
    .s_axi_araddr    (araddr),
    .s_axi_arvalid   (arvalid),
    .s_axi_rready    (rready),
    .s_axi_awready   (awready),
    .s_axi_wready    (wready),
    .s_axi_bresp     (bresp),
    .s_axi_bvalid    (bvalid),
    .s_axi_arready   (arready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .s_axi_rvalid    (rvalid),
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

  // protocol monitor at every aclk edge
  logic        previous_bvalid = 1'b0;
  logic        previous_bready = 1'b0;
  logic        previous_rvalid = 1'b0;
  logic        previous_rready = 1'b0;
  logic [31:0] previous_rdata;
  logic        core_reset_before_cycle = 1'b0;
  int          write_accepts = 0;
  int          read_accepts = 0;

  always @(posedge aclk) begin
    check(awready == wready, "awready and wready differ");
    check(!awready || (awvalid && wvalid), "write ready without both valids");
    check(bresp == 2'b00 && rresp == 2'b00, "response not OKAY");
    if (previous_bvalid && !previous_bready && !areset) begin
      check(bvalid, "bvalid fell before bready");
    end
    if (previous_bvalid && previous_bready) begin
      check(!bvalid || write_accepts > 0, "bvalid held after its handshake");
    end
    if (previous_rvalid && !previous_rready && !areset) begin
      check(rvalid && rdata == previous_rdata, "rvalid or rdata changed before rready");
    end
    if (awready && awvalid && wvalid) begin
      check(!areset && !core_reset_before_cycle, "write accepted in reset");
      check(!bvalid, "write accepted with a response pending");
    end
    if (arready && arvalid) begin
      check(!areset && !core_reset_before_cycle, "read accepted in reset");
      check(!rvalid, "read accepted with a response pending");
    end
    write_accepts = (awready && awvalid && wvalid) ? 1 : 0;
    read_accepts = (arready && arvalid) ? 1 : 0;
    previous_bvalid = bvalid;
    previous_bready = bready;
    previous_rvalid = rvalid;
    previous_rready = rready;
    previous_rdata = rdata;
    // the core reset as the port sees it for the cycle that starts now
    core_reset_before_cycle = reset;
  end

  // core cycles since the last accepted write, for the crossing bound
  int core_cycles_since_write = 0;
  logic write_accept_edge;

  assign write_accept_edge = awready && awvalid && wvalid;

  always @(posedge clk) begin
    if (aclk && write_accept_edge) begin
      core_cycles_since_write <= 0;
    end else begin
      core_cycles_since_write <= core_cycles_since_write + 1;
    end
  end

  // master
  task automatic present_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(posedge aclk);
    #1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    present_write(address, data, strobe);
    do begin
      @(posedge aclk);
    end while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      @(posedge aclk);
      #1;
    end
    if (!bready) begin
      return;
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    @(posedge aclk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(posedge aclk);
    end while (!arready);
    #1;
    arvalid = 1'b0;
    while (!(rvalid && rready)) begin
      @(posedge aclk);
      #1;
    end
    data = rdata;
    @(posedge aclk);
    #1;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    check(data == expected, $sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
  endtask

  // a residue mismatch unless the checks that differed are named
  task automatic error_event(input logic [6:0] tag, input logic [3:0] pred_r9, input logic [1:0] pred_r3,
                             input logic [3:0] regen_r9, input logic [1:0] regen_r3, input logic residue = 1'b1,
                             input logic parity = 1'b0);
    @(negedge clk);
    err_pulse = 1'b1;
    err_tag = tag;
    err_pred_r9 = pred_r9;
    err_pred_r3 = pred_r3;
    err_regen_r9 = regen_r9;
    err_regen_r3 = regen_r3;
    err_residue = residue;
    err_parity = parity;
    @(negedge clk);
    err_pulse = 1'b0;
    err_residue = !residue;
    err_parity = !parity;
  endtask

  task automatic core_pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk);
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR_COUNT = 12'h008;
  localparam logic [11:0] ERROR_LOG = 12'h00c;
  localparam logic [11:0] INJECT = 12'h010;
  localparam logic [11:0] COMMAND = 12'h014;

  function automatic logic [31:0] log_word(input logic [6:0] tag, input logic [3:0] pred_r9, input logic [1:0] pred_r3,
                                           input logic [3:0] regen_r9, input logic [1:0] regen_r3,
                                           input logic residue = 1'b1, input logic parity = 1'b0);
    return {11'd0, parity, residue, regen_r3, regen_r9, pred_r3, pred_r9, tag};
  endfunction

  initial begin
    logic [31:0] data;
    int          bound;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
    illegal_pulse = 1'b0;
    err_pulse = 1'b0;
    err_tag = '0;
    err_pred_r9 = '0;
    err_pred_r3 = '0;
    err_regen_r9 = '0;
    err_regen_r3 = '0;
    err_residue = 1'b0;
    err_parity = 1'b0;
    inj_applied = 1'b0;
    repeat (4) @(posedge aclk);
    #1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // a read in the first cycle after both resets is accepted there
    @(posedge aclk);
    #1;
    araddr = CTRL;
    arvalid = 1'b1;
    @(posedge aclk);
    check(arready, "read not accepted in the first cycle after reset");
    #1;
    arvalid = 1'b0;
    @(posedge aclk);
    check(rvalid && rdata == 32'h1, "first read");
    wait_core(2);

    // reset values
    expect_read(CTRL, 32'h1, "reset CTRL");
    expect_read(STATUS, 32'h0, "reset STATUS");
    expect_read(ERROR_COUNT, 32'h0, "reset ERROR_COUNT");
    expect_read(ERROR_LOG, 32'h0, "reset ERROR_LOG");
    expect_read(INJECT, 32'h0, "reset INJECT");
    expect_read(COMMAND, 32'h0, "COMMAND reads 0");
    expect_read(12'h018, 32'h0, "unmapped reads 0");
    expect_read(12'hffc, 32'h0, "unmapped reads 0");
    check(check_enable && !inj_armed && !inj_control && !inj_port, "reset outputs");

    // settings, byte lanes, read-only and unmapped writes
    write(CTRL, 32'hffff_fffe, 4'b0000);
    expect_read(CTRL, 32'h1, "CTRL without strobes");
    write(CTRL, 32'hffff_fffe, 4'b0001);
    bound = core_cycles_since_write;
    expect_read(CTRL, 32'h0, "CTRL cleared");
    check(!check_enable, "check_enable follows CTRL");
    write(INJECT, 32'hffff_ffff, 4'b0001);
    expect_read(INJECT, 32'h0ff, "INJECT byte 0");
    write(INJECT, 32'h0000_0200, 4'b0010);
    expect_read(INJECT, 32'h2ff, "INJECT byte 1");
    check(inj_index == 8'hff && inj_fmt && !inj_field && !inj_control && !inj_port, "injector settings follow INJECT");

    // the control and port bits: byte 1 only, read back, and on the core side within the bound
    fork
      write(INJECT, 32'hffff_ffff, 4'b1110);
      begin
        @(posedge aclk iff (awready && awvalid && wvalid));
        repeat (4) @(posedge clk);
        check(inj_control && inj_port && inj_field && inj_fmt && inj_index == 8'hff, "inj_control and inj_port later than 4 core cycles after the write");
      end
    join
    expect_read(INJECT, 32'hfff, "INJECT control and port bits, upper bits ignored");
    write(INJECT, 32'h0000_0000, 4'b0001);
    expect_read(INJECT, 32'hf00, "INJECT byte 0 keeps the control and port bits");
    check(inj_control && inj_port && inj_index == 8'h00, "control and port kept by a write of byte 0");
    write(INJECT, 32'h0000_04ff, 4'b0011);
    expect_read(INJECT, 32'h4ff, "INJECT control alone");
    check(inj_control && !inj_port && !inj_field && !inj_fmt, "control alone follows INJECT");
    write(INJECT, 32'h0000_0a7f, 4'b0011);
    expect_read(INJECT, 32'ha7f, "INJECT port alone");
    check(inj_port && !inj_control && !inj_field && inj_fmt && inj_index == 8'h7f, "port alone follows INJECT");
    write(INJECT, 32'h0000_02ff, 4'b0011);
    expect_read(INJECT, 32'h2ff, "INJECT control and port cleared");
    check(!inj_control && !inj_port && inj_fmt, "control and port cleared");
    write(STATUS, 32'hffff_ffff, 4'b1111);
    write(ERROR_COUNT, 32'hffff_ffff, 4'b1111);
    write(ERROR_LOG, 32'hffff_ffff, 4'b1111);
    write(12'h020, 32'hffff_ffff, 4'b1111);
    expect_read(STATUS, 32'h0, "read-only STATUS");
    expect_read(ERROR_COUNT, 32'h0, "read-only ERROR_COUNT");
    expect_read(ERROR_LOG, 32'h0, "read-only ERROR_LOG");
    expect_read(INJECT, 32'h2ff, "unmapped write ignored");

    // settings reach the core side within the bound
    fork
      write(CTRL, 32'h1, 4'b0001);
      begin
        @(posedge aclk iff (awready && awvalid && wvalid));
        repeat (4) @(posedge clk);
        check(check_enable, "check_enable later than 4 core cycles after the write");
      end
    join

    // errors, illegal issues, count and first-error log
    error_event(7'd5, 4'd3, 2'd1, 4'd7, 2'd2);
    error_event(7'd9, 4'd1, 2'd0, 4'd2, 2'd1);
    core_pulse(illegal_pulse);
    wait_core(2);
    expect_read(STATUS, 32'b1011, "STATUS after errors");
    expect_read(ERROR_COUNT, 32'd2, "two errors counted");
    expect_read(ERROR_LOG, log_word(7'd5, 4'd3, 2'd1, 4'd7, 2'd2), "first error logged");

    // clear
    write(COMMAND, 32'h2, 4'b0001);
    wait_core(2);
    expect_read(STATUS, 32'h0, "STATUS cleared");
    expect_read(ERROR_COUNT, 32'h0, "count cleared");
    expect_read(ERROR_LOG, 32'h0, "log cleared");
    error_event(7'd33, 4'd8, 2'd2, 4'd0, 2'd0);
    expect_read(ERROR_LOG, log_word(7'd33, 4'd8, 2'd2, 4'd0, 2'd0), "log after clear");

    // which check differed: parity alone, both, each counted and flagged like a residue mismatch
    write(COMMAND, 32'h2, 4'b0001);
    wait_core(2);
    error_event(7'd71, 4'd4, 2'd1, 4'd4, 2'd1, 1'b0, 1'b1);
    error_event(7'd72, 4'd5, 2'd2, 4'd6, 2'd0, 1'b1, 1'b1);
    wait_core(2);
    expect_read(STATUS, 32'b1001, "STATUS after a parity error");
    expect_read(ERROR_COUNT, 32'd2, "parity errors counted");
    expect_read(ERROR_LOG, log_word(7'd71, 4'd4, 2'd1, 4'd4, 2'd1, 1'b0, 1'b1), "parity error logged");
    write(COMMAND, 32'h2, 4'b0001);
    wait_core(2);
    error_event(7'd73, 4'd5, 2'd2, 4'd6, 2'd0, 1'b1, 1'b1);
    expect_read(ERROR_LOG, log_word(7'd73, 4'd5, 2'd2, 4'd6, 2'd0, 1'b1, 1'b1), "both checks logged");
    write(COMMAND, 32'h2, 4'b0001);
    wait_core(2);
    error_event(7'd33, 4'd8, 2'd2, 4'd0, 2'd0);
    expect_read(ERROR_LOG, log_word(7'd33, 4'd8, 2'd2, 4'd0, 2'd0), "residue error logged after clear");

    // injector: arm, arm again, one application
    fork
      write(COMMAND, 32'h1, 4'b0001);
      begin
        @(posedge aclk iff (awready && awvalid && wvalid));
        repeat (4) @(posedge clk);
        check(inj_armed, "arm later than 4 core cycles after the write");
      end
    join
    expect_read(STATUS, 32'b1101, "inject_armed");
    write(COMMAND, 32'h1, 4'b0001);
    wait_core(2);
    core_pulse(inj_applied);
    wait_core(2);
    check(!inj_armed, "one application disarms");
    expect_read(STATUS, 32'b1001, "inject_armed clear after the application");
    write(COMMAND, 32'h1, 4'b0000);
    wait_core(4);
    check(!inj_armed, "COMMAND without strobe");

    // saturation of the count
    write(COMMAND, 32'h2, 4'b0001);
    @(negedge clk);
    err_pulse = 1'b1;
    repeat (65540) @(negedge clk);
    err_pulse = 1'b0;
    expect_read(ERROR_COUNT, 32'hffff, "count saturates");

    // a read and a write accepted in the same cycle: the read sees the old value
    present_write(CTRL, 32'h0, 4'b0001);
    @(posedge aclk);
    #1;
    araddr = CTRL;
    arvalid = 1'b1;
    @(posedge aclk);
    check(awready && arready, "read and write accepted together");
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    @(posedge aclk);
    check(rvalid && rdata == 32'h1 && bvalid, "read returns the value from before the write");
    @(posedge aclk);
    expect_read(CTRL, 32'h0, "write of the same cycle landed");

    // back-pressure on both responses
    bready = 1'b0;
    rready = 1'b0;
    fork
      write(CTRL, 32'h1, 4'b0001);
      read(INJECT, data);
      begin
        repeat (6) @(posedge aclk);
        check(bvalid && rvalid, "responses held");
        #1;
        araddr = CTRL;
        arvalid = 1'b1;
        awaddr = CTRL;
        wdata = 32'h0;
        wstrb = 4'b0001;
        awvalid = 1'b1;
        wvalid = 1'b1;
        repeat (3) @(posedge aclk);
        check(!arready && !awready, "second transfer ready while a response is pending");
        #1;
        arvalid = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        rready = 1'b1;
      end
    join
    check(data == 32'h2ff, "read under back-pressure");
    wait_core(4);

    // an AXI reset drops a pending response and restores the settings, status kept
    core_pulse(illegal_pulse);
    bready = 1'b0;
    write(INJECT, 32'hf55, 4'b0011);
    check(bvalid, "response pending before the reset");
    #1;
    s_axi_aresetn = 1'b0;
    @(posedge aclk);
    #1;
    check(!bvalid, "pending bvalid dropped");
    @(posedge aclk);
    #1;
    check(!bvalid, "bvalid low in reset");
    bready = 1'b1;
    s_axi_aresetn = 1'b1;
    @(posedge aclk);
    #1;
    araddr = INJECT;
    arvalid = 1'b1;
    @(posedge aclk);
    check(arready, "read accepted in the first cycle after the AXI reset");
    #1;
    arvalid = 1'b0;
    @(posedge aclk);
    check(rvalid && rdata == 32'h0, "INJECT back to its reset value");
    wait_core(2);
    check(check_enable, "check enabled after the AXI reset");
    check(!inj_control && !inj_port && !inj_fmt && !inj_field && inj_index == 8'd0, "injector settings back to reset values");
    expect_read(STATUS, 32'b1011, "status kept over the AXI reset");

    // toggles at 1 over a reset of either domain: nothing fires, nothing is lost
    write(COMMAND, 32'h3, 4'b0001);
    wait_core(4);
    check(inj_armed, "armed before the resets");
    core_pulse(inj_applied);
    wait_core(2);
    error_event(7'd1, 4'd1, 2'd1, 4'd1, 2'd1);
    expect_read(STATUS, 32'b1001, "status before the AXI reset");
    @(posedge aclk);
    #1;
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge aclk);
    #1;
    s_axi_aresetn = 1'b1;
    wait_core(8);
    check(!inj_armed, "AXI reset alone made up an arm");
    expect_read(STATUS, 32'b1001, "AXI reset alone made up a clear");
    expect_read(ERROR_COUNT, 32'd1, "count kept over the AXI reset");

    write(COMMAND, 32'h3, 4'b0001);
    wait_core(4);
    core_pulse(inj_applied);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait_core(4);
    check(!inj_armed, "core reset alone made up an arm");
    expect_read(STATUS, 32'h0, "core reset clears the status");
    error_event(7'd2, 4'd2, 2'd2, 4'd2, 2'd2);
    wait_core(4);
    expect_read(STATUS, 32'b1001, "core reset alone made up a clear");
    expect_read(INJECT, 32'h0, "INJECT kept over the core reset");

    // an armed injection stops at the first core cycle of an AXI reset and stays cancelled after it
    write(COMMAND, 32'h1, 4'b0001);
    wait_core(4);
    check(inj_armed, "armed before the AXI reset");
    expect_read(STATUS, 32'b1101, "inject_armed before the AXI reset");
    @(posedge aclk);
    #1;
    s_axi_aresetn = 1'b0;
    @(posedge aclk);
    fork
      begin
        #1;
        check(!inj_armed, "inj_armed high in the first core cycle of the AXI reset");
        repeat (7) begin
          @(negedge clk);
          check(!inj_armed, "inj_armed high in the AXI reset");
        end
      end
      begin
        repeat (3) @(posedge aclk);
        #1;
        s_axi_aresetn = 1'b1;
      end
    join
    wait_core(8);
    check(!inj_armed, "arm survived the AXI reset");
    expect_read(STATUS, 32'b1001, "inject_armed read after the AXI reset");

    // an arm and a clear accepted at the edge at which the AXI reset is first sampled: the arm is cancelled, the
    // clear is carried out; an arm left over from a failure above is used up first, so that this case stands alone
    if (inj_armed) core_pulse(inj_applied);
    error_event(7'd3, 4'd3, 2'd0, 4'd4, 2'd1);
    wait_core(2);
    expect_read(STATUS, 32'b1001, "status before the arm and clear at the reset edge");
    present_write(COMMAND, 32'h3, 4'b0001);
    @(posedge aclk);
    #1;
    check(awready, "write ready for the edge that samples the reset");
    s_axi_aresetn = 1'b0;
    fork
      begin
        @(posedge aclk);
        check(awready && awvalid && wvalid, "write accepted at the edge that samples the reset");
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        repeat (2) @(posedge aclk);
        #1;
        s_axi_aresetn = 1'b1;
        wait_core(8);
      end
      begin
        repeat (16) begin
          @(negedge clk);
          check(!inj_armed, "arm accepted at the reset edge reached the injector");
        end
      end
    join
    check(!inj_armed, "arm accepted at the reset edge was not cancelled");
    expect_read(STATUS, 32'h0, "clear accepted at the reset edge lost, or its arm kept");
    expect_read(ERROR_COUNT, 32'h0, "count not cleared by the clear at the reset edge");
    expect_read(ERROR_LOG, 32'h0, "log not cleared by the clear at the reset edge");

    // a clear accepted at the last edge before the reset is carried out, and once only
    error_event(7'd4, 4'd1, 2'd1, 4'd2, 2'd2);
    present_write(COMMAND, 32'h2, 4'b0001);
    @(posedge aclk);
    #1;
    check(awready, "write ready for the edge before the reset");
    @(posedge aclk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge aclk);
    #1;
    s_axi_aresetn = 1'b1;
    error_event(7'd6, 4'd0, 2'd0, 4'd1, 2'd1);
    wait_core(8);
    expect_read(ERROR_COUNT, 32'd1, "clear before the reset lost or repeated");
    expect_read(ERROR_LOG, log_word(7'd6, 4'd0, 2'd0, 4'd1, 2'd1), "log after the clear before the reset");

    // the core reset blocks the port, and the port is ready in the first aclk cycle that starts after it
    @(posedge aclk);
    #1;
    rst_n = 1'b0;
    araddr = STATUS;
    arvalid = 1'b1;
    repeat (4) @(posedge aclk);
    check(!arready, "read ready in the core reset");
    #1;
    rst_n = 1'b1;
    @(posedge aclk);
    @(posedge aclk);
    check(arready, "read not ready in the first cycle after the core reset");
    #1;
    arvalid = 1'b0;
    wait_core(6);

    // both resets: an arm accepted in the first aclk cycle of a core reset waits in the core domain, and an AXI reset
    // inside the core reset drops it, so nothing is armed after both; once with the arm toggle at 0 and once at 1
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        write(COMMAND, 32'h1, 4'b0001);
        wait_core(4);
        core_pulse(inj_applied);
        wait_core(2);
      end
      write(INJECT, 32'h205, 4'b0011);
      present_write(COMMAND, 32'h1, 4'b0001);
      @(posedge aclk);
      #1;
      check(awready, "write ready before the core reset");
      rst_n = 1'b0;
      @(posedge aclk);
      check(awready && awvalid && wvalid, "arm accepted in the first aclk cycle of the core reset");
      #1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      s_axi_aresetn = 1'b0;
      fork
        begin
          repeat (3) @(posedge aclk);
          #1;
          s_axi_aresetn = 1'b1;
          repeat (3) @(posedge aclk);
          #1;
          rst_n = 1'b1;
        end
        begin
          repeat (40) begin
            @(negedge clk);
            check(!inj_armed, "arm that waited out a core reset survived an AXI reset inside it");
          end
        end
      join
      expect_read(STATUS, 32'h0, "inject_armed after both resets");
      expect_read(INJECT, 32'h0, "INJECT after both resets");
    end

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $error("unit check failed");
    end
    $finish;
  end

endmodule
