deliberate test bug: OVERRUN reads at bit 5 of STATUS instead of bit 4

--- a/rtl/top/txbf_registers.sv
+++ b/rtl/top/txbf_registers.sv
@@ -156,7 +156,7 @@
       6'd10: read_data = {18'd0, level[2]};
       6'd11: read_data = {18'd0, level[3]};
       6'd12: read_data = {18'd0, level[4]};
-      STATUS_INDEX: read_data = {missed, 6'd0, event_index, 3'd0, overrun, active_table, busy, firing, armed};
+      STATUS_INDEX: read_data = {missed, 6'd0, event_index, 2'd0, overrun, 1'd0, active_table, busy, firing, armed};
       ELEMENT_MASK_INDEX: read_data = {16'd0, element_mask};
       default: read_data = '0;
     endcase
