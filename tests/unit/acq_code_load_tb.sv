// Code load testbench

module acq_code_load_tb;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Reset pin and synchronizer
  logic rst_pin_n = 1'b0;
  logic rst_early_n;
  logic rst_n;

  acq_reset_sync u_reset (
    .clk         (clk),
    .rst_pin_n   (rst_pin_n),
    .test_mode   (1'b0),
    .rst_early_n (rst_early_n),
    .rst_n       (rst_n)
  );

  // Unit and code store
  logic [31:0] code_data    = '0;
  logic        code_valid   = 1'b0;
  logic        code_ready;
  logic        allow        = 1'b1;
  logic        restart      = 1'b0;
  logic [7:0]  restart_word = '0;
  logic [15:0] count;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        read_en      = 1'b0;
  logic [7:0]  read_addr    = '0;
  logic [31:0] read_data;
  logic [31:0] unused_rdata;

  acq_code_load dut (
    .clk          (clk),
    .rst_early_n  (rst_early_n),
    .rst_n        (rst_n),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_ready   (code_ready),
    .allow        (allow),
    .restart      (restart),
    .restart_word (restart_word),
    .count        (count),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  acq_sram_256x32 u_code_store (
    .clk      (clk),
    .p0_en    (wr_en),
    .p0_we    (wr_en),
    .p0_wmask (4'hF),
    .p0_addr  (wr_addr),
    .p0_wdata (wr_data),
    .p0_rdata (unused_rdata),
    .p1_en    (read_en),
    .p1_addr  (read_addr),
    .p1_rdata (read_data)
  );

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

  // Model the pointer, the count and the store. A restart acts before a word taken at the same
  // edge, because that word is written in the next cycle.
  logic [31:0] expected [256];
  logic        written [256];
  logic [7:0]  pointer_model = '0;
  int          count_model = 0;
  int          accepted = 0;
  int          writes = 0;
  logic        ready_expected;
  logic        sample_ready;

  always @(negedge clk) begin
    // The ready register is held by the logic's reset and falls early from the synchronizer's output
    sample_ready   = allow && rst_early_n && rst_n;
    if (wr_en)
      writes++;
    if (restart) begin
      pointer_model = restart_word;
      count_model   = 0;
    end
    if (code_valid && code_ready) begin
      accepted++;
      expected[pointer_model] = code_data;
      written[pointer_model]  = 1'b1;
      pointer_model           = pointer_model + 8'd1;
      if (count_model < 65535)
        count_model++;
    end
  end

  // Check ready one cycle behind allow and the early reset
  logic checking_ready = 1'b0;

  always @(posedge clk) begin
    ready_expected <= sample_ready;
    #1;
    if (checking_ready && code_ready !== ready_expected)
      check(1'b0, $sformatf("code_ready %b, expected %b", code_ready, ready_expected));
  end

  // Note whether the word on offer was taken at the last edge
  logic code_ready_at_edge = 1'b0;

  always @(negedge clk)
    code_ready_at_edge = code_ready;

  // Offer numbered words, with gaps when gap_percent is set
  int   gap_percent = 0;
  logic sending = 1'b0;
  int   sequence_number = 0;

  always @(posedge clk) begin
    #1;
    if (code_valid && code_ready_at_edge)
      sequence_number++;
    if (!code_valid || code_ready_at_edge) begin
      code_valid = sending && ($urandom_range(99) >= gap_percent);
      code_data  = {8'hC0, 8'(sequence_number >> 16), 16'(sequence_number)} ^ 32'h0055_0000;
    end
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

  task automatic pulse_restart(input logic [7:0] word);
    @(posedge clk);
    #1;
    restart      = 1'b1;
    restart_word = word;
    @(posedge clk);
    #1;
    restart = 1'b0;
  endtask

  task automatic stop_sending;
    sending = 1'b0;
    while (code_valid)
      @(posedge clk);
    #3;
  endtask

  task automatic check_count;
    wait_cycles(2);
    check(count == 16'(count_model), $sformatf("count %0d, expected %0d", count, count_model));
    check(writes == accepted, $sformatf("%0d writes for %0d accepted words", writes, accepted));
  endtask

  // Capture read data two edges after the request
  logic [31:0] captured_read;

  always_ff @(posedge clk)
    captured_read <= read_data;

  // Read the whole store through port 1 and compare with the reference
  task automatic check_store(input string name);
    int mismatches = 0;
    int compared = 0;
    for (int address = 0; address < 258; address++) begin
      @(negedge clk);
      read_en   = address < 256;
      read_addr = 8'(address);
      if (address >= 2) begin
        // Compare the read issued two cycles ago, captured at this edge
        @(posedge clk);
        #1;
        if (written[address - 2]) begin
          compared++;
          if (captured_read !== expected[address - 2]) begin
            mismatches++;
            if (mismatches < 5)
              $display("  word %0d: 0x%08h, expected 0x%08h", address - 2, captured_read,
                       expected[address - 2]);
          end
        end
      end
    end
    @(negedge clk);
    read_en = 1'b0;
    check(mismatches == 0, $sformatf("%s: %0d of %0d stored words differ", name, mismatches, compared));
  endtask

  initial begin
    int accepted_before;
    int writes_before;

    for (int address = 0; address < 256; address++)
      written[address] = 1'b0;

    fork
      begin
        #20000000;
        $display("FAIL: watchdog expired");
        $fatal(1, "acq_code_load_tb: watchdog");
      end
    join_none

    $display("acq_code_load_tb: release with a word waiting");
    wait_cycles(4);
    checking_ready = 1'b1;
    sending = 1'b1;
    set_reset_pin(1'b1);
    wait_cycles(1);
    check(!code_ready, "ready after release edge 1");
    wait_cycles(1);
    check(!code_ready, "ready after release edge 2");
    wait_cycles(1);
    check(!code_ready, "ready after release edge 3");
    check(accepted == 0, "nothing accepted before edge 4");
    wait_cycles(1);
    check(code_ready === 1'b1, "ready rises after release edge 4");
    check(!wr_en, "no write before the first transfer");
    wait_cycles(1);
    check(accepted == 1 && wr_en === 1'b1 && wr_addr == 8'd0, "first transfer at release edge 5");
    stop_sending;
    check_count;

    $display("acq_code_load_tb: steady stream into the store");
    sending = 1'b1;
    wait_cycles(300);
    stop_sending;
    check_count;
    check_store("steady stream");

    $display("acq_code_load_tb: stream with gaps and CODE restarts");
    gap_percent = 40;
    sending = 1'b1;
    wait_cycles(37);
    pulse_restart(8'd200);
    wait_cycles(90);
    pulse_restart(8'd5);
    wait_cycles(50);
    stop_sending;
    check_count;
    check_store("gaps and restarts");

    $display("acq_code_load_tb: ready follows allow");
    sending = 1'b1;
    wait_cycles(10);
    allow = 1'b0;
    wait_cycles(1);
    check(!code_ready, "ready low one cycle after allow falls");
    accepted_before = accepted;
    wait_cycles(20);
    check(accepted == accepted_before, "nothing accepted while allow is low");
    allow = 1'b1;
    wait_cycles(20);
    stop_sending;
    check_count;
    check_store("allow toggled");

    $display("acq_code_load_tb: reset asserted while code_valid is high");
    gap_percent = 0;
    for (int phase = 0; phase < 3; phase++) begin
      sending = 1'b1;
      wait_cycles(15 + phase);
      check(code_valid && code_ready, "streaming before the reset");
      accepted_before = accepted;
      rst_pin_n = 1'b0;
      wait_cycles(1);
      check(code_ready === 1'b1, "ready after assertion edge 1");
      wait_cycles(1);
      check(code_ready === 1'b1, "ready after assertion edge 2");
      wait_cycles(1);
      check(!code_ready, "ready falls after assertion edge 3");
      check(accepted == accepted_before + 3, "words accepted at assertion edges 1 to 3");
      check(wr_en === 1'b1, "word of edge 3 still written");
      check(count != 16'd0, "count before edge 4");
      wait_cycles(1);
      check(count == 16'd0 && wr_en === 1'b0, "count cleared and writes stop after edge 4");
      wait_cycles(5 + phase);
      check(accepted == accepted_before + 3, "nothing accepted in reset");
      check(writes == accepted, $sformatf("%0d writes for %0d accepted words", writes, accepted));
      pointer_model = '0;
      count_model   = 0;
      set_reset_pin(1'b1);
      wait_cycles(4);
      check(code_ready === 1'b1, "ready back after release edge 4");
      wait_cycles(20);
      stop_sending;
      check_count;
      check_store($sformatf("reset in a stream, case %0d", phase));
    end

    $display("acq_code_load_tb: reset with gaps in the stream");
    gap_percent = 50;
    for (int trial = 0; trial < 20; trial++) begin
      sending = 1'b1;
      wait_cycles($urandom_range(20, 5));
      rst_pin_n = 1'b0;
      wait_cycles($urandom_range(6, 3));
      pointer_model = '0;
      count_model   = 0;
      set_reset_pin(1'b1);
      wait_cycles($urandom_range(10, 4));
    end
    stop_sending;
    check_count;
    check_store("resets with gaps");

    $display("acq_code_load_tb: count saturates");
    gap_percent = 0;
    writes_before = writes;
    pulse_restart(8'd0);
    sending = 1'b1;
    wait_cycles(65600);
    stop_sending;
    check(writes - writes_before > 65535, "more than 65,535 words sent");
    check(count == 16'hFFFF, $sformatf("count saturated at 0x%04h", count));
    check_count;
    check_store("long stream");

    wait_cycles(4);
    $display("acq_code_load_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "acq_code_load_tb failed");
    $finish;
  end

endmodule
