deliberate test bug: a pulse counted in the cycle of a STATUS write sets OVERRUN although MISSED is cleared

--- a/rtl/top/txbf_sequencer.sv
+++ b/rtl/top/txbf_sequencer.sv
@@ -111,10 +111,12 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!reset_n || missed_clear) begin
+    if (!reset_n) begin
       overrun <= 1'b0;
     end else if (overrun_pulse_q) begin
       overrun <= 1'b1;
+    end else if (missed_clear) begin
+      overrun <= 1'b0;
     end
   end
 
