// Sample capture testbench

module acq_capture_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Reset pin and synchronizer
  logic rst_pin_n = 1'b0;
  logic rst_n;

  acq_reset_sync u_reset (
    .clk         (clk),
    .rst_pin_n   (rst_pin_n),
    .test_mode   (1'b0),
    .rst_early_n (),
    .rst_n       (rst_n)
  );

  // Unit and burst store
  logic [31:0] sample_data  = '0;
  logic        sample_valid = 1'b0;
  logic        arm          = 1'b0;
  logic        armed;
  logic        captured;
  logic [15:0] dropped;
  logic        bst_wr_en;
  logic [10:0] bst_wr_word;
  logic [31:0] bst_wr_data;

  acq_capture dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .arm          (arm),
    .armed        (armed),
    .captured     (captured),
    .dropped      (dropped),
    .bst_wr_en    (bst_wr_en),
    .bst_wr_word  (bst_wr_word),
    .bst_wr_data  (bst_wr_data)
  );

  logic       read_en   = 1'b0;
  logic [8:0] read_row  = '0;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] unused_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    acq_sram_512x32 u_bst (
      .clk      (clk),
      .test_mode (1'b0),
      .p0_en    (bst_wr_en && bst_wr_word[10:9] == 2'(bank)),
      .p0_we    (1'b1),
      .p0_wmask (4'hF),
      .p0_addr  (bst_wr_word[8:0]),
      .p0_wdata (bst_wr_data),
      .p0_rdata (unused_rdata[bank]),
      .p1_en    (read_en),
      .p1_addr  (read_row),
      .p1_rdata (read_data[bank])
    );
  end

  // Count the checks
  int passed = 0;
  int failed = 0;

  function automatic void check(input logic condition, input string message);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endfunction

  // Model the unit one edge ahead. At each falling edge it takes the pin register as the next
  // rising edge will find it, and the arm pulse and reset that this edge will see.
  logic [31:0] expected [2048];
  logic        pin_valid_model = 1'b0;
  logic [31:0] pin_data_model;
  logic        armed_model = 1'b0;
  int          word_model = 0;
  int          dropped_model = 0;
  logic        write_model = 1'b0;
  int          write_word_model = 0;
  logic [31:0] write_data_model;
  logic        captured_model = 1'b0;
  int          stored = 0;
  int          counted = 0;
  logic        comparing = 1'b0;

  always @(negedge clk) begin
    logic armed_before;
    int   next_word;
    armed_before   = armed_model;
    write_model    = 1'b0;
    captured_model = 1'b0;
    if (!rst_n) begin
      armed_model   = 1'b0;
      word_model    = 0;
      dropped_model = 0;
    end else begin
      next_word = arm ? 0 : word_model;
      if (pin_valid_model && (armed_before || arm)) begin
        write_model       = 1'b1;
        write_word_model  = next_word;
        write_data_model  = pin_data_model;
        expected[next_word] = pin_data_model;
        stored++;
        captured_model    = next_word == 2047;
        armed_model       = next_word != 2047;
        word_model        = (next_word + 1) % 2048;
      end else if (arm) begin
        armed_model = 1'b1;
        word_model  = 0;
      end
      if (arm) begin
        dropped_model = 0;
      end else if (pin_valid_model && !armed_before) begin
        counted++;
        if (dropped_model < 65535)
          dropped_model++;
      end
    end
    pin_valid_model = rst_n && sample_valid;
    pin_data_model  = sample_data;
  end

  // Compare the outputs after every edge
  int compared_cycles = 0;

  always @(posedge clk) begin
    #1;
    if (comparing) begin
      compared_cycles++;
      if (armed !== armed_model || dropped !== 16'(dropped_model) || captured !== captured_model ||
          bst_wr_en !== write_model)
        check(1'b0, $sformatf("armed %b/%b dropped %0d/%0d captured %b/%b write %b/%b",
                              armed, armed_model, dropped, dropped_model, captured, captured_model,
                              bst_wr_en, write_model));
      else if (write_model && (bst_wr_word !== 11'(write_word_model) || bst_wr_data !== write_data_model))
        check(1'b0, $sformatf("write of word %0d/%0d data 0x%08h/0x%08h", bst_wr_word,
                              write_word_model, bst_wr_data, write_data_model));
    end
  end

  // Send a numbered word at every edge, with gaps when gap_percent is set
  int   gap_percent = 0;
  logic sending = 1'b0;
  int   sequence_number = 0;

  always @(posedge clk) begin
    #1;
    sample_valid = sending && ($urandom_range(99) >= gap_percent);
    sequence_number++;
    sample_data = 32'h5A00_0000 ^ 32'(sequence_number * 32'h9E37);
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #2;
  endtask

  task automatic set_reset_pin(input logic level);
    @(posedge clk);
    #3;
    rst_pin_n = level;
  endtask

  task automatic pulse_arm;
    @(posedge clk);
    #1;
    arm = 1'b1;
    @(posedge clk);
    #1;
    arm = 1'b0;
  endtask

  task automatic wait_captured;
    int cycles = 0;
    while (armed_model && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    #2;
    check(cycles < 20000, "capture did not finish");
  endtask

  // Capture read data two edges after the request
  logic [3:0][31:0] captured_read;

  always_ff @(posedge clk)
    captured_read <= read_data;

  // Read all four banks through port 1 and compare with the model
  task automatic check_store(input string name);
    int mismatches = 0;
    for (int row = 0; row < 514; row++) begin
      @(negedge clk);
      read_en  = row < 512;
      read_row = 9'(row);
      if (row >= 2) begin
        @(posedge clk);
        #1;
        for (int bank = 0; bank < 4; bank++) begin
          if (captured_read[bank] !== expected[512 * bank + row - 2]) begin
            mismatches++;
            if (mismatches < 5)
              $display("  word %0d: 0x%08h, expected 0x%08h", 512 * bank + row - 2,
                       captured_read[bank], expected[512 * bank + row - 2]);
          end
        end
      end
    end
    @(negedge clk);
    read_en = 1'b0;
    check(mismatches == 0, $sformatf("%s: %0d of 2,048 stored words differ", name, mismatches));
  endtask

  initial begin
    int stored_before;
    int counted_before;

    fork
      begin
        #20000000;
        $display("FAIL: watchdog expired");
        $fatal(1, "acq_capture_tb: watchdog");
      end
    join_none

    $display("acq_capture_tb: release with words arriving");
    sending = 1'b1;
    wait_cycles(4);
    comparing = 1'b1;
    set_reset_pin(1'b1);
    wait_cycles(4);
    check(dropped == 16'd0, "words of release edges 1 to 3 lost uncounted");
    wait_cycles(1);
    check(dropped == 16'd1, "word of release edge 4 counted at edge 5");
    wait_cycles(20);
    check(dropped == 16'd21, "every word after the release counted");

    $display("acq_capture_tb: capture of a full stream");
    pulse_arm;
    check(dropped == 16'd0 && armed === 1'b1, "arm clears the count and arms");
    wait_captured;
    check(!armed, "disarmed after word 2,047");
    wait_cycles(20);
    check(dropped == 16'd20, "words after the capture counted");
    check_store("full stream");

    $display("acq_capture_tb: capture with gaps");
    gap_percent = 45;
    stored_before = stored;
    pulse_arm;
    wait_captured;
    check(stored - stored_before == 2048, "2,048 words stored");
    wait_cycles(4);
    check_store("stream with gaps");

    $display("acq_capture_tb: arm meets words in every phase");
    for (int trial = 0; trial < 6; trial++) begin
      gap_percent = trial * 15;
      wait_cycles(trial);
      pulse_arm;
      wait_captured;
      wait_cycles(3);
      check_store($sformatf("arm phase %0d", trial));
    end

    $display("acq_capture_tb: reset in the middle of a capture");
    gap_percent = 0;
    pulse_arm;
    wait_cycles(700);
    counted_before = counted;
    rst_pin_n = 1'b0;
    wait_cycles(3);
    check(armed === 1'b1, "still armed after assertion edge 3");
    wait_cycles(1);
    check(!armed && dropped == 16'd0 && !bst_wr_en, "reset state after assertion edge 4");
    wait_cycles(10);
    check(counted == counted_before && dropped == 16'd0, "words in reset lost uncounted");
    set_reset_pin(1'b1);
    wait_cycles(30);
    check(dropped == 16'd26, "counting again from release edge 4");

    $display("acq_capture_tb: reset with gaps and random timing");
    gap_percent = 30;
    for (int trial = 0; trial < 10; trial++) begin
      pulse_arm;
      wait_cycles($urandom_range(900, 10));
      rst_pin_n = 1'b0;
      wait_cycles($urandom_range(8, 1));
      set_reset_pin(1'b1);
      wait_cycles($urandom_range(30, 3));
    end
    pulse_arm;
    wait_captured;
    wait_cycles(3);
    check_store("capture after resets");

    $display("acq_capture_tb: drop count saturates");
    gap_percent = 0;
    wait_cycles(65600);
    check(dropped == 16'hFFFF, $sformatf("dropped saturated at 0x%04h", dropped));
    pulse_arm;
    check(dropped == 16'd0, "arm clears a saturated count");
    wait_captured;

    sending = 1'b0;
    wait_cycles(4);
    check(compared_cycles > 100000, "outputs compared with the model at every edge");
    $display("acq_capture_tb: outputs compared with the model in %0d cycles", compared_cycles);
    $display("acq_capture_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "acq_capture_tb failed");
    $finish;
  end

endmodule
