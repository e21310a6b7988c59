module dfu_axi_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        aclk,
  input  logic        areset,
  input  logic        scan_en,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  output logic        s_axi_awready,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        illegal_pulse,
  input  logic        err_pulse,
  input  logic [6:0]  err_tag,
  input  logic [3:0]  err_pred_r9,
  input  logic [1:0]  err_pred_r3,
  input  logic [3:0]  err_regen_r9,
  input  logic [1:0]  err_regen_r3,
  input  logic        err_residue,
  input  logic        err_parity,
  input  logic        inj_applied,
  output logic        check_enable,
  output logic        inj_armed,
  output logic        inj_fmt,
  output logic        inj_field,
  output logic        inj_control,
  output logic        inj_port,
  output logic [7:0]  inj_index
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'h002;
  localparam logic [9:0] WORD_ERROR_LOG = 10'h003;
  localparam logic [9:0] WORD_INJECT = 10'h004;
  localparam logic [9:0] WORD_COMMAND = 10'h005;

  // handshake
  // A ready is a register and rises one cycle after both valids are seen; AXI keeps them high. The raw s_axi_aresetn
  // drops the readies and responses at the edge that starts the reset, so no transfer is accepted in it.
  logic response_drop;
  logic blocked;
  logic write_accept;
  logic read_accept;
  logic bvalid_next;
  logic rvalid_next;

  assign response_drop = !s_axi_aresetn;
  assign blocked = !s_axi_aresetn || reset;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = s_axi_arready && s_axi_arvalid;
  assign bvalid_next = write_accept || (s_axi_bvalid && !s_axi_bready);
  assign rvalid_next = read_accept || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge aclk) begin
    if (response_drop) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (blocked) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !write_accept && !bvalid_next;
      s_axi_arready <= !rvalid_next;
    end
  end

  assign s_axi_wready = s_axi_awready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // settings and request toggles
  logic       ctrl_check_enable;
  logic       inject_fmt;
  logic       inject_field;
  logic       inject_control;
  logic       inject_port;
  logic [7:0] inject_index;
  logic       arm_toggle;
  logic       clear_toggle;
  logic [9:0] write_word;

  assign write_word = s_axi_awaddr[11:2];

  always_ff @(posedge aclk) begin
    if (areset) begin
      ctrl_check_enable <= 1'b1;
      inject_fmt <= 1'b0;
      inject_field <= 1'b0;
      inject_control <= 1'b0;
      inject_port <= 1'b0;
      inject_index <= 8'd0;
      arm_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_accept) begin
      if (write_word == WORD_CTRL && s_axi_wstrb[0]) begin
        ctrl_check_enable <= s_axi_wdata[0];
      end
      if (write_word == WORD_INJECT && s_axi_wstrb[0]) begin
        inject_index <= s_axi_wdata[7:0];
      end
      if (write_word == WORD_INJECT && s_axi_wstrb[1]) begin
        inject_field <= s_axi_wdata[8];
        inject_fmt <= s_axi_wdata[9];
        inject_control <= s_axi_wdata[10];
        inject_port <= s_axi_wdata[11];
      end
      if (write_word == WORD_COMMAND && s_axi_wstrb[0] && s_axi_wdata[0]) begin
        arm_toggle <= !arm_toggle;
      end
      if (write_word == WORD_COMMAND && s_axi_wstrb[0] && s_axi_wdata[1]) begin
        clear_toggle <= !clear_toggle;
      end
    end
  end

  // core-side copies
  // The toggle copies have no reset, so a reset of one domain alone makes up no request. They hold while the core is
  // in reset, so a request accepted then is applied in the first cycle after it. While the AXI reset is seen they
  // follow the toggles back to 0 under the event mask. The AXI reset is seen one core cycle late, which masks the
  // cycle after a toggle is reset but lets a request flipped at the last edge before that reset through. An arm let
  // through that way is cancelled below, because the AXI reset disarms the injector.
  logic arm_seen;
  logic clear_seen;
  logic areset_seen;
  logic copy_follow;
  logic event_mask;
  logic arm_event;
  logic clear_event;

  assign copy_follow = !reset || areset_seen;

  always_ff @(posedge clk) begin
    if (copy_follow) begin
      arm_seen <= arm_toggle;
      clear_seen <= clear_toggle;
    end
  end

  always_ff @(posedge clk) begin
    areset_seen <= areset;
    check_enable <= ctrl_check_enable;
    inj_fmt <= inject_fmt;
    inj_field <= inject_field;
    inj_control <= inject_control;
    inj_port <= inject_port;
    inj_index <= inject_index;
  end

  assign event_mask = reset || areset_seen;
  assign arm_event = arm_toggle != arm_seen && !event_mask;
  assign clear_event = clear_toggle != clear_seen && !event_mask;

  // status, count and log
  logic        status_error;
  logic        status_illegal;
  logic        log_valid;
  logic [15:0] error_count;
  logic [20:0] error_log;
  logic        armed;

  logic        error_kept;
  logic        illegal_kept;
  logic        log_valid_kept;
  logic [15:0] count_kept;

  assign error_kept = status_error && !clear_event;
  assign illegal_kept = status_illegal && !clear_event;
  assign log_valid_kept = log_valid && !clear_event;
  assign count_kept = clear_event ? 16'd0 : error_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_error <= 1'b0;
      status_illegal <= 1'b0;
      log_valid <= 1'b0;
      error_count <= 16'd0;
      error_log <= 21'd0;
      armed <= 1'b0;
    end else begin
      status_error <= error_kept || err_pulse;
      status_illegal <= illegal_kept || illegal_pulse;
      log_valid <= log_valid_kept || err_pulse;
      if (err_pulse && count_kept != 16'hffff) begin
        error_count <= count_kept + 16'd1;
      end else begin
        error_count <= count_kept;
      end
      if (err_pulse && !log_valid_kept) begin
        error_log <= {err_parity, err_residue, err_regen_r3, err_regen_r9, err_pred_r3, err_pred_r9, err_tag};
      end else if (clear_event) begin
        error_log <= 21'd0;
      end
      if (inj_applied || areset) begin
        armed <= 1'b0;
      end else if (arm_event) begin
        armed <= 1'b1;
      end
    end
  end

  // the injector stops at the first core edge of an AXI reset, ahead of the armed flop
  assign inj_armed = armed && !areset;

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (s_axi_araddr[11:2])
      WORD_CTRL: read_value = {31'd0, ctrl_check_enable};
      WORD_STATUS: read_value = {28'd0, log_valid, armed, status_illegal, status_error};
      WORD_ERROR_COUNT: read_value = {16'd0, error_count};
      WORD_ERROR_LOG: read_value = {11'd0, error_log};
      WORD_INJECT: read_value = {20'd0, inject_port, inject_control, inject_fmt, inject_field, inject_index};
      default: read_value = 32'd0;
    endcase
  end

  logic read_clk;

  dfu_clock_gate u_read_gate (
    .clk       (aclk),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

endmodule
