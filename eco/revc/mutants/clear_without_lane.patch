diff --git a/rtl/acq_axi_regs.sv b/rtl/acq_axi_regs.sv
--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -288,7 +288,7 @@ module acq_axi_regs (
         irq_full <= 1'b0;
       else if (record_full || record_full_seen)
         irq_full <= 1'b1;
-      else if (do_write && write_offset == OFFSET_IRQ_STATUS && write_strobe[0] && write_data[1])
+      else if (do_write && write_offset == OFFSET_IRQ_STATUS && write_data[1])
         irq_full <= 1'b0;
 
       if (do_write) begin
