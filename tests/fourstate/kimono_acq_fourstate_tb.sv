// Top-level reset check in four states

module kimono_acq_fourstate_tb;
  import acq_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int FIRST_EDGE = 4;
  localparam int CODE_WORDS = 8;
  localparam int SAMPLE_WORDS = 5;
  localparam int RECORDS = 1 + TAPS;
  localparam int WATCHDOG = 20000;

  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CMD = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] OFFSET_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] OFFSET_DROPPED = 12'h014;
  localparam logic [11:0] OFFSET_CODE_COUNT = 12'h018;
  localparam logic [11:0] OFFSET_REF_CENTRE = 12'h034;
  localparam logic [11:0] OFFSET_REF_NCO = 12'h038;
  localparam logic [11:0] OFFSET_REF_PASSES = 12'h03C;
  localparam logic [11:0] OFFSET_UNMAPPED = 12'h0FC;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic axi_irq;

  logic [31:0] code_data = '0;
  logic code_valid = 1'b0;
  logic code_ready;
  logic [31:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic [63:0] result_data;
  logic result_valid;
  logic result_ready = 1'b0;

  logic [15:0] scan_out;

  // Raise both clocks together, clk_axi on every other edge of clk_core
  initial begin
    forever begin
      #5 clk_core = 1'b1;
      clk_axi = 1'b1;
      #5 clk_core = 1'b0;
      #5 clk_core = 1'b1;
      clk_axi = 1'b0;
      #5 clk_core = 1'b0;
    end
  end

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

  // Count the edges of each clock from the release, edge 1 being the first that sees it
  bit released = 1'b0;
  int core_edge = 0;
  int axi_edge = 0;
  int failures = 0;
  int reported = 0;

  task automatic unknown(input string domain, input int edge_number, input string name, input string value);
    failures++;
    if (reported < 20) begin
      $display("FAIL %0t: %s at %s edge %0d after release is %s", $time, name, domain, edge_number, value);
      reported++;
    end
  endtask

  // Check the core outputs at every core edge from the first functional one
  always @(posedge clk_core) begin
    if (released) begin
      core_edge++;
      if (core_edge >= FIRST_EDGE) begin
        if ($isunknown(code_ready)) unknown("core", core_edge, "code_ready", $sformatf("%b", code_ready));
        if ($isunknown(result_valid)) unknown("core", core_edge, "result_valid", $sformatf("%b", result_valid));
      end
    end
  end

  // Check the register outputs at every register edge from the first functional one
  always @(posedge clk_axi) begin
    if (released) begin
      axi_edge++;
      if (axi_edge >= FIRST_EDGE) begin
        if ($isunknown(axi_awready)) unknown("axi", axi_edge, "axi_awready", $sformatf("%b", axi_awready));
        if ($isunknown(axi_wready)) unknown("axi", axi_edge, "axi_wready", $sformatf("%b", axi_wready));
        if ($isunknown(axi_arready)) unknown("axi", axi_edge, "axi_arready", $sformatf("%b", axi_arready));
        if ($isunknown(axi_bvalid)) unknown("axi", axi_edge, "axi_bvalid", $sformatf("%b", axi_bvalid));
        if ($isunknown(axi_rvalid)) unknown("axi", axi_edge, "axi_rvalid", $sformatf("%b", axi_rvalid));
        if ($isunknown(axi_irq)) unknown("axi", axi_edge, "axi_irq", $sformatf("%b", axi_irq));
        if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
          unknown("axi", axi_edge, "axi_bresp", $sformatf("%b", axi_bresp));
        if (axi_rvalid === 1'b1 && $isunknown(axi_rresp))
          unknown("axi", axi_edge, "axi_rresp", $sformatf("%b", axi_rresp));
      end
    end
  end

  // Run register transfers one at a time. Hold each response ready high only while its transfer runs,
  // because an if on an unknown condition takes its else branch in simulation, and a ready held high
  // there would clear a valid output that lacks its reset before the first check.
  task automatic axi_write(input logic [11:0] offset, input logic [31:0] data, output logic [1:0] response);
    axi_awaddr <= offset;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    do @(posedge clk_axi); while (axi_awready !== 1'b1);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    do @(posedge clk_axi); while (axi_bvalid !== 1'b1);
    axi_bready <= 1'b0;
    response = axi_bresp;
    $display("%0t: write 0x%03h = 0x%08h, response %0d", $time, offset, data, response);
  endtask

  task automatic axi_read(input logic [11:0] offset, output logic [31:0] data, output logic [1:0] response);
    axi_araddr <= offset;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    do @(posedge clk_axi); while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    do @(posedge clk_axi); while (axi_rvalid !== 1'b1);
    axi_rready <= 1'b0;
    data = axi_rdata;
    response = axi_rresp;
    $display("%0t: read 0x%03h = 0x%08h, response %0d", $time, offset, data, response);
  endtask

  task automatic expect_response(input string what, input logic [1:0] response, input logic [1:0] wanted);
    if (response !== wanted) begin
      $display("FAIL %0t: %s answered %b, expected %b", $time, what, response, wanted);
      failures++;
    end
  endtask

  // Take records with a gap in every fourth cycle once the refine is started, and count them by type
  bit taking = 1'b0;
  int records = 0;
  int pass_records = 0;
  int tap_records = 0;
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      records++;
      if ($isunknown(result_data[63:60])) begin
        $display("FAIL %0t: record %0d has type %b", $time, records, result_data[63:60]);
        failures++;
      end else if (result_data[63:60] == REC_PASS) begin
        pass_records++;
        $display("%0t: PASS record %h", $time, result_data);
      end else if (result_data[63:60] == REC_TAP) begin
        if (tap_records == 0) $display("%0t: first TAP record %h", $time, result_data);
        tap_records++;
      end
    end
    if (taking) result_ready <= (core_cycle % 4) != 0;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG * 10);
    $display("FAIL %0t: no end after %0d core cycles", $time, WATCHDOG);
    $error("kimono_acq_fourstate_tb: watchdog");
    $finish;
  end

  logic [31:0] read_data;
  logic [1:0] response;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("kimono_acq_fourstate_tb: TAPS %0d, both resets low for %0d core cycles", TAPS, RESET_CYCLES);

    // Release both resets between edges
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    released = 1'b1;
    $display("%0t: resets released", $time);

    // Idle with every input still
    repeat (40) @(posedge clk_core);
    $display("%0t: idle after release, code_ready %b, result_valid %b, axi_irq %b", $time, code_ready,
             result_valid, axi_irq);

    // Read the identity and the status
    @(posedge clk_axi);
    axi_read(OFFSET_ID, read_data, response);
    expect_response("ID read", response, 2'b00);
    if (read_data !== {16'h4B41, 8'h00, 8'(TAPS)}) begin
      $display("FAIL %0t: ID reads 0x%08h", $time, read_data);
      failures++;
    end
    axi_read(OFFSET_STATUS, read_data, response);
    axi_read(OFFSET_UNMAPPED, read_data, response);
    expect_response("unmapped read", response, 2'b10);

    // Enable the interrupt and restart the code pointer
    axi_write(OFFSET_IRQ_ENABLE, 32'd1, response);
    expect_response("IRQ_ENABLE write", response, 2'b00);
    axi_write(OFFSET_CMD, 32'h2, response);
    expect_response("CODE command", response, 2'b00);
    while (axi_irq !== 1'b1) @(posedge clk_axi);
    $display("%0t: CODE done, axi_irq raised", $time);
    axi_write(OFFSET_IRQ_STATUS, 32'd1, response);
    axi_write(OFFSET_ID, 32'd0, response);
    expect_response("ID write", response, 2'b10);

    // Load a few code words, so most of the code store stays unwritten
    @(posedge clk_core);
    for (int index = 0; index < CODE_WORDS; index++) begin
      code_data <= 32'hA5C3_0F00 + 32'(index);
      code_valid <= 1'b1;
      do @(posedge clk_core); while (code_ready !== 1'b1);
    end
    code_valid <= 1'b0;
    code_data <= '0;

    // Drop a few sample words, with no capture armed
    for (int index = 0; index < SAMPLE_WORDS; index++) begin
      sample_data <= 32'h1357_9BDF ^ 32'(index);
      sample_valid <= 1'b1;
      @(posedge clk_core);
    end
    sample_valid <= 1'b0;
    sample_data <= '0;
    repeat (4) @(posedge clk_core);
    @(posedge clk_axi);
    axi_read(OFFSET_CODE_COUNT, read_data, response);
    axi_read(OFFSET_DROPPED, read_data, response);

    // Refine one pass over a burst store that was never written
    axi_write(OFFSET_REF_CENTRE, 32'd4, response);
    axi_write(OFFSET_REF_NCO, 32'h0123_4567, response);
    axi_write(OFFSET_REF_PASSES, 32'd0, response);
    axi_write(OFFSET_CMD, 32'h8, response);
    expect_response("REFINE command", response, 2'b00);
    taking = 1'b1;
    $display("%0t: refine started on unwritten SRAM contents", $time);
    while (axi_irq !== 1'b1) @(posedge clk_axi);
    $display("%0t: refine done, axi_irq raised", $time);
    while (records < RECORDS) @(posedge clk_core);
    repeat (20) @(posedge clk_core);
    axi_read(OFFSET_STATUS, read_data, response);

    // Summary
    $display("%0d records taken (%0d PASS, %0d TAP), %0d core and %0d register edges checked", records,
             pass_records, tap_records, core_edge - FIRST_EDGE + 1, axi_edge - FIRST_EDGE + 1);
    if (records != RECORDS || pass_records != 1 || tap_records != TAPS) begin
      $display("FAIL: expected one PASS and %0d TAP records", TAPS);
      failures++;
    end
    if (failures != 0) begin
      $display("kimono_acq_fourstate_tb: FAILED, %0d faults", failures);
      $error("kimono_acq_fourstate_tb: %0d faults", failures);
    end else begin
      $display("kimono_acq_fourstate_tb: PASSED");
    end
    $finish;
  end

endmodule
