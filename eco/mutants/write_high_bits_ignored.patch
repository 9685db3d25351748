deliberate test bug: write address bits 7:6 dropped from the decode

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -86,7 +86,7 @@
     wire       write_command;
     wire       write_okay;
 
-    assign write_index = axi_awaddr[7:2];
+    assign write_index = {2'b00, axi_awaddr[5:2]};
     assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
     assign axi_wready = axi_awready;
 
