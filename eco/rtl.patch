diff -ruN a/rtl/cwd_command.sv b/rtl/cwd_command.sv
--- a/rtl/cwd_command.sv
+++ b/rtl/cwd_command.sv
@@ -3,6 +3,8 @@
 // responses. Configuration leaves as shadow values with a cfg_write pulse in the
 // cycle they change. The decoder stops taking words while a coefficient access
 // or a read response is outstanding, which backs the FIFO up to cmd_ready.
+// A read of DROPPED clears the output stage's count at the edge that loads
+// the response.
 module cwd_command (
   input  logic        fabric_clk,
   input  logic        fabric_rst_n,
@@ -32,6 +34,8 @@
   input  logic        resp_ready,
   input  logic        overflow,
   output logic        overflow_clear,
+  input  logic [15:0] dropped,
+  output logic        dropped_read,
   input  logic [8:0]  level,
   input  logic [4:0]  dc_k
 );
@@ -45,6 +49,7 @@
   localparam logic [11:0] ADDR_STATUS   = 12'h105;
   localparam logic [11:0] ADDR_LEVEL    = 12'h106;
   localparam logic [11:0] ADDR_DC_K     = 12'h107;
+  localparam logic [11:0] ADDR_DROPPED  = 12'h108;
 
   localparam logic [4:0] K_LIMIT = 5'd16;
 
@@ -217,6 +222,7 @@
       ADDR_STATUS: read_value = {15'd0, overflow};
       ADDR_LEVEL: read_value = {7'd0, level};
       ADDR_DC_K: read_value = {11'd0, dc_k};
+      ADDR_DROPPED: read_value = dropped;
       default: read_value = read_steer ? {8'd0, steer_table[word_address[4:0]]} : 16'd0;
     endcase
   end
@@ -245,6 +251,11 @@
   end
 
   // Read responses
+  // read_start is only high while resp_valid and coef_cmd_req are low, so a
+  // read of DROPPED always takes the last branch below, and resp_data loads
+  // at the edge where dropped_read clears the count.
+  assign dropped_read = read_start && !read_coef && (word_address == ADDR_DROPPED);
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       resp_valid <= 1'b0;
diff -ruN a/rtl/cwd_output.sv b/rtl/cwd_output.sv
--- a/rtl/cwd_output.sv
+++ b/rtl/cwd_output.sv
@@ -4,6 +4,7 @@
 // output register keeps one word per cycle going out while out_ready stays
 // high. out_ready only enables the output register, so the rest of the stage
 // learns what was taken from the counters that load together with that register.
+// Samples that arrive at a full buffer are dropped and counted in dropped_count.
 module cwd_output (
   input  logic        clk,
   input  logic        rst_n,
@@ -24,6 +25,8 @@
   input  logic        out_ready,
   output logic        overflow,
   input  logic        overflow_clear,
+  output logic [15:0] dropped,
+  input  logic        dropped_read,
   output logic [8:0]  level
 );
 
@@ -150,6 +153,23 @@
     end
   end
 
+  // Dropped-sample count
+  // A drop at the edge of a read is left out of the value read and starts
+  // the next count.
+  logic [15:0] dropped_count;
+
+  assign dropped = dropped_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_count <= 16'd0;
+    end else if (dropped_read) begin
+      dropped_count <= {15'd0, drop};
+    end else if (drop && (dropped_count != 16'hFFFF)) begin
+      dropped_count <= dropped_count + 16'd1;
+    end
+  end
+
   // Marker flags
   // The macro word has no spare bit, so each entry's marker sits in a flop
   // beside it. The bank is clocked only in cycles that write the macro.
diff -ruN a/rtl/cwd_rx.sv b/rtl/cwd_rx.sv
--- a/rtl/cwd_rx.sv
+++ b/rtl/cwd_rx.sv
@@ -305,6 +305,8 @@
   logic        resp_ready;
   logic        overflow;
   logic        overflow_clear;
+  logic [15:0] dropped;
+  logic        dropped_read;
   logic [8:0]  level;
 
   cwd_output u_output (
@@ -327,6 +329,8 @@
     .out_ready      (out_ready),
     .overflow       (overflow),
     .overflow_clear (overflow_clear),
+    .dropped        (dropped),
+    .dropped_read   (dropped_read),
     .level          (level)
   );
 
@@ -360,6 +364,8 @@
     .resp_ready     (resp_ready),
     .overflow       (overflow),
     .overflow_clear (overflow_clear),
+    .dropped        (dropped),
+    .dropped_read   (dropped_read),
     .level          (level),
     .dc_k           (dc_k)
   );
