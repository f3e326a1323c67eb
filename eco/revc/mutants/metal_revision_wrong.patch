diff --git a/rtl/acq_axi_regs.sv b/rtl/acq_axi_regs.sv
--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -71,7 +71,7 @@ module acq_axi_regs (
   logic [7:0] metal_revision;
 
   acq_metal_revision #(
-    .REVISION (8'h01)
+    .REVISION (8'h00)
   ) u_metal_revision (
     .revision (metal_revision)
   );
