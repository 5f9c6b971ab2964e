deliberate test bug: a STATUS write clears MISSED but not OVERRUN

--- a/rtl/top/txbf_sequencer.sv
+++ b/rtl/top/txbf_sequencer.sv
@@ -111,7 +111,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!reset_n || missed_clear) begin
+    if (!reset_n) begin
       overrun <= 1'b0;
     end else if (overrun_pulse_q) begin
       overrun <= 1'b1;
