diff --git a/rtl/acq_axi_regs.sv b/rtl/acq_axi_regs.sv
--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -255,7 +255,6 @@ module acq_axi_regs (
       pending     <= '0;
       irq_done    <= 1'b0;
       irq_enable  <= 1'b0;
-      irq_full    <= 1'b0;
       irq_full_enable <= 1'b0;
       code_start  <= '0;
       srch_offset <= '0;
