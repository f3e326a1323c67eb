// Partition reset check in four states

module acq_refine_fourstate_tb;
  import acq_pkg::*;

  localparam int RESET_CYCLES = 5;
  localparam int FIRST_EDGE = 1;
  localparam int WORDS = 2048;
  localparam int PASSES = 2;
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

  // The reset is synchronous here, so the first edge after the release already runs the logic
  bit released = 1'b0;
  int edge_number = 0;
  int failures = 0;
  int reported = 0;
  int done_pulses = 0;
  int taps_read = 0;

  task automatic unknown(input string name, input string value);
    failures++;
    if (reported < 20) begin
      $display("FAIL %0t: %s at edge %0d after release is %s", $time, name, edge_number, value);
      reported++;
    end
  endtask

  // Check the control outputs at every edge, and read the taps with a gap in every third cycle
  always @(posedge clk_core) begin
    if (released) begin
      edge_number++;
      if (edge_number >= FIRST_EDGE) begin
        if ($isunknown(pass_done)) unknown("pass_done", $sformatf("%b", pass_done));
        if ($isunknown(tap_valid)) unknown("tap_valid", $sformatf("%b", tap_valid));
        if (tap_valid === 1'b1 && $isunknown(tap_index)) unknown("tap_index", $sformatf("%b", tap_index));
      end
      if (pass_done === 1'b1) begin
        done_pulses++;
        $display("%0t: pass_done %0d, best tap %0d metric %0d", $time, done_pulses, best_tap, best_metric);
      end
      if (tap_valid === 1'b1 && tap_ready === 1'b1) taps_read++;
      tap_ready <= (edge_number % 3) != 0;
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG * 10);
    $display("FAIL %0t: no end after %0d cycles", $time, WATCHDOG);
    $error("acq_refine_fourstate_tb: watchdog");
    $finish;
  end

  // Send one pass: the chips of the groups alone, then a chip beside every word
  task automatic send_pass(input logic [31:0] step, input int seed);
    int state;
    state = seed;
    pass_start <= 1'b1;
    nco_step <= step;
    @(posedge clk_core);
    pass_start <= 1'b0;
    nco_step <= '0;
    for (int index = 0; index < GROUPS + WORDS; index++) begin
      state = state * 1103515245 + 12345;
      chip_valid <= 1'b1;
      chip <= state[16];
      word_valid <= index >= GROUPS;
      word <= index >= GROUPS ? 32'(state) ^ 32'(index) : '0;
      @(posedge clk_core);
    end
    chip_valid <= 1'b0;
    chip <= 1'b0;
    word_valid <= 1'b0;
    word <= '0;
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("acq_refine_fourstate_tb: TAPS %0d, reset low for %0d cycles", TAPS, RESET_CYCLES);

    // Release the reset between edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    released = 1'b1;
    $display("%0t: reset released", $time);
    repeat (30) @(posedge clk_core);
    $display("%0t: idle after release, pass_done %b, tap_valid %b", $time, pass_done, tap_valid);

    // Start each pass once the one before it is reported, while its taps are still being read
    for (int pass = 0; pass < PASSES; pass++) begin
      $display("%0t: pass %0d started", $time, pass);
      send_pass(32'h0123_4567 + 32'(pass), 17 + pass);
      while (done_pulses <= pass) @(posedge clk_core);
    end
    while (done_pulses < PASSES || taps_read < PASSES * TAPS) @(posedge clk_core);
    repeat (20) @(posedge clk_core);

    // Summary
    $display("%0d passes reported, %0d taps read, %0d edges checked", done_pulses, taps_read,
             edge_number - FIRST_EDGE + 1);
    if (done_pulses != PASSES || taps_read != PASSES * TAPS) begin
      $display("FAIL: expected %0d passes and %0d taps", PASSES, PASSES * TAPS);
      failures++;
    end
    if (failures != 0) begin
      $display("acq_refine_fourstate_tb: FAILED, %0d faults", failures);
      $error("acq_refine_fourstate_tb: %0d faults", failures);
    end else begin
      $display("acq_refine_fourstate_tb: PASSED");
    end
    $finish;
  end

endmodule
