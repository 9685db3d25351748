deliberate test bug: every read address taken as mapped

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -187,7 +187,7 @@
     assign read_index = axi_araddr[7:2];
     assign read_fire = axi_arready & axi_arvalid;
     assign read_core = (read_index >= ADDR_CONTROL) & (read_index <= ADDR_PARTIAL);
-    assign read_mapped = read_index <= ADDR_PARTIAL;
+    assign read_mapped = 1'b1;
 
     always @(*) begin
         case (read_index)
