// Clock gating testbench

module acq_clock_gating_tb;

  localparam int TIME_LIMIT_NS = 20_000_000;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // Connect the 512 x 32 wrapper
  logic        big_test_mode;
  logic        big_p0_en, big_p0_we;
  logic [3:0]  big_p0_wmask;
  logic [8:0]  big_p0_addr;
  logic [31:0] big_p0_wdata, big_p0_rdata;
  logic        big_p1_en;
  logic [8:0]  big_p1_addr;
  logic [31:0] big_p1_rdata;
  int          big_passed, big_failed;
  logic        big_done;

  acq_sram_512x32 u_sram512 (
    .clk       (clk),
    .test_mode (big_test_mode),
    .p0_en     (big_p0_en),
    .p0_we     (big_p0_we),
    .p0_wmask  (big_p0_wmask),
    .p0_addr   (big_p0_addr),
    .p0_wdata  (big_p0_wdata),
    .p0_rdata  (big_p0_rdata),
    .p1_en     (big_p1_en),
    .p1_addr   (big_p1_addr),
    .p1_rdata  (big_p1_rdata)
  );

  acq_sram_gate_check #(.ADDR_WIDTH(9), .NAME("acq_sram_512x32")) u_check512 (
    .clk          (clk),
    .test_mode    (big_test_mode),
    .p0_en        (big_p0_en),
    .p0_we        (big_p0_we),
    .p0_wmask     (big_p0_wmask),
    .p0_addr      (big_p0_addr),
    .p0_wdata     (big_p0_wdata),
    .p0_rdata     (big_p0_rdata),
    .p1_en        (big_p1_en),
    .p1_addr      (big_p1_addr),
    .p1_rdata     (big_p1_rdata),
    .macro_clk0   (u_sram512.macro_clk0),
    .macro_clk1   (u_sram512.macro_clk1),
    .passed       (big_passed),
    .failed       (big_failed),
    .done         (big_done)
  );

  // Connect the 256 x 32 wrapper
  logic        small_test_mode;
  logic        small_p0_en, small_p0_we;
  logic [3:0]  small_p0_wmask;
  logic [7:0]  small_p0_addr;
  logic [31:0] small_p0_wdata, small_p0_rdata;
  logic        small_p1_en;
  logic [7:0]  small_p1_addr;
  logic [31:0] small_p1_rdata;
  int          small_passed, small_failed;
  logic        small_done;

  acq_sram_256x32 u_sram256 (
    .clk       (clk),
    .test_mode (small_test_mode),
    .p0_en     (small_p0_en),
    .p0_we     (small_p0_we),
    .p0_wmask  (small_p0_wmask),
    .p0_addr   (small_p0_addr),
    .p0_wdata  (small_p0_wdata),
    .p0_rdata  (small_p0_rdata),
    .p1_en     (small_p1_en),
    .p1_addr   (small_p1_addr),
    .p1_rdata  (small_p1_rdata)
  );

  acq_sram_gate_check #(.ADDR_WIDTH(8), .NAME("acq_sram_256x32")) u_check256 (
    .clk          (clk),
    .test_mode    (small_test_mode),
    .p0_en        (small_p0_en),
    .p0_we        (small_p0_we),
    .p0_wmask     (small_p0_wmask),
    .p0_addr      (small_p0_addr),
    .p0_wdata     (small_p0_wdata),
    .p0_rdata     (small_p0_rdata),
    .p1_en        (small_p1_en),
    .p1_addr      (small_p1_addr),
    .p1_rdata     (small_p1_rdata),
    .macro_clk0   (u_sram256.macro_clk0),
    .macro_clk1   (u_sram256.macro_clk1),
    .passed       (small_passed),
    .failed       (small_failed),
    .done         (small_done)
  );

  // Connect the result link
  logic        link_rst_n;
  logic        link_test_mode;
  logic        link_push;
  logic [63:0] link_push_data;
  logic        link_full, link_empty;
  logic [63:0] link_result_data;
  logic        link_result_valid, link_result_ready;
  int          link_passed, link_failed;
  logic        link_done;

  acq_result_link u_link (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .test_mode    (link_test_mode),
    .push         (link_push),
    .push_data    (link_push_data),
    .full         (link_full),
    .empty        (link_empty),
    .result_data  (link_result_data),
    .result_valid (link_result_valid),
    .result_ready (link_result_ready)
  );

  acq_link_gate_check u_check_link (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .test_mode    (link_test_mode),
    .push         (link_push),
    .push_data    (link_push_data),
    .full         (link_full),
    .empty        (link_empty),
    .result_data  (link_result_data),
    .result_valid (link_result_valid),
    .result_ready (link_result_ready),
    .entry_clk    (u_link.entry_clk),
    .passed       (link_passed),
    .failed       (link_failed),
    .done         (link_done)
  );

  // Seed the generator before the checkers draw their first number
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("acq_clock_gating_tb: seed %0d", seed);
  end

  // Collect the results
  initial begin
    int passed, failed;

    wait (big_done && small_done && link_done);
    passed = big_passed + small_passed + link_passed;
    failed = big_failed + small_failed + link_failed;
    $display("acq_sram_512x32: %0d passed, %0d failed", big_passed, big_failed);
    $display("acq_sram_256x32: %0d passed, %0d failed", small_passed, small_failed);
    $display("acq_result_link: %0d passed, %0d failed", link_passed, link_failed);
    $display("acq_clock_gating_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "acq_clock_gating_tb: FAIL");
    $display("acq_clock_gating_tb: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("acq_clock_gating_tb: time-out at %0t, done %0d %0d %0d", $time, big_done, small_done, link_done);
    $display("acq_clock_gating_tb: %0d passed, %0d failed", big_passed + small_passed + link_passed,
             big_failed + small_failed + link_failed + 1);
    $fatal(1, "acq_clock_gating_tb: FAIL");
  end

endmodule

// Drive and check one SRAM wrapper

module acq_sram_gate_check #(
  parameter int    ADDR_WIDTH = 9,
  parameter string NAME       = "sram"
) (
  input  logic                  clk,
  output logic                  test_mode,
  output logic                  p0_en,
  output logic                  p0_we,
  output logic [3:0]            p0_wmask,
  output logic [ADDR_WIDTH-1:0] p0_addr,
  output logic [31:0]           p0_wdata,
  input  logic [31:0]           p0_rdata,
  output logic                  p1_en,
  output logic [ADDR_WIDTH-1:0] p1_addr,
  input  logic [31:0]           p1_rdata,
  input  logic                  macro_clk0,
  input  logic                  macro_clk1,
  output int                    passed,
  output int                    failed,
  output logic                  done
);

  localparam int WORDS = 1 << ADDR_WIDTH;
  localparam int CLOCKS = 2;
  localparam int PORT0 = 0;
  localparam int PORT1 = 1;

  typedef logic [ADDR_WIDTH-1:0] address_t;

  typedef struct packed {
    int          due;
    address_t    address;
    logic [31:0] word;
    logic [3:0]  known;
  } read_t;

  string clock_name [CLOCKS] = '{"macro_clk0", "macro_clk1"};

  initial begin
    passed = 0;
    failed = 0;
    done = 1'b0;
  end

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("%0t %s: FAIL %s", $time, NAME, what);
    end
  endtask

  // Count edges at each gated clock
  int port_edges0 = 0;
  int port_edges1 = 0;

  always @(posedge macro_clk0) port_edges0++;
  always @(posedge macro_clk1) port_edges1++;

  // Capture read data as the user's flops do
  logic [31:0] read_data0, read_data1;

  always @(posedge clk) begin
    read_data0 <= p0_rdata;
    read_data1 <= p1_rdata;
  end

  // Sample the requests at each rising edge and predict the gated clocks
  int          edge_number = 0;
  bit          en0_now = 1'b0;
  bit          en1_now = 1'b0;
  bit          en0_before = 1'b0;
  bit          en1_before = 1'b0;
  bit          test_now = 1'b0;
  bit [1:0]    expected_ticks = '0;
  logic [31:0] model [WORDS];
  logic [3:0]  known [WORDS];
  read_t       reads0 [$];
  read_t       reads1 [$];

  initial
    for (int i = 0; i < WORDS; i++) begin
      model[i] = '0;
      known[i] = '0;
    end

  always @(posedge clk) begin
    edge_number++;
    en0_before = en0_now;
    en1_before = en1_now;
    en0_now = p0_en;
    en1_now = p1_en;
    test_now = test_mode;
    expected_ticks[PORT0] = test_now || en0_before || en1_before;
    expected_ticks[PORT1] = test_now || en1_before;

    // Predict the reads before this edge's write
    if (p1_en) begin
      read_t read;
      read.due = edge_number + 2;
      read.address = p1_addr;
      read.word = model[p1_addr];
      read.known = p0_en && p0_we && p0_addr == p1_addr ? 4'h0 : known[p1_addr];
      reads1.push_back(read);
    end
    if (p0_en && !p0_we) begin
      read_t read;
      read.due = edge_number + 2;
      read.address = p0_addr;
      read.word = model[p0_addr];
      read.known = known[p0_addr];
      reads0.push_back(read);
    end

    // Apply the write
    if (p0_en && p0_we)
      for (int b = 0; b < 4; b++)
        if (p0_wmask[b]) begin
          model[p0_addr][8*b +: 8] = p0_wdata[8*b +: 8];
          known[p0_addr][b] = 1'b1;
        end
  end

  // Compare gated clock edges and read data after each rising edge
  bit checking = 1'b0;
  int seen [CLOCKS] = '{0, 0};
  int last_edge [CLOCKS] = '{0, 0};
  int clock_errors = 0;
  int cycles_checked = 0;
  int data_errors = 0;
  int words_compared = 0;

  function automatic logic [31:0] byte_mask(input logic [3:0] bytes);
    return {{8{bytes[3]}}, {8{bytes[2]}}, {8{bytes[1]}}, {8{bytes[0]}}};
  endfunction

  task automatic compare_read(input int port, input read_t read, input logic [31:0] data);
    logic [31:0] mask;

    mask = byte_mask(read.known);
    if (read.known == 4'h0) return;
    words_compared++;
    if (((data ^ read.word) & mask) != 0) begin
      data_errors++;
      if (data_errors <= 10)
        $display("%0t %s: FAIL port %0d read of row %0d at edge %0d gave %08h, expected %08h (mask %08h)",
                 $time, NAME, port, read.address, read.due - 2, data, read.word, mask);
    end
  endtask

  always @(negedge clk) begin
    int count [CLOCKS];

    count = '{port_edges0, port_edges1};
    for (int i = 0; i < CLOCKS; i++) begin
      int ticks;

      ticks = count[i] - seen[i];
      seen[i] = count[i];
      if (ticks != 0) last_edge[i] = edge_number;
      if (checking && ticks != int'(expected_ticks[i])) begin
        clock_errors++;
        if (clock_errors <= 10)
          $display("%0t %s: FAIL %s gave %0d edges at rising edge %0d, expected %0d",
                   $time, NAME, clock_name[i], ticks, edge_number, expected_ticks[i]);
      end
    end
    if (checking) cycles_checked++;

    if (reads0.size() != 0 && reads0[0].due == edge_number) compare_read(0, reads0.pop_front(), read_data0);
    if (reads1.size() != 0 && reads1[0].due == edge_number) compare_read(1, reads1.pop_front(), read_data1);
  end

  // Track each scenario
  int mark [CLOCKS];
  int clock_errors_at_start;
  int data_errors_at_start;
  int words_at_start;

  function automatic int edges_since(input int clock);
    return seen[clock] - mark[clock];
  endfunction

  task automatic begin_scenario(input string title);
    $display("%0t %s: %s", $time, NAME, title);
    mark = seen;
    clock_errors_at_start = clock_errors;
    data_errors_at_start = data_errors;
    words_at_start = words_compared;
  endtask

  task automatic end_scenario(input string title, input bit reads_expected);
    idle(4);
    check(clock_errors == clock_errors_at_start,
          $sformatf("%s: %0d cycles with wrong gated clock edges", title, clock_errors - clock_errors_at_start));
    if (reads_expected) begin
      check(words_compared > words_at_start, $sformatf("%s: no read was compared", title));
      check(data_errors == data_errors_at_start,
            $sformatf("%s: %0d wrong reads of %0d", title, data_errors - data_errors_at_start,
                      words_compared - words_at_start));
    end
  endtask

  // Drive the ports; inputs change just after the falling edge
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  function automatic logic [31:0] random_word();
    logic [31:0] word;

    do word = $urandom; while (word == 0);
    return word;
  endfunction

  function automatic int idle_length();
    int pick;

    pick = $urandom_range(99);
    if (pick < 55) return $urandom_range(0, 3);
    if (pick < 90) return $urandom_range(4, 40);
    return $urandom_range(100, 300);
  endfunction

  task automatic scramble_port0();
    p0_we = 1'($urandom);
    p0_wmask = 4'($urandom);
    p0_addr = address_t'($urandom);
    p0_wdata = $urandom;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      p0_en = 1'b0;
      p1_en = 1'b0;
      scramble_port0();
      p1_addr = address_t'($urandom);
      next_cycle();
    end
  endtask

  task automatic access(input bit read0, input bit write0, input address_t address0, input logic [31:0] data,
                        input logic [3:0] mask, input bit read1, input address_t address1);
    scramble_port0();
    p0_en = read0 || write0;
    if (write0) begin
      p0_we = 1'b1;
      p0_addr = address0;
      p0_wdata = data;
      p0_wmask = mask;
    end else if (read0) begin
      p0_we = 1'b0;
      p0_addr = address0;
    end
    p1_en = read1;
    p1_addr = read1 ? address1 : address_t'($urandom);
    next_cycle();
  endtask

  task automatic write_word(input address_t address, input logic [31:0] data);
    access(1'b0, 1'b1, address, data, 4'hf, 1'b0, '0);
  endtask

  // Check one access in a quiet stretch
  // Each due count gives the edge at which a clock must tick, counting the request's edge as 1, or 0 for none.
  task automatic single_access(input string title, input bit read0, input bit write0, input bit read1,
                               input int port0_due, input int port1_due);
    int request_edge;
    int due [CLOCKS];
    address_t address;

    begin_scenario(title);
    idle($urandom_range(20, 60));
    mark = seen;
    request_edge = edge_number + 1;
    address = address_t'($urandom);
    access(read0, write0, address, random_word(), 4'hf, read1, address);
    idle(6);
    due = '{port0_due, port1_due};
    for (int i = 0; i < CLOCKS; i++) begin
      if (due[i] == 0)
        check(edges_since(i) == 0, $sformatf("%s: %s gave %0d edges, expected none", title, clock_name[i],
                                             edges_since(i)));
      else
        check(edges_since(i) == 1 && last_edge[i] == request_edge + due[i] - 1,
              $sformatf("%s: %s gave %0d edges, the last at edge %0d, expected one at edge %0d", title,
                        clock_name[i], edges_since(i), last_edge[i], request_edge + due[i] - 1));
    end
    end_scenario(title, read0 || read1);
  endtask

  // Check that a burst of back-to-back accesses clocks every cycle
  task automatic check_burst(input string title, input int length, input int port0, input int port1);
    int expected [CLOCKS];

    expected = '{port0, port1};
    for (int i = 0; i < CLOCKS; i++)
      check(edges_since(i) == expected[i], $sformatf("%s: %s gave %0d edges over a burst of %0d, expected %0d",
                                                     title, clock_name[i], edges_since(i), length,
                                                     expected[i]));
  endtask

  // Run a stretch of random accesses, each group after a random idle stretch
  int reads_after_idle0 = 0;
  int reads_after_idle1 = 0;

  task automatic random_traffic(input int accesses);
    int left;

    left = accesses;
    while (left > 0) begin
      int group;
      int length;

      length = idle_length();
      idle(length);
      group = $urandom_range(1, 8);
      for (int k = 0; k < group && left > 0; k++) begin
        int kind;
        address_t address0, address1;

        address0 = address_t'($urandom);
        address1 = address_t'($urandom);
        kind = k == 0 && length > 0 ? $urandom_range(1, 3) : $urandom_range(0, 5);
        if (k == 0 && length > 0) begin
          if (kind != 2) reads_after_idle0++;
          if (kind != 1) reads_after_idle1++;
        end
        case (kind)
          0: access(1'b0, 1'b1, address0, random_word(), 4'($urandom), 1'b0, address1);
          1: access(1'b1, 1'b0, address0, '0, '0, 1'b0, address1);
          2: access(1'b0, 1'b0, address0, '0, '0, 1'b1, address1);
          3: access(1'b1, 1'b0, address0, '0, '0, 1'b1, address1);
          4: access(1'b0, 1'b1, address0, random_word(), 4'hf, 1'b1,
                    address0 ^ address_t'($urandom_range(1, WORDS - 1)));
          default: access(1'b0, 1'b1, address0, random_word(), 4'hf, 1'b0, address1);
        endcase
        left--;
      end
    end
  endtask

  // Run the scenarios
  initial begin
    string title;
    int length;
    int cycles;

    test_mode = 1'b0;
    p0_en = 1'b0;
    p1_en = 1'b0;
    p0_we = 1'b0;
    p0_wmask = '0;
    p0_addr = '0;
    p0_wdata = '0;
    p1_addr = '0;

    // Hold the requests low as in reset, then start checking every cycle
    repeat (4) next_cycle();
    checking = 1'b1;

    // Check that an idle stretch stops every clock
    title = "idle stretch";
    begin_scenario(title);
    length = $urandom_range(200, 400);
    idle(length);
    for (int i = 0; i < CLOCKS; i++)
      check(edges_since(i) == 0, $sformatf("%s: %s gave %0d edges in %0d idle cycles", title, clock_name[i],
                                           edges_since(i), length));
    end_scenario(title, 1'b0);

    // Fill the memory with one back-to-back burst of writes
    title = "burst of writes on port 0";
    begin_scenario(title);
    for (int a = 0; a < WORDS; a++) write_word(address_t'(a), random_word());
    idle(3);
    check_burst(title, WORDS, WORDS, 0);
    end_scenario(title, 1'b0);

    // Check single accesses
    single_access("single write on port 0", 1'b0, 1'b1, 1'b0, 2, 0);
    single_access("single read on port 0", 1'b1, 1'b0, 1'b0, 2, 0);
    single_access("single read on port 1", 1'b0, 1'b0, 1'b1, 2, 2);
    single_access("single reads on both ports", 1'b1, 1'b0, 1'b1, 2, 2);

    // Read every word back on both ports
    title = "burst of reads on both ports after an idle stretch";
    begin_scenario(title);
    idle(idle_length() + 1);
    mark = seen;
    for (int a = 0; a < WORDS; a++)
      access(1'b1, 1'b0, address_t'(a), '0, '0, 1'b1, address_t'(WORDS - 1 - a));
    idle(3);
    check_burst(title, WORDS, WORDS, WORDS);
    end_scenario(title, 1'b1);

    // Read on port 1 alone the row that port 0 wrote last, however long ago
    title = "port 1 reads the row that port 0 wrote last";
    begin_scenario(title);
    for (int k = 0; k < 40; k++) begin
      address_t address;

      address = address_t'($urandom);
      write_word(address, random_word());
      idle(k < 4 ? k : idle_length() + 1);
      access(1'b0, 1'b0, '0, '0, '0, 1'b1, address);
    end
    end_scenario(title, 1'b1);

    // Mix accesses of every kind
    title = "random traffic with random idle stretches";
    begin_scenario(title);
    random_traffic(1500);
    check(reads_after_idle0 > 0 && reads_after_idle1 > 0,
          $sformatf("%s: %0d reads on port 0 and %0d on port 1 in the first cycle after an idle stretch", title,
                    reads_after_idle0, reads_after_idle1));
    end_scenario(title, 1'b1);
    $display("%0t %s: %0d port 0 and %0d port 1 reads came first after an idle stretch", $time, NAME,
             reads_after_idle0, reads_after_idle1);

    // Check that test mode runs every clock in every cycle, idle or not
    title = "test mode";
    begin_scenario(title);
    idle(4);
    test_mode = 1'b1;
    mark = seen;
    cycles = $urandom_range(20, 60);
    idle(cycles);
    for (int i = 0; i < CLOCKS; i++)
      check(edges_since(i) == cycles, $sformatf("%s: %s gave %0d edges in %0d idle cycles", title,
                                                clock_name[i], edges_since(i), cycles));
    random_traffic(200);
    idle(4);
    test_mode = 1'b0;
    end_scenario(title, 1'b1);

    // Check that the clocks stop again after test mode
    title = "idle stretch after test mode";
    begin_scenario(title);
    idle(4);
    mark = seen;
    length = $urandom_range(100, 300);
    idle(length);
    for (int i = 0; i < CLOCKS; i++)
      check(edges_since(i) == 0, $sformatf("%s: %s gave %0d edges in %0d idle cycles", title, clock_name[i],
                                           edges_since(i), length));
    for (int k = 0; k < 64; k++)
      access(1'b1, 1'b0, address_t'($urandom), '0, '0, 1'b1, address_t'($urandom));
    end_scenario(title, 1'b1);

    $display("%0t %s: %0d cycles checked, %0d words compared", $time, NAME, cycles_checked, words_compared);
    check(cycles_checked > 0 && words_compared > 0, "nothing was checked");
    done = 1'b1;
  end

endmodule

// Drive and check the result link

module acq_link_gate_check (
  input  logic        clk,
  output logic        rst_n,
  output logic        test_mode,
  output logic        push,
  output logic [63:0] push_data,
  input  logic        full,
  input  logic        empty,
  input  logic [63:0] result_data,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [7:0]  entry_clk,
  output int          passed,
  output int          failed,
  output logic        done
);

  localparam string NAME = "acq_result_link";

  initial begin
    passed = 0;
    failed = 0;
    done = 1'b0;
  end

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("%0t %s: FAIL %s", $time, NAME, what);
    end
  endtask

  // Count edges at each entry clock
  int entry_edges [8] = '{default: 0};

  for (genvar i = 0; i < 8; i++) begin : g_count
    always @(posedge entry_clk[i]) entry_edges[i]++;
  end

  // Score the records at each rising edge and predict the entry clocks
  int          edge_number = 0;
  int          write_pointer = 0;
  bit [7:0]    expected_ticks = '0;
  logic [63:0] pending [$];
  int          accepted = 0;
  int          refused = 0;
  int          taken = 0;
  int          link_errors = 0;

  task automatic link_error(input string what);
    link_errors++;
    if (link_errors <= 10) $display("%0t %s: FAIL %s", $time, NAME, what);
  endtask

  always @(posedge clk) begin
    edge_number++;
    expected_ticks = test_mode ? 8'hff : 8'h00;
    if (!rst_n) begin
      pending.delete();
      write_pointer = 0;
    end else begin
      int stored;

      stored = pending.size() - int'(result_valid);
      if (full != (stored == 8)) link_error($sformatf("full %0d with %0d records in the FIFO", full, stored));

      if (result_valid && result_ready) begin
        if (pending.size() == 0) begin
          link_error("record taken with none pending");
        end else begin
          logic [63:0] expected;

          expected = pending.pop_front();
          if (result_data !== expected)
            link_error($sformatf("record %0d came out as %016h, expected %016h", taken, result_data, expected));
          taken++;
        end
      end

      if (push && !full) begin
        pending.push_back(push_data);
        expected_ticks[write_pointer] = 1'b1;
        write_pointer = (write_pointer + 1) % 8;
        accepted++;
      end else if (push) begin
        refused++;
      end
    end
  end

  // Compare the entry clocks after each rising edge
  bit checking = 1'b0;
  int seen [8] = '{default: 0};
  int last_edge [8] = '{default: 0};
  int clock_errors = 0;
  int cycles_checked = 0;

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      int ticks;

      ticks = entry_edges[i] - seen[i];
      seen[i] = entry_edges[i];
      if (ticks != 0) last_edge[i] = edge_number;
      if (checking && ticks != int'(expected_ticks[i])) begin
        clock_errors++;
        if (clock_errors <= 10)
          $display("%0t %s: FAIL g_entry[%0d] clock gave %0d edges at rising edge %0d, expected %0d", $time,
                   NAME, i, ticks, edge_number, expected_ticks[i]);
      end
    end
    if (checking) cycles_checked++;
  end

  // Track each scenario
  int mark [8];
  int clock_errors_at_start;
  int link_errors_at_start;
  int taken_at_start;

  function automatic int edges_since(input int entry);
    return seen[entry] - mark[entry];
  endfunction

  task automatic begin_scenario(input string title);
    $display("%0t %s: %s", $time, NAME, title);
    mark = seen;
    clock_errors_at_start = clock_errors;
    link_errors_at_start = link_errors;
    taken_at_start = taken;
  endtask

  task automatic end_scenario(input string title, input bit records_expected);
    idle(2);
    check(clock_errors == clock_errors_at_start,
          $sformatf("%s: %0d cycles with wrong entry clock edges", title, clock_errors - clock_errors_at_start));
    check(link_errors == link_errors_at_start,
          $sformatf("%s: %0d wrong records or flags", title, link_errors - link_errors_at_start));
    if (records_expected) check(taken > taken_at_start, $sformatf("%s: no record came out", title));
  endtask

  // Drive the link; inputs change just after the falling edge
  longint unsigned serial = 0;

  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  function automatic int idle_length();
    int pick;

    pick = $urandom_range(99);
    if (pick < 55) return $urandom_range(0, 3);
    if (pick < 90) return $urandom_range(4, 30);
    return $urandom_range(60, 200);
  endfunction

  function automatic logic [63:0] next_record();
    serial++;
    return {serial[31:0], $urandom};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      push = 1'b0;
      push_data = {$urandom, $urandom};
      next_cycle();
    end
  endtask

  // Offer one record and hold it until the link takes it, with ready drawn each cycle
  task automatic send(input int ready_percent);
    bit taken_now;

    push = 1'b1;
    push_data = next_record();
    do begin
      result_ready = $urandom_range(99) < ready_percent;
      taken_now = !full;
      next_cycle();
    end while (!taken_now);
    push = 1'b0;
  endtask

  task automatic traffic(input int records, input int ready_percent);
    repeat (records) begin
      int length;

      length = idle_length();
      repeat (length) begin
        result_ready = $urandom_range(99) < ready_percent;
        idle(1);
      end
      send(ready_percent);
    end
  endtask

  task automatic drain(input string title);
    int cycles;

    cycles = 0;
    push = 1'b0;
    result_ready = 1'b1;
    while ((pending.size() != 0 || !empty) && cycles < 100) begin
      next_cycle();
      cycles++;
    end
    check(pending.size() == 0 && empty, $sformatf("%s: link did not drain, %0d records pending", title,
                                                  pending.size()));
  endtask

  // Reset the link for a few cycles and push a record in the first cycle after it
  task automatic reset_and_push(input string title, input int cycles);
    int request_edge;

    push = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) begin
      result_ready = 1'($urandom);
      next_cycle();
    end
    rst_n = 1'b1;
    check(!result_valid && empty && !full, $sformatf("%s: link not empty after reset", title));
    mark = seen;
    request_edge = edge_number + 1;
    push = 1'b1;
    push_data = next_record();
    result_ready = 1'($urandom);
    next_cycle();
    push = 1'b0;
    next_cycle();
    check(edges_since(0) == 1 && last_edge[0] == request_edge,
          $sformatf("%s: entry 0 clock gave %0d edges, the last at edge %0d, for the push at edge %0d", title,
                    edges_since(0), last_edge[0], request_edge));
    for (int i = 1; i < 8; i++)
      check(edges_since(i) == 0, $sformatf("%s: entry %0d clock gave %0d edges for a push to entry 0", title, i,
                                           edges_since(i)));
  endtask

  // Run the scenarios
  initial begin
    string title;
    int length;
    int cycles;
    int accepted_before;
    int refused_before;

    rst_n = 1'b0;
    test_mode = 1'b0;
    push = 1'b0;
    push_data = '0;
    result_ready = 1'b0;

    // Reset with no pushes; the entry clocks stay stopped through reset
    repeat (2) next_cycle();
    checking = 1'b1;
    repeat (3) next_cycle();
    rst_n = 1'b1;

    // Check that an idle stretch stops every clock
    title = "idle stretch";
    begin_scenario(title);
    length = $urandom_range(200, 400);
    repeat (length) begin
      result_ready = 1'($urandom);
      idle(1);
    end
    for (int i = 0; i < 8; i++)
      check(edges_since(i) == 0, $sformatf("%s: entry %0d clock gave %0d edges in %0d idle cycles", title, i,
                                           edges_since(i), length));
    end_scenario(title, 1'b0);

    // Push single records into a quiet link
    title = "single record";
    begin_scenario(title);
    for (int k = 0; k < 10; k++) begin
      int entry;
      int request_edge;

      idle($urandom_range(10, 40));
      mark = seen;
      entry = write_pointer;
      request_edge = edge_number + 1;
      result_ready = 1'b1;
      send(100);
      idle(4);
      for (int i = 0; i < 8; i++)
        if (i == entry)
          check(edges_since(i) == 1 && last_edge[i] == request_edge,
                $sformatf("%s: entry %0d clock gave %0d edges, the last at edge %0d, expected one at edge %0d",
                          title, i, edges_since(i), last_edge[i], request_edge));
        else
          check(edges_since(i) == 0, $sformatf("%s: entry %0d clock gave %0d edges for a push to entry %0d",
                                               title, i, edges_since(i), entry));
    end
    end_scenario(title, 1'b1);

    // Push a record in every cycle
    title = "back-to-back burst";
    begin_scenario(title);
    result_ready = 1'b1;
    for (int k = 0; k < 64; k++) begin
      push = 1'b1;
      push_data = next_record();
      next_cycle();
    end
    push = 1'b0;
    next_cycle();
    for (int i = 0; i < 8; i++)
      check(edges_since(i) == 8, $sformatf("%s: entry %0d clock gave %0d edges over 64 pushes, expected 8",
                                           title, i, edges_since(i)));
    drain(title);
    end_scenario(title, 1'b1);

    // Fill the link against a stalled receiver, then hold a push while it is full
    title = "back-pressure";
    begin_scenario(title);
    accepted_before = accepted;
    refused_before = refused;
    result_ready = 1'b0;
    push = 1'b1;
    push_data = next_record();
    for (int k = 0; k < 20; k++) begin
      bit taken_now;

      taken_now = !full;
      next_cycle();
      if (taken_now) push_data = next_record();
    end
    check(accepted - accepted_before == 9 && full, $sformatf("%s: %0d records accepted against a stalled receiver, full %0d",
                                                    title, accepted - accepted_before, full));
    check(refused > refused_before, $sformatf("%s: no push met a full link", title));
    mark = seen;
    cycles = $urandom_range(50, 150);
    repeat (cycles) next_cycle();
    for (int i = 0; i < 8; i++)
      check(edges_since(i) == 0, $sformatf("%s: entry %0d clock gave %0d edges in %0d cycles of pushes refused",
                                           title, i, edges_since(i), cycles));
    push = 1'b0;
    mark = seen;
    idle($urandom_range(50, 150));
    for (int i = 0; i < 8; i++)
      check(edges_since(i) == 0, $sformatf("%s: entry %0d clock gave %0d edges while the link stood full", title,
                                           i, edges_since(i)));
    drain(title);
    end_scenario(title, 1'b1);

    // Mix gaps and back-pressure
    title = "random traffic with gaps and back-pressure";
    begin_scenario(title);
    for (int k = 0; k < 12; k++) traffic(100, $urandom_range(5, 100));
    drain(title);
    end_scenario(title, 1'b1);

    // Reset the link while it holds records
    title = "reset in mid-traffic";
    begin_scenario(title);
    for (int k = 0; k < 20; k++) begin
      traffic($urandom_range(5, 40), $urandom_range(10, 90));
      reset_and_push(title, $urandom_range(1, 3));
    end
    traffic(200, 60);
    drain(title);
    end_scenario(title, 1'b1);

    // Check that test mode runs every entry clock in every cycle
    title = "test mode";
    begin_scenario(title);
    test_mode = 1'b1;
    mark = seen;
    cycles = $urandom_range(20, 60);
    idle(cycles);
    for (int i = 0; i < 8; i++)
      check(edges_since(i) == cycles, $sformatf("%s: entry %0d clock gave %0d edges in %0d cycles", title, i,
                                                edges_since(i), cycles));
    test_mode = 1'b0;
    traffic(100, 70);
    drain(title);
    end_scenario(title, 1'b1);

    $display("%0t %s: %0d cycles checked, %0d records accepted, %0d pushes refused, %0d records taken", $time,
             NAME, cycles_checked, accepted, refused, taken);
    check(cycles_checked > 0 && taken > 0, "nothing was checked");
    done = 1'b1;
  end

endmodule
