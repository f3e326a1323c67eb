// Kimono-ACQ top-level testbench
`timescale 1ns/1ps

module kimono_acq_tb;
  import acq_tb_pkg::*;

  // clocks, resets and test pins
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // links
  logic [31:0] sample_data;
  logic        sample_valid;
  logic [31:0] code_data;
  logic        code_valid;
  logic        code_ready;
  logic [63:0] result_data;
  logic        result_valid;
  logic        result_ready;

  // AXI4-Lite
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        axi_irq;

  kimono_acq dut (
    .clk_core     (clk_core),
    .clk_axi      (clk_axi),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_ready   (code_ready),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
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
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  acq_tb_axi axi (
    .clk     (clk_axi),
    .awaddr  (axi_awaddr),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .irq     (axi_irq)
  );

  acq_tb_code_link code (
    .clk        (clk_core),
    .code_data  (code_data),
    .code_valid (code_valid),
    .code_ready (code_ready)
  );

  acq_tb_sample_link samples (
    .clk          (clk_core),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  acq_tb_results results (
    .clk          (clk_core),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

  // run options
  string test_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  int watchdog_cycles = 1500000;
  int run_start_edge = 0;

  // clocks: clk_axi rises at every other rising edge of clk_core
  real core_edge_ns = 0.0;
  real axi_edge_ns = 0.0;

  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      core_edge++;
      core_edge_ns = $realtime;
      if (clk_axi) begin
        axi_edge++;
        axi_edge_ns = $realtime;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // cycle timing: inputs change at drive points, outputs are read at sample points
  task automatic to_core_drive();
    @(posedge clk_core);
    #(drive_delay_ns);
  endtask

  task automatic to_core_sample();
    real target;
    target = core_edge_ns + period_ns - sample_lead_ns;
    if (target <= $realtime + 0.0005) target += period_ns;
    #(target - $realtime);
  endtask

  task automatic to_axi_drive();
    @(posedge clk_axi);
    #(drive_delay_ns);
  endtask

  task automatic to_axi_sample();
    real target;
    target = axi_edge_ns + 2.0 * period_ns - sample_lead_ns;
    if (target <= $realtime + 0.0005) target += 2.0 * period_ns;
    #(target - $realtime);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) to_core_drive();
  endtask

  task automatic to_core_drive_after(input int edge_number);
    to_core_drive();
    while (core_edge < edge_number) to_core_drive();
    if (core_edge != edge_number) fail($sformatf("testbench missed core edge %0d", edge_number));
  endtask

  task automatic to_core_sample_before(input int edge_number);
    to_core_sample();
    while (core_edge + 1 < edge_number) to_core_sample();
    if (core_edge + 1 != edge_number) fail($sformatf("testbench missed core edge %0d", edge_number));
  endtask

  task automatic to_axi_drive_after(input int edge_number);
    to_axi_drive();
    while (axi_edge < edge_number) to_axi_drive();
    if (axi_edge != edge_number) fail($sformatf("testbench missed clk_axi edge %0d", edge_number));
  endtask

  // run end
  // The simulator ends the run only after the current time step, so the
  // caller is held here and later messages are dropped.
  event never;

  task automatic finish_run();
    if (!finished) begin
      $display("FIGURE cycles %0d", core_edge - run_start_edge);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      finished = 1'b1;
      $finish;
    end
    @(never);
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic run_watchdog();
    forever begin
      #(1000.0 * period_ns);
      if (core_edge - run_start_edge > watchdog_cycles)
        fatal($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
    end
  endtask

  // register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi.read(address, value, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %s answered %0d", register_name(address), response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    axi.check_write(address, value, 4'hF, RESP_OKAY, "register write");
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    axi.check_read(address, expected, RESP_OKAY, what);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input logic [1:0] expected, input string what);
    axi.check_write(address, value, strobes, expected, what);
  endtask

  task automatic read_expect_error(input logic [11:0] address, input string what);
    axi.check_read(address, 32'h0, RESP_SLVERR, what);
  endtask

  task automatic do_wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit_cycles,
                             input string what);
    logic [31:0] value;
    int deadline;
    deadline = core_edge + limit_cycles;
    reg_read(REG_STATUS, value);
    while ((value & mask) !== expected && core_edge < deadline) reg_read(REG_STATUS, value);
    if ((value & mask) !== expected) fatal($sformatf("%s: STATUS stayed %08h", what, value));
  endtask

  // commands
  task automatic do_command(input logic [31:0] bits, input string name);
    logic [1:0] response;
    logic [31:0] status;
    code.expect_ready = 2;
    axi.write(REG_CMD, bits, 4'hF, response, 0);
    if (response !== RESP_OKAY) fatal($sformatf("%s command answered %0d", name, response));
    progress($sformatf("%s accepted", name));
    if (bits != CMD_CODE) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("BUSY low after the %s command (STATUS %08h)", name, status));
    end
  endtask

  // Poll DONE, clear it and check that BUSY has fallen.
  task automatic do_wait_done(input int limit_cycles, input string name);
    logic [31:0] value;
    int deadline;
    int poll_cycles;
    deadline = core_edge + limit_cycles;
    poll_cycles = limit_cycles / 200;
    if (poll_cycles < 8) poll_cycles = 8;
    if (poll_cycles > 500) poll_cycles = 500;
    reg_read(REG_IRQ_STATUS, value);
    while (value !== 32'h1 && core_edge < deadline) begin
      wait_core(poll_cycles);
      reg_read(REG_IRQ_STATUS, value);
    end
    if (value !== 32'h1) fatal($sformatf("%s: DONE not set within %0d cycles (IRQ_STATUS %08h)", name,
                                         limit_cycles, value));
    write_expect(REG_IRQ_STATUS, 32'h1, 4'hF, RESP_OKAY, "clear DONE");
    reg_expect(REG_IRQ_STATUS, 32'h0, "DONE after clearing");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: BUSY still high after DONE (STATUS %08h)", name, value));
    code.expect_ready = 1;
  endtask

  // case data
  logic [12:0] case_srch_offset = '0;
  logic [31:0] case_dopp_start = '0;
  logic [31:0] case_dopp_step = '0;
  logic [7:0]  case_bins = '0;
  logic [12:0] case_ref_centre = '0;
  logic [31:0] case_ref_nco = '0;
  logic [3:0]  case_ref_passes = '0;
  int          case_taps = 0;
  logic [63:0] search_expected [$];
  logic [63:0] refine_expected [$];
  logic [63:0] hex_lines [4096];

  // tap count from the ID register
  int taps = 0;

  // Read a hex file into hex_lines and return the number of lines read.
  task automatic read_hex(input string path, output int lines);
    int handle;
    lines = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    foreach (hex_lines[i]) hex_lines[i] = '1;
    $readmemh(path, hex_lines);
    while (lines < 4096 && hex_lines[lines] !== '1) lines++;
  endtask

  task automatic do_load_case(input string name);
    string folder;
    int lines;
    int errors_before;

    errors_before = error_count;
    folder = {case_root, "/", name};
    progress($sformatf("loading case %s", folder));

    read_hex({folder, "/config.hex"}, lines);
    if (lines != 8) fatal($sformatf("%s/config.hex has %0d lines, expected 8", folder, lines));
    case_srch_offset = hex_lines[0][12:0];
    case_dopp_start = hex_lines[1][31:0];
    case_dopp_step = hex_lines[2][31:0];
    case_bins = hex_lines[3][7:0];
    case_ref_centre = hex_lines[4][12:0];
    case_ref_nco = hex_lines[5][31:0];
    case_ref_passes = hex_lines[6][3:0];
    case_taps = int'(hex_lines[7][7:0]);
    if (case_taps != taps) fatal($sformatf("case %s was made for %0d taps, the design has %0d", name, case_taps, taps));

    read_hex({folder, "/code.hex"}, lines);
    if (lines != 256) fatal($sformatf("%s/code.hex has %0d lines, expected 256", folder, lines));
    for (int i = 0; i < 256; i++) code.words[i] = hex_lines[i][31:0];

    read_hex({folder, "/burst.hex"}, lines);
    if (lines != 2048) fatal($sformatf("%s/burst.hex has %0d lines, expected 2048", folder, lines));
    for (int i = 0; i < 2048; i++) samples.words[i] = hex_lines[i][31:0];

    read_hex({folder, "/search.hex"}, lines);
    if (lines != int'(case_bins) + 3)
      fatal($sformatf("%s/search.hex has %0d records, expected %0d", folder, lines, int'(case_bins) + 3));
    search_expected.delete();
    for (int i = 0; i < lines; i++) search_expected.push_back(hex_lines[i]);

    read_hex({folder, "/refine.hex"}, lines);
    if (lines != (int'(case_ref_passes) + 1) * (taps + 1))
      fatal($sformatf("%s/refine.hex has %0d records, expected %0d", folder, lines,
                      (int'(case_ref_passes) + 1) * (taps + 1)));
    refine_expected.delete();
    for (int i = 0; i < lines; i++) refine_expected.push_back(hex_lines[i]);

    if (error_count != errors_before) fatal($sformatf("case %s could not be loaded", name));
    progress($sformatf("case %s: SRCH_OFFSET %0d, %0d bins, REF_CENTRE %0d, %0d passes", name, case_srch_offset,
                       int'(case_bins) + 1, case_ref_centre, int'(case_ref_passes) + 1));
  endtask

  // cycle budgets from the specification's limits, with room for the replica and stalls
  function automatic int search_budget();
    return 20000 + (int'(case_bins) + 1) * BIN_CYCLES_LIMIT;
  endfunction

  function automatic int refine_budget();
    return 5000 + (int'(case_ref_passes) + 1) * (PASS_CYCLES_LIMIT + 4 * (taps + 1));
  endfunction

  // scoreboard
  int checked_records = 0;
  int record_base = 0;

  // Wait for the records of one command and compare them with the case.
  task automatic do_expect_records(input bit refine, input int centre_shift, input int limit_cycles,
                                input string what);
    int count;
    int deadline;
    int mismatches;
    logic [63:0] expected;
    logic [63:0] received;

    count = refine ? refine_expected.size() : search_expected.size();
    deadline = core_edge + limit_cycles;
    while (results.records.size() < checked_records + count && core_edge < deadline) wait_core(16);
    if (results.records.size() < checked_records + count)
      fail($sformatf("%s: %0d of %0d records arrived", what, results.records.size() - checked_records, count));

    mismatches = 0;
    for (int i = 0; i < count && checked_records + i < results.records.size(); i++) begin
      expected = refine ? refine_expected[i] : search_expected[i];
      if (expected[63:60] == RECORD_PASS) expected[48:36] = 13'((int'(expected[48:36]) + centre_shift) % 8192);
      received = results.records[checked_records + i];
      if (received !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s record %0d: got %016h (%s), expected %016h (%s)", what, i, received,
                         record_text(received), expected, record_text(expected)));
      end
    end
    if (mismatches > 8) fail($sformatf("%s: %0d records differ in all", what, mismatches));
    record_base = checked_records;
    checked_records = results.records.size() < checked_records + count ? results.records.size()
                                                                       : checked_records + count;
    progress($sformatf("%s: %0d records compared, %0d differ", what, count, mismatches));
  endtask

  // Check that nothing follows the records already compared.
  task automatic do_expect_no_more_records(input int quiet_cycles, input string what);
    wait_core(quiet_cycles);
    if (results.records.size() > checked_records) begin
      fail($sformatf("%s: %0d unexpected records, the first %016h (%s)", what,
                     results.records.size() - checked_records, results.records[checked_records],
                     record_text(results.records[checked_records])));
      checked_records = results.records.size();
    end
    to_core_sample();
    if (result_valid !== 1'b0) fail($sformatf("%s: result_valid high with no record due", what));
  endtask

  // Longest spacing in core cycles between every stride-th record from the base.
  function automatic int longest_spacing(input int count, input int stride);
    int longest = 0;
    int spacing;
    for (int i = 1; i < count; i++) begin
      if (record_base + i * stride >= results.record_edges.size()) break;
      spacing = results.record_edges[record_base + i * stride] - results.record_edges[record_base + (i - 1) * stride];
      if (spacing > longest) longest = spacing;
    end
    return longest;
  endfunction

  // code_ready stays low while a command runs, until the given record has been taken
  task automatic watch_code_ready(input int record_count);
    if (results.ready_percent < 100 || results.stall || record_count <= 0) return;
    wait_core(4);
    code.expect_ready = 0;
    while (results.records.size() < checked_records + record_count && code.expect_ready == 0) to_core_drive();
    if (code.expect_ready == 0) code.expect_ready = 2;
  endtask

  // power-on
  task automatic do_power_on();
    logic [31:0] value;

    progress($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    axi.reset_first_edge = 1;
    axi.reset_last_edge = 1 << 30;
    repeat (8) to_axi_drive();
    code.expect_ready = 0;
    results.expect_idle = 1'b1;

    // release both resets together
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    run_start_edge = core_edge;
    axi.reset_last_edge = axi_edge + 4;
    to_core_drive_after(run_start_edge + 4);
    code.expect_ready = 1;
    results.expect_idle = 1'b0;
    results.checking = 1'b1;
    to_axi_drive_after(axi.reset_last_edge);
    axi.checking = 1'b1;
    axi.expect_irq = 0;

    // reset values
    reg_read(REG_ID, value);
    if (value[31:8] !== 24'h4B4100) fail($sformatf("ID reads %08h", value));
    taps = int'(value[7:0]);
    if (taps < 8 || taps > 80 || taps % 8 != 0) fatal($sformatf("ID gives %0d taps", taps));
    progress($sformatf("ID %08h, %0d taps", value, taps));
    for (logic [11:0] address = REG_CMD; address <= REG_CODE_COUNT; address += 4)
      reg_expect(address, 32'h0, "reset value");
    do_check_settings_reset("reset value");
  endtask

  task automatic do_check_settings_reset(input string what);
    for (logic [11:0] address = REG_CODE_START; address <= REG_REF_PASSES; address += 4)
      reg_expect(address, 32'h0, what);
  endtask

  // Load the case code with word i at address (i + rotation) mod 256, from start_address on.
  task automatic do_load_code(input int start_address, input int rotation, input int gaps);
    reg_write(REG_CODE_START, start_address);
    do_command(CMD_CODE, "CODE");
    do_wait_done(2000, "CODE");

    // Move CODE_START at once: the command has copied it.
    reg_write(REG_CODE_START, (start_address + 101) % 256);
    reg_expect(REG_CODE_COUNT, 32'h0, "after CODE");
    code.send((start_address - rotation) & 255, 256, gaps, 256 * 20);
    wait_core(8);
    reg_expect(REG_CODE_COUNT, 32'd256, "after the code load");
    progress("code loaded");
  endtask

  task automatic do_capture(input int gaps);
    do_command(CMD_CAPTURE, "CAPTURE");
    do_wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, "CAPTURE");
    reg_expect(REG_DROPPED, 32'h0, "after CAPTURE");
    samples.send_burst(2048, gaps);
    do_wait_done(4000, "CAPTURE");
    reg_expect(REG_STATUS, STATUS_BURST_VALID, "after the capture");
    progress("burst captured");
  endtask

  task automatic write_search_settings(input int rotation);
    reg_write(REG_SRCH_OFFSET, (int'(case_srch_offset) + 32 * rotation) % 8192);
    reg_write(REG_DOPP_START, case_dopp_start);
    reg_write(REG_DOPP_STEP, case_dopp_step);
    reg_write(REG_BINS, case_bins);
  endtask

  task automatic write_refine_settings(input int rotation);
    reg_write(REG_REF_CENTRE, (int'(case_ref_centre) + 32 * rotation) % 8192);
    reg_write(REG_REF_NCO, case_ref_nco);
    reg_write(REG_REF_PASSES, case_ref_passes);
  endtask

  // Overwrite the settings of a running command, which has its own copy.
  task automatic overwrite_settings();
    reg_write(REG_SRCH_OFFSET, random_word());
    reg_write(REG_DOPP_START, random_word());
    reg_write(REG_DOPP_STEP, random_word());
    reg_write(REG_BINS, random_word());
    reg_write(REG_REF_CENTRE, random_word());
    reg_write(REG_REF_NCO, random_word());
    reg_write(REG_REF_PASSES, random_word());
  endtask

  // Run a search of the loaded case and return its longest BIN spacing.
  task automatic do_run_search(input int rotation, input string what, output int bin_cycles);
    write_search_settings(rotation);
    do_expect_no_more_records(0, {what, " start"});
    do_command(CMD_SEARCH, what);
    fork
      watch_code_ready(int'(case_bins));
      begin
        overwrite_settings();
        do_wait_done(2 * search_budget(), what);
      end
    join
    do_expect_records(1'b0, 0, search_budget(), what);
    bin_cycles = longest_spacing(int'(case_bins) + 1, 1);
    if (checked_records >= 2) begin
      progress($sformatf("%s: %s", what, record_text(results.records[checked_records - 2])));
      progress($sformatf("%s: %s", what, record_text(results.records[checked_records - 1])));
    end
    progress($sformatf("%s: longest BIN spacing %0d cycles", what, bin_cycles));
    do_expect_no_more_records(200, what);
  endtask

  real refine_command_ns = 0.0;

  // Run a refine of the loaded case and return its longest PASS spacing.
  task automatic do_run_refine(input int rotation, input string what, output int pass_cycles);
    write_refine_settings(rotation);
    do_expect_no_more_records(0, {what, " start"});
    refine_command_ns = $realtime;
    do_command(CMD_REFINE, what);
    fork
      watch_code_ready(int'(case_ref_passes) * (taps + 1) + 1);
      begin
        overwrite_settings();
        do_wait_done(4 * refine_budget() + 20000, what);
      end
    join
    do_expect_records(1'b1, 32 * rotation, refine_budget() + 20000, what);
    pass_cycles = longest_spacing(int'(case_ref_passes) + 1, taps + 1);
    if (case_ref_passes > 0) progress($sformatf("%s: longest PASS spacing %0d cycles", what, pass_cycles));
    do_expect_no_more_records(200, what);
  endtask

  // Shared steps run in one process, so that the simulator builds each of
  // them once and not at every call.
  typedef enum int {
    STEP_POWER_ON, STEP_LOAD_CASE, STEP_LOAD_CODE, STEP_CAPTURE, STEP_SEARCH, STEP_REFINE, STEP_COMMAND,
    STEP_WAIT_DONE, STEP_WAIT_STATUS, STEP_EXPECT_RECORDS, STEP_EXPECT_NO_MORE_RECORDS, STEP_CHECK_SETTINGS_RESET
  } step_kind_t;

  step_kind_t step_kind = STEP_POWER_ON;
  bit step_pending = 1'b0;
  int step_first = 0;
  int step_second = 0;
  int step_third = 0;
  string step_text = "";
  int step_result = 0;

  task automatic run_step(input step_kind_t kind, input int first, input int second, input int third,
                          input string text);
    step_kind = kind;
    step_first = first;
    step_second = second;
    step_third = third;
    step_text = text;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  always begin
    wait (step_pending);
    case (step_kind)
      STEP_POWER_ON:               do_power_on();
      STEP_LOAD_CASE:              do_load_case(step_text);
      STEP_LOAD_CODE:              do_load_code(step_first, step_second, step_third);
      STEP_CAPTURE:                do_capture(step_first);
      STEP_SEARCH:                 do_run_search(step_first, step_text, step_result);
      STEP_REFINE:                 do_run_refine(step_first, step_text, step_result);
      STEP_COMMAND:                do_command(step_first, step_text);
      STEP_WAIT_DONE:              do_wait_done(step_first, step_text);
      STEP_WAIT_STATUS:            do_wait_status(step_first, step_second, step_third, step_text);
      STEP_EXPECT_RECORDS:         do_expect_records(step_first != 0, step_second, step_third, step_text);
      STEP_EXPECT_NO_MORE_RECORDS: do_expect_no_more_records(step_first, step_text);
      STEP_CHECK_SETTINGS_RESET:   do_check_settings_reset(step_text);
    endcase
    step_pending = 1'b0;
  end

  task automatic power_on();
    run_step(STEP_POWER_ON, 0, 0, 0, "");
  endtask

  task automatic load_case(input string name);
    run_step(STEP_LOAD_CASE, 0, 0, 0, name);
  endtask

  task automatic load_code(input int start_address, input int rotation, input int gaps);
    run_step(STEP_LOAD_CODE, start_address, rotation, gaps, "");
  endtask

  task automatic capture(input int gaps);
    run_step(STEP_CAPTURE, gaps, 0, 0, "");
  endtask

  task automatic run_search(input int rotation, input string what, output int bin_cycles);
    run_step(STEP_SEARCH, rotation, 0, 0, what);
    bin_cycles = step_result;
  endtask

  task automatic run_refine(input int rotation, input string what, output int pass_cycles);
    run_step(STEP_REFINE, rotation, 0, 0, what);
    pass_cycles = step_result;
  endtask

  task automatic command(input logic [31:0] bits, input string name);
    run_step(STEP_COMMAND, int'(bits), 0, 0, name);
  endtask

  task automatic wait_done(input int limit_cycles, input string name);
    run_step(STEP_WAIT_DONE, limit_cycles, 0, 0, name);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit_cycles,
                             input string what);
    run_step(STEP_WAIT_STATUS, int'(mask), int'(expected), limit_cycles, what);
  endtask

  task automatic expect_records(input bit refine, input int centre_shift, input int limit_cycles,
                                input string what);
    run_step(STEP_EXPECT_RECORDS, int'(refine), centre_shift, limit_cycles, what);
  endtask

  task automatic expect_no_more_records(input int quiet_cycles, input string what);
    run_step(STEP_EXPECT_NO_MORE_RECORDS, quiet_cycles, 0, 0, what);
  endtask

  task automatic check_settings_reset(input string what);
    run_step(STEP_CHECK_SETTINGS_RESET, 0, 0, 0, what);
  endtask

  // workload: the throughput figures
  task automatic test_workload(input string name);
    int bin_cycles;
    int second_bin_cycles;
    int pass_cycles;
    int last_pass_index;
    int last_pass_edge;

    power_on();
    load_case(name);
    load_code(0, 0, 0);
    capture(0);
    run_search(0, "search", bin_cycles);
    run_refine(0, "refine", pass_cycles);

    // Mark the refine passes for power, from the command to the last PASS record. That record's edge is
    // counted back from the latest edge, since the records keep only their edge numbers.
    last_pass_index = record_base + int'(case_ref_passes) * (taps + 1);
    if (last_pass_index >= results.record_edges.size()) fatal("workload: the last PASS record is missing");
    last_pass_edge = results.record_edges[last_pass_index];
    $display("FIGURE refine_start_ns %0d", $rtoi(refine_command_ns));
    $display("FIGURE refine_end_ns %0d", $rtoi(core_edge_ns - (core_edge - last_pass_edge) * period_ns) + 1);

    // A second search builds a new replica spectrum, which must stay out of the figure.
    run_search(0, "second search", second_bin_cycles);

    $display("FIGURE bin_cycles %0d", bin_cycles);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (case_bins < 1 || case_ref_passes < 1) fail("the workload case needs two bins and two passes");
    if (bin_cycles > BIN_CYCLES_LIMIT)
      fail($sformatf("bin_cycles %0d above the limit of %0d", bin_cycles, BIN_CYCLES_LIMIT));
    if (pass_cycles > PASS_CYCLES_LIMIT)
      fail($sformatf("pass_cycles %0d above the limit of %0d", pass_cycles, PASS_CYCLES_LIMIT));
    if (second_bin_cycles != bin_cycles)
      fail($sformatf("second search: longest BIN spacing %0d, first %0d", second_bin_cycles, bin_cycles));
  endtask

  // one model case: search and refine against the case files
  task automatic test_case(input string name);
    int bin_cycles;
    int pass_cycles;

    power_on();
    load_case(name);
    load_code(0, 0, random_range(0, 30));
    capture(random_range(0, 30));
    run_search(0, "search", bin_cycles);
    run_refine(0, "refine", pass_cycles);
  endtask

  // refine tap cases: the best tap in every group and at every low tap index
  task automatic test_taps();
    string names [$];
    int bin_cycles;
    int pass_cycles;

    names = '{"taps0", "taps1", "taps2", "taps3", "taps4", "taps5", "taps6", "taps7", "taps8", "taps9"};
    power_on();
    foreach (names[i]) begin
      load_case(names[i]);
      load_code(0, 0, random_range(0, 10));
      capture(random_range(0, 10));

      // One search is enough, as these cases differ only in the refine
      if (i == 0) run_search(0, {names[i], " search"}, bin_cycles);
      run_refine(0, {names[i], " refine"}, pass_cycles);
      if (pass_cycles > PASS_CYCLES_LIMIT)
        fail($sformatf("%s: pass_cycles %0d above the limit of %0d", names[i], pass_cycles, PASS_CYCLES_LIMIT));
    end
  endtask

  // Start a command with result_ready low, reset the core once records wait,
  // and check that none of them, nor the command, survives the reset.
  task automatic reset_with_records_held(input logic [31:0] bits, input string what);
    int deadline;
    int reset_edge;
    int release_edge;
    int taken_before;
    logic [63:0] held_record;

    results.stall = 1'b1;
    command(bits, {what, " to be reset"});
    wait_core(4);
    code.expect_ready = 0;
    deadline = core_edge + search_budget();
    to_core_sample();
    while (result_valid !== 1'b1 && core_edge < deadline) to_core_sample();
    if (result_valid !== 1'b1) fatal($sformatf("%s: no record offered", what));
    wait_core(random_range(0, 2000));
    to_core_sample();
    held_record = result_data;
    taken_before = results.records.size();

    // The offered record must stay up to edge 4 and go after it.
    to_core_drive();
    rst_core_n = 1'b0;
    reset_edge = core_edge + 1;
    progress($sformatf("core reset asserted in mid-%s with %s offered", what, record_text(held_record)));
    to_core_drive_after(reset_edge + 3);
    results.checking = 1'b0;
    results.expect_idle = 1'b1;
    to_core_drive_after(reset_edge + 4);
    results.stall = 1'b0;
    to_core_drive_after(reset_edge + 10);
    reg_expect(REG_STATUS, STATUS_CORE_RESET, {"in a core reset in mid-", what});
    reg_expect(REG_IRQ_STATUS, 32'h0, {"in a core reset in mid-", what});
    write_expect(REG_CMD, bits, 4'hF, RESP_SLVERR, {"command in a core reset in mid-", what});
    reg_expect(REG_STATUS, STATUS_CORE_RESET, {"in a core reset in mid-", what});
    wait_core(random_range(1, 30));

    // The command must not resume after the release.
    to_core_drive();
    rst_core_n = 1'b1;
    release_edge = core_edge + 1;
    progress("core reset released");
    to_core_drive_after(release_edge + 3);
    code.expect_ready = 1;
    results.checking = 1'b1;
    wait_core(3000);
    results.expect_idle = 1'b0;
    if (results.records.size() != taken_before) fail($sformatf("records taken after a core reset in mid-%s", what));
    checked_records = results.records.size();
    reg_expect(REG_STATUS, 32'h0, {"after a core reset in mid-", what});
    reg_expect(REG_IRQ_STATUS, 32'h0, {"after a core reset in mid-", what});
  endtask

  // core reset alone, in mid-load and capture, mid-search and mid-refine
  task automatic test_core_reset(input string name);
    int rotation;
    int words_before;
    int words_after;
    int reset_edge;
    int release_edge;
    int dropped_after;
    int bin_cycles;
    int pass_cycles;
    logic [31:0] search_offset;

    power_on();
    load_case(name);

    // Rotate the code in the store so that the search reads words 224 to 255
    // and 0 to 32, which hold words taken on both sides of the reset.
    rotation = (224 - int'(case_srch_offset[12:5])) & 255;
    search_offset = (int'(case_srch_offset) + 32 * rotation) % 8192;
    progress($sformatf("code rotated by %0d words, SRCH_OFFSET %0d", rotation, search_offset));

    // settings that must survive the reset
    write_search_settings(rotation);
    write_refine_settings(rotation);
    reg_write(REG_CODE_START, 216);
    command(CMD_CODE, "CODE");
    wait_done(2000, "CODE");

    // A capture leaves the code link open.
    command(CMD_CAPTURE, "CAPTURE");
    wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, "CAPTURE");
    code.expect_ready = 1;

    // load from address 216 with words and samples on every edge
    words_before = random_range(12, 34);
    samples.start_random(-1, 0);
    code.start((216 - rotation) & 255, 256, 0);
    while (code.accepted < words_before) to_core_drive();

    // core reset in mid-load
    rst_core_n = 1'b0;
    reset_edge = core_edge + 1;
    progress($sformatf("core reset asserted in mid-capture after %0d code words", code.accepted));
    code.expect_ready = 1;
    to_core_drive_after(reset_edge + 2);
    code.expect_ready = 0;
    to_core_drive_after(reset_edge + 3);
    code.stop();
    if (code.accepted != words_before + 3)
      fail($sformatf("%0d code words taken at edges 1 to 3 of the reset, expected 3", code.accepted - words_before));
    words_before = code.accepted;
    to_core_drive();
    if (code.accepted != words_before) fail("code word taken in a core reset");
    progress($sformatf("%0d code words taken before code_ready fell", words_before));

    // register domain during the reset
    to_core_drive_after(reset_edge + 10);
    reg_expect(REG_STATUS, STATUS_CORE_RESET, "in a core reset");
    reg_expect(REG_CODE_COUNT, 32'h0, "in a core reset");
    reg_expect(REG_DROPPED, 32'h0, "in a core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "in a core reset");
    write_expect(REG_CMD, CMD_SEARCH, 4'hF, RESP_SLVERR, "SEARCH in a core reset");
    write_expect(REG_CMD, CMD_CODE, 4'hF, RESP_SLVERR, "CODE in a core reset");
    reg_expect(REG_SRCH_OFFSET, search_offset, "in a core reset");
    reg_expect(REG_DOPP_START, case_dopp_start, "in a core reset");
    reg_expect(REG_BINS, case_bins, "in a core reset");
    reg_expect(REG_REF_CENTRE, (int'(case_ref_centre) + 32 * rotation) % 8192, "in a core reset");
    reg_expect(REG_REF_PASSES, case_ref_passes, "in a core reset");
    reg_expect(REG_CODE_START, 32'd216, "in a core reset");
    reg_expect(REG_STATUS, STATUS_CORE_RESET, "in a core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "in a core reset");

    // Offer the word for address 0 already in the reset: code_ready must not take it before edge 5.
    words_after = random_range(4, 24);
    code.start((0 - rotation) & 255, words_after, 0);
    wait_core(random_range(1, 20));

    // release, with a sample word on every edge
    to_core_drive();
    rst_core_n = 1'b1;
    release_edge = core_edge + 1;
    progress("core reset released");
    dropped_after = random_range(5, 40);
    to_core_drive_after(release_edge + 3);
    code.expect_ready = 1;
    to_core_sample_before(release_edge + 1 + dropped_after);
    samples.stop();
    to_core_drive();
    if (code.first_accept_edge != release_edge + 4)
      fail($sformatf("first code word after the release taken at edge %0d, expected edge 5",
                     code.first_accept_edge - release_edge + 1));
    dropped_after = samples.words_from(release_edge + 3);
    while (code.remaining > 0) to_core_drive();
    wait_core(8);
    reg_expect(REG_CODE_COUNT, words_after, "after the core reset");
    reg_expect(REG_DROPPED, dropped_after, "words from edge 4 after the core reset");
    reg_expect(REG_STATUS, 32'h0, "after the core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "after the core reset");

    // rest of the code, leaving the words of both sides in place
    if (words_before < 40) begin
      reg_write(REG_CODE_START, 216 + words_before);
      command(CMD_CODE, "CODE");
      wait_done(2000, "CODE");
      code.send((216 + words_before - rotation) & 255, 40 - words_before, 0, 2000);
    end
    reg_write(REG_CODE_START, words_after);
    command(CMD_CODE, "CODE");
    wait_done(2000, "CODE");
    code.send((words_after - rotation) & 255, 216 - words_after, random_range(0, 20), 216 * 20);
    wait_core(8);
    reg_expect(REG_CODE_COUNT, 216 - words_after, "after the last part of the code");

    // search, then refine, each reset with records held back
    capture(0);
    reset_with_records_held(CMD_SEARCH, "search");
    capture(0);
    reset_with_records_held(CMD_REFINE, "refine");

    // full search and refine after the reset
    capture(0);
    run_search(rotation, "search", bin_cycles);
    run_refine(rotation, "refine", pass_cycles);
  endtask

  // register-domain reset alone
  task automatic axi_reset_assert(output int reset_edge);
    to_axi_drive();
    rst_axi_n = 1'b0;
    reset_edge = axi_edge + 1;
    axi.reset_first_edge = reset_edge;
    axi.reset_last_edge = 1 << 30;
    progress("register-domain reset asserted");

    // Offer a read from edge 2 to edge 5, which no ready may take from edge 4 on.
    axi.offer_read(REG_STATUS, 4);
  endtask

  task automatic axi_reset_release(output int release_edge);
    to_axi_drive();
    rst_axi_n = 1'b1;
    release_edge = axi_edge + 1;
    axi.reset_last_edge = release_edge + 3;
    axi.expect_irq = 0;
    progress("register-domain reset released");

    // Offer the first access from edge 2, while the logic is still in reset. No ready may rise before edge 5,
    // which the monitor checks up to edge 4.
  endtask

  task automatic test_axi_reset(input string name);
    int reset_edge;
    int release_edge;
    int pass_cycles;
    int deadline;
    logic [31:0] value;
    logic [1:0] response;

    power_on();
    load_case(name);
    load_code(0, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // capture that completes during a register-domain reset
    command(CMD_CAPTURE, "CAPTURE");
    wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, "CAPTURE");
    axi_reset_assert(reset_edge);
    samples.send_burst(2048, 0);
    wait_core(200 + random_range(0, 40));
    axi_reset_release(release_edge);
    axi.write(REG_IRQ_ENABLE, 32'h1, 4'hF, response, 0);
    if (response !== RESP_OKAY) fail($sformatf("first write after the release answered %0d", response));
    progress($sformatf("first write after the release taken at edge %0d", axi.aw_edge - release_edge + 1));
    reg_expect(REG_IRQ_ENABLE, 32'h1, "first write after the release");
    reg_expect(REG_IRQ_STATUS, 32'h0, "capture completed in a register-domain reset");
    reg_expect(REG_STATUS, STATUS_BURST_VALID, "after a register-domain reset");
    check_settings_reset("after a register-domain reset");
    reg_expect(REG_DROPPED, 32'h0, "after a register-domain reset");

    // DONE and axi_irq high before the next reset
    write_search_settings(0);
    axi.expect_irq = 2;
    command(CMD_CODE, "CODE");
    wait_status(STATUS_BUSY, 32'h0, 400, "CODE");
    reg_expect(REG_IRQ_STATUS, 32'h1, "CODE completed");
    wait_core(4);
    axi.expect_irq = 1;

    // search through a register-domain reset
    expect_no_more_records(0, "search start");
    command(CMD_SEARCH, "search");
    wait_core(random_range(2000, search_budget() / 3));
    axi.stalled_read(REG_ID);
    axi_reset_assert(reset_edge);
    wait_core(random_range(10, 60));
    axi_reset_release(release_edge);
    axi.read(REG_STATUS, value, response);
    if (response !== RESP_OKAY) fail($sformatf("first read after the release answered %0d", response));
    if (value !== (STATUS_BUSY | STATUS_BURST_VALID))
      fail($sformatf("STATUS reads %08h in mid-search after a register-domain reset", value));
    progress($sformatf("first read after the release taken at edge %0d", axi.ar_edge - release_edge + 1));
    reg_expect(REG_ID, {24'h4B4100, 8'(taps)}, "after a register-domain reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "after a register-domain reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "after a register-domain reset");
    check_settings_reset("after a register-domain reset");
    write_expect(REG_CMD, CMD_REFINE, 4'hF, RESP_SLVERR, "REFINE while the search runs");
    axi.expect_irq = 2;
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // completion after the release sets DONE
    deadline = core_edge + 2 * search_budget();
    value = 0;
    while (value !== 32'h1 && core_edge < deadline) begin
      wait_core(200);
      reg_read(REG_IRQ_STATUS, value);
    end
    if (value !== 32'h1) fatal("search after a register-domain reset: DONE not set");
    to_axi_sample();
    if (axi_irq !== 1'b1) fail("axi_irq low with DONE and IRQ_ENABLE set");
    reg_expect(REG_STATUS, STATUS_BURST_VALID, "after the search");
    write_expect(REG_IRQ_STATUS, 32'h1, 4'hF, RESP_OKAY, "clear DONE");
    code.expect_ready = 1;
    expect_records(1'b0, 0, search_budget(), "search");
    expect_no_more_records(200, "search");

    run_refine(0, "refine", pass_cycles);
  endtask

  // backpressure on the result link
  task automatic test_backpressure(input string search_case, input string refine_case);
    int bin_cycles;
    int pass_base;
    int stall_cycles;
    int extra_taps;
    int deadline;
    logic [63:0] record;

    power_on();
    load_case(search_case);
    load_code(0, 0, 0);
    capture(0);
    results.ready_percent = random_range(20, 70);
    progress($sformatf("result_ready high in %0d%% of cycles", results.ready_percent));
    run_search(0, "search", bin_cycles);

    load_case(refine_case);
    load_code(0, 0, 0);
    capture(0);
    results.ready_percent = random_range(30, 70);
    progress($sformatf("result_ready high in %0d%% of cycles", results.ready_percent));
    write_refine_settings(0);
    expect_no_more_records(0, "refine start");
    command(CMD_REFINE, "refine");
    overwrite_settings();

    // Stop taking records across the end of the second pass, so that the
    // first pass's taps are still waiting when the second pass finishes.
    pass_base = checked_records;
    extra_taps = random_range(0, taps / 2);
    deadline = core_edge + refine_budget() + 20000;
    while (results.records.size() < pass_base + 1 + extra_taps && core_edge < deadline) to_core_drive();
    results.stall = 1'b1;
    if (results.records.size() < pass_base + 1 + extra_taps) fatal("refine: first records missing");
    record = results.records[pass_base];
    if (record[63:60] !== RECORD_PASS) fail($sformatf("refine begins with %s", record_text(record)));
    stall_cycles = random_range(5000, 7000);
    progress($sformatf("result_ready held low for %0d cycles after %0d records", stall_cycles,
                       results.records.size() - pass_base));
    wait_core(stall_cycles);
    results.stall = 1'b0;
    wait_done(4 * refine_budget() + 20000, "refine");
    expect_records(1'b1, 0, 4 * refine_budget(), "refine");
    expect_no_more_records(200, "refine");
  endtask

  // register file rules and SLVERR cases
  function automatic int slot(input logic [11:0] address);
    return int'(address[5:2]);
  endfunction

  logic [31:0] shadow [16];
  logic [31:0] field_mask [16];
  bit          writable [16];

  task automatic check_shadow(input string what);
    for (int i = 0; i < 16; i++)
      if (writable[i]) reg_expect(12'(4 * i), shadow[i], what);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] lanes;
    logic [1:0] response;
    logic [1:0] second_response;
    logic [11:0] address;
    logic [3:0] strobes;
    int index;
    logic [11:0] unmapped [$];
    logic [31:0] bad_commands [$];

    power_on();
    axi.response_delay = 3;

    foreach (shadow[i]) begin
      shadow[i] = '0;
      field_mask[i] = '0;
      writable[i] = 1'b0;
    end
    field_mask[slot(REG_IRQ_ENABLE)] = 32'h1;
    field_mask[slot(REG_CODE_START)] = 32'hFF;
    field_mask[slot(REG_SRCH_OFFSET)] = 32'h1FFF;
    field_mask[slot(REG_DOPP_START)] = 32'hFFFF_FFFF;
    field_mask[slot(REG_DOPP_STEP)] = 32'hFFFF_FFFF;
    field_mask[slot(REG_BINS)] = 32'hFF;
    field_mask[slot(REG_REF_CENTRE)] = 32'h1FFF;
    field_mask[slot(REG_REF_NCO)] = 32'hFFFF_FFFF;
    field_mask[slot(REG_REF_PASSES)] = 32'hF;
    foreach (field_mask[i]) writable[i] = field_mask[i] != 0;

    // unmapped offsets
    progress("unmapped offsets");
    unmapped = '{12'h01C, 12'h040, 12'h044, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    repeat (6) unmapped.push_back(12'(random_range(16, 1023) * 4));
    foreach (unmapped[i]) begin
      read_expect_error(unmapped[i], "unmapped read");
      write_expect(unmapped[i], random_word(), 4'hF, RESP_SLVERR, "unmapped write");
    end
    check_shadow("after unmapped writes");

    // address bits 1:0 are ignored
    progress("address bits 1:0");
    reg_read(12'h003, value);
    if (value[31:8] !== 24'h4B4100) fail($sformatf("read of offset 003 gives %08h", value));
    write_expect(12'h022, 32'h5A, 4'hF, RESP_OKAY, "write to offset 022");
    shadow[slot(REG_CODE_START)] = 32'h5A;
    reg_expect(REG_CODE_START, 32'h5A, "write to offset 022");

    // read-only registers
    progress("read-only registers");
    write_expect(REG_ID, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to ID");
    reg_expect(REG_ID, {24'h4B4100, 8'(taps)}, "after a write to ID");
    write_expect(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to STATUS");
    reg_expect(REG_STATUS, 32'h0, "after a write to STATUS");
    write_expect(REG_DROPPED, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to DROPPED");
    reg_expect(REG_DROPPED, 32'h0, "after a write to DROPPED");
    write_expect(REG_CODE_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to CODE_COUNT");
    reg_expect(REG_CODE_COUNT, 32'h0, "after a write to CODE_COUNT");
    check_shadow("after writes to read-only registers");

    // fields, unlisted bits and byte strobes
    progress("byte strobes");
    for (int i = 0; i < 16; i++)
      if (writable[i]) begin
        write_expect(12'(4 * i), 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "all ones");
        shadow[i] = field_mask[i];
        reg_expect(12'(4 * i), shadow[i], "unlisted bits after all ones");
      end
    repeat (80) begin
      do index = random_range(0, 15); while (!writable[index]);
      address = 12'(4 * index);
      value = random_word();
      strobes = 4'(random_range(0, 15));
      lanes = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      write_expect(address, value, strobes, RESP_OKAY, "strobed write");
      shadow[index] = (shadow[index] & ~lanes) | (value & lanes & field_mask[index]);
      reg_expect(address, shadow[index], $sformatf("after a write of %08h with strobes %b", value, strobes));
    end
    check_shadow("after strobed writes");

    // address and data offered apart
    progress("address and data apart");
    value = random_word();
    axi.write(REG_DOPP_STEP, value, 4'hF, response, 3);
    if (response !== RESP_OKAY) fail("write with data three cycles late failed");
    shadow[slot(REG_DOPP_STEP)] = value;
    value = random_word();
    axi.write(REG_REF_NCO, value, 4'hF, response, -3);
    if (response !== RESP_OKAY) fail("write with address three cycles late failed");
    shadow[slot(REG_REF_NCO)] = value;
    check_shadow("after writes with address and data apart");

    // read and write offered at one edge: the read is served first
    progress("read and write at one edge");
    axi.response_delay = 0;
    old_value = shadow[slot(REG_DOPP_START)];
    value = ~old_value;
    axi.read_and_write(REG_DOPP_START, lanes, response, REG_DOPP_START, value, second_response);
    if (response !== RESP_OKAY || second_response !== RESP_OKAY)
      fail($sformatf("read and write at one edge answered %0d and %0d", response, second_response));
    if (lanes !== old_value) fail($sformatf("read beside a write gives %08h, expected the old %08h", lanes, old_value));
    if (!(axi.ar_edge < axi.aw_edge))
      fail($sformatf("write taken at edge %0d, not after the read at edge %0d", axi.aw_edge, axi.ar_edge));
    shadow[slot(REG_DOPP_START)] = value;
    reg_expect(REG_DOPP_START, value, "after the read and write at one edge");
    axi.response_delay = 3;

    // CMD
    progress("CMD");
    reg_expect(REG_CMD, 32'h0, "CMD read");
    bad_commands = '{32'h0, 32'h3, 32'h5, 32'h6, 32'h7, 32'h9, 32'hA, 32'hB, 32'hC, 32'hD, 32'hE, 32'hF,
                     32'h10, 32'h30, 32'hF0, 32'h100, 32'h0400_0000};
    foreach (bad_commands[i])
      write_expect(REG_CMD, bad_commands[i], 4'hF, RESP_SLVERR, "CMD without exactly one bit");
    reg_expect(REG_STATUS, 32'h0, "after rejected commands");
    reg_expect(REG_IRQ_STATUS, 32'h0, "after rejected commands");

    // Bits above 3 in lane 0, and other lanes, do not count.
    write_expect(REG_CMD, 32'hFFFF_FFF2, 4'hF, RESP_OKAY, "CODE with other bits set");
    wait_status(STATUS_BUSY, 32'h0, 400, "CODE");
    reg_expect(REG_IRQ_STATUS, 32'h1, "CODE completed");

    // axi_irq follows DONE and IRQ_ENABLE
    progress("axi_irq");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    shadow[slot(REG_IRQ_ENABLE)] = 32'h0;
    wait_core(6);
    axi.expect_irq = 0;
    wait_core(20);
    axi.expect_irq = 2;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    shadow[slot(REG_IRQ_ENABLE)] = 32'h1;
    wait_core(6);
    axi.expect_irq = 1;
    write_expect(REG_IRQ_STATUS, 32'h0, 4'hF, RESP_OKAY, "IRQ_STATUS write of 0");
    write_expect(REG_IRQ_STATUS, 32'h1, 4'h0, RESP_OKAY, "IRQ_STATUS write with no lane");
    write_expect(REG_IRQ_STATUS, 32'hFFFF_FFFE, 4'hF, RESP_OKAY, "IRQ_STATUS write of 1 above bit 0");
    reg_expect(REG_IRQ_STATUS, 32'h1, "DONE kept by writes of 0");
    wait_core(20);
    axi.expect_irq = 2;
    write_expect(REG_IRQ_STATUS, 32'h1, 4'h1, RESP_OKAY, "IRQ_STATUS write of 1");
    wait_core(6);
    axi.expect_irq = 0;
    reg_expect(REG_IRQ_STATUS, 32'h0, "DONE cleared");
    axi.expect_irq = 2;
    command(CMD_CODE, "CODE");
    wait_status(STATUS_BUSY, 32'h0, 400, "CODE");
    wait_core(6);
    axi.expect_irq = 1;
    wait_core(20);
    axi.expect_irq = 2;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    shadow[slot(REG_IRQ_ENABLE)] = 32'h0;
    wait_core(6);
    axi.expect_irq = 0;
    wait_core(20);
    write_expect(REG_IRQ_STATUS, 32'h1, 4'hF, RESP_OKAY, "clear DONE");

    // a command while BUSY
    progress("CMD while BUSY");
    axi.response_delay = 0;
    axi.write_pair(REG_CMD, CMD_CAPTURE, CMD_SEARCH, response, second_response);
    progress($sformatf("second command offered at edge %0d and taken at edge %0d", axi.aw_edge + 1,
                       axi.second_aw_edge));
    if (response !== RESP_OKAY) fail($sformatf("CAPTURE answered %0d", response));
    if (second_response !== RESP_SLVERR) fail($sformatf("SEARCH right after CAPTURE answered %0d", second_response));
    axi.response_delay = 3;
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_CAPTURE_ARMED, "capture armed");
    write_expect(REG_CMD, CMD_REFINE, 4'hF, RESP_SLVERR, "REFINE while BUSY");
    write_expect(REG_CMD, CMD_CODE, 4'hF, RESP_SLVERR, "CODE while BUSY");
    write_expect(REG_CMD, CMD_CAPTURE, 4'hF, RESP_SLVERR, "CAPTURE while BUSY");
    write_expect(REG_CMD, 32'h0, 4'hF, RESP_SLVERR, "empty CMD while BUSY");
    samples.send_burst(2048, 10);
    wait_done(4000, "CAPTURE");
    reg_expect(REG_STATUS, STATUS_BURST_VALID, "after the capture");
    expect_no_more_records(2000, "rejected SEARCH");
    check_shadow("at the end");

    // Reset the register domain through the test-mode bypass
    // test_mode stays high until the pulse has left the synchronizer, so only the bypass can clear the register.
    progress("register-domain reset through the test-mode bypass");
    reg_write(REG_CODE_START, 32'hA5);
    axi.expect_irq = 2;
    to_axi_drive();
    test_mode = 1'b1;
    rst_axi_n = 1'b0;
    to_axi_drive();
    rst_axi_n = 1'b1;
    repeat (6) to_axi_drive();
    test_mode = 1'b0;
    repeat (2) to_axi_drive();
    reg_expect(REG_CODE_START, 32'h0, "CODE_START after a reset through the test-mode bypass");
  endtask

  // DROPPED
  task automatic test_drops(input string name);
    int words;
    int extra;
    int pass_cycles;
    logic [31:0] value;

    power_on();
    load_case(name);

    // both counters saturate
    progress("DROPPED and CODE_COUNT up to saturation");
    samples.send_random(65540, 0);
    wait_core(8);
    reg_expect(REG_DROPPED, 32'hFFFF, "saturated");
    command(CMD_CODE, "CODE");
    wait_done(2000, "CODE");
    code.send(0, 65540, 0, 70000);
    wait_core(8);
    reg_expect(REG_CODE_COUNT, 32'hFFFF, "saturated");

    // a fresh count after CAPTURE
    command(CMD_CAPTURE, "CAPTURE");
    wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, "CAPTURE");
    reg_expect(REG_DROPPED, 32'h0, "after CAPTURE");
    samples.send_burst(2048, 0);
    wait_done(4000, "CAPTURE");
    words = random_range(50, 300);
    progress($sformatf("%0d words with no capture armed", words));
    samples.send_random(words, 30);
    wait_core(8);
    reg_expect(REG_DROPPED, words, "words with no capture armed");
    reg_expect(REG_STATUS, STATUS_BURST_VALID, "no capture armed");
    load_code(0, 0, 0);
    extra = random_range(10, 50);
    samples.send_random(extra, 50);
    wait_core(8);
    reg_expect(REG_DROPPED, words + extra, "more words with no capture armed");

    // CAPTURE clears DROPPED, and the words after the burst are dropped again
    command(CMD_CAPTURE, "CAPTURE");
    wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, "CAPTURE");
    reg_expect(REG_DROPPED, 32'h0, "after CAPTURE");
    extra = random_range(20, 200);
    progress($sformatf("burst with gaps and %0d words after it", extra));
    samples.start_burst(2048 + extra, 20);

    // BURST_VALID is left out, as the interface document does not say whether CAPTURE clears it.
    wait_core(1000);
    reg_read(REG_STATUS, value);
    if ((value & ~STATUS_BURST_VALID) !== (STATUS_BUSY | STATUS_CAPTURE_ARMED))
      fail($sformatf("in the capture: STATUS reads %08h", value));
    reg_expect(REG_DROPPED, 32'h0, "in the capture");
    while (samples.remaining > 0) wait_core(16);
    wait_done(4000, "CAPTURE");
    wait_core(8);
    reg_expect(REG_DROPPED, extra, "words after the burst");
    reg_expect(REG_STATUS, STATUS_BURST_VALID, "after the capture");

    // The refine shows that the burst was stored without the gaps and the words after it.
    run_refine(0, "refine", pass_cycles);
  endtask

  // main
  typedef enum int {
    TEST_NONE, TEST_WORKLOAD, TEST_CASE, TEST_CORE_RESET, TEST_AXI_RESET, TEST_BACKPRESSURE, TEST_ERRORS, TEST_DROPS,
    TEST_TAPS
  } test_kind_t;

  test_kind_t selected_test = TEST_NONE;
  string case_option = "";

  initial begin
    set_timing();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cases=%s", case_root)) ;
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) ;
    if (!$value$plusargs("case=%s", case_option)) case_option = "";
    random_seed(seed);
    fork
      run_clocks();
      run_watchdog();
    join_none

    case (test_name)
      "workload":                       selected_test = TEST_WORKLOAD;
      "twin", "chain", "noise", "wrap": selected_test = TEST_CASE;
      "core_reset":                     selected_test = TEST_CORE_RESET;
      "axi_reset":                      selected_test = TEST_AXI_RESET;
      "backpressure":                   selected_test = TEST_BACKPRESSURE;
      "errors":                         selected_test = TEST_ERRORS;
      "drops":                          selected_test = TEST_DROPS;
      "taps":                           selected_test = TEST_TAPS;
      default:                          fatal($sformatf("unknown test %s", test_name));
    endcase
  end

  // Each test is a process of its own, which keeps the simulator's build small.
  initial begin
    wait (selected_test == TEST_WORKLOAD);
    test_workload(case_option == "" ? "workload" : case_option);
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_CASE);
    test_case(test_name);
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_CORE_RESET);
    test_core_reset(case_option == "" ? "chain" : case_option);
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_AXI_RESET);
    test_axi_reset(case_option == "" ? "chain" : case_option);
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_BACKPRESSURE);
    test_backpressure("twin", "workload");
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_ERRORS);
    test_errors();
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_DROPS);
    test_drops(case_option == "" ? "workload" : case_option);
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_TAPS);
    test_taps();
    finish_run();
  end

endmodule
