--- a/tb/goby_olu_tb.sv
+++ b/tb/goby_olu_tb.sv
@@ -404,6 +404,7 @@
   logic [4:0] handshake;
   logic [4:0] handshake_before = '0;
   logic [4:0] handshake_frozen = '0;
+  logic [4:0] handshake_back = '0;  // shown again from the third edge that samples rst_n high
   logic axi_clock_before = 1'b0;
   bit handshake_moved_before = 1'b0;
   longint bvalid_edge = -1;       // last core edge that first sampled bvalid high
@@ -432,22 +433,27 @@
 
     if (!slave_known) return;
     if (reset_low_edges == 5) handshake_frozen = handshake;
+
+    // With s_axi_aresetn low at the release, the first AXI edge resets the
+    // slave, so its frozen state never shows again.
+    if (rst_n && release_edges == 1) handshake_back = s_axi_aresetn ? handshake_frozen : '0;
+
     if (moved && !axi_rose) begin
       if (low_edges_before == 5 || low_edges_before == 6) begin
         if (handshake != 0) fail($sformatf("AXI handshake outputs moved to %05b in a core reset", handshake));
       end else if (rst_n && release_edges_before == 3) begin
-        if (handshake != handshake_frozen)
+        if (handshake != handshake_back)
           fail($sformatf("AXI handshake outputs came back as %05b after the core reset, not as %05b",
-                         handshake, handshake_frozen));
+                         handshake, handshake_back));
       end else begin
         fail($sformatf("AXI handshake outputs moved from %05b to %05b with no rising edge of axi_clk_out (%0d edges into a core reset, %0d after it)",
                        handshake_before, handshake, low_edges_before, release_edges_before));
       end
     end
     if (rst_n && (release_edges == 4 || release_edges == 5) && last_reset_length >= 6
-        && handshake != handshake_frozen)
-      fail($sformatf("AXI handshake outputs %05b after the third edge that sampled rst_n high, expected the frozen %05b",
-                     handshake, handshake_frozen));
+        && handshake != handshake_back)
+      fail($sformatf("AXI handshake outputs %05b after the third edge that sampled rst_n high, expected %05b",
+                     handshake, handshake_back));
   endfunction
 
   // CORE-SIDE MONITOR
