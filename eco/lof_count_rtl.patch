--- a/rtl/chan/chan_config.sv
+++ b/rtl/chan/chan_config.sv
@@ -83,6 +83,7 @@
   logic       is_status;
   logic       is_cn_errors;
   logic       is_line_drops;
+  logic       is_lof_count;
   logic       is_svc_cfg;
   logic       is_svc_slots;
   logic       is_svc_cn;
@@ -98,6 +99,7 @@
   assign is_status = access_addr == 10'h082;
   assign is_cn_errors = access_addr == 10'h083;
   assign is_line_drops = access_addr == 10'h084;
+  assign is_lof_count = access_addr == 10'h085;
   assign is_svc_cfg = access_addr[9:6] == 4'b0100 && service_listed;
   assign is_svc_slots = access_addr[9:6] == 4'b0101 && service_listed;
   assign is_svc_cn = access_addr[9:6] == 4'b0110 && service_listed;
@@ -105,7 +107,7 @@
   // Refuse a fill without services or with a bad row range
   assign fill_bad = access_data[21:16] == 6'd0 || access_data[6:0] < access_data[14:8] || access_data[6:0] > LAST_ROW;
 
-  assign access_error = !(is_map_row || is_map_fill || is_commit || is_status || is_cn_errors || is_line_drops || is_svc_cfg || is_svc_slots || is_svc_cn) || (access_write && is_map_fill && fill_bad);
+  assign access_error = !(is_map_row || is_map_fill || is_commit || is_status || is_cn_errors || is_line_drops || is_lof_count || is_svc_cfg || is_svc_slots || is_svc_cn) || (access_write && is_map_fill && fill_bad);
   assign entry_access = access_write && (is_map_row || is_map_fill) && !access_error;
 
   // Perform only out of reset
@@ -114,12 +116,14 @@
   logic write_setting;
   logic clear_cn_errors;
   logic clear_line_drops;
+  logic clear_lof_count;
 
   assign perform = access_rst_n && state == EXECUTE && access_write;
   assign write_commit = perform && is_commit && access_data[0];
   assign write_setting = perform && is_svc_cfg;
   assign clear_cn_errors = perform && is_cn_errors;
   assign clear_line_drops = perform && is_line_drops;
+  assign clear_lof_count = perform && is_lof_count;
 
   // Step through the entries of a map write
   logic [6:0] fill_row;
@@ -261,6 +265,33 @@
     end
   end
 
+  // Count losses of frame
+  // in_frame falls on a loss and on a line reset. The copy is cleared by the line reset
+  // itself, so only a loss shows as a fall, and the count keeps its value through a line reset.
+  logic        in_frame_last;
+  logic        frame_lost;
+  logic [15:0] lof_count;
+
+  assign frame_lost = in_frame_last && !in_frame;
+
+  always_ff @(posedge line_clk) begin
+    if (!line_rst_n) begin
+      in_frame_last <= 1'b0;
+    end else begin
+      in_frame_last <= in_frame;
+    end
+  end
+
+  always_ff @(posedge line_clk) begin
+    if (!cfg_rst_n) begin
+      lof_count <= '0;
+    end else if (clear_lof_count) begin
+      lof_count <= '0;
+    end else if (frame_lost && lof_count != '1) begin
+      lof_count <= lof_count + 16'd1;
+    end
+  end
+
   // Select the read data
   logic [31:0] read_data;
 
@@ -285,6 +316,9 @@
     if (is_line_drops) begin
       read_data[15:0] = line_drops;
     end
+    if (is_lof_count) begin
+      read_data[15:0] = lof_count;
+    end
     for (int index = 0; index < SERVICES; index++) begin
       if (service == 6'(index)) begin
         if (is_svc_cfg) begin
