deliberate test bug: ELEMENT_MASK is missing from the register read-back and reads 0
The element_mask run of the testbench fails with it. The same fault as
element_mask_readback.patch, on release 1.5's read multiplexer.

--- a/rtl/top/txbf_registers.sv
+++ b/rtl/top/txbf_registers.sv
@@ -157,7 +157,6 @@
       6'd11: read_data = {18'd0, level[3]};
       6'd12: read_data = {18'd0, level[4]};
       STATUS_INDEX: read_data = {missed, 6'd0, event_index, 3'd0, overrun, active_table, busy, firing, armed};
-      ELEMENT_MASK_INDEX: read_data = {16'd0, element_mask};
       default: read_data = '0;
     endcase
   end
