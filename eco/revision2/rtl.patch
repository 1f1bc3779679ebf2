--- a/rtl/olu_csr.sv
+++ b/rtl/olu_csr.sv
@@ -66,8 +66,8 @@
   localparam logic [5:0] ADDR_COUNTER_LAST  = 6'h0F;
   localparam logic [5:0] ADDR_ID            = 6'h10;
 
-  localparam logic [31:0] ID_VALUE              = 32'h4F4C_0001;
-  localparam logic [15:0] FLUSH_TIMEOUT_RESET   = 16'd64;
+  localparam logic [31:0] ID_VALUE              = 32'h4F4C_0002;
+  localparam logic [15:0] FLUSH_TIMEOUT_RESET   = 16'd32;
   localparam int          QUIET_CYCLES          = 16;
   localparam int          NUM_COUNTERS          = 8;
 
@@ -415,8 +415,10 @@
 
   // FIRST ERROR
   // A wrong lane wins over a drop reported in the same cycle, and the
-  // lowest lane over the others. A clear re-arms capture in the same cycle,
-  // and the fields keep their values until the next capture.
+  // lowest lane over the others. The write-1-to-clear of ERROR re-arms
+  // capture in its own cycle. CLEAR starts a pass where the counters do, so
+  // an error in its own cycle is dropped and capture is armed from the next.
+  // The fields keep their values until the next capture.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_flag   <= 1'b0;
@@ -424,6 +426,8 @@
       error_where  <= '0;
       error_source <= '0;
       error_key    <= '0;
+    end else if (counter_clear) begin
+      error_flag <= 1'b0;
     end else if (!error_flag || error_clear) begin
       error_flag <= |lane_error_event || drop_found;
       if (|lane_error_event) begin
