deliberate test bug: OVERRUN is set one cycle after MISSED counts the pulse

--- a/rtl/top/txbf_sequencer.sv
+++ b/rtl/top/txbf_sequencer.sv
@@ -47,6 +47,7 @@
   logic        missed_pulse_q;
   logic [15:0] missed_next_q;
   logic        overrun_pulse_q;
+  logic        overrun_late_q;
   logic        rewind_q;
   logic        start_pending_q;
   logic [18:0] remaining_q;
@@ -105,8 +106,10 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       overrun_pulse_q <= 1'b0;
-    end else begin
-      overrun_pulse_q <= fire_pulse && (firing || drain);
+      overrun_late_q <= 1'b0;
+    end else begin
+      overrun_late_q <= fire_pulse && (firing || drain);
+      overrun_pulse_q <= overrun_late_q;
     end
   end
 
