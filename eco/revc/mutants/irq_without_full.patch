diff --git a/rtl/acq_axi_regs.sv b/rtl/acq_axi_regs.sv
--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -318,7 +318,7 @@ module acq_axi_regs (
     if (!rst_n)
       axi_irq <= 1'b0;
     else
-      axi_irq <= (irq_done && irq_enable) || (irq_full && irq_full_enable);
+      axi_irq <= irq_done && irq_enable;
   end
 
 endmodule
