deliberate test bug: the unmapped reads begin at 0x28

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -187,7 +187,7 @@
     assign read_index = axi_araddr[7:2];
     assign read_fire = axi_arready & axi_arvalid;
     assign read_core = (read_index >= ADDR_CONTROL) & (read_index <= ADDR_PARTIAL);
-    assign read_mapped = read_index <= ADDR_PARTIAL;
+    assign read_mapped = read_index <= ADDR_PARTIAL + 6'd1;
 
     always @(*) begin
         case (read_index)
