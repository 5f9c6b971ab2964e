deliberate test bug: bit 4 of a STATUS read keeps following OVERRUN after the read data is taken

--- a/rtl/top/txbf_access.sv
+++ b/rtl/top/txbf_access.sv
@@ -275,6 +275,8 @@
     if (finish) begin
       response_data <= finish_data;
       response_error <= refused;
+    end else if (state_q == RELEASE && !is_template && !is_table && register_index == STATUS_INDEX) begin
+      response_data[4] <= register_read_data[4];
     end
   end
 
