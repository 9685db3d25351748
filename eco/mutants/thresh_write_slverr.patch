deliberate test bug: THRESH writes answered SLVERR

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -93,7 +93,7 @@
     // Only THRESH, and CONTROL and EVENTS while the core runs, take a write.
     // Every other write is answered SLVERR.
     assign write_command = (write_index == ADDR_CONTROL) | (write_index == ADDR_EVENTS);
-    assign write_okay = (write_index == ADDR_THRESH) | (write_command & ~core_in_reset);
+    assign write_okay = write_command & ~core_in_reset;
 
     // answer the write
     always @(posedge clk_ctrl) begin
