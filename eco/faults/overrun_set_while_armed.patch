deliberate test bug: a pulse while armed sets OVERRUN, so every fire sets it

--- a/rtl/top/txbf_sequencer.sv
+++ b/rtl/top/txbf_sequencer.sv
@@ -106,7 +106,7 @@
     if (!reset_n) begin
       overrun_pulse_q <= 1'b0;
     end else begin
-      overrun_pulse_q <= fire_pulse && (firing || drain);
+      overrun_pulse_q <= fire_pulse && (armed || firing || drain);
     end
   end
 
