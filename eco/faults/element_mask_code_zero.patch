deliberate test bug: a masked element shows code 0 instead of the idle code 2
The element_mask run of the testbench fails with it.

--- a/rtl/top/txbf_top.sv
+++ b/rtl/top/txbf_top.sv
@@ -453,7 +453,7 @@
   // A masked element's field shows the idle code ahead of the code register, which stays the
   // last stage before the pins
   for (genvar e = 0; e < 16; e++) begin : g_mask
-    assign code_masked[3 * e +: 3] = mask_copy[e] ? 3'b010 : code_chain[0][3 * e +: 3];
+    assign code_masked[3 * e +: 3] = mask_copy[e] ? 3'b000 : code_chain[0][3 * e +: 3];
   end
 
   // Code register