@@ -2313,9 +2319,9 @@
     write_reg(8'h1C, 32'hFFFF_FFFF, RESP_DECERR);
     write_reg(8'h44, 32'hFFFF_FFFF, RESP_DECERR);
     expect_reg(8'h42, ID_VALUE);
-    write_reg(REG_ID, 32'h0, RESP_OKAY);
+    write_reg(REG_ID, 32'h0, RESP_SLVERR);
     expect_reg(REG_ID, ID_VALUE);
-    write_reg(REG_CNT_FRAGMENTS, 32'h0, RESP_OKAY);
+    write_reg(REG_CNT_FRAGMENTS, 32'h0, RESP_SLVERR);
     write_reg(REG_FLUSH_TIMEOUT, 32'h0000_1234);
     begin
       logic [1:0] wresp;
@@ -2342,6 +2348,7 @@
 
     drain();
     check_counters();
+    read_only_writes();
 
     // counters clear through byte 1 alone, which leaves the enables
     begin
@@ -2362,6 +2369,101 @@
     clear_back_to_back(1'b0);
   endtask
 
+  // READ-ONLY REGISTERS
+  localparam logic [7:0] READ_ONLY [11] = '{REG_ERROR_INFO, REG_ERROR_KEY, REG_CNT_FRAGMENTS, REG_CNT_RELEASES,
+                                            REG_CNT_WARPS, REG_CNT_LANES, REG_CNT_CHAINED, REG_CNT_RETRIES,
+                                            REG_CNT_DROPPED, REG_CNT_LANE_ERRORS, REG_ID};
+  localparam logic [7:0] MAPPED [15] = '{REG_CTRL, REG_SEED, REG_FLUSH_TIMEOUT, REG_STATUS, REG_ERROR_INFO,
+                                         REG_ERROR_KEY, REG_CNT_FRAGMENTS, REG_CNT_RELEASES, REG_CNT_WARPS,
+                                         REG_CNT_LANES, REG_CNT_CHAINED, REG_CNT_RETRIES, REG_CNT_DROPPED,
+                                         REG_CNT_LANE_ERRORS, REG_ID};
+  logic [31:0] register_copy [logic [7:0]];
+
+  task automatic copy_registers();
+    logic [31:0] value;
+    foreach (MAPPED[n]) begin
+      read_reg(MAPPED[n], value);
+      register_copy[MAPPED[n]] = value;
+    end
+  endtask
+
+  task automatic expect_copy(input string when);
+    logic [31:0] value;
+    foreach (MAPPED[n]) begin
+      read_reg(MAPPED[n], value);
+      if (value !== register_copy[MAPPED[n]])
+        fail($sformatf("register %02h reads %08h %s, expected %08h as before", MAPPED[n], value, when,
+                       register_copy[MAPPED[n]]));
+    end
+  endtask
+
+  task automatic write_strobed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                               input logic [1:0] expect_resp);
+    logic [1:0] resp;
+    axi_write(address, data, resp, strobe);
+    if (resp !== expect_resp)
+      fail($sformatf("write of %08h to %02h with strobes %04b answered %0d, expected %0d", data, address, strobe,
+                     resp, expect_resp));
+  endtask
+
+  // On an idle unit with ERROR set, so that nothing moves unless a write
+  // moves it. All-ones data would also clear ERROR, set CLEAR and change
+  // FLUSH_TIMEOUT if it reached another register.
+  task automatic read_only_writes();
+    logic [23:0] key;
+    int id;
+    key = new_pixel(3, 2, 70);
+    id = send_fragment(key, 1);
+    wait_launch(id);
+    drain();
+    expect_reg(REG_STATUS, 32'h2, 32'h2);
+    copy_registers();
+
+    // every read-only register, each read back at once
+    foreach (READ_ONLY[n]) begin
+      write_reg(READ_ONLY[n], 32'hFFFF_FFFF, RESP_SLVERR);
+      expect_reg(READ_ONLY[n], register_copy[READ_ONLY[n]]);
+    end
+    write_reg(REG_ERROR_INFO, ~register_copy[REG_ERROR_INFO], RESP_SLVERR);
+    write_reg(REG_ERROR_KEY, ~register_copy[REG_ERROR_KEY], RESP_SLVERR);
+
+    // strobes and byte offsets do not matter
+    write_strobed(REG_ERROR_KEY, 32'hFFFF_FFFF, 4'b0000, RESP_SLVERR);
+    write_strobed(REG_CNT_RETRIES, 32'hFFFF_FFFF, 4'b0000, RESP_SLVERR);
+    write_strobed(REG_CNT_LANES, 32'hFFFF_FFFF, 4'b0001, RESP_SLVERR);
+    write_strobed(REG_ID + 8'h3, 32'hFFFF_FFFF, 4'b1111, RESP_SLVERR);
+    write_strobed(REG_CNT_DROPPED + 8'h1, 32'h0000_0103, 4'b0010, RESP_SLVERR);
+
+    // the other responses around them
+    write_strobed(REG_STATUS, 32'hFFFF_FFFF, 4'b0000, RESP_OKAY);
+    write_strobed(8'h18, 32'hFFFF_FFFF, 4'b0000, RESP_DECERR);
+    write_reg(REG_CNT_CHAINED, 32'h0, RESP_SLVERR);
+    write_reg(8'h7C, 32'hFFFF_FFFF, RESP_DECERR);
+    write_reg(REG_ERROR_INFO, 32'h0, RESP_SLVERR);
+    write_reg(8'h80, 32'hFFFF_FFFF, RESP_DECERR);
+    write_reg(8'hFC, 32'hFFFF_FFFF, RESP_DECERR);
+    write_reg(REG_SEED, 32'h155, RESP_SLVERR);
+    write_reg(REG_CNT_LANE_ERRORS, 32'h0, RESP_SLVERR);
+    write_reg(REG_FLUSH_TIMEOUT, register_copy[REG_FLUSH_TIMEOUT]);
+    expect_copy("after writes to read-only registers");
+
+    // STATUS keeps its write-1-to-clear, and the capture its fields
+    write_reg(REG_STATUS, 32'h2);
+    expect_reg(REG_STATUS, 32'h0, 32'h2);
+    expect_reg(REG_ERROR_INFO, register_copy[REG_ERROR_INFO]);
+    expect_reg(REG_ERROR_KEY, register_copy[REG_ERROR_KEY]);
+
+    // the counters go on counting from the values they kept
+    for (int n = 0; n < 8; n++) void'(send_fragment(new_pixel(n % LANES, n, 80 + n)));
+    void'(send_fragment(new_pixel(0, 5, 88), 2));
+    @(negedge clk);
+    stray_release(new_pixel(1, 3, 89), 16'hA5A5, cycle + 1);
+    drain();
+    check_counters();
+    expect_reg(REG_STATUS, 32'h2, 32'h2);
+    write_reg(REG_STATUS, 32'h2);
+  endtask
+
   // CLEAR PASS
   // A CLEAR acts at the first core edge that samples its bvalid high, edge c.
   // A wrong-lane fragment handshake at c - 1 and a dropped release handshake
@@ -2665,6 +2767,7 @@
   // AXI RESET ALONE
   task automatic run_reset_axi();
     logic [31:0] value;
+    logic [31:0] error_key;
     logic [1:0] resp;
     longint stop_cycle;
     watchdog_limit = 40000;
@@ -2678,6 +2781,7 @@
     make_pool(40);
     random_traffic(1500, 2);
     wait_cycles(150);
+    read_reg(REG_ERROR_KEY, error_key);
 
     // reset in the middle of a polling read
     fork
@@ -2691,8 +2795,12 @@
         axi_reset();
       end
     join
-    axi_read(REG_CTRL, value, resp);
+    fork
+      write_reg(REG_ERROR_KEY, 32'hFFFF_FFFF, RESP_SLVERR);
+      axi_read(REG_CTRL, value, resp);
+    join
     if (resp != RESP_OKAY || value[1:0] != 0) fail("CTRL did not reset with s_axi_aresetn");
+    expect_reg(REG_ERROR_KEY, error_key);
     stop_cycle = cycle;
     expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     expect_reg(REG_SEED, 32'h0F3, 32'h3FF);
@@ -2758,6 +2866,8 @@
     random_traffic(300, 2);
     wait_cycles(100);
     reset_both();
+    write_reg(REG_CNT_WARPS, 32'hFFFF_FFFF, RESP_SLVERR);
+    expect_reg(REG_CNT_WARPS, 0);
     write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
     expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     drain();
@@ -2804,6 +2914,37 @@
         expect_reg(REG_CNT_FRAGMENTS, 0);
       end
 
+    // The AXI reset is asserted inside a core reset, after the AXI clock has
+    // stopped with the slave idle. Its readies are frozen high, but the outputs
+    // must stay 0 through the release, since the first AXI edge resets the slave.
+    @(negedge clk);
+    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b11100)
+      fail("the slave is not idle with its readies high before the core reset");
+    rst_n = 1'b0;
+    wait_cycles(8);
+    s_axi_aresetn = 1'b0;
+    ctrl_shadow = '0;
+    wait_cycles(RESET_CYCLES - 9);
+    @(negedge clk);
+    forget_core_state();
+    rst_n = 1'b1;
+    for (int edges = 0; !axi_clk_out; edges++) begin
+      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000)
+        fail($sformatf("AXI handshake outputs %05b %0d core cycles after rst_n rose with s_axi_aresetn low",
+                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}, edges));
+      if (edges == 8) begin
+        fail("axi_clk_out did not restart after a core reset with s_axi_aresetn low");
+        break;
+      end
+      @(negedge clk);
+    end
+    repeat (AXI_RESET_CYCLES) @(posedge axi_clk_out);
+    axi_edge();
+    s_axi_aresetn = 1'b1;
+    expect_reg(REG_CTRL, 32'h0, 32'h3);
+    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
+    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
+
     random_traffic(300, 2);
     drain();
     check_counters();
--- a/tb/olu_tb_pkg.sv
+++ b/tb/olu_tb_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [7:0] REG_CNT_LANE_ERRORS = 8'h3C;
   localparam logic [7:0] REG_ID              = 8'h40;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_0003;
   localparam int FLUSH_TIMEOUT_RESET = 32;
 
   localparam logic [31:0] CTRL_INTAKE = 32'h1;
