--- a/rtl/acq_axi_regs.sv
+++ b/rtl/acq_axi_regs.sv
@@ -39,8 +39,11 @@
   output logic [31:0] ref_nco,
   output logic [3:0]  ref_passes,
 
+  input  logic        core_rst_early_n,
   input  logic        core_rst_n,
   input  logic        core_busy,
+  input  logic        record_full,
+  input  logic        record_full_seen,
   input  logic        core_done_toggle,
   input  logic        burst_valid,
   input  logic        capture_armed,
@@ -69,7 +72,7 @@
   logic [7:0] metal_revision;
 
   acq_metal_revision #(
-    .REVISION (8'h00)
+    .REVISION (8'h01)
   ) u_metal_revision (
     .revision (metal_revision)
   );
@@ -171,6 +174,8 @@
   logic        read_error;
   logic        irq_done;
   logic        irq_enable;
+  logic        irq_full;
+  logic        irq_full_enable;
 
   assign read_offset = {araddr_pin, 2'b00};
 
@@ -182,8 +187,8 @@
       OFFSET_CMD:         read_value = '0;
       OFFSET_STATUS:      read_value = core_rst_n ? {28'd0, capture_armed, burst_valid, 1'b0, busy}
                                                   : 32'h0000_0002;
-      OFFSET_IRQ_STATUS:  read_value = {31'd0, irq_done};
-      OFFSET_IRQ_ENABLE:  read_value = {31'd0, irq_enable};
+      OFFSET_IRQ_STATUS:  read_value = {30'd0, irq_full, irq_done};
+      OFFSET_IRQ_ENABLE:  read_value = {30'd0, irq_full_enable, irq_enable};
       OFFSET_DROPPED:     read_value = {16'd0, dropped};
       OFFSET_CODE_COUNT:  read_value = {16'd0, code_count};
       OFFSET_CODE_START:  read_value = {24'd0, code_start};
@@ -259,6 +264,8 @@
       pending     <= '0;
       irq_done    <= 1'b0;
       irq_enable  <= 1'b0;
+      irq_full    <= 1'b0;
+      irq_full_enable <= 1'b0;
       code_start  <= '0;
       srch_offset <= '0;
       dopp_start  <= '0;
@@ -284,9 +291,25 @@
       else if (do_write && write_offset == OFFSET_IRQ_STATUS && write_strobe[0] && write_data[0])
         irq_done <= 1'b0;
 
+      // A core reset clears FULL. Its synchronizer output and its reset register are each low for at least one
+      // core cycle, and the two cycles follow each other, so one of them always spans an edge of this clock.
+      // A full FIFO at either core edge since the last edge of this clock sets FULL, and a clearing write at
+      // the same edge leaves it set.
+      if (!core_rst_early_n || !core_rst_n)
+        irq_full <= 1'b0;
+      else if (record_full || record_full_seen)
+        irq_full <= 1'b1;
+      else if (do_write && write_offset == OFFSET_IRQ_STATUS && write_strobe[0] && write_data[1])
+        irq_full <= 1'b0;
+
       if (do_write) begin
         case (write_offset)
-          OFFSET_IRQ_ENABLE:  if (write_strobe[0]) irq_enable <= write_data[0];
+          OFFSET_IRQ_ENABLE: begin
+            if (write_strobe[0]) begin
+              irq_enable <= write_data[0];
+              irq_full_enable <= write_data[1];
+            end
+          end
           OFFSET_CODE_START:  code_start  <= 8'(merge_lanes({24'd0, code_start}, write_data, write_strobe));
           OFFSET_SRCH_OFFSET: srch_offset <= 13'(merge_lanes({19'd0, srch_offset}, write_data, write_strobe));
           OFFSET_DOPP_START:  dopp_start  <= merge_lanes(dopp_start, write_data, write_strobe);
@@ -306,7 +329,7 @@
     if (!rst_n)
       axi_irq <= 1'b0;
     else
-      axi_irq <= irq_done && irq_enable;
+      axi_irq <= (irq_done && irq_enable) || (irq_full && irq_full_enable);
   end
 
 endmodule
--- a/rtl/acq_result_link.sv
+++ b/rtl/acq_result_link.sv
@@ -7,6 +7,7 @@
   input  logic        push,
   input  logic [63:0] push_data,
   output logic        full,
+  output logic        full_seen,
   output logic        empty,
   output logic [63:0] result_data,
   output logic        result_valid,
@@ -58,6 +59,12 @@
     end
   end
 
+  // Hold the full flag of each edge for one cycle, so that the register file also sees a flag that
+  // lasted only for the core edge between two of its own edges. The reset matters: a reset seen at one
+  // edge ends before the flag of the FIFO's last full edge would reach the register file.
+  always_ff @(posedge clk)
+    full_seen <= rst_n && full;
+
   // Load the output register
   always_ff @(posedge clk) begin
     if (!rst_n) result_valid <= 1'b0;
--- a/rtl/kimono_acq.sv
+++ b/rtl/kimono_acq.sv
@@ -119,8 +119,11 @@
     .ref_centre       (ref_centre),
     .ref_nco          (ref_nco),
     .ref_passes       (ref_passes),
+    .core_rst_early_n (core_rst_early_n),
     .core_rst_n       (core_rst_n),
     .core_busy        (core_busy),
+    .record_full      (record_full),
+    .record_full_seen (record_full_seen),
     .core_done_toggle (core_done_toggle),
     .burst_valid      (burst_valid),
     .capture_armed    (capture_armed),
@@ -172,6 +175,7 @@
   logic        record_push;
   logic [63:0] record_data;
   logic        record_full;
+  logic        record_full_seen;
 
   acq_sequencer u_sequencer (
     .clk                (clk_core),
@@ -377,6 +381,7 @@
     .push         (record_push),
     .push_data    (record_data),
     .full         (record_full),
+    .full_seen    (record_full_seen),
     .empty        (result_empty),
     .result_data  (result_data),
     .result_valid (result_valid),
