// Refine bank unit testbench

module acq_refine_tb;
  import acq_pkg::*;

  localparam int MAX_PASSES = 16;
  localparam int WORDS = 2048;
  localparam int LATENCY_LIMIT = 2048 + 2 * GROUPS + 30;
  localparam int HOLD_AFTER_WORDS = 300;
  localparam int HOLD_ALONE = 3000;
  localparam int WATCHDOG = 20000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [REFINE_CHAINS-1:0] scan_out;
  logic pass_start = 1'b0;
  logic [31:0] nco_step = '0;
  logic chip_valid = 1'b0;
  logic chip = 1'b0;
  logic word_valid = 1'b0;
  logic [31:0] word = '0;
  logic pass_done;
  logic [6:0] best_tap;
  logic [20:0] best_metric;
  logic tap_valid;
  logic tap_ready = 1'b0;
  logic [6:0] tap_index;
  logic [19:0] tap_i;
  logic [19:0] tap_q;

  always #5 clk_core = ~clk_core;

  acq_refine dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .pass_start  (pass_start),
    .nco_step    (nco_step),
    .chip_valid  (chip_valid),
    .chip        (chip),
    .word_valid  (word_valid),
    .word        (word),
    .pass_done   (pass_done),
    .best_tap    (best_tap),
    .best_metric (best_metric),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_index   (tap_index),
    .tap_i       (tap_i),
    .tap_q       (tap_q)
  );

  // Vectors
  logic [31:0] burst [WORDS];
  logic [31:0] code [256];
  logic [7:0] pass_count [1];
  logic [31:0] pass_step [MAX_PASSES];
  logic [15:0] pass_centre [MAX_PASSES];
  logic [3:0] pass_mode [MAX_PASSES];
  logic [11:0] pass_reset [MAX_PASSES];
  logic [39:0] expect_tap [MAX_PASSES * 80];
  logic [31:0] expect_best [MAX_PASSES];
  int passes;

  // Progress seen by every process
  int cycle = 0;
  int driving = 0;
  int started [MAX_PASSES];
  bit reported [MAX_PASSES];
  bit read_out [MAX_PASSES];
  bit hold_release [MAX_PASSES];
  bit in_reset = 1'b1;
  int pass_failures [MAX_PASSES];
  int failures = 0;
  int last_progress = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Count a pass from the cycle in which pass_start is high
  always @(posedge clk_core) begin
    if (pass_start) started[driving] = cycle;
  end

  function automatic bit code_chip(input int index);
    int wrapped;
    wrapped = ((index % 8192) + 8192) % 8192;
    return code[wrapped / 32][wrapped % 32];
  endfunction

  function automatic bit is_reset_pass(input int index);
    return pass_reset[index] != 0;
  endfunction

  task automatic fail(input int index, input string message);
    $display("FAIL pass %0d: %s", index, message);
    if (index >= 0) pass_failures[index]++;
    failures++;
  endtask

  // Drive one pass as the top does, with G chips alone and then a chip beside every word
  task automatic drive_pass(input int index);
    int first_chip;
    first_chip = int'(pass_centre[index]) + GROUPS / 2 - GROUPS;
    @(posedge clk_core);
    driving = index;
    pass_start <= 1'b1;
    nco_step <= pass_step[index];
    @(posedge clk_core);
    pass_start <= 1'b0;
    nco_step <= $urandom;
    for (int j = 0; j < GROUPS + WORDS; j++) begin
      chip_valid <= 1'b1;
      chip <= code_chip(first_chip + j);
      word_valid <= j >= GROUPS;
      word <= j >= GROUPS ? burst[j - GROUPS] : $urandom;
      if (is_reset_pass(index) && j - GROUPS == int'(pass_reset[index])) begin
        $display("[%0d] pass %0d: core reset at word %0d", cycle, index, j - GROUPS);
        in_reset = 1'b1;
        rst_core_n <= 1'b0;
        chip_valid <= 1'b0;
        word_valid <= 1'b0;
        repeat (5) @(posedge clk_core);
        rst_core_n <= 1'b1;
        @(posedge clk_core);
        in_reset = 1'b0;
        return;
      end
      @(posedge clk_core);
    end
    chip_valid <= 1'b0;
    word_valid <= 1'b0;
    word <= $urandom;
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL: no +vectors=FOLDER given");
      $fatal(1);
    end
    $readmemh({folder, "/burst.hex"}, burst);
    $readmemh({folder, "/code.hex"}, code);
    $readmemh({folder, "/pass_count.hex"}, pass_count);
    passes = int'(pass_count[0]);
    $readmemh({folder, "/pass_step.hex"}, pass_step, 0, passes - 1);
    $readmemh({folder, "/pass_centre.hex"}, pass_centre, 0, passes - 1);
    $readmemh({folder, "/pass_mode.hex"}, pass_mode, 0, passes - 1);
    $readmemh({folder, "/pass_reset.hex"}, pass_reset, 0, passes - 1);
    $readmemh({folder, "/expect_tap.hex"}, expect_tap, 0, passes * TAPS - 1);
    $readmemh({folder, "/expect_best.hex"}, expect_best, 0, passes - 1);
    $display("acq_refine_tb: TAPS %0d, %0d passes from %s", TAPS, passes, folder);

    // Reset
    repeat (4) @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_core);
    in_reset = 1'b0;
    repeat (3) @(posedge clk_core);

    // Start each pass the cycle after the previous one is reported
    for (int index = 0; index < passes; index++) begin
      $display("[%0d] pass %0d: start, centre %0d, step 0x%08h, readout mode %0d", cycle, index,
               pass_centre[index], pass_step[index], pass_mode[index]);
      drive_pass(index);
      if (is_reset_pass(index)) continue;
      // Release a held readout only once this pass has long drained, so its copy has had to wait
      if (index > 0 && pass_mode[index - 1] == 1) begin
        repeat (HOLD_AFTER_WORDS) @(posedge clk_core);
        $display("[%0d] pass %0d: words sent %0d cycles ago, releasing the readout of pass %0d", cycle,
                 index, HOLD_AFTER_WORDS, index - 1);
        hold_release[index - 1] = 1'b1;
      end
      while (!reported[index]) @(posedge clk_core);
    end

    // Let the last readout finish
    while (!read_out[passes - 1]) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    finish_test();
  end

  // Check each report against the reference
  int report_index = 0;

  always @(posedge clk_core) begin
    if (!in_reset && pass_done) begin
      while (report_index < passes && is_reset_pass(report_index)) report_index++;
      if (report_index >= passes) begin
        fail(-1, "pass_done without a pass");
      end else begin
        int latency;
        latency = cycle - started[report_index];
        reported[report_index] = 1'b1;
        last_progress = cycle;
        $display("[%0d] pass %0d: pass_done after %0d cycles, best tap %0d metric %0d", cycle, report_index, latency,
                 best_tap, best_metric);
        if ({1'b0, best_tap, 3'b000, best_metric} != expect_best[report_index])
          fail(report_index, $sformatf("best tap %0d metric %0d, expected %0d metric %0d", best_tap, best_metric,
                                expect_best[report_index][30:24], expect_best[report_index][20:0]));
        for (int earlier = 0; earlier < report_index; earlier++) begin
          if (!is_reset_pass(earlier) && !read_out[earlier])
            fail(report_index, $sformatf("reported before pass %0d was read out", earlier));
        end
        if (report_index == 0 || !(pass_mode[report_index - 1] == 1) || is_reset_pass(report_index - 1)) begin
          if (latency > LATENCY_LIMIT)
            fail(report_index, $sformatf("pass_start to pass_done took %0d cycles, limit %0d", latency, LATENCY_LIMIT));
        end
        report_index++;
      end
    end
  end

  // Read the taps out, stalling as the pass asks
  int read_index = 0;
  int read_count = 0;
  int hold_cycles = 0;

  always @(posedge clk_core) begin
    if (in_reset) begin
      tap_ready <= 1'b0;
    end else begin
      while (read_index < passes && is_reset_pass(read_index)) read_index++;
      if (tap_valid && tap_ready) begin
        if (read_index >= passes || !reported[read_index]) begin
          fail(read_index, "tap_valid before pass_done");
        end else begin
          logic [39:0] expected;
          expected = expect_tap[read_index * TAPS + read_count];
          if (int'(tap_index) != read_count || {tap_i, tap_q} != expected)
            fail(read_index, $sformatf("tap %0d read as index %0d I %0d Q %0d, expected I %0d Q %0d", read_count,
                                       tap_index, $signed(tap_i), $signed(tap_q), $signed(expected[39:20]),
                                       $signed(expected[19:0])));
          read_count++;
          last_progress = cycle;
          if (read_count == TAPS) begin
            $display("[%0d] pass %0d: %0d taps read, %0d mismatches", cycle, read_index, TAPS,
                     pass_failures[read_index]);
            read_out[read_index] = 1'b1;
            read_index++;
            read_count = 0;
            hold_cycles = 0;
          end
        end
      end
      if (read_index < passes && reported[read_index]) begin
        case (pass_mode[read_index])
          4'd1: begin
            hold_cycles++;
            if (read_index + 1 >= passes) tap_ready <= hold_cycles > HOLD_ALONE;
            else tap_ready <= hold_release[read_index];
          end
          4'd2: tap_ready <= 1'b1;
          default: tap_ready <= ($urandom % 10) < 7;
        endcase
      end else begin
        tap_ready <= ($urandom % 2) == 0;
      end
    end
  end

  // Catch a stall
  always @(posedge clk_core) begin
    if (cycle - last_progress > WATCHDOG) begin
      fail(-1, $sformatf("no progress for %0d cycles", WATCHDOG));
      finish_test();
    end
  end

  task automatic finish_test();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int index = 0; index < passes; index++) begin
      if (is_reset_pass(index)) begin
        if (pass_failures[index] == 0) passed++;
        else failed++;
      end else if (pass_failures[index] == 0 && reported[index] && read_out[index]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (failures > 0 && failed == 0) failed = 1;
    $display("acq_refine_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "acq_refine_tb: failures");
    $finish;
  endtask

endmodule
