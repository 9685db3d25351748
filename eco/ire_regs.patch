Release 1.1: SLVERR for a write to a read-only register and for any access to an unmapped address

--- a/rtl/ire_regs.v
+++ b/rtl/ire_regs.v
@@ -83,13 +83,18 @@
     // decode the write
     wire [5:0] write_index;
     wire       write_fire;
-    wire       write_core;
+    wire       write_command;
+    wire       write_okay;
 
     assign write_index = axi_awaddr[7:2];
     assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
-    assign write_core = (write_index >= ADDR_CONTROL) & (write_index <= ADDR_PARTIAL);
     assign axi_wready = axi_awready;
 
+    // Only THRESH, and CONTROL and EVENTS while the core runs, take a write.
+    // Every other write is answered SLVERR.
+    assign write_command = (write_index == ADDR_CONTROL) | (write_index == ADDR_EVENTS);
+    assign write_okay = (write_index == ADDR_THRESH) | (write_command & ~core_in_reset);
+
     // answer the write
     always @(posedge clk_ctrl) begin
         if (!ctrl_copy[0]) begin
@@ -100,7 +105,7 @@
             axi_awready <= axi_awvalid & axi_wvalid & ~axi_awready & ~axi_bvalid;
             axi_bvalid <= write_fire | (axi_bvalid & ~axi_bready);
             if (write_fire) begin
-                axi_bresp <= {write_core & core_in_reset, 1'b0};
+                axi_bresp <= {~write_okay, 1'b0};
             end
         end
     end
@@ -176,11 +181,13 @@
     wire [5:0]  read_index;
     wire        read_fire;
     wire        read_core;
+    wire        read_mapped;
     reg  [31:0] read_value;
 
     assign read_index = axi_araddr[7:2];
     assign read_fire = axi_arready & axi_arvalid;
     assign read_core = (read_index >= ADDR_CONTROL) & (read_index <= ADDR_PARTIAL);
+    assign read_mapped = read_index <= ADDR_PARTIAL;
 
     always @(*) begin
         case (read_index)
@@ -242,7 +249,7 @@
         if (!ctrl_copy[2]) begin
             axi_rresp <= 2'b00;
         end else begin
-            axi_rresp <= {read_core & core_in_reset, 1'b0};
+            axi_rresp <= {(read_core & core_in_reset) | ~read_mapped, 1'b0};
         end
     end
 
