diff -ruN a/rtl/cwd_command.sv b/rtl/cwd_command.sv
--- a/rtl/cwd_command.sv
+++ b/rtl/cwd_command.sv
@@ -4,7 +4,7 @@
 // cycle they change. The decoder stops taking words while a coefficient access
 // or a read response is outstanding, which backs the FIFO up to cmd_ready.
 // A read of DROPPED clears the output stage's count at the edge that loads
-// the response.
+// the response. REVISION reads the release number, a constant.
 module cwd_command (
   input  logic        fabric_clk,
   input  logic        fabric_rst_n,
@@ -50,6 +50,12 @@
   localparam logic [11:0] ADDR_LEVEL    = 12'h106;
   localparam logic [11:0] ADDR_DC_K     = 12'h107;
   localparam logic [11:0] ADDR_DROPPED  = 12'h108;
+  localparam logic [11:0] ADDR_REVISION = 12'h109;
+
+  // Release number read at REVISION: major in [15:8], minor in [7:0]. The
+  // layout takes each bit from a tie cell, so that a later metal-only change
+  // sets a new value by rewiring ties.
+  localparam logic [15:0] REVISION = 16'h0102;
 
   localparam logic [4:0] K_LIMIT = 5'd16;
 
@@ -223,6 +229,7 @@
       ADDR_LEVEL: read_value = {7'd0, level};
       ADDR_DC_K: read_value = {11'd0, dc_k};
       ADDR_DROPPED: read_value = dropped;
+      ADDR_REVISION: read_value = REVISION;
       default: read_value = read_steer ? {8'd0, steer_table[word_address[4:0]]} : 16'd0;
     endcase
   end
