deliberate test bug: OVERRUN replaces bit 4 of template and table reads whose register index is that of STATUS

--- a/rtl/top/txbf_access.sv
+++ b/rtl/top/txbf_access.sv
@@ -198,6 +198,9 @@
       READ_WAIT: begin
         finish = wait_count_q == 2'd3;
         finish_data = memory_read_data;
+        if (register_index == STATUS_INDEX) begin
+          finish_data[4] = register_read_data[4];
+        end
       end
       default: begin
         finish = 1'b0;
