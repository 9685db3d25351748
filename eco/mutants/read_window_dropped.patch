deliberate test bug: core register reads answered OKAY in the core reset window

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -249,7 +249,7 @@
         if (!ctrl_copy[2]) begin
             axi_rresp <= 2'b00;
         end else begin
-            axi_rresp <= {(read_core & core_in_reset) | ~read_mapped, 1'b0};
+            axi_rresp <= {~read_mapped, 1'b0};
         end
     end
 
