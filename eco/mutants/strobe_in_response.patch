deliberate test bug: a write without strobes answered OKAY at any address

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -105,7 +105,7 @@
             axi_awready <= axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
             axi_bvalid <= write_fire | (axi_bvalid & ~axi_bready);
             if (write_fire) begin
-                axi_bresp <= {~write_okay, 1'b0};
+                axi_bresp <= {~write_okay & (axi_wstrb != 4'd0), 1'b0};
             end
         end
     end
