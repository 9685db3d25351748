deliberate test bug: read address bits 7:6 dropped from the mapped decode

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -187,7 +187,7 @@
     assign read_index = axi_araddr[7:2];
     assign read_fire = axi_arready & axi_arvalid;
     assign read_core = (read_index >= ADDR_CONTROL) & (read_index <= ADDR_PARTIAL);
-    assign read_mapped = read_index <= ADDR_PARTIAL;
+    assign read_mapped = read_index[3:0] <= ADDR_PARTIAL[3:0];
 
     always @(*) begin
         case (read_index)
