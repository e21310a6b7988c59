diff -ruN -x sim a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/dfu_pkg.sv",
     "rtl/dfu_clock_gate.sv",
+    "rtl/dfu_latch.sv",
     "rtl/dfu_sram_64x64.sv",
     "rtl/dfu_declet_decode.sv",
     "rtl/dfu_declet_encode.sv",
diff -ruN -x sim a/designs/dfu_1080.json b/designs/dfu_1080.json
--- a/designs/dfu_1080.json
+++ b/designs/dfu_1080.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/dfu_pkg.sv",
     "rtl/dfu_clock_gate.sv",
+    "rtl/dfu_latch.sv",
     "rtl/dfu_sram_64x64.sv",
     "rtl/dfu_declet_decode.sv",
     "rtl/dfu_declet_encode.sv",
diff -ruN -x sim a/rtl/dfu.sv b/rtl/dfu.sv
--- a/rtl/dfu.sv
+++ b/rtl/dfu.sv
@@ -556,6 +556,7 @@
   // The AXI inputs go straight into aclk logic, because the handshake needs the present cycle's valids and readies.
   dfu_axi_regs u_axi_regs (
     .clk             (clk),
+    .rst_n           (rst_n),
     .reset           (reset),
     .aclk            (aclk),
     .areset          (areset),
diff -ruN -x sim a/rtl/dfu_axi_regs.sv b/rtl/dfu_axi_regs.sv
--- a/rtl/dfu_axi_regs.sv
+++ b/rtl/dfu_axi_regs.sv
@@ -1,5 +1,6 @@
 module dfu_axi_regs (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        reset,
   input  logic        aclk,
   input  logic        areset,
@@ -53,6 +54,9 @@
   // drops the readies and responses at the edge that starts the reset, so no transfer is accepted in it.
   logic response_drop;
   logic blocked;
+  logic reset_at_edge;
+  logic write_ready;
+  logic read_ready;
   logic write_accept;
   logic read_accept;
   logic bvalid_next;
@@ -60,6 +64,19 @@
 
   assign response_drop = !s_axi_aresetn;
   assign blocked = !s_axi_aresetn || reset;
+
+  // The core reset masks the readies in each of its cycles, also in the aclk cycle in which it begins. The latch
+  // passes rst_n while aclk is high and holds it from the clk edge in mid aclk cycle, so at an aclk edge it tells
+  // whether the clk cycle that the edge ends is in reset. A register loaded at that mid edge would leave one clk period
+  // for the AXI output budget, which the 1.08 GHz grade cannot meet.
+  dfu_latch u_reset_latch (
+    .clk (aclk),
+    .d   (!rst_n),
+    .q   (reset_at_edge)
+  );
+
+  assign s_axi_awready = write_ready && !reset_at_edge;
+  assign s_axi_arready = read_ready && !reset_at_edge;
   assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
   assign read_accept = s_axi_arready && s_axi_arvalid;
   assign bvalid_next = write_accept || (s_axi_bvalid && !s_axi_bready);
@@ -77,11 +94,11 @@
 
   always_ff @(posedge aclk) begin
     if (blocked) begin
-      s_axi_awready <= 1'b0;
-      s_axi_arready <= 1'b0;
+      write_ready <= 1'b0;
+      read_ready <= 1'b0;
     end else begin
-      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !write_accept && !bvalid_next;
-      s_axi_arready <= !rvalid_next;
+      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_accept && !bvalid_next;
+      read_ready <= !rvalid_next;
     end
   end
 
diff -ruN -x sim a/rtl/dfu_latch.sv b/rtl/dfu_latch.sv
--- a/rtl/dfu_latch.sv
+++ b/rtl/dfu_latch.sv
@@ -0,0 +1,13 @@
+module dfu_latch (
+  input  logic clk,
+  input  logic d,
+  output logic q
+);
+
+  DHLx1_ASAP7_75t_L u_latch (
+    .CLK (clk),
+    .D   (d),
+    .Q   (q)
+  );
+
+endmodule
diff -ruN -x sim a/tests/unit/dfu_axi_regs_tb.sv b/tests/unit/dfu_axi_regs_tb.sv
--- a/tests/unit/dfu_axi_regs_tb.sv
+++ b/tests/unit/dfu_axi_regs_tb.sv
@@ -78,6 +78,7 @@
 
   dfu_axi_regs u_dut (
     .clk             (clk),
+    .rst_n           (rst_n),
     .reset           (reset),
     .aclk            (aclk),
     .areset          (areset),
@@ -125,12 +126,29 @@
   logic        previous_rvalid = 1'b0;
   logic        previous_rready = 1'b0;
   logic [31:0] previous_rdata;
-  logic        core_reset_before_cycle = 1'b0;
+  logic        core_reset_in_cycle = 1'b0;
+  logic        first_half_awready = 1'b0;
+  logic        first_half_arready = 1'b0;
   int          write_accepts = 0;
   int          read_accepts = 0;
 
+  // the core reset as it stands in the clk cycle that the next edge ends
+  always @(negedge clk) begin
+    core_reset_in_cycle = reset;
+  end
+
+  // the readies just before the clk edge in mid aclk cycle, which may not change them
+  always @(posedge clk) begin
+    if (!aclk) begin
+      first_half_awready = awready;
+      first_half_arready = arready;
+    end
+  end
+
   always @(posedge aclk) begin
     check(awready == wready, "awready and wready differ");
+    check(!core_reset_in_cycle || !(awready || wready || arready), "ready at an edge that ends a core reset cycle");
+    check(awready == first_half_awready && arready == first_half_arready, "ready changed at a mid-cycle clk edge");
     check(!awready || (awvalid && wvalid), "write ready without both valids");
     check(bresp == 2'b00 && rresp == 2'b00, "response not OKAY");
     if (previous_bvalid && !previous_bready && !areset) begin
@@ -143,11 +161,11 @@
       check(rvalid && rdata == previous_rdata, "rvalid or rdata changed before rready");
     end
     if (awready && awvalid && wvalid) begin
-      check(!areset && !core_reset_before_cycle, "write accepted in reset");
+      check(!areset && !core_reset_in_cycle, "write accepted in reset");
       check(!bvalid, "write accepted with a response pending");
     end
     if (arready && arvalid) begin
-      check(!areset && !core_reset_before_cycle, "read accepted in reset");
+      check(!areset && !core_reset_in_cycle, "read accepted in reset");
       check(!rvalid, "read accepted with a response pending");
     end
     write_accepts = (awready && awvalid && wvalid) ? 1 : 0;
@@ -157,8 +175,6 @@
     previous_rvalid = rvalid;
     previous_rready = rready;
     previous_rdata = rdata;
-    // the core reset as the port sees it for the cycle that starts now
-    core_reset_before_cycle = reset;
   end
 
   // core cycles since the last accepted write, for the crossing bound
@@ -655,8 +671,67 @@
     arvalid = 1'b0;
     wait_core(6);
 
-    // both resets: an arm accepted in the first aclk cycle of a core reset waits in the core domain, and an AXI reset
-    // inside the core reset drops it, so nothing is armed after both; once with the arm toggle at 0 and once at 1
+    // a core reset that begins at an aclk edge (phase 0) or between two (phase 1), under a read of STATUS and an arm
+    // whose write readies rose for that aclk cycle: neither is accepted before the reset ends, the read returns the
+    // cleared status, and the arm is carried out once after the reset
+    for (int phase = 0; phase < 2; phase++) begin
+      error_event(7'd12, 4'd1, 2'd1, 4'd2, 2'd2);
+      wait_core(2);
+      present_write(COMMAND, 32'h1, 4'b0001);
+      if (phase == 0) begin
+        @(posedge clk);
+        #1;
+        rst_n = 1'b0;
+        @(posedge aclk);
+      end else begin
+        @(posedge aclk);
+        #1;
+        rst_n = 1'b0;
+      end
+      #1;
+      araddr = STATUS;
+      arvalid = 1'b1;
+      fork
+        begin
+          do begin
+            @(posedge aclk);
+          end while (!(awready && wready));
+          check(rst_n, $sformatf("phase %0d: arm accepted before the end of the core reset", phase));
+          #1;
+          awvalid = 1'b0;
+          wvalid = 1'b0;
+        end
+        begin
+          do begin
+            @(posedge aclk);
+          end while (!arready);
+          check(rst_n, $sformatf("phase %0d: read accepted before the end of the core reset", phase));
+          #1;
+          arvalid = 1'b0;
+          while (!(rvalid && rready)) begin
+            @(posedge aclk);
+            #1;
+          end
+          check(rdata == 32'h0, $sformatf("phase %0d: read %h over a core reset, expected the cleared status", phase,
+                                          rdata));
+        end
+        begin
+          repeat (4) @(posedge aclk);
+          #1;
+          rst_n = 1'b1;
+        end
+      join
+      wait_core(6);
+      check(inj_armed, $sformatf("phase %0d: arm held off over a core reset not carried out", phase));
+      core_pulse(inj_applied);
+      wait_core(8);
+      check(!inj_armed, $sformatf("phase %0d: arm held off over a core reset carried out twice", phase));
+      write(COMMAND, 32'h2, 4'b0001);
+      wait_core(4);
+    end
+
+    // both resets: an arm presented for the first aclk cycle of a core reset is held off, and the master drops it at an
+    // AXI reset inside the core reset, so nothing is armed after both; once with the arm toggle at 0 and once at 1
     for (int round = 0; round < 2; round++) begin
       if (round == 1) begin
         write(COMMAND, 32'h1, 4'b0001);
@@ -671,7 +746,7 @@
       check(awready, "write ready before the core reset");
       rst_n = 1'b0;
       @(posedge aclk);
-      check(awready && awvalid && wvalid, "arm accepted in the first aclk cycle of the core reset");
+      check(!awready && !wready, "arm accepted in the first aclk cycle of the core reset");
       #1;
       awvalid = 1'b0;
       wvalid = 1'b0;
