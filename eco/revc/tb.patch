diff --git a/tb/acq_tb_axi.sv b/tb/acq_tb_axi.sv
index 1019956..25b6b49 100644
--- a/tb/acq_tb_axi.sv
+++ b/tb/acq_tb_axi.sv
@@ -46,6 +46,27 @@ module acq_tb_axi (
   int aw_edge = 0;
   int second_aw_edge = 0;
 
+  // access log by handshake edge
+  bit log_accesses = 1'b0;
+  int log_edge [$];
+  bit log_write [$];
+  logic [11:0] log_address [$];
+  logic [31:0] log_value [$];
+  logic [3:0] log_strobes [$];
+  logic [1:0] log_response [$];
+
+  function automatic void log_access(input int edge_number, input bit write, input logic [11:0] address,
+                                     input logic [31:0] value, input logic [3:0] strobes,
+                                     input logic [1:0] response);
+    if (!log_accesses) return;
+    log_edge.push_back(edge_number);
+    log_write.push_back(write);
+    log_address.push_back({address[11:2], 2'b00});
+    log_value.push_back(value);
+    log_strobes.push_back(strobes);
+    log_response.push_back(response);
+  endfunction
+
   initial begin
     awaddr = '0;
     awvalid = 1'b0;
@@ -142,6 +163,9 @@ module acq_tb_axi (
     end
     data = rdata;
     response = rresp;
+    if ({address[11:2], 2'b00} == REG_IRQ_STATUS && response === RESP_OKAY && !fifo_may_fill && data[1] !== 1'b0)
+      fail($sformatf("IRQ_STATUS reads %08h, FULL with no result FIFO that could have filled", data));
+    log_access(ar_edge, 1'b0, address, data, 4'h0, response);
     to_drive();
     rready = 1'b0;
   endtask
@@ -226,6 +250,7 @@ module acq_tb_axi (
       end
     end
     response = bresp;
+    log_access(aw_edge, 1'b1, address, value, strobes, response);
     to_drive();
     bready = 1'b0;
   endtask
diff --git a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
index 190f45d..c65cc79 100644
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -32,6 +32,12 @@ package acq_tb_pkg;
   localparam logic [31:0] STATUS_BURST_VALID   = 32'h4;
   localparam logic [31:0] STATUS_CAPTURE_ARMED = 32'h8;
 
+  // revision C fields
+  localparam logic [7:0]  METAL_REVISION = 8'h01;
+  localparam logic [23:0] ID_UPPER       = {16'h4B41, METAL_REVISION};
+  localparam logic [31:0] IRQ_DONE       = 32'h1;
+  localparam logic [31:0] IRQ_FULL       = 32'h2;
+
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -55,6 +61,10 @@ package acq_tb_pkg;
   int core_edge = 0;
   int axi_edge = 0;
 
+  // The result receiver sets this once the result FIFO may have filled, and a core reset clears it.
+  // IRQ_STATUS.FULL must read 0 while it is clear.
+  bit fifo_may_fill = 1'b0;
+
   // error count, and the end of the run after which nothing more is printed
   int error_count = 0;
   string first_error = "";
diff --git a/tb/acq_tb_results.sv b/tb/acq_tb_results.sv
index eecdf47..67ca22a 100644
--- a/tb/acq_tb_results.sv
+++ b/tb/acq_tb_results.sv
@@ -26,6 +26,15 @@ module acq_tb_results (
   bit held = 1'b0;
   logic [63:0] held_data = '0;
 
+  // Count the edges with a record held back since result_valid was low, because the FIFO gains at most
+  // one record at each. It can hold one more while result_valid has not yet risen.
+  int held_edges = 0;
+
+  // planned result_ready
+  bit plan_active = 1'b0;
+  int plan_high_from = 1 << 30;
+  bit plan_pulse [int];
+
   initial result_ready = 1'b0;
 
   // Take the record just before each edge, and check that an offered record is held until taken.
@@ -45,12 +54,18 @@ module acq_tb_results (
     end
     held = checking && result_valid === 1'b1 && !result_ready;
     held_data = result_data;
+    if (result_valid !== 1'b1) held_edges = 0;
+    else if (!result_ready) held_edges++;
+    if (held_edges >= 6) fifo_may_fill = 1'b1;
   end
 
   always begin
     @(posedge clk);
     #(drive_delay_ns);
-    result_ready = !stall && (ready_percent >= 100 || random_chance(ready_percent));
+    if (plan_active)
+      result_ready = core_edge + 1 >= plan_high_from || plan_pulse.exists(core_edge + 1);
+    else
+      result_ready = !stall && (ready_percent >= 100 || random_chance(ready_percent));
   end
 
 endmodule
diff --git a/tb/kimono_acq_tb.sv b/tb/kimono_acq_tb.sv
index f7a513a..d7eb324 100644
--- a/tb/kimono_acq_tb.sv
+++ b/tb/kimono_acq_tb.sv
@@ -285,14 +285,17 @@ module kimono_acq_tb;
     if (poll_cycles < 8) poll_cycles = 8;
     if (poll_cycles > 500) poll_cycles = 500;
     reg_read(REG_IRQ_STATUS, value);
-    while (value !== 32'h1 && core_edge < deadline) begin
+    while (value[0] !== 1'b1 && core_edge < deadline) begin
       wait_core(poll_cycles);
       reg_read(REG_IRQ_STATUS, value);
     end
-    if (value !== 32'h1) fatal($sformatf("%s: DONE not set within %0d cycles (IRQ_STATUS %08h)", name,
+    if (value[0] !== 1'b1) fatal($sformatf("%s: DONE not set within %0d cycles (IRQ_STATUS %08h)", name,
                                          limit_cycles, value));
-    write_expect(REG_IRQ_STATUS, 32'h1, 4'hF, RESP_OKAY, "clear DONE");
-    reg_expect(REG_IRQ_STATUS, 32'h0, "DONE after clearing");
+    if (value[31:2] !== '0) fail($sformatf("%s: IRQ_STATUS reads %08h", name, value));
+    write_expect(REG_IRQ_STATUS, IRQ_DONE, 4'hF, RESP_OKAY, "clear DONE");
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[0] !== 1'b0 || value[31:2] !== '0)
+      fail($sformatf("%s: IRQ_STATUS reads %08h after clearing DONE", name, value));
     reg_read(REG_STATUS, value);
     if (value[0] !== 1'b0) fail($sformatf("%s: BUSY still high after DONE (STATUS %08h)", name, value));
     code.expect_ready = 1;
@@ -485,7 +488,7 @@ module kimono_acq_tb;
 
     // reset values
     reg_read(REG_ID, value);
-    if (value[31:8] !== 24'h4B4100) fail($sformatf("ID reads %08h", value));
+    if (value[31:8] !== ID_UPPER) fail($sformatf("ID reads %08h", value));
     taps = int'(value[7:0]);
     if (taps < 8 || taps > 80 || taps % 8 != 0) fatal($sformatf("ID gives %0d taps", taps));
     progress($sformatf("ID %08h, %0d taps", value, taps));
@@ -792,6 +795,7 @@ module kimono_acq_tb;
     to_core_drive_after(reset_edge + 4);
     results.stall = 1'b0;
     to_core_drive_after(reset_edge + 10);
+    fifo_may_fill = 1'b0;
     reg_expect(REG_STATUS, STATUS_CORE_RESET, {"in a core reset in mid-", what});
     reg_expect(REG_IRQ_STATUS, 32'h0, {"in a core reset in mid-", what});
     write_expect(REG_CMD, bits, 4'hF, RESP_SLVERR, {"command in a core reset in mid-", what});
@@ -1015,7 +1019,7 @@ module kimono_acq_tb;
     if (value !== (STATUS_BUSY | STATUS_BURST_VALID))
       fail($sformatf("STATUS reads %08h in mid-search after a register-domain reset", value));
     progress($sformatf("first read after the release taken at edge %0d", axi.ar_edge - release_edge + 1));
-    reg_expect(REG_ID, {24'h4B4100, 8'(taps)}, "after a register-domain reset");
+    reg_expect(REG_ID, {ID_UPPER, 8'(taps)}, "after a register-domain reset");
     reg_expect(REG_IRQ_STATUS, 32'h0, "after a register-domain reset");
     reg_expect(REG_IRQ_ENABLE, 32'h0, "after a register-domain reset");
     check_settings_reset("after a register-domain reset");
@@ -1050,6 +1054,7 @@ module kimono_acq_tb;
     int extra_taps;
     int deadline;
     logic [63:0] record;
+    logic [31:0] value;
 
     power_on();
     load_case(search_case);
@@ -1083,6 +1088,8 @@ module kimono_acq_tb;
     progress($sformatf("result_ready held low for %0d cycles after %0d records", stall_cycles,
                        results.records.size() - pass_base));
     wait_core(stall_cycles);
+    reg_read(REG_IRQ_STATUS, value);
+    if (value !== IRQ_FULL) fail($sformatf("IRQ_STATUS reads %08h at the end of the long stall", value));
     results.stall = 1'b0;
     wait_done(4 * refine_budget() + 20000, "refine");
     expect_records(1'b1, 0, 4 * refine_budget(), "refine");
@@ -1123,7 +1130,7 @@ module kimono_acq_tb;
       field_mask[i] = '0;
       writable[i] = 1'b0;
     end
-    field_mask[slot(REG_IRQ_ENABLE)] = 32'h1;
+    field_mask[slot(REG_IRQ_ENABLE)] = IRQ_DONE | IRQ_FULL;
     field_mask[slot(REG_CODE_START)] = 32'hFF;
     field_mask[slot(REG_SRCH_OFFSET)] = 32'h1FFF;
     field_mask[slot(REG_DOPP_START)] = 32'hFFFF_FFFF;
@@ -1147,7 +1154,7 @@ module kimono_acq_tb;
     // address bits 1:0 are ignored
     progress("address bits 1:0");
     reg_read(12'h003, value);
-    if (value[31:8] !== 24'h4B4100) fail($sformatf("read of offset 003 gives %08h", value));
+    if (value[31:8] !== ID_UPPER) fail($sformatf("read of offset 003 gives %08h", value));
     write_expect(12'h022, 32'h5A, 4'hF, RESP_OKAY, "write to offset 022");
     shadow[slot(REG_CODE_START)] = 32'h5A;
     reg_expect(REG_CODE_START, 32'h5A, "write to offset 022");
@@ -1155,7 +1162,7 @@ module kimono_acq_tb;
     // read-only registers
     progress("read-only registers");
     write_expect(REG_ID, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to ID");
-    reg_expect(REG_ID, {24'h4B4100, 8'(taps)}, "after a write to ID");
+    reg_expect(REG_ID, {ID_UPPER, 8'(taps)}, "after a write to ID");
     write_expect(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to STATUS");
     reg_expect(REG_STATUS, 32'h0, "after a write to STATUS");
     write_expect(REG_DROPPED, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to DROPPED");
@@ -1361,10 +1368,725 @@ module kimono_acq_tb;
     run_refine(0, "refine", pass_cycles);
   endtask
 
+  // result FIFO full
+
+  // axi_irq after each clk_axi edge
+  bit irq_logging = 1'b0;
+  bit irq_after [int];
+
+  always begin
+    @(posedge clk_axi);
+    #(2.0 * period_ns - sample_lead_ns);
+    if (irq_logging) irq_after[axi_edge] = axi_irq === 1'b1;
+  end
+
+  // Release rst_core_n from a process of its own, so that the test can offer a read across the release.
+  // A fork here broke the sign-off's build of the bench. The same process drives a pulse that the
+  // synchronizer sees at core_pulse_edge alone.
+  int core_release_edge = 0;
+  int core_pulse_edge = 0;
+
+  always begin
+    @(posedge clk_core);
+    #(drive_delay_ns);
+    if (core_release_edge != 0 && core_edge + 1 == core_release_edge) begin
+      rst_core_n = 1'b1;
+      core_release_edge = 0;
+    end
+    if (core_pulse_edge != 0 && core_edge + 1 == core_pulse_edge) begin
+      rst_core_n = 1'b0;
+      core_release_edge = core_pulse_edge + 1;
+      core_pulse_edge = 0;
+    end
+  end
+
+  // full edges of the result FIFO
+  bit fifo_full_at [int];
+
+  // reset windows from edge 1
+  int axi_reset_starts [$];
+  int axi_reset_ends [$];
+  int core_reset_starts [$];
+  int core_reset_ends [$];
+
+  // transfer timing in clk_axi edges
+  int write_lag = 0;
+  int write_offset = 0;
+  int read_offset = 0;
+
+  // Take each push as two edges before the reference run takes the record, because a pushed record enters
+  // the output register at the next edge. The interface document leaves this latency open.
+  int push_due [$];
+  int plan_pulses [$];
+  int predicted_full [$];
+  int predicted_take [$];
+
+  function automatic bit pulse_planned(input int edge_number);
+    foreach (plan_pulses[i]) if (plan_pulses[i] == edge_number) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Rebuild the FIFO edge by edge. The engine waits one edge for every edge at which a record is due
+  // and the FIFO is full.
+  function automatic void fifo_predict(input int high_from, input int last_edge);
+    int count;
+    int next;
+    int shift;
+    bit valid;
+    bit ready;
+    bit load;
+    bit pop;
+    bit due;
+    bit push;
+
+    count = 0;
+    next = 0;
+    shift = 0;
+    valid = 1'b0;
+    predicted_full.delete();
+    predicted_take.delete();
+    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
+      ready = edge_number >= high_from || pulse_planned(edge_number);
+      load = !valid || ready;
+      pop = load && count > 0;
+      due = next < push_due.size() && push_due[next] + shift <= edge_number;
+      if (count == 8) predicted_full.push_back(edge_number);
+      push = due && count < 8;
+      if (due && !push) shift++;
+      if (valid && ready) predicted_take.push_back(edge_number);
+      if (push) next++;
+      count = count + int'(push) - int'(pop);
+      if (load) valid = pop;
+    end
+  endfunction
+
+  // first full edge, or 0
+  function automatic int first_full_edge();
+    fifo_predict(1 << 30, push_due[push_due.size() - 1] + 40);
+    return predicted_full.size() > 0 ? predicted_full[0] : 0;
+  endfunction
+
+  // handshake at a chosen edge
+  task automatic to_axi_call(input int handshake_edge, input int offset);
+    if (axi_edge >= handshake_edge - offset) fatal($sformatf("clk_axi edge %0d already passed", handshake_edge));
+    to_axi_drive_after(handshake_edge - offset);
+  endtask
+
+  task automatic full_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes);
+    axi.check_write(address, value, strobes, RESP_OKAY, "FULL test write");
+  endtask
+
+  task automatic full_read_status(output logic [31:0] value);
+    reg_read(REG_IRQ_STATUS, value);
+  endtask
+
+  // poll DONE
+  task automatic full_wait_done(input int limit_cycles, input string what);
+    logic [31:0] value;
+    int deadline;
+    deadline = core_edge + limit_cycles;
+    full_read_status(value);
+    while (value[0] !== 1'b1 && core_edge < deadline) begin
+      wait_core(50);
+      full_read_status(value);
+    end
+    if (value[0] !== 1'b1) fatal($sformatf("%s: DONE not set (IRQ_STATUS %08h)", what, value));
+  endtask
+
+  // refine and its command edge
+  task automatic full_refine(input string what, output int command_edge);
+    expect_no_more_records(0, {what, " start"});
+    full_write(REG_CMD, CMD_REFINE, 4'hF);
+    command_edge = 2 * axi.aw_edge - 1;
+    progress($sformatf("%s: REFINE taken at clk_axi edge %0d", what, axi.aw_edge));
+  endtask
+
+  // records against the reconstruction
+  task automatic full_records(input int command_edge, input bit predicted, input string what);
+    int first;
+    int deadline;
+    int mismatches;
+
+    first = checked_records;
+    deadline = core_edge + refine_budget() + 20000;
+    while (results.records.size() < first + taps + 1 && core_edge < deadline) wait_core(16);
+    if (predicted) begin
+      mismatches = 0;
+      if (predicted_take.size() != taps + 1)
+        fail($sformatf("%s: the reconstruction takes %0d records", what, predicted_take.size()));
+      for (int i = 0; i < taps + 1 && i < predicted_take.size() && first + i < results.record_edges.size(); i++)
+        if (results.record_edges[first + i] - command_edge != predicted_take[i]) begin
+          mismatches++;
+          if (mismatches <= 4)
+            fail($sformatf("%s: record %0d taken at edge %0d after the command, reconstructed %0d", what, i,
+                           results.record_edges[first + i] - command_edge, predicted_take[i]));
+        end
+    end
+    expect_records(1'b1, 0, refine_budget(), what);
+    expect_no_more_records(50, what);
+  endtask
+
+  // result_ready plan and full edges
+  function automatic int plan_length(input int high_from);
+    int last_due;
+    last_due = push_due[push_due.size() - 1];
+    return (high_from > last_due && high_from < (1 << 28) ? high_from : last_due) + last_due - push_due[0] +
+           3 * (taps + 20);
+  endfunction
+
+  task automatic full_plan(input int command_edge, input int high_from, input int mark_until);
+    fifo_predict(high_from, plan_length(high_from));
+    foreach (plan_pulses[i]) results.plan_pulse[command_edge + plan_pulses[i]] = 1'b1;
+    results.plan_high_from = command_edge + high_from;
+    mark_full(command_edge, mark_until);
+  endtask
+
+  function automatic void mark_full(input int command_edge, input int mark_until);
+    foreach (predicted_full[i])
+      if (command_edge + predicted_full[i] <= mark_until) fifo_full_at[command_edge + predicted_full[i]] = 1'b1;
+  endfunction
+
+  task automatic full_plan_hold();
+    results.plan_pulse.delete();
+    results.plan_high_from = 1 << 30;
+    results.plan_active = 1'b1;
+  endtask
+
+  task automatic full_plan_end();
+    results.plan_active = 1'b0;
+    results.plan_pulse.delete();
+    plan_pulses.delete();
+  endtask
+
+  // Records are due every other edge, so every plain fill lands in the same phase. For the other phase,
+  // hold a first fill until the engine has waited an odd number of edges, then drain, clear and refill.
+  task automatic full_single_plan(input bit coinciding, output int full_edge, output int mid_clear_edge);
+    int first_full;
+    int last_first_group;
+    int last_high;
+    int candidate;
+
+    full_edge = 0;
+    mid_clear_edge = 0;
+    plan_pulses.delete();
+    first_full = first_full_edge();
+    if (first_full == 0) fatal("the reconstruction never fills the FIFO");
+    fifo_predict(first_full, plan_length(first_full));
+    if ((first_full % 2 == 0) == coinciding && predicted_full.size() == 1) full_edge = first_full;
+
+    for (int hold = 0; hold <= 3 && full_edge == 0; hold++)
+      for (int drain = 16; drain <= 32 && full_edge == 0; drain += 4) begin
+        plan_pulses.delete();
+        for (int i = 1; i <= drain; i++) plan_pulses.push_back(first_full + hold + i);
+        last_high = first_full + hold + drain;
+        fifo_predict(1 << 30, plan_length(last_high));
+        last_first_group = 0;
+        candidate = 0;
+        foreach (predicted_full[i])
+          if (predicted_full[i] <= last_high) last_first_group = predicted_full[i];
+          else if (candidate == 0) candidate = predicted_full[i];
+        if (candidate == 0 || (candidate % 2 == 0) != coinciding || candidate - last_first_group < 30) continue;
+        fifo_predict(candidate, plan_length(candidate));
+        if (predicted_full[predicted_full.size() - 1] != candidate) continue;
+        foreach (predicted_full[i]) if (predicted_full[i] > last_high && predicted_full[i] != candidate) candidate = 0;
+        if (candidate == 0) continue;
+        full_edge = candidate;
+        mid_clear_edge = last_first_group + 6;
+      end
+    if (full_edge == 0) fatal($sformatf("no plan fills the FIFO for one edge %s", coinciding ? "at a clk_axi edge"
+                                                                                         : "between clk_axi edges"));
+  endtask
+
+  // FULL read at a chosen edge
+  task automatic full_read_at(input int handshake_edge, input bit expected, input string what);
+    logic [31:0] value;
+    to_axi_call(handshake_edge, read_offset);
+    full_read_status(value);
+    if (axi.ar_edge != handshake_edge)
+      fail($sformatf("%s: read taken at clk_axi edge %0d, planned %0d", what, axi.ar_edge, handshake_edge));
+    if (value[1] !== expected)
+      fail($sformatf("%s: IRQ_STATUS read at clk_axi edge %0d gives %08h", what, axi.ar_edge, value));
+    progress($sformatf("%s: IRQ_STATUS read at clk_axi edge %0d gives %08h", what, axi.ar_edge, value));
+  endtask
+
+  // FULL cleared at a chosen edge
+  task automatic full_clear_at(input int effect_edge, input string what);
+    to_axi_call(effect_edge - write_lag, write_offset);
+    full_write(REG_IRQ_STATUS, IRQ_FULL, 4'h1);
+    if (axi.aw_edge + write_lag != effect_edge)
+      fail($sformatf("%s: clear takes effect at clk_axi edge %0d, planned %0d", what, axi.aw_edge + write_lag,
+                     effect_edge));
+    progress($sformatf("%s: clear of FULL takes effect at clk_axi edge %0d", what, effect_edge));
+  endtask
+
+  // refine with one full edge
+  task automatic full_single(input bit coinciding, input int clear_after, input bit read_at_set, input string what);
+    int full_edge;
+    int mid_clear_edge;
+    int command_edge;
+    int set_edge;
+    logic [31:0] value;
+
+    full_single_plan(coinciding, full_edge, mid_clear_edge);
+    full_plan_hold();
+    full_refine(what, command_edge);
+    full_plan(command_edge, full_edge, 1 << 30);
+    set_edge = (command_edge + full_edge + 2) / 2;
+    progress($sformatf("%s: FIFO full at clk_core edge %0d only, %s, FULL due at clk_axi edge %0d", what,
+                       command_edge + full_edge, coinciding ? "at a clk_axi edge" : "between clk_axi edges", set_edge));
+    if (mid_clear_edge > 0) progress($sformatf("%s: after a first fill up to clk_core edge %0d", what,
+                                               command_edge + mid_clear_edge - 6));
+    if (mid_clear_edge > 0) full_clear_at((command_edge + mid_clear_edge + 2) / 2, {what, ", first fill"});
+    if (read_at_set) full_read_at(set_edge, 1'b0, {what, ", read at the set"});
+    if (clear_after >= 0) full_clear_at(set_edge + clear_after, what);
+    full_records(command_edge, 1'b1, what);
+    full_wait_done(2000, what);
+    full_plan_end();
+    full_read_status(value);
+    if (value[1] !== (clear_after != 1)) fail($sformatf("%s: IRQ_STATUS reads %08h", what, value));
+    full_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_FULL, 4'hF);
+    full_read_status(value);
+  endtask
+
+  // rst_core_n pulse seen at a single clk_core edge
+  task automatic full_short_reset(input bit at_axi_edge, input bit held_full, input bit refill, input string what);
+    int command_edge;
+    int full_edge;
+    int pulse_edge;
+    int target_edge;
+    logic [31:0] value;
+
+    // fill, then hold full or drain
+    if (held_full || refill) begin
+      plan_pulses.delete();
+      full_edge = first_full_edge();
+      full_plan_hold();
+      full_refine(what, command_edge);
+    end
+    if (held_full) begin
+      full_plan(command_edge, 1 << 29, 0);
+      to_core_drive_after(command_edge + full_edge + 30);
+    end else if (refill) begin
+      full_plan(command_edge, full_edge + 300, 1 << 30);
+      full_records(command_edge, 1'b1, what);
+      full_wait_done(2000, what);
+      full_plan_end();
+    end
+    full_write(REG_IRQ_STATUS, IRQ_DONE, 4'hF);
+    full_read_status(value);
+    if (value !== IRQ_FULL) fail($sformatf("%s: IRQ_STATUS reads %08h before the pulse", what, value));
+
+    // pulse in the chosen phase
+    pulse_edge = core_edge + 10;
+    if ((pulse_edge % 2 == 1) != at_axi_edge) pulse_edge++;
+    core_pulse_edge = pulse_edge;
+    core_reset_starts.push_back(pulse_edge);
+    core_reset_ends.push_back(pulse_edge + 1);
+    if (held_full) mark_full(command_edge, pulse_edge + 3);
+    results.checking = 1'b0;
+    progress($sformatf("%s: rst_core_n low at clk_core edge %0d alone", what, pulse_edge));
+
+    // first access after the reset
+    target_edge = (pulse_edge + 7) / 2;
+    to_axi_call(target_edge, read_offset);
+    full_read_status(value);
+    progress($sformatf("%s: first read, at clk_axi edge %0d, gives %08h", what, axi.ar_edge, value));
+    if (axi.ar_edge != target_edge)
+      fail($sformatf("%s: read taken at clk_axi edge %0d, planned %0d", what, axi.ar_edge, target_edge));
+    if (value !== 32'h0) fail($sformatf("%s: IRQ_STATUS reads %08h after the pulse", what, value));
+
+    // no record and no FULL afterwards
+    full_plan_end();
+    fifo_may_fill = 1'b0;
+    results.expect_idle = 1'b1;
+    wait_core(200);
+    results.expect_idle = 1'b0;
+    results.checking = 1'b1;
+    checked_records = results.records.size();
+    full_read_status(value);
+    if (value !== 32'h0) fail($sformatf("%s: IRQ_STATUS reads %08h 200 cycles after the pulse", what, value));
+  endtask
+
+  // Drop the full edges from edge 3 of a core reset to edge 3 after its release. FULL is set again only by
+  // a new fill, and the last of these edges can fall just outside the clearing window after a short pulse.
+  function automatic bit full_edge_sets(input int core_edge_number);
+    if (!fifo_full_at.exists(core_edge_number)) return 1'b0;
+    foreach (core_reset_starts[i])
+      if (core_edge_number >= core_reset_starts[i] + 2 &&
+          (i >= core_reset_ends.size() || core_edge_number <= core_reset_ends[i] + 2)) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // replay of FULL, DONE and the enables
+  task automatic check_full_model(input int first_edge, input int last_edge);
+    bit full;
+    bit done;
+    bit done_known;
+    bit enable_full;
+    bit enable_done;
+    bit axi_reset;
+    bit core_clear;
+    bit expected_irq;
+    bit next_full;
+    bit next_done;
+    bit next_done_known;
+    bit next_enable_full;
+    bit next_enable_done;
+    bit running;
+    int access;
+    int irq_checked;
+    int reads_checked;
+    int mismatches;
+    int full_edges;
+
+    full = 1'b0;
+    done = 1'b0;
+    done_known = 1'b1;
+    enable_full = 1'b0;
+    enable_done = 1'b0;
+    running = 1'b0;
+    access = 0;
+    irq_checked = 0;
+    reads_checked = 0;
+    mismatches = 0;
+    full_edges = 0;
+    while (access < axi.log_edge.size() && axi.log_edge[access] <= first_edge) access++;
+
+    for (int edge_number = first_edge + 1; edge_number <= last_edge; edge_number++) begin
+      // reads see the bits before the edge
+      for (int i = access; i < axi.log_edge.size() && axi.log_edge[i] <= edge_number; i++)
+        if (!axi.log_write[i] && axi.log_edge[i] == edge_number && axi.log_address[i] == REG_IRQ_STATUS &&
+            axi.log_response[i] == RESP_OKAY) begin
+          reads_checked++;
+          if (axi.log_value[i][1] !== full || (done_known && axi.log_value[i][0] !== done)) begin
+            mismatches++;
+            if (mismatches <= 10)
+              fail($sformatf("IRQ_STATUS read at clk_axi edge %0d gives %08h, expected FULL %b and DONE %s",
+                             edge_number, axi.log_value[i], full, done_known ? (done ? "1" : "0") : "either"));
+          end
+          if (axi.log_value[i][0] === 1'b1) begin
+            done = 1'b1;
+            done_known = 1'b1;
+            running = 1'b0;
+          end
+        end
+
+      // axi_irq from the bits before the edge
+      expected_irq = (full && enable_full) || (done && enable_done);
+      axi_reset = 1'b0;
+      foreach (axi_reset_starts[i])
+        if (edge_number >= axi_reset_starts[i] + 3 &&
+            (i >= axi_reset_ends.size() || edge_number <= axi_reset_ends[i] + 2)) axi_reset = 1'b1;
+      if (axi_reset) expected_irq = 1'b0;
+      if (irq_after.exists(edge_number) && (axi_reset || !enable_done || done_known || (full && enable_full))) begin
+        irq_checked++;
+        if (irq_after[edge_number] !== expected_irq) begin
+          mismatches++;
+          if (mismatches <= 10)
+            fail($sformatf("axi_irq after clk_axi edge %0d is %b, expected %b (FULL %b, DONE %b, IRQ_ENABLE %b%b)",
+                           edge_number, irq_after[edge_number], expected_irq, full, done, enable_full, enable_done));
+        end
+      end
+
+      // bits after the edge
+      next_full = full;
+      next_done = done;
+      next_done_known = done_known;
+      next_enable_full = enable_full;
+      next_enable_done = enable_done;
+      for (; access < axi.log_edge.size() && axi.log_edge[access] <= edge_number; access++) ;
+      for (int i = 0; i < axi.log_edge.size(); i++)
+        if (axi.log_write[i] && axi.log_response[i] == RESP_OKAY && axi.log_edge[i] + write_lag == edge_number) begin
+          if (axi.log_address[i] == REG_IRQ_STATUS && axi.log_strobes[i][0]) begin
+            if (axi.log_value[i][1]) next_full = 1'b0;
+            if (axi.log_value[i][0]) begin
+              next_done = 1'b0;
+              next_done_known = !running;
+            end
+          end
+          if (axi.log_address[i] == REG_IRQ_ENABLE && axi.log_strobes[i][0]) begin
+            next_enable_full = axi.log_value[i][1];
+            next_enable_done = axi.log_value[i][0];
+          end
+          if (axi.log_address[i] == REG_CMD) begin
+            next_done_known = 1'b0;
+            running = 1'b1;
+          end
+        end
+      if (full_edge_sets(2 * edge_number - 1) || full_edge_sets(2 * edge_number - 2)) begin
+        next_full = 1'b1;
+        full_edges++;
+      end
+      core_clear = 1'b0;
+      foreach (core_reset_starts[i])
+        if (2 * edge_number - 1 > core_reset_starts[i] + 1 &&
+            (i >= core_reset_ends.size() || 2 * edge_number - 1 <= core_reset_ends[i] + 2)) core_clear = 1'b1;
+      if (core_clear) next_full = 1'b0;
+      if (axi_reset) begin
+        next_full = 1'b0;
+        next_done = 1'b0;
+        next_done_known = !running;
+        next_enable_full = 1'b0;
+        next_enable_done = 1'b0;
+      end
+      full = next_full;
+      done = next_done;
+      done_known = next_done_known;
+      enable_full = next_enable_full;
+      enable_done = next_enable_done;
+    end
+    progress($sformatf("FULL replay: %0d clk_axi edges, %0d with the FIFO full, %0d axi_irq values and %0d IRQ_STATUS reads compared, %0d differ",
+                       last_edge - first_edge, full_edges, irq_checked, reads_checked, mismatches));
+    if (irq_checked < 1000 || reads_checked < 20) fail("FULL replay compared too little");
+  endtask
+
+  task automatic test_full();
+    int first_edge;
+    int command_edge;
+    int full_edge;
+    int start_axi;
+    int irq_edge;
+    int reset_edge;
+    int release_edge;
+    int target_edge;
+    logic [31:0] value;
+
+    power_on();
+    reg_expect(REG_ID, {ID_UPPER, 8'(taps)}, "revision C");
+    if (taps == 80) reg_expect(REG_ID, 32'h4B41_0150, "revision C at 80 taps");
+    load_case("chain");
+    if (case_ref_passes != 0) fatal("the FULL test needs a case with one refine pass");
+    load_code(0, 0, 0);
+    capture(0);
+    write_refine_settings(0);
+    code.expect_ready = 2;
+
+    // replayed from here on
+    axi.expect_irq = 2;
+    axi.response_delay = 0;
+    first_edge = axi_edge;
+    axi.log_accesses = 1'b1;
+    irq_logging = 1'b1;
+
+    // transfer timing
+    progress("transfer timing");
+    to_axi_drive();
+    start_axi = axi_edge;
+    full_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
+    write_offset = axi.aw_edge - start_axi;
+    to_axi_drive();
+    start_axi = axi_edge;
+    full_read_status(value);
+    read_offset = axi.ar_edge - start_axi;
+
+    // write effect edge from axi_irq
+    full_write(REG_CMD, CMD_CODE, 4'hF);
+    full_wait_done(400, "CODE");
+    to_axi_drive();
+    full_write(REG_IRQ_ENABLE, IRQ_DONE, 4'hF);
+    start_axi = axi.aw_edge;
+    repeat (8) to_axi_drive();
+    irq_edge = 0;
+    for (int edge_number = start_axi + 6; edge_number >= start_axi; edge_number--)
+      if (irq_after.exists(edge_number) && irq_after[edge_number]) irq_edge = edge_number;
+    if (irq_edge == 0) fatal("axi_irq did not rise after enabling DONE");
+    write_lag = irq_edge - 1 - start_axi;
+    progress($sformatf("a write takes effect %0d clk_axi edges after its handshake, %0d edges from the call; reads taken %0d edges from the call",
+                       write_lag, write_offset, read_offset));
+    full_write(REG_IRQ_STATUS, IRQ_DONE, 4'hF);
+    full_write(REG_IRQ_ENABLE, IRQ_FULL, 4'hF);
+
+    // reference refine
+    progress("reference refine");
+    full_refine("reference", command_edge);
+    full_records(command_edge, 1'b0, "reference");
+    for (int i = 0; i < taps + 1; i++) push_due.push_back(results.record_edges[checked_records - taps - 1 + i] - command_edge - 2);
+    progress($sformatf("reference: records due from clk_core edge %0d to %0d after the command", push_due[0],
+                       push_due[taps]));
+    full_wait_done(2000, "reference");
+    full_read_status(value);
+    full_write(REG_IRQ_STATUS, IRQ_DONE, 4'hF);
+
+    // FIFO held full
+    progress("FIFO filled and held full");
+    plan_pulses.delete();
+    full_edge = first_full_edge();
+    if (full_edge == 0) fatal("the reconstruction never fills the FIFO");
+    full_plan_hold();
+    full_refine("fill", command_edge);
+    full_plan(command_edge, full_edge + 600, 1 << 30);
+    full_read_at((command_edge + full_edge + 2) / 2 + 1, 1'b1, "fill, read one edge after the set");
+    full_write(REG_IRQ_STATUS, IRQ_FULL, 4'h1);
+    full_read_status(value);
+    full_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_FULL, 4'hF);
+    full_read_status(value);
+    if (value !== IRQ_FULL) fail($sformatf("IRQ_STATUS reads %08h with the FIFO full", value));
+    full_records(command_edge, 1'b1, "fill");
+    full_wait_done(2000, "fill");
+
+    // separate clears and each enable
+    progress("axi_irq for each enable");
+    full_read_status(value);
+    if (value !== (IRQ_DONE | IRQ_FULL)) fail($sformatf("IRQ_STATUS reads %08h after the fill", value));
+    full_write(REG_IRQ_STATUS, 32'h0, 4'hF);
+    full_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_FULL, 4'hE);
+    full_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_FULL, 4'h0);
+    full_read_status(value);
+    if (value !== (IRQ_DONE | IRQ_FULL))
+      fail($sformatf("IRQ_STATUS reads %08h after writes of 0 and writes without lane 0", value));
+    full_write(REG_IRQ_ENABLE, IRQ_DONE, 4'hF);
+    full_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FULL, 4'hF);
+    full_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
+    full_write(REG_IRQ_STATUS, IRQ_DONE, 4'hF);
+    full_read_status(value);
+    full_write(REG_IRQ_ENABLE, IRQ_DONE, 4'hF);
+    full_write(REG_IRQ_ENABLE, IRQ_FULL, 4'hF);
+    full_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FULL, 4'hF);
+    full_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
+    full_write(REG_CMD, CMD_CODE, 4'hF);
+    full_wait_done(400, "CODE");
+    full_write(REG_IRQ_ENABLE, IRQ_DONE, 4'hF);
+    full_write(REG_IRQ_STATUS, IRQ_FULL, 4'hF);
+    full_read_status(value);
+    if (value !== IRQ_DONE) fail($sformatf("IRQ_STATUS reads %08h after clearing FULL alone", value));
+    full_write(REG_IRQ_ENABLE, IRQ_FULL, 4'hF);
+    full_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FULL, 4'hF);
+    full_write(REG_IRQ_STATUS, IRQ_DONE, 4'hF);
+    full_read_status(value);
+    full_write(REG_IRQ_ENABLE, IRQ_FULL, 4'hF);
+
+    // one full edge in each phase
+    full_single(1'b1, -1, 1'b1, "one edge at a clk_axi edge");
+    full_single(1'b0, -1, 1'b1, "one edge between clk_axi edges");
+    full_single(1'b1, 0, 1'b0, "clear at the set, FIFO full at that edge");
+    full_single(1'b0, 0, 1'b0, "clear at the set, FIFO full 10 ns before");
+    full_single(1'b1, 1, 1'b0, "clear one edge after a set at a clk_axi edge");
+    full_single(1'b0, 1, 1'b0, "clear one edge after a set between clk_axi edges");
+
+    // register-domain reset, FIFO full
+    progress("register-domain reset with the FIFO full");
+    plan_pulses.delete();
+    full_edge = first_full_edge();
+    full_plan_hold();
+    full_refine("register-domain reset", command_edge);
+    full_plan(command_edge, full_edge + 600, 1 << 30);
+    to_core_drive_after(command_edge + full_edge + 20);
+    full_read_status(value);
+    axi.log_accesses = 1'b0;
+    axi_reset_assert(reset_edge);
+    axi_reset_starts.push_back(reset_edge);
+    repeat (6) to_axi_drive();
+    axi_reset_release(release_edge);
+    axi_reset_ends.push_back(release_edge);
+    axi.expect_irq = 2;
+    axi.log_accesses = 1'b1;
+    full_read_status(value);
+    progress($sformatf("first read after the release taken at edge %0d, IRQ_STATUS %08h", axi.ar_edge - release_edge + 1,
+                       value));
+    if (value !== IRQ_FULL) fail($sformatf("IRQ_STATUS reads %08h after a register-domain reset with the FIFO full", value));
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "after a register-domain reset");
+    full_write(REG_IRQ_ENABLE, IRQ_FULL, 4'hF);
+    full_records(command_edge, 1'b1, "register-domain reset");
+    full_wait_done(2000, "register-domain reset");
+    full_write(REG_IRQ_STATUS, IRQ_DONE, 4'hF);
+    full_plan_end();
+
+    // register-domain reset, FIFO drained
+    progress("register-domain reset after the FIFO has drained");
+    full_read_status(value);
+    if (value !== IRQ_FULL) fail($sformatf("IRQ_STATUS reads %08h before the second register-domain reset", value));
+    axi.log_accesses = 1'b0;
+    axi_reset_assert(reset_edge);
+    axi_reset_starts.push_back(reset_edge);
+    repeat (6) to_axi_drive();
+    axi_reset_release(release_edge);
+    axi_reset_ends.push_back(release_edge);
+    axi.expect_irq = 2;
+    axi.log_accesses = 1'b1;
+    full_read_status(value);
+    progress($sformatf("first read after the release taken at edge %0d, IRQ_STATUS %08h", axi.ar_edge - release_edge + 1,
+                       value));
+    reg_expect(REG_IRQ_ENABLE, 32'h0, "after a register-domain reset");
+    full_write(REG_IRQ_ENABLE, IRQ_FULL, 4'hF);
+    write_refine_settings(0);
+
+    // core reset, FIFO full
+    progress("core reset with the FIFO full");
+    full_edge = first_full_edge();
+    full_plan_hold();
+    full_refine("core reset", command_edge);
+    full_plan(command_edge, 1 << 29, 0);
+    to_core_drive_after(command_edge + full_edge + 30);
+    full_read_status(value);
+    to_core_drive();
+    rst_core_n = 1'b0;
+    reset_edge = core_edge + 1;
+    core_reset_starts.push_back(reset_edge);
+    mark_full(command_edge, reset_edge + 3);
+    to_core_drive_after(reset_edge + 3);
+    results.checking = 1'b0;
+    results.expect_idle = 1'b1;
+    to_core_drive_after(reset_edge + 8);
+    full_read_status(value);
+    full_write(REG_IRQ_STATUS, IRQ_FULL, 4'h1);
+    full_read_status(value);
+    // first read after the core reset
+    release_edge = core_edge + 24;
+    core_reset_ends.push_back(release_edge);
+    core_release_edge = release_edge;
+    target_edge = (release_edge + 6) / 2;
+    to_axi_call(target_edge, read_offset);
+    full_read_status(value);
+    progress($sformatf("read taken at clk_axi edge %0d, first after the core reset ends at clk_core edge %0d: IRQ_STATUS %08h",
+                       axi.ar_edge, release_edge + 3, value));
+    if (axi.ar_edge != target_edge) fail($sformatf("read taken at clk_axi edge %0d, planned %0d", axi.ar_edge, target_edge));
+    full_plan_end();
+    full_plan_hold();
+    fifo_may_fill = 1'b0;
+    if (core_edge < release_edge + 3) to_core_drive_after(release_edge + 3);
+    results.checking = 1'b1;
+    wait_core(3000);
+    results.expect_idle = 1'b0;
+    checked_records = results.records.size();
+    full_read_status(value);
+    if (value !== 32'h0) fail($sformatf("IRQ_STATUS reads %08h after the core reset", value));
+
+    // refill after the core reset
+    progress("FIFO filled again after the core reset");
+    full_plan_end();
+    capture(0);
+    code.expect_ready = 2;
+    full_plan_hold();
+    full_refine("refill", command_edge);
+    full_plan(command_edge, full_edge + 300, 1 << 30);
+    full_records(command_edge, 1'b1, "refill");
+    full_wait_done(2000, "refill");
+    full_plan_end();
+    full_read_status(value);
+    if (value !== (IRQ_DONE | IRQ_FULL)) fail($sformatf("IRQ_STATUS reads %08h after the refill", value));
+
+    // short core reset pulses
+    progress("short core reset pulses");
+    full_short_reset(1'b1, 1'b0, 1'b0, "short pulse at a clk_axi edge, FIFO drained");
+    capture(0);
+    code.expect_ready = 2;
+    full_short_reset(1'b0, 1'b0, 1'b1, "short pulse between clk_axi edges, FIFO drained");
+    capture(0);
+    code.expect_ready = 2;
+    full_short_reset(1'b1, 1'b1, 1'b0, "short pulse at a clk_axi edge, FIFO held full");
+    capture(0);
+    code.expect_ready = 2;
+    full_short_reset(1'b0, 1'b1, 1'b0, "short pulse between clk_axi edges, FIFO held full");
+    full_read_status(value);
+    wait_core(20);
+
+    check_full_model(first_edge, axi_edge - 2);
+  endtask
+
   // main
   typedef enum int {
     TEST_NONE, TEST_WORKLOAD, TEST_CASE, TEST_CORE_RESET, TEST_AXI_RESET, TEST_BACKPRESSURE, TEST_ERRORS, TEST_DROPS,
-    TEST_TAPS
+    TEST_TAPS, TEST_FULL
   } test_kind_t;
 
   test_kind_t selected_test = TEST_NONE;
@@ -1392,6 +2114,7 @@ module kimono_acq_tb;
       "errors":                         selected_test = TEST_ERRORS;
       "drops":                          selected_test = TEST_DROPS;
       "taps":                           selected_test = TEST_TAPS;
+      "full":                           selected_test = TEST_FULL;
       default:                          fatal($sformatf("unknown test %s", test_name));
     endcase
   end
@@ -1445,4 +2168,11 @@ module kimono_acq_tb;
     finish_run();
   end
 
+  initial begin
+    wait (selected_test == TEST_FULL);
+    test_full();
+    finish_run();
+  end
+
 endmodule
+
