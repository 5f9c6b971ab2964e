deliberate test bug: a fabric reset clears ELEMENT_MASK as well as a core reset does
The element_mask run of the testbench fails with it.

--- a/rtl/top/txbf_registers.sv
+++ b/rtl/top/txbf_registers.sv
@@ -3,6 +3,7 @@
 module txbf_registers (
   input  logic             clk,
   input  logic             reset_n,
+  input  logic             fabric_reset_n,
   input  logic             scan_en,
   input  logic             write,
   input  logic [5:0]       index,
@@ -78,7 +79,7 @@
   // Element mask
   // Written through the register port and held by a feedback multiplexer, with no clock gate
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || !fabric_reset_n) begin
       element_mask <= '0;
     end else if (write && index == ELEMENT_MASK_INDEX) begin
       element_mask <= write_data[15:0];
--- a/rtl/top/txbf_top.sv
+++ b/rtl/top/txbf_top.sv
@@ -195,6 +195,7 @@
   txbf_registers u_registers (
     .clk          (clk),
     .reset_n      (control_reset_n),
+    .fabric_reset_n (ahb_hresetn),
     .scan_en      (scan_en),
     .write        (register_write),
     .index        (register_index),
