// Sideband combiner testbench

module acq_combiner_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic search_start = 1'b0;
  logic [7:0] bin = '0;
  logic in_valid = 1'b0;
  logic in_sideband = 1'b0;
  logic [8:0] in_a = '0;
  logic [3:0][15:0] in_re = '0;
  logic [3:0][15:0] in_im = '0;
  logic [1:0] cmb_en, cmb_we;
  logic [1:0][8:0] cmb_addr;
  logic [1:0][31:0] cmb_wdata;
  logic [1:0][31:0] cmb_rdata;
  logic busy;
  logic [17:0] peak_metric, runner_metric;
  logic [10:0] peak_phase, runner_phase;
  logic [7:0] peak_bin, runner_bin;

  always #5 clk = !clk;

  acq_combiner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .search_start (search_start),
    .bin          (bin),
    .in_valid     (in_valid),
    .in_sideband  (in_sideband),
    .in_a         (in_a),
    .in_re        (in_re),
    .in_im        (in_im),
    .cmb_en       (cmb_en),
    .cmb_we       (cmb_we),
    .cmb_addr     (cmb_addr),
    .cmb_wdata    (cmb_wdata),
    .cmb_rdata    (cmb_rdata),
    .busy         (busy),
    .peak_metric  (peak_metric),
    .peak_phase   (peak_phase),
    .peak_bin     (peak_bin),
    .runner_metric(runner_metric),
    .runner_phase (runner_phase),
    .runner_bin   (runner_bin)
  );

  int passed = 0;
  int failed = 0;
  int pairs_checked = 0;
  int images_checked = 0;
  int states_checked = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("%0t FAIL %s", $time, what);
    end
  endtask

  // Model the two bank wrappers
  // Read data are valid from the falling edge after the macro edge until one time unit after the
  // capture edge. Outside that window the model drives random words, so a capture on any other edge fails.
  logic [31:0] bank [2][512];
  logic [1:0] request_en, request_we, macro_read;
  logic [1:0][8:0] request_addr, macro_addr;
  logic [1:0][31:0] request_wdata;

  always @(posedge clk) begin
    request_en <= cmb_en;
    request_we <= cmb_we;
    request_addr <= cmb_addr;
    request_wdata <= cmb_wdata;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      macro_read[b] <= request_en[b] && !request_we[b];
      macro_addr[b] <= request_addr[b];
      if (request_en[b] && request_we[b]) bank[b][request_addr[b]] <= request_wdata[b];
    end
  end

  always @(negedge clk)
    for (int b = 0; b < 2; b++)
      if (macro_read[b]) cmb_rdata[b] <= bank[b][macro_addr[b]];

  always @(posedge clk) begin
    #1;
    for (int b = 0; b < 2; b++) cmb_rdata[b] = $urandom;
  end

  // Expected candidate pairs in arrival order
  typedef struct {
    int first_metric;
    int first_phase;
    int second_metric;
    int second_phase;
    int bin;
    int line;
  } pair_t;

  pair_t expected_pairs[$];
  int outstanding = 0;
  int line_number = 0;
  int gated_idle = 0;
  int idle_cycles = 0;
  int gated_edges = 0;
  bit work_at_edge;

  // Check every pair that reaches the tracker
  always @(posedge clk) begin
    if (rst_n && dut.u_tracker.valid) begin
      if (expected_pairs.size() == 0) begin
        check(0, "pair reached the tracker with none expected");
      end else begin
        pair_t pair;
        pair = expected_pairs.pop_front();
        pairs_checked++;
        check(dut.u_tracker.first_metric == 18'(pair.first_metric) &&
              dut.u_tracker.first_phase == 11'(pair.first_phase) &&
              dut.u_tracker.second_metric == 18'(pair.second_metric) &&
              dut.u_tracker.second_phase == 11'(pair.second_phase) &&
              dut.u_tracker.bin == 8'(pair.bin),
              $sformatf("vector line %0d: pair %0d@%0d %0d@%0d bin %0d, expected %0d@%0d %0d@%0d bin %0d",
                        pair.line, dut.u_tracker.first_metric, dut.u_tracker.first_phase,
                        dut.u_tracker.second_metric, dut.u_tracker.second_phase, dut.u_tracker.bin,
                        pair.first_metric, pair.first_phase, pair.second_metric, pair.second_phase, pair.bin));
      end
    end
  end

  // Count points that have not yet reached a bank write or the tracker
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding = 0;
    end else begin
      if (in_valid) outstanding++;
      if (cmb_en[0] && cmb_we[0]) outstanding--;
      if (dut.u_tracker.valid) outstanding--;
    end
    work_at_edge = !rst_n || in_valid || search_start || busy;
  end

  always @(negedge clk)
    if (rst_n) check(busy == (outstanding != 0), $sformatf("busy %0d with %0d points in flight", busy, outstanding));

  // Check that the datapath clock stops when idle
  always @(posedge dut.gated_clk) gated_edges++;

  always @(negedge clk) begin
    if (!work_at_edge) begin
      idle_cycles++;
      if (gated_edges == 0) gated_idle++;
    end else begin
      check(gated_edges == 1, "datapath clock stopped with work pending");
    end
    gated_edges = 0;
  end

  // Run the vector file
  int fd;
  string path;
  string word;
  string case_name = "";

  task automatic read_int(output int value);
    if ($fscanf(fd, "%d", value) != 1) $fatal(1, "vector file: number expected near line %0d", line_number);
  endtask

  task automatic read_hex(output int value);
    if ($fscanf(fd, "%h", value) != 1) $fatal(1, "vector file: hex number expected near line %0d", line_number);
  endtask

  task automatic send_sideband();
    int sideband, count, gap, a, value;
    pair_t pair;
    read_int(sideband);
    read_int(count);
    for (int i = 0; i < count; i++) begin
      read_int(gap);
      read_int(a);
      repeat (gap) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      for (int k = 0; k < 4; k++) begin
        read_hex(value);
        in_re[k] = 16'(value);
        read_hex(value);
        in_im[k] = 16'(value);
      end
      read_int(pair.first_metric);
      read_int(pair.first_phase);
      read_int(pair.second_metric);
      read_int(pair.second_phase);
      line_number++;
      pair.bin = int'(bin);
      pair.line = line_number;
      in_valid = 1'b1;
      in_sideband = sideband[0];
      in_a = 9'(a);
      if (sideband == 1) expected_pairs.push_back(pair);
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  task automatic drain();
    int cycles = 0;
    while (busy || in_valid) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100) begin
        check(0, "busy did not fall");
        break;
      end
    end
    check(expected_pairs.size() == 0, $sformatf("%0d pairs never reached the tracker", expected_pairs.size()));
    expected_pairs.delete();
  endtask

  task automatic check_memory();
    int word0, word1, mismatches;
    mismatches = 0;

    // Wait for the last write, which reaches the macro one edge after busy falls
    @(negedge clk);
    for (int row = 0; row < 512; row++) begin
      read_hex(word0);
      read_hex(word1);
      line_number++;
      if (bank[0][row] !== 32'(word0) || bank[1][row] !== 32'(word1)) begin
        mismatches++;
        if (mismatches <= 3)
          $display("%0t row %0d holds %08h %08h, expected %08h %08h", $time, row, bank[0][row], bank[1][row],
                   word0, word1);
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d bank rows differ", case_name, mismatches));
    images_checked++;
  endtask

  task automatic check_tracker();
    int value [6];
    for (int i = 0; i < 6; i++) read_int(value[i]);
    states_checked++;
    check(peak_metric == 18'(value[0]) && peak_phase == 11'(value[1]) && peak_bin == 8'(value[2]) &&
          runner_metric == 18'(value[3]) && runner_phase == 11'(value[4]) && runner_bin == 8'(value[5]),
          $sformatf("%s line %0d: peak %0d@%0d bin %0d runner %0d@%0d bin %0d, expected %0d@%0d bin %0d %0d@%0d bin %0d",
                    case_name, line_number, peak_metric, peak_phase, peak_bin, runner_metric, runner_phase,
                    runner_bin, value[0], value[1], value[2], value[3], value[4], value[5]));
  endtask

  initial begin
    int value;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "give the vector file as +vectors=PATH");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    $display("acq_combiner_tb: reading %s", path);

    // Leave reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    forever begin
      if ($fscanf(fd, "%s", word) != 1) $fatal(1, "vector file ends without 'end'");
      line_number++;
      if (word == "end") break;
      if (word == "case") begin
        void'($fscanf(fd, "%s", case_name));
        $display("%0t case %s (%0d passed, %0d failed so far)", $time, case_name, passed, failed);
      end else if (word == "start") begin
        search_start = 1'b1;
        @(negedge clk);
        search_start = 1'b0;
      end else if (word == "bin") begin
        read_int(value);
        bin = 8'(value);
      end else if (word == "side") begin
        send_sideband();
      end else if (word == "drain") begin
        drain();
      end else if (word == "memory") begin
        check_memory();
      end else if (word == "expect") begin
        check_tracker();
      end else if (word == "idle") begin
        read_int(value);
        repeat (value) @(negedge clk);
      end else if (word == "reset") begin
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        expected_pairs.delete();
        check(!busy, "busy after reset");
        @(negedge clk);
      end else begin
        $fatal(1, "vector file: unknown word '%s' at line %0d", word, line_number);
      end
    end

    $display("acq_combiner_tb: %0d candidate pairs, %0d bank images and %0d tracker states checked",
             pairs_checked, images_checked, states_checked);
    $display("acq_combiner_tb: datapath clock stopped in %0d of %0d idle cycles", gated_idle, idle_cycles);
    check(idle_cycles > 0 && gated_idle == idle_cycles, "datapath clock ran while idle");
    $display("acq_combiner_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "acq_combiner_tb: FAIL");
    $display("acq_combiner_tb: PASS");
    $finish;
  end

endmodule
