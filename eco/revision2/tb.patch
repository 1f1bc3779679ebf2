--- a/tb/goby_olu_tb.sv
+++ b/tb/goby_olu_tb.sv
@@ -406,6 +406,7 @@
   logic [4:0] handshake_frozen = '0;
   logic axi_clock_before = 1'b0;
   bit handshake_moved_before = 1'b0;
+  longint bvalid_edge = -1;       // last core edge that first sampled bvalid high
   bit slave_known = 1'b0;          // the slave has seen its reset since the last scan
   bit both_resets = 1'b0;          // s_axi_aresetn low since a core reset
   bit reset_state_known = 1'b0;    // the reset pipeline has been flushed since the last scan
@@ -497,6 +498,7 @@
       if (functional_edges < 1000) functional_edges++;
       check_handshake_through_reset();
     end
+    if (handshake[1] && !handshake_before[1]) bvalid_edge = cycle;
     handshake_moved_before = handshake != handshake_before;
     handshake_before = handshake;
     axi_clock_before = axi_clk_out;
@@ -878,7 +880,7 @@
     axi_reset();
     expect_reg(REG_ID, ID_VALUE);
     expect_reg(REG_CTRL, 32'h0, 32'h3);
-    expect_reg(REG_FLUSH_TIMEOUT, 64, 32'hFFFF);
+    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     expect_reg(REG_SEED, 0, 32'h3FF);
     expect_reg(REG_CNT_FRAGMENTS, 0);
     expect_reg(REG_CNT_WARPS, 0);
@@ -2109,16 +2111,34 @@
     drain();
   endtask
 
+  // A lone fragment to the bank of flush_measure, FLUSH_TIMEOUT unchanged
+  task automatic flush_lone(output int latency);
+    int id;
+    @(negedge clk);
+    id = send_fragment(new_pixel(1, 3, 89), -1, cycle + 1);
+    wait_launch(id, 2000);
+    latency = int'(launch_cycle[id] - sent_accept_cycle(id));
+    drain();
+  endtask
+
   task automatic run_flush();
     int base;
     int latency;
+    int reset_latency;
     int ids [32];
     int timeouts [5] = '{1, 2, 7, 64, 300};
     watchdog_limit = 40000;
     start_unit();
     round_trip = 8;
+
+    // FLUSH_TIMEOUT is not written after both resets
+    flush_lone(reset_latency);
     flush_measure(0, base);
     $display("flush: timeout 0 launches %0d cycles after the fragment", base);
+    $display("flush: after both resets a partial warp launches %0d cycles after the fragment", reset_latency);
+    if (reset_latency != base + FLUSH_TIMEOUT_RESET)
+      fail($sformatf("after both resets a partial warp launched after %0d cycles, expected %0d (FLUSH_TIMEOUT reset %0d)",
+                     reset_latency, base + FLUSH_TIMEOUT_RESET, FLUSH_TIMEOUT_RESET));
     foreach (timeouts[k]) begin
       flush_measure(timeouts[k], latency);
       $display("flush: timeout %0d launches %0d cycles after the fragment", timeouts[k], latency);
@@ -2165,6 +2185,16 @@
     write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
     wait_launch(ids[0], 200);
     drain();
+
+    // s_axi_aresetn alone brings the reset value back over the written 4
+    axi_reset();
+    write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
+    flush_lone(reset_latency);
+    $display("flush: after s_axi_aresetn a partial warp launches %0d cycles after the fragment", reset_latency);
+    if (reset_latency != base + FLUSH_TIMEOUT_RESET)
+      fail($sformatf("after s_axi_aresetn a partial warp launched after %0d cycles, expected %0d (FLUSH_TIMEOUT reset %0d)",
+                     reset_latency, base + FLUSH_TIMEOUT_RESET, FLUSH_TIMEOUT_RESET));
+    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     check_counters();
   endtask
 
@@ -2175,7 +2205,7 @@
     logic [23:0] wrong_key;
     logic [23:0] stray_key;
     int id;
-    watchdog_limit = 40000;
+    watchdog_limit = 100000;
     start_unit();
     round_trip = 16;
 
@@ -2308,7 +2338,7 @@
       join
       if (value[15:0] != 16'h0055) fail($sformatf("simultaneous read returned %08h", value));
     end
-    write_reg(REG_FLUSH_TIMEOUT, 64);
+    write_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET);
 
     drain();
     check_counters();
@@ -2323,6 +2353,174 @@
     expect_reg(REG_CNT_LANE_ERRORS, 0);
     expect_reg(REG_CNT_DROPPED, 0);
     expect_reg(REG_CNT_WARPS, 0);
+
+    // CLEAR against errors at every edge around it, from ERROR set and clear
+    for (int kind = 0; kind < 2; kind++)
+      for (int armed = 0; armed < 2; armed++)
+        clear_sweep(kind, armed);
+    clear_back_to_back(1'b1);
+    clear_back_to_back(1'b0);
+  endtask
+
+  // CLEAR PASS
+  // A CLEAR acts at the first core edge that samples its bvalid high, edge c.
+  // A wrong-lane fragment handshake at c - 1 and a dropped release handshake
+  // at c - 1 - DROP_DELAY are in the clear's own cycle. Release handshakes
+  // are counted from c, like fragment handshakes.
+  localparam int DROP_DELAY = 7;
+
+  task automatic error_known(input logic [23:0] key);
+    int id;
+    write_reg(REG_STATUS, 32'h2);
+    id = send_fragment(key, 0);
+    wait_launch(id);
+    drain();
+    expect_reg(REG_STATUS, 32'h2, 32'h2);
+    expect_reg(REG_ERROR_INFO, 32'h1);
+    expect_reg(REG_ERROR_KEY, {8'b0, key});
+  endtask
+
+  // One error at a swept distance from a CLEAR: a wrong lane (kind 0) or a
+  // dropped release (kind 1), with capture armed or ERROR already set. Lane
+  // and bank change with the distance, and the releases take port 0.
+  task automatic clear_sweep(input int kind, input bit armed);
+    int lead;
+    int offsets;
+    int first;
+    int last;
+    bit seen [int];
+    first = 1000;
+    last = -1000;
+    lead = kind == 0 ? 0 : DROP_DELAY;
+    offsets = kind == 0 ? 7 : DROP_DELAY + 7;
+    for (int offset = 0; offset < offsets; offset++) begin
+      logic [23:0] old_key;
+      logic [23:0] key;
+      logic [15:0] source;
+      logic [31:0] status;
+      logic [31:0] info;
+      logic [31:0] error_key;
+      logic [31:0] errors_counted;
+      logic [31:0] handshakes_counted;
+      logic [31:0] new_info;
+      longint taken;
+      int id;
+      int distance;
+      int boundary;
+      bit in_pass;
+      bit new_capture;
+      string what;
+      string state;
+      string error;
+      string sign;
+
+      old_key = new_pixel(3, 1 + kind, 100 + offset);
+      error_known(old_key);
+      if (armed) write_reg(REG_STATUS, 32'h2);
+
+      source = 16'(16'hE000 + 16'(kind * 256 + armed * 64 + offset));
+      key = new_pixel(offset % LANES, offset % BANKS, 10 + offset);
+      @(negedge clk);
+      if (kind == 0) id = send_fragment(key, (offset + 1) % LANES, cycle + 1 + offset);
+      else stray_release(key, source, cycle + 1 + offset);
+      wait_cycles(lead);
+      write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH | CTRL_CLEAR);
+      wait_cycles(40);
+      taken = kind == 0 ? sent_accept_cycle(id) : release_cycle[-1];
+      distance = int'(taken - bvalid_edge);
+
+      // the clear's own cycle is boundary - 1
+      boundary = kind == 0 ? 0 : -DROP_DELAY;
+      in_pass = distance >= boundary;
+      new_capture = in_pass || (armed && distance < boundary - 1);
+      new_info = kind == 0 ? 32'h1 | (32'((offset + 1) % LANES) << 2) : {source, 16'h0002};
+      if (armed) state = "ERROR clear";
+      else state = "ERROR set";
+      if (kind == 0) error = "wrong-lane";
+      else error = "dropped release";
+      if (distance < 0) sign = "";
+      else sign = "+";
+      what = $sformatf("CLEAR with %s, %s handshake at edge c%s%0d", state, error, sign, distance);
+      read_reg(REG_STATUS, status);
+      read_reg(REG_ERROR_INFO, info);
+      read_reg(REG_ERROR_KEY, error_key);
+      read_reg(kind == 0 ? REG_CNT_LANE_ERRORS : REG_CNT_DROPPED, errors_counted);
+      read_reg(kind == 0 ? REG_CNT_FRAGMENTS : REG_CNT_RELEASES, handshakes_counted);
+      if (verbose)
+        $display("errors: %s, STATUS %08h ERROR_INFO %08h ERROR_KEY %06h, counted %0d and %0d", what, status,
+                 info, error_key, errors_counted, handshakes_counted);
+      if (status[1] != in_pass)
+        fail($sformatf("%s: STATUS.ERROR %0d, expected %0d", what, status[1], in_pass));
+      if (new_capture && (info != new_info || error_key != {8'b0, key}))
+        fail($sformatf("%s: ERROR_INFO %08h ERROR_KEY %06h, expected this error's %08h %06h", what, info,
+                       error_key, new_info, key));
+      if (!new_capture && (info != 32'h1 || error_key != {8'b0, old_key}))
+        fail($sformatf("%s: ERROR_INFO %08h ERROR_KEY %06h, expected the earlier capture's 00000001 %06h",
+                       what, info, error_key, old_key));
+      if (errors_counted != 32'(in_pass))
+        fail($sformatf("%s: error counter %0d, expected %0d", what, errors_counted, in_pass));
+      if (handshakes_counted != 32'(distance >= 0))
+        fail($sformatf("%s: handshake counter %0d, expected %0d", what, handshakes_counted, distance >= 0));
+      seen[distance] = 1'b1;
+      if (distance < first) first = distance;
+      if (distance > last) last = distance;
+      drain();
+    end
+    $display("errors: CLEAR sweep of kind %0d from ERROR %0d, errors at edges c%0d to c+%0d", kind, !armed, first,
+             last);
+    for (int distance = (kind == 0 ? -2 : -DROP_DELAY - 2); distance <= 0; distance++)
+      if (!seen.exists(distance))
+        fail($sformatf("CLEAR sweep of kind %0d put no error at edge c%0d", kind, distance));
+  endtask
+
+  // CLEAR and the write-1-to-clear of STATUS back to back, with a wrong lane
+  // between the edges at which they act. Each acts by its own rule in the
+  // order performed.
+  task automatic clear_back_to_back(input bit clear_first);
+    logic [23:0] key;
+    logic [31:0] value;
+    longint start;
+    longint first_edge;
+    longint second_edge;
+    int id;
+    string order;
+    if (clear_first) order = "CLEAR then STATUS write-1-to-clear";
+    else order = "STATUS write-1-to-clear then CLEAR";
+    error_known(new_pixel(3, 3, 120 + clear_first));
+    key = new_pixel(1, 6, 122 + clear_first);
+    start = cycle;
+    fork
+      begin
+        if (clear_first) write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH | CTRL_CLEAR);
+        write_reg(REG_STATUS, 32'h2);
+        if (!clear_first) write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH | CTRL_CLEAR);
+      end
+      begin
+        wait (bvalid_edge > start);
+        first_edge = bvalid_edge;
+        @(negedge clk);
+        id = send_fragment(key, 2, cycle + 1);
+      end
+    join
+    second_edge = bvalid_edge;
+    wait_cycles(40);
+    if (sent_accept_cycle(id) < first_edge || sent_accept_cycle(id) > second_edge - 2)
+      fail($sformatf("%s: the wrong lane was taken at edge %0d, not between the writes at %0d and %0d", order,
+                     sent_accept_cycle(id), first_edge, second_edge));
+    $display("errors: %s act at edges %0d and %0d, wrong lane at %0d", order, first_edge, second_edge,
+             sent_accept_cycle(id));
+    read_reg(REG_STATUS, value);
+    if (value[1]) fail($sformatf("%s: STATUS.ERROR 1 after both, expected 0", order));
+    read_reg(REG_ERROR_INFO, value);
+    if (value != (32'h1 | (32'd2 << 2)))
+      fail($sformatf("%s: ERROR_INFO %08h, expected the wrong lane between them", order, value));
+    read_reg(REG_ERROR_KEY, value);
+    if (value != {8'b0, key})
+      fail($sformatf("%s: ERROR_KEY %06h, expected the wrong lane's %06h", order, value, key));
+    read_reg(REG_CNT_LANE_ERRORS, value);
+    if (value != 32'(clear_first))
+      fail($sformatf("%s: CNT_LANE_ERRORS %0d, expected %0d", order, value, clear_first));
+    drain();
   endtask
 
   // SEED
@@ -2404,7 +2602,7 @@
     axi_reset();
     expect_reg(REG_SEED, 32'h2C9, 32'h3FF);
     expect_reg(REG_CTRL, 32'h0, 32'h3);
-    expect_reg(REG_FLUSH_TIMEOUT, 64, 32'hFFFF);
+    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
     make_pool(24);
     random_traffic(200, 3);
@@ -2496,7 +2694,7 @@
     axi_read(REG_CTRL, value, resp);
     if (resp != RESP_OKAY || value[1:0] != 0) fail("CTRL did not reset with s_axi_aresetn");
     stop_cycle = cycle;
-    expect_reg(REG_FLUSH_TIMEOUT, 64, 32'hFFFF);
+    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     expect_reg(REG_SEED, 32'h0F3, 32'h3FF);
     wait_cycles(30);
     begin
@@ -2561,7 +2759,7 @@
     wait_cycles(100);
     reset_both();
     write_reg(REG_CTRL, CTRL_INTAKE | CTRL_FLUSH);
-    expect_reg(REG_FLUSH_TIMEOUT, 64, 32'hFFFF);
+    expect_reg(REG_FLUSH_TIMEOUT, FLUSH_TIMEOUT_RESET, 32'hFFFF);
     drain();
 
     // rst_n falls from four core cycles before to nine after the transfer
--- a/tb/olu_tb_pkg.sv
+++ b/tb/olu_tb_pkg.sv
@@ -17,7 +17,8 @@
   localparam logic [7:0] REG_CNT_LANE_ERRORS = 8'h3C;
   localparam logic [7:0] REG_ID              = 8'h40;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_0002;
+  localparam int FLUSH_TIMEOUT_RESET = 32;
 
   localparam logic [31:0] CTRL_INTAKE = 32'h1;
   localparam logic [31:0] CTRL_FLUSH  = 32'h2;
