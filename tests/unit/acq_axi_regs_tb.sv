// AXI4-Lite register file testbench

module acq_axi_regs_tb;

  // Clocks at 2:1. Every clk_axi rising edge meets a clk_core rising edge.
  logic clk_core = 1'b1;
  logic clk_axi  = 1'b0;

  always #5 clk_core = !clk_core;
  always #10 clk_axi = !clk_axi;

  // Reset pins and synchronizers
  logic rst_axi_pin_n  = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic axi_rst_early_n;
  logic axi_rst_n;
  logic core_rst_n;

  acq_reset_sync u_axi_reset (
    .clk         (clk_axi),
    .rst_pin_n   (rst_axi_pin_n),
    .test_mode   (1'b0),
    .rst_early_n (axi_rst_early_n),
    .rst_n       (axi_rst_n)
  );

  acq_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_pin_n),
    .test_mode   (1'b0),
    .rst_early_n (),
    .rst_n       (core_rst_n)
  );

  // AXI4-Lite master side
  logic [11:0] axi_awaddr  = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_wvalid  = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready  = 1'b1;
  logic [11:0] axi_araddr  = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready  = 1'b1;
  logic        axi_irq;

  // Core side
  logic        cmd_pulse;
  logic [3:0]  cmd_bits;
  logic [7:0]  code_start;
  logic [12:0] srch_offset;
  logic [31:0] dopp_start;
  logic [31:0] dopp_step;
  logic [7:0]  last_bin;
  logic [12:0] ref_centre;
  logic [31:0] ref_nco;
  logic [3:0]  ref_passes;
  logic        core_busy;
  logic        core_done_toggle;
  logic        burst_valid   = 1'b0;
  logic        capture_armed = 1'b0;
  logic [15:0] dropped       = 16'h0000;
  logic [15:0] code_count    = 16'h0000;

  acq_axi_regs dut (
    .clk_axi          (clk_axi),
    .rst_early_n      (axi_rst_early_n),
    .rst_n            (axi_rst_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_irq          (axi_irq),
    .cmd_pulse        (cmd_pulse),
    .cmd_bits         (cmd_bits),
    .code_start       (code_start),
    .srch_offset      (srch_offset),
    .dopp_start       (dopp_start),
    .dopp_step        (dopp_step),
    .last_bin         (last_bin),
    .ref_centre       (ref_centre),
    .ref_nco          (ref_nco),
    .ref_passes       (ref_passes),
    .core_rst_n       (core_rst_n),
    .core_busy        (core_busy),
    .core_done_toggle (core_done_toggle),
    .burst_valid      (burst_valid),
    .capture_armed    (capture_armed),
    .dropped          (dropped),
    .code_count       (code_count)
  );

  // Stand-in for the sequencer. It detects the pulse on clk_core, raises busy START_DELAY + 1
  // cycles later, stays busy for run_cycles and flips the done toggle at the end. Busy then rises
  // at the last core edge that the register file allows for it.
  localparam int START_DELAY = 5;

  int          run_cycles = 40;
  int          commands_seen = 0;
  logic [3:0]  last_command = '0;
  logic        pulse_seen;
  int          start_timer;
  int          run_timer;
  logic        starting;

  always_ff @(posedge clk_core) begin
    pulse_seen <= cmd_pulse;
    if (!core_rst_n) begin
      core_busy        <= 1'b0;
      core_done_toggle <= 1'b0;
      starting         <= 1'b0;
      start_timer      <= 0;
      run_timer        <= 0;
    end else if (cmd_pulse && !pulse_seen && axi_rst_n) begin
      commands_seen <= commands_seen + 1;
      last_command  <= cmd_bits;
      starting      <= 1'b1;
      start_timer   <= START_DELAY;
    end else if (starting) begin
      if (start_timer == 0) begin
        starting  <= 1'b0;
        core_busy <= 1'b1;
        run_timer <= run_cycles;
      end else begin
        start_timer <= start_timer - 1;
      end
    end else if (core_busy) begin
      if (run_timer == 0) begin
        core_busy        <= 1'b0;
        core_done_toggle <= !core_done_toggle;
      end else begin
        run_timer <= run_timer - 1;
      end
    end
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

  // Watch the protocol on every falling edge of clk_axi
  int   write_handshakes = 0;
  int   read_handshakes = 0;
  logic bvalid_held = 1'b0;
  logic rvalid_held = 1'b0;
  logic [31:0] rdata_held;
  logic [1:0]  bresp_held;

  always @(negedge clk_axi) begin
    if (axi_awready !== axi_wready)
      check(1'b0, "awready and wready differ");
    if (axi_awready && !(axi_awvalid && axi_wvalid))
      check(1'b0, "write ready without both valids");
    if (axi_arready && !axi_arvalid)
      check(1'b0, "read ready without valid");
    if (axi_awready && axi_awvalid)
      write_handshakes++;
    if (axi_arready && axi_arvalid)
      read_handshakes++;
    if (axi_rst_n && bvalid_held && (!axi_bvalid || axi_bresp !== bresp_held))
      check(1'b0, "write response dropped or changed before bready");
    if (axi_rst_n && rvalid_held && (!axi_rvalid || axi_rdata !== rdata_held))
      check(1'b0, "read response dropped or changed before rready");
    bvalid_held = axi_bvalid && !axi_bready;
    rvalid_held = axi_rvalid && !axi_rready;
    bresp_held  = axi_bresp;
    rdata_held  = axi_rdata;
  end

  // Check that BUSY has no gap from a command pulse to the core's completion, just before each
  // rising edge of clk_axi
  logic tracking_busy = 1'b0;
  logic toggle_at_command;

  always @(negedge clk_axi) begin
    #9;
    if (cmd_pulse) begin
      tracking_busy     = 1'b1;
      toggle_at_command = core_done_toggle;
    end
    if (tracking_busy && (!core_rst_n || core_done_toggle != toggle_at_command))
      tracking_busy = 1'b0;
    if (tracking_busy && axi_rst_n && !dut.busy)
      check(1'b0, "BUSY dropped before the command completed");
  end

  // Flag a completion that meets a clearing write of IRQ_STATUS. The flags are looked at just
  // before the rising edge, because the done toggle can change at the falling edge of clk_axi.
  logic done_meets_clear = 1'b0;

  always @(negedge clk_axi) begin
    #9;
    if (dut.done_event && dut.do_write && dut.write_offset == 12'h00C && axi_wdata[0])
      done_meets_clear = 1'b1;
  end

  // Bus functional model
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(posedge clk_axi);
    #1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] response);
    int timeout = 0;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = 1'b1;
    do begin
      @(negedge clk_axi);
      timeout++;
    end while (!axi_awready && timeout < 50);
    check(timeout < 50, "write handshake timed out");
    @(posedge clk_axi);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 12'hFFF;
    axi_wdata   = 32'hDEAD_BEEF;
    axi_wstrb   = 4'hF;
    timeout = 0;
    while (!axi_bvalid && timeout < 50) begin
      @(negedge clk_axi);
      timeout++;
    end
    check(timeout < 50, "write response timed out");
    response = axi_bresp;
    wait_axi(1);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    int timeout = 0;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    do begin
      @(negedge clk_axi);
      timeout++;
    end while (!axi_arready && timeout < 50);
    check(timeout < 50, "read handshake timed out");
    @(posedge clk_axi);
    #1;
    axi_arvalid = 1'b0;
    axi_araddr  = 12'hFFF;
    timeout = 0;
    while (!axi_rvalid && timeout < 50) begin
      @(negedge clk_axi);
      timeout++;
    end
    check(timeout < 50, "read response timed out");
    data     = axi_rdata;
    response = axi_rresp;
    wait_axi(1);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    check(data === expected && response === expected_response,
          $sformatf("read %s at 0x%03h: 0x%08h resp %0d, expected 0x%08h resp %0d",
                    name, address, data, response, expected, expected_response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected_response,
                              input string name);
    logic [1:0] response;
    write_register(address, data, strobe, response);
    check(response === expected_response,
          $sformatf("write %s at 0x%03h: resp %0d, expected %0d", name, address, response,
                    expected_response));
  endtask

  // Move a reset pin between clock edges
  task automatic set_axi_reset(input logic level);
    @(posedge clk_axi);
    #3;
    rst_axi_pin_n = level;
  endtask

  task automatic set_core_reset(input logic level);
    @(posedge clk_core);
    #2;
    rst_core_pin_n = level;
  endtask

  task automatic wait_idle_core;
    logic [31:0] status;
    logic [1:0]  response;
    int          polls = 0;
    do begin
      read_register(12'h008, status, response);
      polls++;
    end while (status[0] && polls < 200);
    check(polls < 200, "core stayed busy");
  endtask

  // Offsets, implemented bits and names of the settings
  logic [11:0] setting_offset [8] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
  logic [31:0] setting_mask [8] = '{32'h0000_00FF, 32'h0000_1FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                    32'h0000_00FF, 32'h0000_1FFF, 32'hFFFF_FFFF, 32'h0000_000F};
  string       setting_name [8] = '{"CODE_START", "SRCH_OFFSET", "DOPP_START", "DOPP_STEP", "BINS",
                                    "REF_CENTRE", "REF_NCO", "REF_PASSES"};

  logic [31:0] id_value;

  initial begin
    logic [31:0] pattern;
    int          read_edge;
    int          write_edge;
    logic [31:0] read_data;
    logic [1:0]  responses [2];
    int          handshakes;
    int          answers;
    int          baseline;
    int          writes_baseline;

    id_value = {16'h4B41, 8'h00, 8'(acq_pkg::TAPS)};

    // Watchdog
    fork
      begin
        #2000000;
        $display("FAIL: watchdog expired");
        $fatal(1, "acq_axi_regs_tb: watchdog");
      end
    join_none

    $display("acq_axi_regs_tb: power-on reset, read waiting across the release");
    wait_axi(4);
    set_core_reset(1'b1);
    axi_araddr  = 12'h000;
    axi_arvalid = 1'b1;
    set_axi_reset(1'b1);
    // No ready after edges 1 and 2
    wait_axi(1);
    check(!axi_arready, "arready after release edge 1");
    wait_axi(1);
    check(!axi_arready, "arready after release edge 2");
    wait_axi(1);
    check(!axi_arready, "arready after release edge 3");
    baseline = read_handshakes;
    wait_axi(1);
    check(axi_arready === 1'b1, "arready rises after release edge 4");
    wait_axi(1);
    check(read_handshakes == baseline + 1, "first read handshake at release edge 5");
    axi_arvalid = 1'b0;
    check(axi_rvalid === 1'b1 && axi_rdata === id_value, "first read returns ID");
    wait_axi(2);

    $display("acq_axi_regs_tb: reset values");
    expect_read(12'h000, id_value, OKAY, "ID");
    expect_read(12'h004, 32'h0, OKAY, "CMD");
    expect_read(12'h008, 32'h0, OKAY, "STATUS");
    expect_read(12'h00C, 32'h0, OKAY, "IRQ_STATUS");
    expect_read(12'h010, 32'h0, OKAY, "IRQ_ENABLE");
    expect_read(12'h014, 32'h0, OKAY, "DROPPED");
    expect_read(12'h018, 32'h0, OKAY, "CODE_COUNT");
    for (int i = 0; i < 8; i++)
      expect_read(setting_offset[i], 32'h0, OKAY, setting_name[i]);
    check(axi_irq === 1'b0, "irq low after reset");

    $display("acq_axi_regs_tb: settings, full words");
    for (int i = 0; i < 8; i++) begin
      pattern = 32'hA5C3_0000 | (32'h1111 * (i + 1)) | 32'h5A00_0000;
      expect_write(setting_offset[i], pattern, 4'hF, OKAY, setting_name[i]);
      expect_read(setting_offset[i], pattern & setting_mask[i], OKAY, setting_name[i]);
    end
    check(code_start == 8'(32'hFFC3_1111) && srch_offset == 13'(32'hFFC3_2222) &&
          dopp_start == 32'hFFC3_3333 && dopp_step == 32'hFFC3_4444 &&
          last_bin == 8'(32'hFFC3_5555) && ref_centre == 13'(32'hFFC3_6666) &&
          ref_nco == 32'hFFC3_7777 && ref_passes == 4'(32'hFFC3_8888),
          "setting outputs follow the registers");
    for (int i = 0; i < 8; i++) begin
      expect_write(setting_offset[i], 32'hFFFF_FFFF, 4'hF, OKAY, setting_name[i]);
      expect_read(setting_offset[i], setting_mask[i], OKAY, setting_name[i]);
      expect_write(setting_offset[i], 32'h0, 4'hF, OKAY, setting_name[i]);
      expect_read(setting_offset[i], 32'h0, OKAY, setting_name[i]);
    end

    $display("acq_axi_regs_tb: byte strobes");
    expect_write(12'h028, 32'h1122_3344, 4'hF, OKAY, "DOPP_START");
    expect_write(12'h028, 32'hAAAA_AAAA, 4'b0001, OKAY, "DOPP_START lane 0");
    expect_read(12'h028, 32'h1122_33AA, OKAY, "DOPP_START");
    expect_write(12'h028, 32'hBBBB_BBBB, 4'b0010, OKAY, "DOPP_START lane 1");
    expect_read(12'h028, 32'h1122_BBAA, OKAY, "DOPP_START");
    expect_write(12'h028, 32'hCCCC_CCCC, 4'b0100, OKAY, "DOPP_START lane 2");
    expect_read(12'h028, 32'h11CC_BBAA, OKAY, "DOPP_START");
    expect_write(12'h028, 32'hDDDD_DDDD, 4'b1000, OKAY, "DOPP_START lane 3");
    expect_read(12'h028, 32'hDDCC_BBAA, OKAY, "DOPP_START");
    expect_write(12'h028, 32'h0000_0000, 4'b0000, OKAY, "DOPP_START no lane");
    expect_read(12'h028, 32'hDDCC_BBAA, OKAY, "DOPP_START");
    expect_write(12'h024, 32'hFFFF_1FFF, 4'b0010, OKAY, "SRCH_OFFSET lane 1");
    expect_read(12'h024, 32'h0000_1F00, OKAY, "SRCH_OFFSET");
    expect_write(12'h024, 32'hFFFF_FF34, 4'b0001, OKAY, "SRCH_OFFSET lane 0");
    expect_read(12'h024, 32'h0000_1F34, OKAY, "SRCH_OFFSET");
    expect_write(12'h020, 32'h0000_0077, 4'b1110, OKAY, "CODE_START upper lanes");
    expect_read(12'h020, 32'h0000_0000, OKAY, "CODE_START");
    expect_write(12'h010, 32'h0000_0001, 4'b1110, OKAY, "IRQ_ENABLE upper lanes");
    expect_read(12'h010, 32'h0000_0000, OKAY, "IRQ_ENABLE");
    expect_write(12'h010, 32'h0000_0001, 4'b0001, OKAY, "IRQ_ENABLE");
    expect_read(12'h010, 32'h0000_0001, OKAY, "IRQ_ENABLE");
    expect_write(12'h010, 32'h0000_0000, 4'b0001, OKAY, "IRQ_ENABLE");

    $display("acq_axi_regs_tb: address bits 1:0 ignored");
    expect_write(12'h023, 32'h0000_005A, 4'h1, OKAY, "CODE_START at +3");
    expect_read(12'h021, 32'h0000_005A, OKAY, "CODE_START at +1");

    $display("acq_axi_regs_tb: inputs from the core");
    dropped    = 16'hBEEF;
    code_count = 16'h1234;
    wait_axi(1);
    expect_read(12'h014, 32'h0000_BEEF, OKAY, "DROPPED");
    expect_read(12'h018, 32'h0000_1234, OKAY, "CODE_COUNT");
    burst_valid = 1'b1;
    wait_axi(1);
    expect_read(12'h008, 32'h0000_0004, OKAY, "STATUS burst valid");
    capture_armed = 1'b1;
    wait_axi(1);
    expect_read(12'h008, 32'h0000_000C, OKAY, "STATUS armed");
    burst_valid   = 1'b0;
    capture_armed = 1'b0;

    $display("acq_axi_regs_tb: SLVERR cases");
    expect_read(12'h01C, 32'h0, SLVERR, "hole at 0x01C");
    expect_read(12'h040, 32'h0, SLVERR, "past the table");
    expect_read(12'hFFC, 32'h0, SLVERR, "top of the space");
    expect_read(12'h800, 32'h0, SLVERR, "upper half");
    expect_read(12'h420, 32'h0, SLVERR, "alias of CODE_START");
    expect_write(12'h01C, 32'h1, 4'hF, SLVERR, "hole at 0x01C");
    expect_write(12'h044, 32'h1, 4'hF, SLVERR, "past the table");
    expect_write(12'h420, 32'h1, 4'hF, SLVERR, "alias of CODE_START");
    expect_read(12'h020, 32'h0000_005A, OKAY, "CODE_START unchanged");
    expect_write(12'h000, 32'h0, 4'hF, SLVERR, "ID");
    expect_write(12'h008, 32'hF, 4'hF, SLVERR, "STATUS");
    expect_write(12'h014, 32'h0, 4'hF, SLVERR, "DROPPED");
    expect_write(12'h018, 32'h0, 4'hF, SLVERR, "CODE_COUNT");
    expect_write(12'h000, 32'h0, 4'h0, SLVERR, "ID with no lane");
    expect_read(12'h000, id_value, OKAY, "ID unchanged");
    baseline = commands_seen;
    expect_write(12'h004, 32'h0, 4'hF, SLVERR, "CMD with no bit");
    expect_write(12'h004, 32'h3, 4'hF, SLVERR, "CMD with two bits");
    expect_write(12'h004, 32'hC, 4'h1, SLVERR, "CMD with two bits");
    expect_write(12'h004, 32'hF, 4'hF, SLVERR, "CMD with four bits");
    expect_write(12'h004, 32'h2, 4'hE, SLVERR, "CMD without lane 0");
    expect_write(12'h004, 32'h2, 4'h0, SLVERR, "CMD with no lane");
    expect_write(12'h004, 32'h10, 4'hF, SLVERR, "CMD with bit 4 only");
    wait_axi(8);
    check(commands_seen == baseline, "refused commands never reach the core");
    expect_read(12'h008, 32'h0, OKAY, "STATUS idle after refused commands");

    $display("acq_axi_regs_tb: read before write at the same edge");
    expect_write(12'h02C, 32'h0000_1111, 4'hF, OKAY, "DOPP_STEP");
    @(posedge clk_axi);
    #1;
    axi_araddr  = 12'h02C;
    axi_arvalid = 1'b1;
    axi_awaddr  = 12'h02C;
    axi_wdata   = 32'h0000_2222;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    read_edge  = 0;
    write_edge = 0;
    read_data  = '0;
    for (int cycle = 1; cycle <= 20; cycle++) begin
      @(negedge clk_axi);
      if (axi_arready && axi_arvalid) read_edge = cycle;
      if (axi_awready && axi_awvalid) write_edge = cycle;
      if (axi_rvalid) read_data = axi_rdata;
      @(posedge clk_axi);
      #1;
      if (read_edge == cycle) begin
        axi_arvalid = 1'b0;
      end
      if (write_edge == cycle) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
    end
    check(read_edge != 0 && write_edge != 0 && read_edge < write_edge,
          $sformatf("read served first (read edge %0d, write edge %0d)", read_edge, write_edge));
    check(read_data === 32'h0000_1111, "the read sees the value before the write");
    expect_read(12'h02C, 32'h0000_2222, OKAY, "DOPP_STEP after the write");

    $display("acq_axi_regs_tb: BUSY across a command, DONE and the interrupt");
    expect_write(12'h010, 32'h1, 4'h1, OKAY, "IRQ_ENABLE");
    baseline = commands_seen;
    expect_write(12'h004, 32'h4, 4'h1, OKAY, "CMD SEARCH");
    expect_read(12'h008, 32'h1, OKAY, "STATUS busy right after the command");
    check(commands_seen == baseline + 1 && last_command == 4'h4, "core saw one SEARCH command");
    expect_write(12'h004, 32'h1, 4'h1, SLVERR, "CMD while busy");
    expect_read(12'h00C, 32'h0, OKAY, "IRQ_STATUS while busy");
    check(axi_irq === 1'b0, "irq low while busy");
    wait_idle_core;
    expect_read(12'h00C, 32'h1, OKAY, "IRQ_STATUS DONE");
    wait_axi(1);
    check(axi_irq === 1'b1, "irq high with DONE and enable");
    expect_write(12'h00C, 32'h0, 4'h1, OKAY, "IRQ_STATUS write 0");
    expect_read(12'h00C, 32'h1, OKAY, "IRQ_STATUS still DONE");
    expect_write(12'h00C, 32'h1, 4'h2, OKAY, "IRQ_STATUS wrong lane");
    expect_read(12'h00C, 32'h1, OKAY, "IRQ_STATUS still DONE");
    expect_write(12'h010, 32'h0, 4'h1, OKAY, "IRQ_ENABLE off");
    wait_axi(1);
    check(axi_irq === 1'b0, "irq low with enable off");
    expect_write(12'h010, 32'h1, 4'h1, OKAY, "IRQ_ENABLE on");
    expect_write(12'h00C, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");
    expect_read(12'h00C, 32'h0, OKAY, "IRQ_STATUS cleared");
    wait_axi(1);
    check(axi_irq === 1'b0, "irq low after clear");
    check(commands_seen == baseline + 1, "exactly one command reached the core");

    $display("acq_axi_regs_tb: DONE set and cleared at the same edge");
    expect_write(12'h010, 32'h0, 4'h1, OKAY, "IRQ_ENABLE off");
    run_cycles = 20;
    for (int delay = 0; delay < 24 && !done_meets_clear; delay++) begin
      expect_write(12'h004, 32'h4, 4'h1, OKAY, "CMD SEARCH");
      wait_axi(delay);
      expect_write(12'h00C, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");
      if (done_meets_clear)
        expect_read(12'h00C, 32'h1, OKAY, "DONE wins over a clear at the same edge");
      wait_idle_core;
      expect_write(12'h00C, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");
    end
    check(done_meets_clear, "a completion met a clearing write");
    run_cycles = 40;

    $display("acq_axi_regs_tb: short command, BUSY held until the core shows busy");
    run_cycles = 0;
    baseline = commands_seen;
    expect_write(12'h004, 32'h2, 4'h1, OKAY, "CMD CODE");
    wait_axi(4);
    expect_read(12'h008, 32'h0, OKAY, "STATUS idle after CODE");
    expect_read(12'h00C, 32'h1, OKAY, "DONE after CODE");
    expect_write(12'h00C, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");
    check(commands_seen == baseline + 1 && last_command == 4'h2, "core saw one CODE command");
    run_cycles = 40;

    $display("acq_axi_regs_tb: back-to-back command writes");
    baseline = commands_seen;
    @(posedge clk_axi);
    #1;
    axi_awaddr  = 12'h004;
    axi_wdata   = 32'h1;
    axi_wstrb   = 4'h1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    handshakes = 0;
    answers    = 0;
    for (int cycle = 0; cycle < 40 && answers < 2; cycle++) begin
      @(negedge clk_axi);
      if (axi_awready && axi_awvalid) handshakes++;
      if (axi_bvalid && axi_bready) begin
        responses[answers] = axi_bresp;
        answers++;
      end
      @(posedge clk_axi);
      #1;
      // Offer the second command on the edge right after the first handshake
      if (handshakes == 1)
        axi_wdata = 32'h8;
      if (handshakes == 2) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
    end
    check(answers == 2, "two responses for two writes");
    check(responses[0] === OKAY, "first back-to-back command OKAY");
    check(responses[1] === SLVERR, "second back-to-back command SLVERR");
    wait_axi(4);
    check(commands_seen == baseline + 1 && last_command == 4'h1, "only the first command reached the core");
    wait_idle_core;
    expect_write(12'h00C, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");

    $display("acq_axi_regs_tb: core reset alone");
    burst_valid   = 1'b1;
    capture_armed = 1'b1;
    expect_write(12'h004, 32'h4, 4'h1, OKAY, "CMD SEARCH");
    wait_axi(10);
    set_core_reset(1'b0);
    wait_axi(2);
    expect_read(12'h008, 32'h2, OKAY, "STATUS in core reset");
    baseline = commands_seen;
    expect_write(12'h004, 32'h1, 4'h1, SLVERR, "CMD in core reset");
    expect_read(12'h028, 32'hDDCC_BBAA, OKAY, "DOPP_START kept");
    expect_write(12'h038, 32'h0BAD_F00D, 4'hF, OKAY, "REF_NCO in core reset");
    expect_read(12'h038, 32'h0BAD_F00D, OKAY, "REF_NCO in core reset");
    set_core_reset(1'b1);
    burst_valid   = 1'b0;
    capture_armed = 1'b0;
    wait_axi(4);
    expect_read(12'h008, 32'h0, OKAY, "STATUS after core reset");
    expect_read(12'h00C, 32'h0, OKAY, "aborted command sets no DONE");
    check(commands_seen == baseline, "command in core reset never reached the core");

    $display("acq_axi_regs_tb: AXI reset with a write response pending");
    axi_bready = 1'b0;
    axi_awaddr  = 12'h034;
    axi_wdata   = 32'h0000_0123;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    do @(negedge clk_axi); while (!axi_awready);
    @(posedge clk_axi);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    wait_axi(2);
    check(axi_bvalid === 1'b1, "write response waiting");
    rst_axi_pin_n = 1'b0;
    wait_axi(1);
    check(axi_bvalid === 1'b1, "bvalid after assertion edge 1");
    wait_axi(1);
    check(axi_bvalid === 1'b1, "bvalid after assertion edge 2");
    wait_axi(1);
    check(axi_bvalid === 1'b1, "bvalid after assertion edge 3");
    wait_axi(1);
    check(axi_bvalid === 1'b0, "bvalid falls after assertion edge 4");
    check(ref_centre == 13'd0 && dopp_start == 32'd0, "settings reset with the register domain");
    axi_bready = 1'b1;
    set_axi_reset(1'b1);
    wait_axi(3);
    expect_read(12'h034, 32'h0, OKAY, "REF_CENTRE after register reset");

    $display("acq_axi_regs_tb: AXI reset while a read waits for its ready");
    @(posedge clk_axi);
    #1;
    rst_axi_pin_n = 1'b0;
    baseline = read_handshakes;
    wait_axi(1);
    check(!axi_arready, "arready after assertion edge 1");

    // Offer the read so that its ready would rise at edge 3
    axi_araddr  = 12'h000;
    axi_arvalid = 1'b1;
    wait_axi(1);
    check(!axi_arready, "arready after assertion edge 2");
    wait_axi(1);
    check(!axi_arready, "arready stays low after assertion edge 3");
    wait_axi(3);
    check(read_handshakes == baseline, "no read accepted in reset");
    check(!axi_rvalid && !axi_bvalid && !axi_irq, "valid outputs low in reset");
    set_axi_reset(1'b1);
    wait_axi(1);
    check(!axi_arready, "arready after release edge 1");
    wait_axi(1);
    check(!axi_arready, "arready after release edge 2");
    wait_axi(1);
    check(!axi_arready, "arready after release edge 3");
    wait_axi(1);
    check(axi_arready === 1'b1, "arready rises after release edge 4");
    wait_axi(1);
    check(read_handshakes == baseline + 1, "read accepted at release edge 5");
    axi_arvalid = 1'b0;
    wait_axi(2);

    $display("acq_axi_regs_tb: command whose ready rises at assertion edge 2 is carried out");
    baseline = commands_seen;
    @(posedge clk_axi);
    #1;
    axi_awaddr  = 12'h004;
    axi_wdata   = 32'h8;
    axi_wstrb   = 4'h1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    // Assert the reset so that the ready raised for this write comes at edge 2
    rst_axi_pin_n = 1'b0;
    wait_axi(1);
    check(axi_awready === 1'b0, "awready low after assertion edge 1");
    wait_axi(1);
    check(axi_awready === 1'b1, "awready raised at assertion edge 2");
    wait_axi(1);
    check(axi_awready === 1'b0, "awready low after assertion edge 3");
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    wait_axi(4);
    check(commands_seen == baseline + 1 && last_command == 4'h8, "REFINE reached the core");

    $display("acq_axi_regs_tb: completion during the register reset sets no DONE");
    // Let the command above finish while the register domain is held in reset
    wait_axi(40);
    check(!core_busy, "core finished during the register reset");
    set_axi_reset(1'b1);
    wait_axi(3);
    expect_read(12'h00C, 32'h0, OKAY, "IRQ_STATUS after release");
    expect_read(12'h008, 32'h0, OKAY, "STATUS after release");

    $display("acq_axi_regs_tb: STATUS.BUSY after release shows a running core");
    run_cycles = 80;
    expect_write(12'h004, 32'h4, 4'h1, OKAY, "CMD SEARCH");
    set_axi_reset(1'b0);
    wait_axi(4);
    set_axi_reset(1'b1);
    wait_axi(3);
    expect_read(12'h008, 32'h1, OKAY, "STATUS.BUSY after release");
    wait_idle_core;
    expect_read(12'h00C, 32'h1, OKAY, "DONE from a completion after the release");
    expect_write(12'h00C, 32'h1, 4'h1, OKAY, "IRQ_STATUS clear");

    $display("acq_axi_regs_tb: first access right after release is a command");
    set_axi_reset(1'b0);
    wait_axi(4);
    baseline = commands_seen;
    writes_baseline = write_handshakes;
    axi_awaddr  = 12'h004;
    axi_wdata   = 32'h1;
    axi_wstrb   = 4'h1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    set_axi_reset(1'b1);
    wait_axi(3);
    check(!axi_awready, "awready after release edge 3");
    wait_axi(1);
    check(axi_awready === 1'b1, "awready rises after release edge 4");
    wait_axi(1);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    check(write_handshakes == writes_baseline + 1, "write accepted at release edge 5");
    check(axi_bvalid === 1'b1 && axi_bresp === OKAY, "command after release answered OKAY");
    wait_axi(4);
    check(commands_seen == baseline + 1 && last_command == 4'h1, "command after release reached the core");
    wait_idle_core;

    wait_axi(4);
    $display("acq_axi_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "acq_axi_regs_tb failed");
    $finish;
  end

endmodule
