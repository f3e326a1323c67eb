// Register file arbitration and DONE testbench
`timescale 1ns/1ps

module kimono_acq_regfile_tb;

  // timing
  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 1.0;
  localparam real LEAD_NS = 1.0;

  // registers and fields
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_CODE_COUNT = 12'h018;
  localparam logic [11:0] REG_CODE_START = 12'h020;
  localparam logic [11:0] REG_DOPP_START = 12'h028;
  localparam logic [11:0] REG_DOPP_STEP = 12'h02C;
  localparam logic [11:0] REG_REF_CENTRE = 12'h034;
  localparam logic [11:0] REG_REF_NCO = 12'h038;
  localparam logic [11:0] REG_REF_PASSES = 12'h03C;

  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_CODE = 32'h2;
  localparam logic [31:0] CMD_REFINE = 32'h8;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_CAPTURE_ARMED = 32'h8;

  localparam logic [1:0] OKAY = 2'd0;

  localparam logic [3:0] RECORD_TAP = 4'd4;
  localparam logic [3:0] RECORD_PASS = 4'd5;

  // design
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
    .scan_in      (16'h0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // Number core edges from 1. Every even core edge is also a clk_axi edge, so
  // axi edge n is core edge 2n.
  int core_edge = 0;
  int axi_edge = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_edge++;
      if (core_edge % 2 == 0) axi_edge++;
      clk_core = 1'b1;
      clk_axi = core_edge % 2 == 0;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // run state and reports
  string test_name = "";
  int failures = 0;
  int unsigned random_state = 32'h2545_F491;
  int taps = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $error("[core edge %0d] %s", core_edge, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[core edge %0d] %s", core_edge, message);
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit shared_edge(input int edge_number);
    return edge_number % 2 == 0;
  endfunction

  task automatic to_core_edge(input int edge_number);
    while (core_edge < edge_number) @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic wait_core(input int cycles);
    to_core_edge(core_edge + cycles);
  endtask

  // Reset windows, given as the first and last edge that sees the pin low
  // (core edges for rst_core_n, axi edges for rst_axi_n)
  int core_reset_first = 1;
  int core_reset_last = 1 << 30;
  int axi_reset_first = 1;
  int axi_reset_last = 1 << 30;

  // sample link window
  int sample_first = 0;
  int sample_last = -1;

  // code link
  logic [31:0] code_queue [$];

  // result link
  typedef struct {
    logic [63:0] data;
    int edge_number;
  } record_t;

  record_t records [$];
  int ready_low_edge = -1;

  // Drive the core-side inputs just after each core edge.
  always @(posedge clk_core) begin
    int upcoming;
    #(DRIVE_NS);
    upcoming = core_edge + 1;
    rst_core_n = !(upcoming >= core_reset_first && upcoming <= core_reset_last);
    if (upcoming % 2 == 0)
      rst_axi_n = !(upcoming / 2 >= axi_reset_first && upcoming / 2 <= axi_reset_last);
    sample_valid = upcoming >= sample_first && upcoming <= sample_last;
    sample_data = random_word();
    code_valid = code_queue.size() > 0;
    code_data = code_valid ? code_queue[0] : 32'h0;
    result_ready = upcoming != ready_low_edge;
  end

  // Sample the core-side outputs just before each core edge.
  always @(posedge clk_core) begin
    int upcoming;
    #(PERIOD_NS - LEAD_NS);
    upcoming = core_edge + 1;
    if (code_valid && code_ready === 1'b1) void'(code_queue.pop_front());
    if (result_valid === 1'b1 && result_ready) records.push_back('{result_data, upcoming});
    irq_check(upcoming);
    ready_check(upcoming);
  end

  // Watch code_ready through a core reset while no search or refine runs. It
  // must be high at edges 1 to 3 and low from edge 4 up to edge 4 after the
  // release. This also shows that the pulse reached the design as planned.
  bit ready_watch = 1'b0;
  bit ready_failed = 1'b0;
  string ready_context = "";

  function automatic void ready_check(input int edge_number);
    int offset;
    int count;
    bit expected;
    if (!ready_watch) return;
    offset = edge_number - core_reset_first;
    count = core_reset_last - core_reset_first + 1;
    if (offset < 0 || offset > count + 4 || ready_failed) return;
    expected = offset <= 2 || offset >= count + 4;
    if (code_ready !== expected) begin
      ready_failed = 1'b1;
      check(1'b0, $sformatf("%s: code_ready is %b at core edge %0d, edge %0d of the reset, expected %0d",
                            ready_context, code_ready, edge_number, offset + 1, expected));
    end
  endfunction

  // axi_irq watch
  typedef enum int {IRQ_ANY, IRQ_LOW, IRQ_STICKY} irq_rule_t;

  irq_rule_t irq_rule = IRQ_ANY;
  bit irq_seen = 1'b0;
  int irq_rise_edge = 0;
  string irq_context = "";
  bit irq_failed = 1'b0;

  function automatic void irq_watch(input irq_rule_t rule, input string label);
    irq_rule = rule;
    irq_seen = 1'b0;
    irq_rise_edge = 0;
    irq_context = label;
    irq_failed = 1'b0;
  endfunction

  // Report only the first miss of a watch, so that one fault counts once.
  // STICKY lets axi_irq rise once and then holds it to 1.
  function automatic void irq_check(input int edge_number);
    string problem;
    problem = "";
    case (irq_rule)
      IRQ_LOW:
        if (axi_irq !== 1'b0) problem = $sformatf("axi_irq is %b at core edge %0d, expected 0", axi_irq, edge_number);
      IRQ_STICKY:
        if (axi_irq !== 1'b0 && axi_irq !== 1'b1)
          problem = $sformatf("axi_irq is %b at core edge %0d", axi_irq, edge_number);
        else if (irq_seen && axi_irq !== 1'b1)
          problem = $sformatf("axi_irq fell at core edge %0d after rising at %0d", edge_number, irq_rise_edge);
        else if (!irq_seen && axi_irq === 1'b1) begin
          irq_seen = 1'b1;
          irq_rise_edge = edge_number;
        end
      default: ;
    endcase
    if (problem != "" && !irq_failed) begin
      irq_failed = 1'b1;
      check(1'b0, {irq_context, ": ", problem});
    end
  endfunction

  // AXI4-Lite master. Each channel offers the next request of its queue in the
  // cycle after a handshake, before the response of the last one is taken.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int from_edge;
  } request_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    int first_edge;
    int taken_edge;
    int answer_edge;
  } transfer_t;

  request_t read_requests [$];
  request_t write_requests [$];
  transfer_t reads [$];
  transfer_t writes [$];
  transfer_t read_open [$];
  transfer_t write_open [$];
  int read_first_edge = 0;
  int write_first_edge = 0;
  bit random_readies = 1'b0;
  bit axi_checking = 1'b0;

  bit read_taken = 1'b0;
  bit write_taken = 1'b0;

  // Drive the AXI inputs just after each clk_axi edge.
  always @(posedge clk_axi) begin
    int upcoming;
    #(DRIVE_NS);
    upcoming = axi_edge + 1;
    if (read_taken) begin
      void'(read_requests.pop_front());
      read_first_edge = 0;
    end
    if (write_taken) begin
      void'(write_requests.pop_front());
      write_first_edge = 0;
    end
    axi_arvalid = read_requests.size() > 0 && read_requests[0].from_edge <= upcoming;
    axi_araddr = axi_arvalid ? read_requests[0].address : 12'(random_word());
    axi_awvalid = write_requests.size() > 0 && write_requests[0].from_edge <= upcoming;
    axi_wvalid = axi_awvalid;
    axi_awaddr = axi_awvalid ? write_requests[0].address : 12'(random_word());
    axi_wdata = axi_awvalid ? write_requests[0].data : random_word();
    axi_wstrb = 4'hF;
    axi_rready = random_readies ? random_word() % 2 == 0 : 1'b1;
    axi_bready = random_readies ? random_word() % 2 == 0 : 1'b1;
  end

  // Sample the AXI outputs just before each clk_axi edge.
  always @(posedge clk_axi) begin
    int upcoming;
    transfer_t transfer;
    #(2.0 * PERIOD_NS - LEAD_NS);
    upcoming = axi_edge + 1;
    read_taken = 1'b0;
    write_taken = 1'b0;
    if (axi_checking) begin
      check(!$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}),
            "AXI ready or valid output unknown");
      check(axi_awready === axi_wready, "axi_awready and axi_wready differ");
    end

    // requests first seen high
    if (axi_arvalid && read_first_edge == 0) read_first_edge = upcoming;
    if (axi_awvalid && write_first_edge == 0) write_first_edge = upcoming;

    // responses
    if (axi_rvalid === 1'b1) begin
      check(read_open.size() > 0, "axi_rvalid with no read open");
      if (axi_rready && read_open.size() > 0) begin
        transfer = read_open.pop_front();
        transfer.data = axi_rdata;
        transfer.response = axi_rresp;
        transfer.answer_edge = upcoming;
        reads.push_back(transfer);
      end
    end
    if (axi_bvalid === 1'b1) begin
      check(write_open.size() > 0, "axi_bvalid with no write open");
      if (axi_bready && write_open.size() > 0) begin
        transfer = write_open.pop_front();
        transfer.response = axi_bresp;
        transfer.answer_edge = upcoming;
        writes.push_back(transfer);
      end
    end

    // address handshakes
    if (axi_arvalid && axi_arready === 1'b1) begin
      read_taken = 1'b1;
      transfer.address = read_requests[0].address;
      transfer.data = 'x;
      transfer.response = 'x;
      transfer.first_edge = read_first_edge;
      transfer.taken_edge = upcoming;
      transfer.answer_edge = 0;
      read_open.push_back(transfer);
    end
    if (axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
      write_taken = 1'b1;
      transfer.address = write_requests[0].address;
      transfer.data = write_requests[0].data;
      transfer.response = 'x;
      transfer.first_edge = write_first_edge;
      transfer.taken_edge = upcoming;
      transfer.answer_edge = 0;
      write_open.push_back(transfer);
    end
    if (axi_checking)
      check(read_open.size() + write_open.size() <= 1,
            $sformatf("a second transfer taken at axi edge %0d before the first was answered", upcoming));
  end

  // register access
  function automatic void queue_read(input logic [11:0] address, input int from_edge);
    read_requests.push_back('{address, 32'h0, from_edge});
  endfunction

  function automatic void queue_write(input logic [11:0] address, input logic [31:0] data, input int from_edge);
    write_requests.push_back('{address, data, from_edge});
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    int deadline;
    ticket = reads.size();
    deadline = core_edge + 2000;
    queue_read(address, 0);
    while (reads.size() <= ticket && core_edge < deadline) @(posedge clk_axi);
    if (reads.size() <= ticket) begin
      check(1'b0, $sformatf("read of %03h not answered", address));
      finish_test();
    end
    data = reads[ticket].data;
    response = reads[ticket].response;
    #(DRIVE_NS);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int ticket;
    int deadline;
    ticket = writes.size();
    deadline = core_edge + 2000;
    queue_write(address, data, 0);
    while (writes.size() <= ticket && core_edge < deadline) @(posedge clk_axi);
    if (writes.size() <= ticket) begin
      check(1'b0, $sformatf("write of %03h not answered", address));
      finish_test();
    end
    response = writes[ticket].response;
    #(DRIVE_NS);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(address, data, response);
    check(response === OKAY && data === expected,
          $sformatf("%s: read of %03h gave %08h (response %0d), expected %08h", what, address, data, response,
                    expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    reg_write(address, data, response);
    check(response === OKAY, $sformatf("%s: write of %08h to %03h answered %0d", what, data, address, response));
  endtask

  // run end
  event never;

  task automatic finish_test();
    if (failures == 0) $display("%s: PASSED", test_name);
    else $display("%s: FAILED (%0d checks)", test_name, failures);
    $finish;
    @(never);
  endtask

  // Hold both pins low across the first 16 core edges. Edge 1 after the
  // release is then axi edge 9, and the first transfer can be taken at axi
  // edge 13. The task returns after axi edge 11, in time to offer requests
  // from edge 13.
  localparam int FIRST_TRANSFER_EDGE = 13;

  task automatic power_on();
    core_reset_first = 1;
    core_reset_last = 16;
    axi_reset_first = 1;
    axi_reset_last = 8;

    // Check axi_irq from edge 5 of the register domain's reset on.
    to_core_edge(2 * 5 - 1);
    irq_watch(IRQ_LOW, "power-on");
    to_core_edge(2 * (FIRST_TRANSFER_EDGE - 2));
    axi_checking = 1'b1;
  endtask

  // Read IRQ_STATUS and ID as left by power-on.
  task automatic check_power_on();
    logic [31:0] value;
    logic [1:0] response;

    reg_read(REG_IRQ_STATUS, value, response);
    check(response === OKAY && value === 32'h0,
          $sformatf("power-on: IRQ_STATUS reads %08h (response %0d), expected 0", value, response));
    reg_read(REG_ID, value, response);
    taps = int'(value[7:0]);
    check(response === OKAY && value[31:16] === 16'h4B41 && taps >= 8 && taps <= 80 && taps % 8 == 0,
          $sformatf("power-on: ID reads %08h", value));
    note($sformatf("powered on, ID %08h, %0d taps", value, taps));
    irq_watch(IRQ_ANY, "");
  endtask

  // Plan a core reset pin pulse that count edges see, from first_edge on.
  task automatic schedule_core_reset(input int first_edge, input int count);
    check(first_edge > core_edge + 1, $sformatf("core reset at edge %0d planned too late", first_edge));
    core_reset_first = first_edge;
    core_reset_last = first_edge + count - 1;
  endtask

  // commands
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit,
                             input string what);
    logic [31:0] value;
    logic [1:0] response;
    int deadline;
    deadline = core_edge + limit;
    reg_read(REG_STATUS, value, response);
    while ((value & mask) !== expected && core_edge < deadline) reg_read(REG_STATUS, value, response);
    if ((value & mask) !== expected) begin
      check(1'b0, $sformatf("%s: STATUS stayed %08h", what, value));
      finish_test();
    end
  endtask

  task automatic wait_done(input int limit, input string what);
    logic [31:0] value;
    logic [1:0] response;
    int deadline;
    deadline = core_edge + limit;
    reg_read(REG_IRQ_STATUS, value, response);
    while (value !== 32'h1 && core_edge < deadline) begin
      wait_core(20);
      reg_read(REG_IRQ_STATUS, value, response);
    end
    if (value !== 32'h1) begin
      check(1'b0, $sformatf("%s: DONE not set within %0d cycles (IRQ_STATUS %08h)", what, limit, value));
      finish_test();
    end
  endtask

  task automatic clear_done(input string what);
    expect_write(REG_IRQ_STATUS, 32'h1, what);
    expect_read(REG_IRQ_STATUS, 32'h0, {what, ", DONE cleared"});
  endtask

  // Write a command and return the core edge of its handshake.
  task automatic command(input logic [31:0] bits, input string what, output int taken_edge);
    expect_write(REG_CMD, bits, what);
    taken_edge = 2 * writes[writes.size() - 1].taken_edge;
  endtask

  task automatic load_code(input string what);
    int taken_edge;
    expect_write(REG_CODE_START, 32'h0, what);
    command(CMD_CODE, {what, ", CODE"}, taken_edge);
    wait_done(200, {what, ", CODE"});
    clear_done(what);
    repeat (256) code_queue.push_back(random_word());
    while (code_queue.size() > 0) wait_core(1);
    wait_core(8);
    expect_read(REG_CODE_COUNT, 32'd256, {what, ", code words stored"});
  endtask

  task automatic capture(input string what);
    int taken_edge;
    command(CMD_CAPTURE, {what, ", CAPTURE"}, taken_edge);
    wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, {what, ", CAPTURE"});
    sample_first = core_edge + 4;
    sample_last = sample_first + 2047;
    to_core_edge(sample_last);
    wait_done(400, {what, ", CAPTURE"});
    clear_done(what);
  endtask

  // Run 200 pipelined STATUS reads beside one held DOPP_START write.
  task automatic test_write_beside_reads(input bit random);
    int start;
    int write_wait;
    int between;
    int status_reads;
    int settle;
    transfer_t write;
    bit found;

    random_readies = random;
    start = FIRST_TRANSFER_EDGE;
    note($sformatf("200 pipelined STATUS reads from axi edge %0d, a DOPP_START write from %0d, %s readies", start,
                   start + 3, random ? "random" : "steady"));
    repeat (200) queue_read(REG_STATUS, start);
    queue_write(REG_DOPP_START, 32'hA5C3_0F96, start + 3);

    settle = core_edge + 200 * 40;
    while (writes.size() == 0 && core_edge < settle) @(posedge clk_axi);
    check(writes.size() == 1, "the DOPP_START write got no response");
    if (writes.size() == 1) begin
      write = writes[0];
      write_wait = write.first_edge + 1;
      between = 0;
      foreach (reads[i]) if (reads[i].taken_edge >= write_wait && reads[i].taken_edge < write.taken_edge) between++;
      foreach (read_open[i])
        if (read_open[i].taken_edge >= write_wait && read_open[i].taken_edge < write.taken_edge) between++;
      note($sformatf("write seen at axi edge %0d, waiting from %0d, taken at %0d, %0d read handshakes between",
                     write.first_edge, write_wait, write.taken_edge, between));
      check(write.first_edge == start + 3, $sformatf("write first offered at axi edge %0d, planned %0d",
                                                     write.first_edge, start + 3));
      check(between <= 1, $sformatf("%0d read handshakes while the write waited (axi edges %0d to %0d)", between,
                                    write_wait, write.taken_edge));
      check(write.response === OKAY, $sformatf("DOPP_START write answered %0d", write.response));

      // Read DOPP_START next, behind the read that is being offered.
      read_requests.insert(axi_arvalid ? 1 : 0, '{REG_DOPP_START, 32'h0, 0});
    end

    while (reads.size() < 201 && core_edge < settle) @(posedge clk_axi);
    check(reads.size() == 201, $sformatf("%0d of 201 reads answered", reads.size()));
    status_reads = 0;
    found = 1'b0;
    foreach (reads[i]) begin
      if (reads[i].address == REG_STATUS) begin
        status_reads++;
        check(reads[i].response === OKAY && (reads[i].data & ~STATUS_CORE_RESET) === 32'h0,
              $sformatf("STATUS read %0d gave %08h (response %0d)", status_reads, reads[i].data,
                        reads[i].response));
      end
      else if (reads[i].address == REG_DOPP_START) begin
        found = 1'b1;
        check(reads[i].response === OKAY && reads[i].data === 32'hA5C3_0F96,
              $sformatf("DOPP_START read after the write gave %08h (response %0d)", reads[i].data,
                        reads[i].response));
        check(writes.size() == 1 && reads[i].taken_edge > writes[0].answer_edge,
              "DOPP_START read taken before the write's response");
      end
    end
    check(status_reads == 200, $sformatf("%0d of 200 STATUS reads answered", status_reads));
    check(found, "no DOPP_START read answered");
    note($sformatf("%0d STATUS reads answered, last at axi edge %0d", status_reads,
                   reads.size() > 0 ? reads[reads.size() - 1].answer_edge : 0));
  endtask

  // Run 200 pipelined DOPP_STEP writes beside one held DOPP_STEP read.
  task automatic test_read_beside_writes(input bit random);
    int start;
    int read_wait;
    int between;
    int settle;
    transfer_t read;
    logic [31:0] expected;

    random_readies = random;
    start = FIRST_TRANSFER_EDGE;
    note($sformatf("200 pipelined DOPP_STEP writes from axi edge %0d, a DOPP_STEP read from %0d, %s readies",
                   start, start + 3, random ? "random" : "steady"));
    for (int i = 0; i < 200; i++) queue_write(REG_DOPP_STEP, 32'h1000_0000 + i, start);
    queue_read(REG_DOPP_STEP, start + 3);

    settle = core_edge + 200 * 40;
    while ((reads.size() == 0 || writes.size() < 200) && core_edge < settle) @(posedge clk_axi);
    check(writes.size() == 200, $sformatf("%0d of 200 writes answered", writes.size()));
    check(reads.size() == 1, "the DOPP_STEP read got no response");
    foreach (writes[i])
      check(writes[i].response === OKAY, $sformatf("write %0d answered %0d", i, writes[i].response));
    if (reads.size() == 1) begin
      read = reads[0];
      read_wait = read.first_edge + 1;
      between = 0;
      expected = 32'h0;
      foreach (writes[i]) begin
        if (writes[i].taken_edge >= read_wait && writes[i].taken_edge < read.taken_edge) between++;
        if (writes[i].taken_edge < read.taken_edge) expected = writes[i].data;
      end
      note($sformatf("read seen at axi edge %0d, waiting from %0d, taken at %0d, %0d write handshakes between",
                     read.first_edge, read_wait, read.taken_edge, between));
      check(read.first_edge == start + 3, $sformatf("read first offered at axi edge %0d, planned %0d",
                                                    read.first_edge, start + 3));
      check(between <= 1, $sformatf("%0d write handshakes while the read waited (axi edges %0d to %0d)", between,
                                    read_wait, read.taken_edge));
      check(read.response === OKAY && read.data === expected,
            $sformatf("DOPP_STEP read gave %08h (response %0d), expected %08h from the writes before it", read.data,
                      read.response, expected));
    end
    expect_read(REG_DOPP_STEP, 32'h1000_0000 + 199, "DOPP_STEP after the stream");
  endtask

  // Offer a read and a write of DOPP_START, each from its own edge, with the
  // slave free, and check which is taken first.
  task automatic offer_pair(input int read_delay, input int write_delay, input bit write_first,
                            input logic [31:0] old_value, input logic [31:0] value, input string what);
    int start;
    int read_index;
    int write_index;
    int deadline;
    transfer_t read;
    transfer_t write;

    read_index = reads.size();
    write_index = writes.size();
    start = axi_edge + 3;
    queue_read(REG_DOPP_START, start + read_delay);
    queue_write(REG_DOPP_START, value, start + write_delay);
    deadline = core_edge + 400;
    while ((reads.size() <= read_index || writes.size() <= write_index) && core_edge < deadline)
      @(posedge clk_axi);
    if (reads.size() <= read_index || writes.size() <= write_index) begin
      check(1'b0, {what, ": the read or the write got no response"});
      finish_test();
    end
    read = reads[read_index];
    write = writes[write_index];
    note($sformatf("%s: read first offered at axi edge %0d and taken at %0d, write at %0d and %0d", what,
                   read.first_edge, read.taken_edge, write.first_edge, write.taken_edge));
    check(read.first_edge == start + read_delay && write.first_edge == start + write_delay,
          $sformatf("%s: read and write first offered at axi edges %0d and %0d, planned %0d and %0d", what,
                    read.first_edge, write.first_edge, start + read_delay, start + write_delay));
    check((write.taken_edge < read.taken_edge) == write_first,
          $sformatf("%s: the %s was taken first, expected the %s", what,
                    write.taken_edge < read.taken_edge ? "write" : "read", write_first ? "write" : "read"));
    check(read.response === OKAY && read.data === (write.taken_edge < read.taken_edge ? value : old_value),
          $sformatf("%s: DOPP_START read gave %08h (response %0d)", what, read.data, read.response));
    check(write.response === OKAY, $sformatf("%s: DOPP_START write answered %0d", what, write.response));
  endtask

  // Offer a read and a write together after each kind of transfer, and each one
  // edge ahead of the other. The one that began to wait first goes first, and
  // of two that began together the read.
  task automatic test_arbitration_order();
    int start;
    int read_index;
    int write_index;
    logic [31:0] value;
    logic [1:0] response;

    // Offer the first pair from the first edge that can take a transfer.
    read_index = reads.size();
    write_index = writes.size();
    start = FIRST_TRANSFER_EDGE;
    queue_read(REG_DOPP_START, start);
    queue_write(REG_DOPP_START, 32'h1111_1111, start);
    while ((reads.size() <= read_index || writes.size() <= write_index) && axi_edge < start + 200)
      @(posedge clk_axi);
    check(reads.size() > read_index && writes.size() > write_index, "after reset: no response to the first pair");
    if (reads.size() > read_index && writes.size() > write_index) begin
      note($sformatf("after reset: both first offered at axi edge %0d, read taken at %0d, write at %0d", start,
                     reads[read_index].taken_edge, writes[write_index].taken_edge));
      check(reads[read_index].taken_edge < writes[write_index].taken_edge,
            "after reset: the write was taken before the read");
      check(reads[read_index].data === 32'h0, $sformatf("after reset: DOPP_START read gave %08h",
                                                        reads[read_index].data));
    end
    #(DRIVE_NS);

    offer_pair(0, 0, 1'b0, 32'h1111_1111, 32'h2222_2222, "together, after a write");
    reg_read(REG_STATUS, value, response);
    offer_pair(0, 0, 1'b0, 32'h2222_2222, 32'h3333_3333, "together, after a read");
    offer_pair(1, 0, 1'b1, 32'h2222_2222, 32'h4444_4444, "write one edge ahead, after a write");
    reg_read(REG_STATUS, value, response);
    offer_pair(1, 0, 1'b1, 32'h4444_4444, 32'h5555_5555, "write one edge ahead, after a read");
    offer_pair(0, 1, 1'b0, 32'h5555_5555, 32'h6666_6666, "read one edge ahead, after a write");
    reg_read(REG_STATUS, value, response);
    offer_pair(0, 1, 1'b0, 32'h6666_6666, 32'h7777_7777, "read one edge ahead, after a read");
  endtask

  // DONE around a core reset
  task automatic reset_over(input int first_edge, input int count);
    to_core_edge(first_edge + count + 3 + 4);
    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 200, "core reset release");
  endtask

  task automatic expect_done(input bit expected, input string what);
    expect_read(REG_IRQ_STATUS, {31'h0, expected}, what);
    check(axi_irq === expected, $sformatf("%s: axi_irq is %b, expected %0d", what, axi_irq, expected));
  endtask

  // Capture a burst whose word 2,047 is taken at edge w, then reset the core
  // with edge 4 at w+k.
  task automatic capture_reset(input int k, input bit shared, input int count);
    int taken_edge;
    int last_word;
    int first_edge;
    string what;

    what = $sformatf("capture, word 2047 at a %s edge w, %0d-edge reset with edge 4 at w+%0d",
                     shared ? "shared" : "core-only", count, k);
    clear_done(what);
    irq_watch(IRQ_LOW, what);
    command(CMD_CAPTURE, what, taken_edge);
    wait_status(STATUS_CAPTURE_ARMED, STATUS_CAPTURE_ARMED, 400, what);

    last_word = core_edge + 8 + 2047;
    if (shared_edge(last_word) != shared) last_word++;
    sample_first = last_word - 2047;
    sample_last = last_word;
    first_edge = last_word + k - 3;
    schedule_core_reset(first_edge, count);
    irq_watch(k >= 3 ? IRQ_STICKY : IRQ_LOW, what);
    ready_watch = 1'b1;
    ready_failed = 1'b0;
    ready_context = what;
    reset_over(first_edge, count);
    ready_watch = 1'b0;

    expect_done(k >= 3, what);
    wait_core(100);
    expect_done(k >= 3, {what, ", later"});
    if (k >= 3) check(irq_seen, {what, ": axi_irq never rose"});
    note($sformatf("%s: w %0d, reset edges %0d to %0d, DONE %s", what, last_word, first_edge,
                   first_edge + count - 1, k >= 3 ? "expected" : "not expected"));
    irq_watch(IRQ_ANY, "");
  endtask

  task automatic test_capture_done();
    expect_write(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    for (int shared = 0; shared < 2; shared++)
      for (int k = 1; k <= 8; k++) capture_reset(k, shared, 1);
    for (int shared = 0; shared < 2; shared++) begin
      capture_reset(1, shared, 5);
      capture_reset(2, shared, 5);
      capture_reset(3, shared, 5);
      capture_reset(6, shared, 5);
    end
  endtask

  // Load a code, capture a burst and write the settings of a one-pass refine.
  task automatic prepare_refine(input string what);
    load_code(what);
    capture(what);
    expect_write(REG_REF_CENTRE, 32'd1000, what);
    expect_write(REG_REF_NCO, 32'h0123_4567, what);
    expect_write(REG_REF_PASSES, 32'h0, what);
  endtask

  // Check for one PASS record and a TAP record of every tap, the last taken at
  // last_edge unless that is 0.
  task automatic check_refine_records(input int first, input int last_edge, input string what);
    int count;
    logic [63:0] data;
    count = records.size() - first;
    check(count == taps + 1, $sformatf("%s: %0d records, expected %0d", what, count, taps + 1));
    for (int i = 0; i < count && i <= taps; i++) begin
      data = records[first + i].data;
      if (i == 0)
        check(data[63:60] == RECORD_PASS && data[59:56] == 4'd0,
              $sformatf("%s: first record %016h is not the PASS record of pass 0", what, data));
      else
        check(data[63:60] == RECORD_TAP && data[59:56] == 4'd0 && int'(data[55:49]) == i - 1,
              $sformatf("%s: record %0d is %016h, expected the TAP record of tap %0d", what, i, data, i - 1));
    end
    if (last_edge > 0 && count > 0)
      check(records[records.size() - 1].edge_number == last_edge,
            $sformatf("%s: last record taken at core edge %0d, planned %0d", what,
                      records[records.size() - 1].edge_number, last_edge));
  endtask

  // Run a refine with no reset and return the core edges from the command's
  // handshake to its last TAP record.
  task automatic refine_plain(input string what, output int offset);
    int first;
    int taken_edge;

    first = records.size();
    command(CMD_REFINE, what, taken_edge);
    wait_done(20000, what);
    wait_core(50);
    check_refine_records(first, 0, what);
    offset = records.size() > first ? records[records.size() - 1].edge_number - taken_edge : 0;
    clear_done(what);
  endtask

  // Place the reset from the edge L of the last record that a first refine of
  // the same burst gave. L keeps its phase from run to run, so for the other
  // phase result_ready is held low at L and the record is taken one edge later.
  task automatic refine_reset(input int k, input bit shared);
    int offset;
    int first;
    int taken_edge;
    int last_edge;
    int first_edge;
    string what;

    what = $sformatf("refine, last TAP record at a %s edge L, reset with edge 4 at L+%0d",
                     shared ? "shared" : "core-only", k);
    prepare_refine(what);
    refine_plain({what, ", first refine"}, offset);
    if (offset <= 0) begin
      check(1'b0, {what, ": the first refine gave no records"});
      return;
    end

    irq_watch(IRQ_LOW, what);
    first = records.size();
    command(CMD_REFINE, what, taken_edge);
    last_edge = taken_edge + offset;
    if (shared_edge(last_edge) != shared) begin
      ready_low_edge = last_edge;
      last_edge++;
    end
    first_edge = last_edge + k - 3;
    schedule_core_reset(first_edge, 1);
    irq_watch(IRQ_STICKY, what);
    reset_over(first_edge, 1);
    ready_low_edge = -1;

    check_refine_records(first, last_edge, what);
    expect_done(1'b1, what);
    wait_core(100);
    expect_done(1'b1, {what, ", later"});
    check(irq_seen, {what, ": axi_irq never rose"});
    note($sformatf("%s: L %0d (%0d edges after the command), reset edge %0d", what, last_edge,
                   last_edge - taken_edge, first_edge));
    irq_watch(IRQ_ANY, "");
  endtask

  task automatic test_refine_done();
    expect_write(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    for (int shared = 0; shared < 2; shared++)
      for (int k = 1; k <= 8; k++) refine_reset(k, shared);
  endtask

  // Complete a number of CODE commands, clear DONE and reset the core with no
  // command running.
  task automatic reset_alone(input int completions, input bit shared, input int count);
    int taken_edge;
    int first_edge;
    string what;

    what = $sformatf("%0d CODE completions, %0d-edge reset from a %s edge", completions, count,
                     shared ? "shared" : "core-only");
    for (int i = 0; i < completions; i++) begin
      command(CMD_CODE, what, taken_edge);
      wait_status(STATUS_BUSY, 32'h0, 200, what);
    end
    wait_done(200, what);
    clear_done(what);
    irq_watch(IRQ_LOW, what);
    wait_core(30);
    expect_done(1'b0, {what, ", before the reset"});

    first_edge = core_edge + 20;
    if (shared_edge(first_edge) != shared) first_edge++;
    schedule_core_reset(first_edge, count);
    ready_watch = 1'b1;
    ready_failed = 1'b0;
    ready_context = what;
    reset_over(first_edge, count);
    ready_watch = 1'b0;

    expect_done(1'b0, what);
    wait_core(100);
    expect_done(1'b0, {what, ", later"});
    note($sformatf("%s: reset edges %0d to %0d", what, first_edge, first_edge + count - 1));
    irq_watch(IRQ_ANY, "");
  endtask

  task automatic test_reset_done();
    expect_write(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    for (int shared = 0; shared < 2; shared++) begin
      reset_alone(1, shared, 1);
      reset_alone(3, shared, 1);
      reset_alone(2, shared, 1);
      reset_alone(4, shared, 1);
      reset_alone(1, shared, 40);
      reset_alone(2, shared, 40);
    end
  endtask

  // test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "write_beside_reads";
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    power_on();
    case (test_name)
      "write_beside_reads": begin
        test_write_beside_reads(1'b0);
        check_power_on();
      end
      "write_beside_reads_random": begin
        test_write_beside_reads(1'b1);
        check_power_on();
      end
      "read_beside_writes": begin
        test_read_beside_writes(1'b0);
        check_power_on();
      end
      "read_beside_writes_random": begin
        test_read_beside_writes(1'b1);
        check_power_on();
      end
      "arbitration_order": begin
        test_arbitration_order();
        check_power_on();
      end
      "capture_done": begin
        check_power_on();
        test_capture_done();
      end
      "refine_done": begin
        check_power_on();
        test_refine_done();
      end
      "reset_done": begin
        check_power_on();
        test_reset_done();
      end
      default: check(1'b0, $sformatf("no test %s", test_name));
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    #(3_000_000.0 * PERIOD_NS);
    check(1'b0, "watchdog: the run passed 3,000,000 core cycles");
    finish_test();
  end

endmodule
