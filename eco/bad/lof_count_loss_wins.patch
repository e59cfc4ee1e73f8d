# Bad input of make eco-bench-inside-bad: on the patched RTL, a loss of frame wins over a write of LOF_COUNT
--- a/rtl/chan/chan_config.sv
+++ b/rtl/chan/chan_config.sv
@@ -285,10 +285,10 @@
   always_ff @(posedge line_clk) begin
     if (!cfg_rst_n) begin
       lof_count <= '0;
-    end else if (clear_lof_count) begin
-      lof_count <= '0;
     end else if (frame_lost && lof_count != '1) begin
       lof_count <= lof_count + 16'd1;
+    end else if (clear_lof_count) begin
+      lof_count <= '0;
     end
   end
 
