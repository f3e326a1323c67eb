// Result link testbench

module acq_result_link_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic push = 1'b0;
  logic [63:0] push_data = '0;
  logic full, empty;
  logic [63:0] result_data;
  logic result_valid;
  logic result_ready = 1'b0;

  always #5 clk = !clk;

  acq_result_link dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .push        (push),
    .push_data   (push_data),
    .full        (full),
    .empty       (empty),
    .result_data (result_data),
    .result_valid(result_valid),
    .result_ready(result_ready)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("%0t FAIL %s", $time, what);
    end
  endtask

  // Score every record from push to take
  logic [63:0] pending[$];
  int pushed = 0;
  int taken = 0;
  int resets = 0;
  int full_cycles = 0;
  int stall_cycles = 0;
  bit held;
  bit expected_valid;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      held = 1'b0;
      expected_valid = 1'b0;
    end else begin
      int stored;
      stored = pending.size() - int'(result_valid);
      check(stored >= 0 && stored <= 8, $sformatf("%0d records in the FIFO", stored));
      check(full == (stored == 8), $sformatf("full %0d with %0d records in the FIFO", full, stored));
      check(empty == (pending.size() == 0), $sformatf("empty %0d with %0d records held", empty, pending.size()));
      if (full) full_cycles++;

      // Expect the output register to reload on every free edge
      if (!result_valid || result_ready) expected_valid = stored > 0;
      else expected_valid = 1'b1;

      if (result_valid && result_ready) begin
        if (pending.size() == 0) begin
          check(0, "record taken with none pending");
        end else begin
          logic [63:0] expected;
          expected = pending.pop_front();
          check(result_data == expected, $sformatf("took %016h, expected %016h", result_data, expected));
          taken++;
        end
      end
      if (result_valid && !result_ready) stall_cycles++;
      held = result_valid && !result_ready;
      held_data = result_data;

      if (push) begin
        check(!full, "push while full");
        pending.push_back(push_data);
        pushed++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(result_valid == expected_valid, $sformatf("result_valid %0d, expected %0d", result_valid, expected_valid));
      if (held) check(result_valid && result_data == held_data, "offered record changed before it was taken");
    end
  end

  // Drive pushes and ready for a number of cycles
  int unsigned serial = 0;

  task automatic traffic(input int cycles, input int push_percent, input int ready_percent);
    repeat (cycles) begin
      @(negedge clk);
      push = !full && $urandom_range(99) < push_percent;
      push_data = {serial, $urandom};
      if (push) serial++;
      result_ready = $urandom_range(99) < ready_percent;
    end
    @(negedge clk);
    push = 1'b0;
  endtask

  task automatic drain();
    int cycles = 0;
    result_ready = 1'b1;
    while (!empty && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(empty && pending.size() == 0, "link did not drain");
  endtask

  task automatic reset_link(input int cycles);
    push = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    check(!result_valid && empty && !full, "link not empty after reset");
    resets++;
  endtask

  initial begin
    int streamed;

    $display("acq_result_link_tb: start");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("%0t random pushes and stalls", $time);
    traffic(4000, 60, 50);
    drain();

    $display("%0t long stalls that fill the FIFO", $time);
    for (int i = 0; i < 20; i++) begin
      traffic(40, 90, 0);
      check(full, "FIFO not full after a long stall");
      traffic(30, 30, 90);
    end
    drain();

    $display("%0t streaming with result_ready high", $time);
    streamed = taken;
    result_ready = 1'b1;
    for (int i = 0; i < 500; i++) begin
      push = 1'b1;
      push_data = {serial, $urandom};
      serial++;
      @(negedge clk);
    end
    push = 1'b0;
    check(taken - streamed >= 498, $sformatf("%0d records taken in 500 streaming cycles", taken - streamed));
    drain();

    $display("%0t resets in mid-traffic", $time);
    for (int i = 0; i < 30; i++) begin
      traffic($urandom_range(5, 60), 70, $urandom_range(10, 90));
      reset_link($urandom_range(1, 3));
    end
    traffic(2000, 50, 50);
    drain();

    $display("acq_result_link_tb: %0d pushed, %0d taken, %0d resets, %0d full cycles, %0d stalled cycles",
             pushed, taken, resets, full_cycles, stall_cycles);
    $display("acq_result_link_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "acq_result_link_tb: FAIL");
    $display("acq_result_link_tb: PASS");
    $finish;
  end

endmodule
