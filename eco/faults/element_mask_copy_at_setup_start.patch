deliberate test bug: the element mask copy is taken in setup cycle 0, not with the
configuration item in cycle 133, so a mask write during a fire changes the last five
codes of that fire's dwell tail
The element_mask run of the testbench fails with it.

--- a/rtl/top/txbf_feeder.sv
+++ b/rtl/top/txbf_feeder.sv
@@ -120,7 +120,7 @@
   assign table_read_cycle = setup && !setup_cycle[0] && setup_cycle >= TABLE_READ_FIRST && setup_cycle <= TABLE_READ_LAST;
   assign table_item_cycle = setup && !setup_cycle[0] && setup_cycle >= TABLE_ITEM_FIRST && setup_cycle <= TABLE_ITEM_LAST;
   assign config_cycle = setup && setup_cycle == CONFIG_ITEM;
-  assign config_item = config_cycle;
+  assign config_item = setup && setup_cycle == 8'd0;
   assign preload_read_cycle = setup && (setup_cycle == PRELOAD_READ_FIRST || setup_cycle == PRELOAD_READ_SECOND);
   assign preload_item_cycle = setup && (setup_cycle == PRELOAD_ITEM_FIRST || setup_cycle == PRELOAD_ITEM_SECOND);
   assign preload_read_word = setup_cycle == PRELOAD_READ_SECOND;
