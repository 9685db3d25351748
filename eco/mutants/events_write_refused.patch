deliberate test bug: EVENTS writes answered SLVERR while the core runs

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -92,7 +92,7 @@
 
     // Only THRESH, and CONTROL and EVENTS while the core runs, take a write.
     // Every other write is answered SLVERR.
-    assign write_command = (write_index == ADDR_CONTROL) | (write_index == ADDR_EVENTS);
+    assign write_command = (write_index == ADDR_CONTROL);
     assign write_okay = (write_index == ADDR_THRESH) | (write_command & ~core_in_reset);
 
     // answer the write
