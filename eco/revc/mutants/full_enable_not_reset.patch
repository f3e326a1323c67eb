diff --git a/rtl/acq_axi_regs.sv b/rtl/acq_axi_regs.sv
--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -256,7 +256,6 @@ module acq_axi_regs (
       irq_done    <= 1'b0;
       irq_enable  <= 1'b0;
       irq_full    <= 1'b0;
-      irq_full_enable <= 1'b0;
       code_start  <= '0;
       srch_offset <= '0;
       dopp_start  <= '0;
