// Kimono-ACQ top-level smoke test

`timescale 1ns / 1ps

module kimono_acq_smoke_tb;

  import acq_pkg::*;

  localparam int WORDS = 2048;
  localparam int TIMEOUT_CYCLES = 400_000;

  // The burst starts at this chip, and the search replica 100 chips later
  localparam int BURST_CHIP = 7877;
  localparam int PHASE = 100;

  // Register offsets
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] CODE_START = 12'h020;
  localparam logic [11:0] SRCH_OFFSET = 12'h024;
  localparam logic [11:0] DOPP_START = 12'h028;
  localparam logic [11:0] DOPP_STEP = 12'h02C;
  localparam logic [11:0] BINS = 12'h030;
  localparam logic [11:0] REF_CENTRE = 12'h034;
  localparam logic [11:0] REF_NCO = 12'h038;
  localparam logic [11:0] REF_PASSES = 12'h03C;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        axi_irq;

  logic [31:0] code_data = '0;
  logic        code_valid = 1'b0;
  logic        code_ready;
  logic [31:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic [63:0] result_data;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [15:0] scan_out;

  // Drive the clocks with coinciding rising edges
  always #5 clk_core = !clk_core;
  always #10 clk_axi = !clk_axi;

  kimono_acq dut (
    .clk_core     (clk_core),
    .clk_axi      (clk_axi),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_irq      (axi_irq),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_ready   (code_ready),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("%0t FAIL %s", $time, what);
    end
  endtask

  // Count core cycles
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_core)
    if (cycle > TIMEOUT_CYCLES) $fatal(1, "kimono_acq_smoke_tb: timeout after %0d cycles", cycle);

  // Register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge clk_axi);
    #1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    do @(posedge clk_axi); while (!axi_awready);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do @(posedge clk_axi); while (!axi_bvalid);
    response = axi_bresp;
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_axi);
    #1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge clk_axi); while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do @(posedge clk_axi); while (!axi_rvalid);
    data = axi_rdata;
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic set(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check(response == 2'b00, $sformatf("write of %03h answered %0d", address, response));
  endtask

  // Start a command and wait for DONE
  task automatic run_command(input logic [3:0] command, input string name);
    longint begin_cycle;
    begin_cycle = cycle;
    set(CMD, {28'd0, command});
    wait (axi_irq);
    $display("%0t %s done after %0d cycles", $time, name, cycle - begin_cycle);
    set(IRQ_STATUS, 32'd1);
    @(posedge clk_axi);
    @(posedge clk_axi);
    check(!axi_irq, $sformatf("%s: DONE clears", name));
  endtask

  // Stimulus
  logic [31:0] code_words [256];
  logic [31:0] burst_words [WORDS];

  function automatic bit code_chip(input int chip_address);
    int address;
    address = chip_address & 8191;
    return code_words[address / 32][address % 32];
  endfunction

  // Record log
  typedef struct {
    longint cycle;
    logic [63:0] data;
  } record_t;

  record_t records [$];

  // Take records at every edge, or at one edge in this many
  int ready_period = 1;

  always @(posedge clk_core) begin
    #1;
    result_ready = ready_period <= 1 || cycle % ready_period == 0;
  end

  always @(posedge clk_core)
    if (result_valid && result_ready) records.push_back('{cycle, result_data});

  // Watch the stream that the feed sends to the partition
  typedef struct {
    int chips;
    int words;
    int first_chip_cycle;
    int first_word_cycle;
    int last_chip_cycle;
    int last_word_cycle;
    bit gap;
    bit chip_bits [];
    logic [31:0] word_values [];
  } stream_t;

  stream_t streams [$];
  int stream_cycle;
  int shifted_starts = 0;

  // Count passes whose first chip lies in the second word fetched ahead
  always @(posedge clk_core)
    if (dut.u_refine_feed.start && dut.u_refine_feed.start_shift) shifted_starts++;

  always @(posedge clk_core) begin
    if (dut.u_refine.pass_start) begin
      stream_t fresh;
      fresh.chips = 0;
      fresh.words = 0;
      fresh.gap = 1'b0;
      fresh.first_chip_cycle = -1;
      fresh.first_word_cycle = -1;
      fresh.chip_bits = new[GROUPS + WORDS];
      fresh.word_values = new[WORDS];
      streams.push_back(fresh);
      stream_cycle = 0;
    end else if (streams.size() != 0) begin
      stream_cycle++;
      if (dut.u_refine.chip_valid) begin
        if (streams[$].chips == 0) streams[$].first_chip_cycle = stream_cycle;
        else if (streams[$].last_chip_cycle != stream_cycle - 1) streams[$].gap = 1'b1;
        if (streams[$].chips < GROUPS + WORDS) streams[$].chip_bits[streams[$].chips] = dut.u_refine.chip;
        streams[$].chips++;
        streams[$].last_chip_cycle = stream_cycle;
      end
      if (dut.u_refine.word_valid) begin
        if (streams[$].words == 0) streams[$].first_word_cycle = stream_cycle;
        else if (streams[$].last_word_cycle != stream_cycle - 1) streams[$].gap = 1'b1;
        if (streams[$].words < WORDS) streams[$].word_values[streams[$].words] = dut.u_refine.word;
        streams[$].words++;
        streams[$].last_word_cycle = stream_cycle;
      end
    end
  end

  // Check a search's records and return the longest BIN spacing
  task automatic check_search(input int first, input int last_bin, input logic [31:0] start_step,
                              input logic [31:0] step, input int peak_bin, output longint spacing);
    spacing = 0;
    check(records.size() == first + last_bin + 3,
          $sformatf("search gives %0d records, expected %0d", records.size() - first, last_bin + 3));
    for (int b = 0; b <= last_bin && first + b < records.size(); b++) begin
      logic [63:0] data;
      data = records[first + b].data;
      check(data[63:60] == REC_BIN, $sformatf("record %0d has type %0d, expected BIN", b, data[63:60]));
      check(data[59:52] == 8'(b), $sformatf("BIN record %0d gives bin %0d", b, data[59:52]));
      check(data[31:0] == start_step + 32'(b) * step,
            $sformatf("BIN record %0d gives step %08h, expected %08h", b, data[31:0], start_step + 32'(b) * step));
      check(data[33:32] == 2'd0, "BIN record: unlisted bits are 0");
      if (b > 0 && records[first + b].cycle - records[first + b - 1].cycle > spacing)
        spacing = records[first + b].cycle - records[first + b - 1].cycle;
    end
    if (records.size() >= first + last_bin + 3) begin
      logic [63:0] peak;
      logic [63:0] runner;
      peak = records[first + last_bin + 1].data;
      runner = records[first + last_bin + 2].data;
      check(peak[63:60] == REC_PEAK, $sformatf("PEAK expected, type %0d", peak[63:60]));
      check(runner[63:60] == REC_RUNNER, $sformatf("RUNNER expected, type %0d", runner[63:60]));
      check(peak[22:0] == '0 && runner[22:0] == '0, "PEAK and RUNNER: unlisted bits are 0");
      check(peak[51:34] == records[first + last_bin].data[51:34], "PEAK metric matches the last BIN record");
      check(peak[59:52] == 8'(peak_bin) && peak[33:23] == 11'(PHASE),
            $sformatf("PEAK at bin %0d phase %0d, expected bin %0d phase %0d", peak[59:52], peak[33:23],
                      peak_bin, PHASE));
      $display("%0t PEAK bin %0d phase %0d metric %0d, RUNNER bin %0d phase %0d metric %0d", $time,
               peak[59:52], peak[33:23], peak[51:34], runner[59:52], runner[33:23], runner[51:34]);
    end
  endtask

  // Sum the taps of one pass directly
  int expected_i [TAPS];
  int expected_q [TAPS];
  int wiped_i [WORDS * 8];
  int wiped_q [WORDS * 8];

  task automatic wipe_burst(input logic [31:0] step);
    for (int m = 0; m < WORDS * 8; m++) begin
      logic [31:0] phase;
      logic signed [9:0] value;
      phase = 32'(m) * step;
      value = wipe(burst_words[m / 8][4 * (m % 8) +: 4], phase[31:29]);
      wiped_i[m] = int'($signed(value[9:5]));
      wiped_q[m] = int'($signed(value[4:0]));
    end
  endtask

  task automatic sum_taps(input logic [12:0] centre);
    for (int k = 0; k < TAPS; k++) begin
      expected_i[k] = 0;
      expected_q[k] = 0;
      for (int m = 0; m < WORDS * 8; m++) begin
        int position;
        bit negative;
        position = (8 * (int'(centre) + HALF_GROUPS) + m - k + 65536) % 65536;
        negative = code_chip(position / 8) ^ bit'((position % 8) / 2);
        expected_i[k] += negative ? -wiped_i[m] : wiped_i[m];
        expected_q[k] += negative ? -wiped_q[m] : wiped_q[m];
      end
    end
  endtask

  // Check a refine run's records and streams and return the longest PASS spacing
  task automatic check_refine(input int first, input int first_stream, input int passes,
                              input logic [12:0] centre, output longint spacing);
    int index;
    longint previous_pass_cycle;
    logic [12:0] expected_centre;
    spacing = 0;
    index = first;
    expected_centre = centre;
    check(records.size() == first + passes * (TAPS + 1),
          $sformatf("refine gives %0d records, expected %0d", records.size() - first, passes * (TAPS + 1)));
    check(streams.size() == first_stream + passes,
          $sformatf("refine sends %0d passes, expected %0d", streams.size() - first_stream, passes));
    for (int p = 0; p < passes && index < records.size(); p++) begin
      logic [63:0] data;
      logic [6:0] best;
      int first_chip;
      data = records[index].data;
      check(data[63:60] == REC_PASS, $sformatf("pass %0d: PASS expected, type %0d", p, data[63:60]));
      check(data[59:56] == 4'(p), $sformatf("pass %0d: PASS gives pass %0d", p, data[59:56]));
      check(data[48:36] == expected_centre,
            $sformatf("pass %0d: centre %0d, expected %0d", p, data[48:36], expected_centre));
      check(data[35:21] == '0, "PASS record: unlisted bits are 0");
      best = data[55:49];
      sum_taps(expected_centre);
      begin
        int best_expected;
        int best_value;
        best_expected = 0;
        best_value = -1;
        for (int k = 0; k < TAPS; k++) begin
          int metric;
          metric = (expected_i[k] < 0 ? -expected_i[k] : expected_i[k]) +
                   (expected_q[k] < 0 ? -expected_q[k] : expected_q[k]);
          if (metric > best_value) begin
            best_value = metric;
            best_expected = k;
          end
        end
        check(int'(best) == best_expected && int'(data[20:0]) == best_value,
              $sformatf("pass %0d: best tap %0d metric %0d, expected %0d metric %0d", p, best, data[20:0],
                        best_expected, best_value));
      end
      if (p > 0 && records[index].cycle - previous_pass_cycle > spacing)
        spacing = records[index].cycle - previous_pass_cycle;
      previous_pass_cycle = records[index].cycle;
      index++;

      for (int k = 0; k < TAPS && index < records.size(); k++) begin
        data = records[index].data;
        check(data[63:60] == REC_TAP && data[59:56] == 4'(p) && data[55:49] == 7'(k),
              $sformatf("pass %0d tap %0d: record %016h", p, k, data));
        check(data[48:40] == '0, "TAP record: unlisted bits are 0");
        check(int'($signed(data[39:20])) == expected_i[k] && int'($signed(data[19:0])) == expected_q[k],
              $sformatf("pass %0d tap %0d: sums %0d %0d, expected %0d %0d", p, k, $signed(data[39:20]),
                        $signed(data[19:0]), expected_i[k], expected_q[k]));
        index++;
      end

      // Compare the stream of this pass with the code and the burst
      if (first_stream + p < streams.size()) begin
        stream_t stream;
        int chip_errors;
        int word_errors;
        stream = streams[first_stream + p];
        first_chip = int'(expected_centre) + HALF_GROUPS - GROUPS;
        check(stream.chips == GROUPS + WORDS && stream.words == WORDS,
              $sformatf("pass %0d: %0d chips and %0d words sent", p, stream.chips, stream.words));
        check(!stream.gap, $sformatf("pass %0d: the stream has a gap", p));
        check(stream.first_word_cycle == stream.first_chip_cycle + GROUPS,
              $sformatf("pass %0d: first word %0d cycles after the first chip", p,
                        stream.first_word_cycle - stream.first_chip_cycle));
        chip_errors = 0;
        word_errors = 0;
        for (int k = 0; k < GROUPS + WORDS && k < stream.chips; k++)
          if (stream.chip_bits[k] !== code_chip(first_chip + k)) chip_errors++;
        for (int n = 0; n < WORDS && n < stream.words; n++)
          if (stream.word_values[n] !== burst_words[n]) word_errors++;
        check(chip_errors == 0, $sformatf("pass %0d: %0d chips differ from the code store", p, chip_errors));
        check(word_errors == 0, $sformatf("pass %0d: %0d words differ from the burst", p, word_errors));
        $display("%0t pass %0d: centre %0d, first chip after %0d cycles, best tap %0d", $time, p,
                 expected_centre, stream.first_chip_cycle, best);
      end

      expected_centre = expected_centre + 13'(HALF_GROUPS) - 13'((int'(best) + 4) / 8);
    end
  endtask

  initial begin
    logic [31:0] status;
    int first;
    int first_stream;
    longint bin_spacing;
    longint pass_spacing;
    longint unused_spacing;
    int passes;

    // Make a BOC burst at zero Doppler from a random code, with 30% of the I signs flipped
    for (int w = 0; w < 256; w++) code_words[w] = $urandom;
    for (int n = 0; n < WORDS; n++) begin
      for (int i = 0; i < 8; i++) begin
        int m;
        bit negative;
        m = 8 * n + i;
        negative = code_chip(BURST_CHIP + m / 8) ^ bit'((m % 8) / 2) ^ ($urandom_range(9) < 3);
        burst_words[n][4 * i +: 4] = {negative, 1'($urandom), 2'($urandom)};
      end
    end

    // Release both resets
    $display("%0t reset", $time);
    repeat (8) @(posedge clk_axi);
    #1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (4) @(posedge clk_axi);
    set(IRQ_ENABLE, 32'd1);

    // Load the whole code store from word 0
    $display("%0t loading 256 code words", $time);
    set(CODE_START, 32'd0);
    run_command(4'b0010, "CODE");
    @(posedge clk_core);
    #1;
    for (int w = 0; w < 256; ) begin
      code_valid = 1'b1;
      code_data = code_words[w];
      @(negedge clk_core);
      if (code_ready) begin
        @(posedge clk_core);
        #1;
        w++;
      end
    end
    code_valid = 1'b0;
    repeat (8) @(posedge clk_core);

    // Capture 2,048 words once the capture is armed
    $display("%0t capture", $time);
    set(CMD, 32'd1);
    do axi_read(STATUS, status); while (!status[3]);
    @(posedge clk_core);
    #1;
    for (int n = 0; n < WORDS; n++) begin
      sample_valid = 1'b1;
      sample_data = burst_words[n];
      @(posedge clk_core);
      #1;
    end
    sample_valid = 1'b0;
    wait (axi_irq);
    set(IRQ_STATUS, 32'd1);
    axi_read(STATUS, status);
    check(status[2] && !status[3] && !status[0], $sformatf("STATUS after capture %08h", status));

    // Search one bin at zero Doppler
    $display("%0t search, 1 bin", $time);
    set(SRCH_OFFSET, 32'(BURST_CHIP + PHASE));
    set(DOPP_START, 32'd0);
    set(DOPP_STEP, 32'h0010_0000);
    set(BINS, 32'd0);
    first = records.size();
    run_command(4'b0100, "SEARCH");
    repeat (20) @(posedge clk_core);
    check_search(first, 0, 32'd0, 32'h0010_0000, 0, unused_spacing);

    // Refine one pass a chip early
    $display("%0t refine, 1 pass", $time);
    set(REF_CENTRE, 32'(BURST_CHIP - 1));
    set(REF_NCO, 32'd0);
    set(REF_PASSES, 32'd0);
    first = records.size();
    first_stream = streams.size();
    run_command(4'b1000, "REFINE");
    repeat (20) @(posedge clk_core);
    wipe_burst(32'd0);
    check_refine(first, first_stream, 1, 13'(BURST_CHIP - 1), unused_spacing);
    if (HALF_GROUPS >= 1)
      check(records[first].data[55:49] == 7'(8 * (HALF_GROUPS - 1)), "one chip early gives the peak 8 taps lower");

    // Search three bins with zero Doppler in bin 1
    $display("%0t search, 3 bins", $time);
    set(DOPP_START, 32'hFFF0_0000);
    set(BINS, 32'd2);
    first = records.size();
    run_command(4'b0100, "SEARCH");
    repeat (20) @(posedge clk_core);
    check_search(first, 2, 32'hFFF0_0000, 32'h0010_0000, 1, bin_spacing);
    $display("%0t bin spacing %0d cycles", $time, bin_spacing);
    check(bin_spacing > 0 && bin_spacing < 28000, $sformatf("bin spacing %0d within 28,000", bin_spacing));

    // Refine several passes from two chips late, which re-centre on the burst
    if (!$value$plusargs("passes=%d", passes)) passes = 4;
    $display("%0t refine, %0d passes", $time, passes);
    set(REF_CENTRE, 32'(BURST_CHIP + 2));
    set(REF_PASSES, 32'(passes - 1));
    first = records.size();
    first_stream = streams.size();
    run_command(4'b1000, "REFINE");
    repeat (20) @(posedge clk_core);
    check_refine(first, first_stream, passes, 13'(BURST_CHIP + 2), pass_spacing);
    if (HALF_GROUPS + 2 < GROUPS)
      check(records[first].data[55:49] == 7'(8 * (HALF_GROUPS + 2)), "two chips late give the peak 16 taps higher");
    $display("%0t pass spacing %0d cycles", $time, pass_spacing);
    check(pass_spacing > 0 && pass_spacing < 2100, $sformatf("pass spacing %0d within 2,100", pass_spacing));

    // Refine three passes while the receiver takes one record in 40 cycles. The partition then holds
    // each pass until the taps before it are out, and the last tap of a pass waits beside the next PASS.
    $display("%0t refine, 3 passes, slow receiver", $time);
    set(REF_PASSES, 32'd2);
    ready_period = 40;
    first = records.size();
    first_stream = streams.size();
    run_command(4'b1000, "REFINE");
    ready_period = 1;
    repeat (20) @(posedge clk_core);
    check_refine(first, first_stream, 3, 13'(BURST_CHIP + 2), unused_spacing);
    $display("%0t pass spacing %0d cycles with the slow receiver", $time, unused_spacing);

    // Reset the register domain in the middle of a search, which must go on and complete
    $display("%0t search, 1 bin, register reset on the way", $time);
    set(BINS, 32'd0);
    set(DOPP_START, 32'd0);
    first = records.size();
    set(CMD, 32'd4);
    repeat (5000) @(posedge clk_core);
    #1;
    rst_axi_n = 1'b0;
    repeat (4) @(posedge clk_axi);
    #1;
    rst_axi_n = 1'b1;
    repeat (4) @(posedge clk_axi);
    axi_read(STATUS, status);
    check(status[0], $sformatf("STATUS %08h shows the search still busy", status));
    do axi_read(STATUS, status); while (status[0]);
    repeat (20) @(posedge clk_core);
    check_search(first, 0, 32'd0, 32'h0010_0000, 0, unused_spacing);
    set(IRQ_STATUS, 32'd1);
    set(IRQ_ENABLE, 32'd1);

    // Reset the core in the middle of a refine, then refine again from what the stores still hold
    $display("%0t refine, core reset on the way", $time);
    set(REF_PASSES, 32'd3);
    set(CMD, 32'd8);
    repeat (3000) @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    check(!result_valid && !code_ready, "result_valid and code_ready are low in a core reset");
    axi_read(STATUS, status);
    check(status == 32'h2, $sformatf("STATUS %08h in a core reset", status));
    #1;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    axi_read(STATUS, status);
    check(status == 32'h0, $sformatf("STATUS %08h after the core reset", status));
    check(!axi_irq, "an aborted command sets no DONE");
    set(REF_PASSES, 32'd0);
    set(REF_CENTRE, 32'(BURST_CHIP));
    first = records.size();
    first_stream = streams.size();
    run_command(4'b1000, "REFINE");
    repeat (20) @(posedge clk_core);
    check_refine(first, first_stream, 1, 13'(BURST_CHIP), unused_spacing);

    axi_read(STATUS, status);
    check(status[0] == 1'b0, "idle at the end");

    $display("kimono_acq_smoke_tb: %0d of %0d passes began in the second word fetched ahead",
             shifted_starts, streams.size());
    $display("kimono_acq_smoke_tb: bin spacing %0d, pass spacing %0d", bin_spacing, pass_spacing);
    $display("kimono_acq_smoke_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "kimono_acq_smoke_tb: FAIL");
    $display("kimono_acq_smoke_tb: PASS");
    $finish;
  end

endmodule
