--- a/rtl/olu_csr.sv
+++ b/rtl/olu_csr.sv
@@ -66,7 +66,7 @@
   localparam logic [5:0] ADDR_COUNTER_LAST  = 6'h0F;
   localparam logic [5:0] ADDR_ID            = 6'h10;
 
-  localparam logic [31:0] ID_VALUE              = 32'h4F4C_0002;
+  localparam logic [31:0] ID_VALUE              = 32'h4F4C_0003;
   localparam logic [15:0] FLUSH_TIMEOUT_RESET   = 16'd32;
   localparam int          QUIET_CYCLES          = 16;
   localparam int          NUM_COUNTERS          = 8;
@@ -253,11 +253,15 @@
           ADDR_STATUS: begin
             error_clear_command <= write_strobe[0] && write_data[1];
           end
+          // read-only registers refuse writes
           ADDR_ERROR_INFO, ADDR_ERROR_KEY, ADDR_ID: begin
+            s_axi_bresp <= RESP_SLVERR;
           end
           default: begin
             if (write_word < ADDR_COUNTER_FIRST || write_word > ADDR_COUNTER_LAST) begin
               s_axi_bresp <= RESP_DECERR;
+            end else begin
+              s_axi_bresp <= RESP_SLVERR;
             end
           end
         endcase
