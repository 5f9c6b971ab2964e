deliberate test bug: the fabric-side address decode leaves out 0x3044, so every
ELEMENT_MASK access gets an ERROR response
The element_mask run of the testbench fails with it.

--- a/rtl/top/txbf_ahb_slave.sv
+++ b/rtl/top/txbf_ahb_slave.sv
@@ -83,7 +83,7 @@
     end else if (ahb_haddr[15:11] == 5'b00100) begin
       mapped = 1'b1;
     end else if (ahb_haddr[15:8] == 8'h30) begin
-      mapped = ahb_haddr[7:2] <= 6'd12 || ahb_haddr[7:2] == 6'd16 || ahb_haddr[7:2] == 6'd17;
+      mapped = ahb_haddr[7:2] <= 6'd12 || ahb_haddr[7:2] == 6'd16;
     end
   end
 
