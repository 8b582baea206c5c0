deliberate test bug: the dropped-sample count wraps from 0xFFFF to 0
--- a/rtl/cwd_output.sv
+++ b/rtl/cwd_output.sv
@@ -165,7 +165,7 @@
       dropped_count <= 16'd0;
     end else if (dropped_read) begin
       dropped_count <= {15'd0, drop};
-    end else if (drop && (dropped_count != 16'hFFFF)) begin
+    end else if (drop) begin
       dropped_count <= dropped_count + 16'd1;
     end
   end
