diff --git a/rtl/acq_axi_regs.sv b/rtl/acq_axi_regs.sv
--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -287,7 +287,7 @@ module acq_axi_regs (
       // core cycle, and the two cycles follow each other, so one of them always spans an edge of this clock.
       // A full FIFO at either core edge since the last edge of this clock sets FULL, and a clearing write at
       // the same edge leaves it set.
-      if (!core_rst_early_n || !core_rst_n)
+      if (!core_rst_n)
         irq_full <= 1'b0;
       else if (record_full || record_full_seen)
         irq_full <= 1'b1;
