// FFT correlator unit testbench

`timescale 1ns / 1ps

module acq_fft_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic              start_replica = 1'b0;
  logic              start_sideband = 1'b0;
  logic              sideband = 1'b0;
  logic [31:0]       nco_step = 32'd0;
  logic [12:0]       srch_offset = 13'd0;
  logic              busy;
  logic              done;
  logic              code_rd_en;
  logic [7:0]        code_rd_addr;
  logic [31:0]       code_rd_data;
  logic              burst_rd_en;
  logic [8:0]        burst_rd_row;
  logic [3:0][31:0]  burst_rd_data;
  logic [3:0]        fft_p0_en;
  logic [3:0]        fft_p0_we;
  logic [3:0][8:0]   fft_p0_addr;
  logic [3:0][31:0]  fft_p0_wdata;
  logic [3:0]        fft_p1_en;
  logic [3:0][8:0]   fft_p1_addr;
  logic [3:0][31:0]  fft_p1_rdata;
  logic [1:0]        rep_en;
  logic [1:0]        rep_we;
  logic [1:0][8:0]   rep_addr;
  logic [1:0][31:0]  rep_wdata;
  logic [1:0][31:0]  rep_rdata;
  logic              out_valid;
  logic              out_sideband;
  logic [8:0]        out_a;
  logic [3:0][15:0]  out_re;
  logic [3:0][15:0]  out_im;

  acq_fft u_dut (.*);

  // Memory contents
  logic [31:0]  code_mem [256];
  logic [31:0]  burst_words [2048];
  logic [31:0]  burst_mem [4][512];
  logic [31:0]  fft_mem [4][512];
  logic [31:0]  rep_mem [2][512];
  logic [31:0]  settings [2];
  logic [31:0]  replica_expected [1024];
  logic [127:0] upper_expected [512];
  logic [127:0] lower_expected [512];

  int errors = 0;
  int conflicts = 0;
  int misuse = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Each memory registers its request in the wrapper at edge E, samples it in the macro at E + 1 and drives
  // read data after the falling edge until E + 2; outside that window the data are garbage.
  logic             code_w_en;
  logic [7:0]       code_w_addr;
  logic             code_m_en;
  logic [7:0]       code_m_addr;
  logic             burst_w_en;
  logic [8:0]       burst_w_row;
  logic             burst_m_en;
  logic [8:0]       burst_m_row;
  logic [3:0]       fft_w0_en;
  logic [3:0]       fft_w0_we;
  logic [3:0][8:0]  fft_w0_addr;
  logic [3:0][31:0] fft_w0_data;
  logic [3:0]       fft_w1_en;
  logic [3:0][8:0]  fft_w1_addr;
  logic [3:0]       fft_m1_en;
  logic [3:0][8:0]  fft_m1_addr;
  logic [1:0]       rep_w_en;
  logic [1:0]       rep_w_we;
  logic [1:0][8:0]  rep_w_addr;
  logic [1:0][31:0] rep_w_data;
  logic [1:0]       rep_m_read;
  logic [1:0][8:0]  rep_m_addr;

  always @(posedge clk) begin
    code_w_en <= code_rd_en;
    code_w_addr <= code_rd_addr;
    code_m_en <= code_w_en;
    code_m_addr <= code_w_addr;
    code_rd_data <= $urandom;

    burst_w_en <= burst_rd_en;
    burst_w_row <= burst_rd_row;
    burst_m_en <= burst_w_en;
    burst_m_row <= burst_w_row;
    for (int b = 0; b < 4; b++) begin
      burst_rd_data[b] <= $urandom;
    end

    for (int b = 0; b < 4; b++) begin
      fft_w0_en[b] <= fft_p0_en[b];
      fft_w0_we[b] <= fft_p0_we[b];
      fft_w0_addr[b] <= fft_p0_addr[b];
      fft_w0_data[b] <= fft_p0_wdata[b];
      fft_w1_en[b] <= fft_p1_en[b];
      fft_w1_addr[b] <= fft_p1_addr[b];
      fft_m1_en[b] <= fft_w1_en[b];
      fft_m1_addr[b] <= fft_w1_addr[b];
      fft_p1_rdata[b] <= $urandom;
      if (fft_w0_en[b] && fft_w0_we[b]) begin
        fft_mem[b][fft_w0_addr[b]] <= fft_w0_data[b];
        if (fft_w1_en[b] && fft_w1_addr[b] == fft_w0_addr[b]) begin
          conflicts <= conflicts + 1;
          $display("%0d: FFT bank %0d row %0d read and written at one macro edge", cycle, b, fft_w0_addr[b]);
        end
      end
      if (fft_p0_en[b] && !fft_p0_we[b]) begin
        misuse <= misuse + 1;
      end
    end

    for (int b = 0; b < 2; b++) begin
      rep_w_en[b] <= rep_en[b];
      rep_w_we[b] <= rep_we[b];
      rep_w_addr[b] <= rep_addr[b];
      rep_w_data[b] <= rep_wdata[b];
      rep_m_read[b] <= rep_w_en[b] && !rep_w_we[b];
      rep_m_addr[b] <= rep_w_addr[b];
      rep_rdata[b] <= $urandom;
      if (rep_w_en[b] && rep_w_we[b]) begin
        rep_mem[b][rep_w_addr[b]] <= rep_w_data[b];
      end
    end
  end

  always @(negedge clk) begin
    if (code_m_en) begin
      code_rd_data <= code_mem[code_m_addr];
    end
    if (burst_m_en) begin
      for (int b = 0; b < 4; b++) begin
        burst_rd_data[b] <= burst_mem[b][burst_m_row];
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (fft_m1_en[b]) begin
        fft_p1_rdata[b] <= fft_mem[b][fft_m1_addr[b]];
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (rep_m_read[b]) begin
        rep_rdata[b] <= rep_mem[b][rep_m_addr[b]];
      end
    end
  end

  // Measure each pass from the macro edge of its first read to that of its first write to the FFT banks. The
  // first forward stage of a sideband reads the burst banks; a load writes without reading and is skipped.
  localparam int LATENCY_LIMIT = 7;

  logic read_before = 1'b0;
  logic write_before = 1'b0;
  logic read_pending = 1'b0;
  logic burst_pass = 1'b0;
  int   read_edge = 0;
  int   first_stage_latency [$];
  int   stage_latency [$];

  always @(posedge clk) begin
    logic reads;
    logic writes;
    reads = burst_w_en || |fft_w1_en;
    writes = 1'b0;
    for (int b = 0; b < 4; b++) begin
      writes = writes || (fft_w0_en[b] && fft_w0_we[b]);
    end
    read_before <= reads;
    write_before <= writes;
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      if (reads && !read_before) begin
        read_edge <= cycle;
        read_pending <= 1'b1;
        burst_pass <= burst_w_en;
      end
      if (writes && !write_before && read_pending) begin
        read_pending <= 1'b0;
        if (burst_pass) begin
          first_stage_latency.push_back(cycle - read_edge);
        end else begin
          stage_latency.push_back(cycle - read_edge);
        end
      end
    end
  end

  // Port rules: each store is granted only to its command, and nothing moves while idle
  typedef enum logic [1:0] {COMMAND_NONE, COMMAND_REPLICA, COMMAND_SIDEBAND} command_t;
  command_t command = COMMAND_NONE;

  always @(posedge clk) begin
    if (rst_n) begin
      if (code_rd_en && command != COMMAND_REPLICA) misuse <= misuse + 1;
      if ((burst_rd_en || (|rep_en && !(|rep_we))) && command != COMMAND_SIDEBAND) misuse <= misuse + 1;
      if (|rep_we && command != COMMAND_REPLICA) misuse <= misuse + 1;
      if (!busy && !done && (code_rd_en || burst_rd_en || |fft_p0_en || |fft_p1_en || |rep_en || out_valid)) begin
        misuse <= misuse + 1;
      end
    end
  end

  // Count the datapath clock edges that occur while no command runs
  int gated_edges = 0;
  logic idle_window = 1'b0;

  always @(posedge u_dut.datapath_clk) begin
    if (idle_window) gated_edges <= gated_edges + 1;
  end

  // Check the streamed output of a sideband against the reference
  int out_count = 0;
  int out_errors = 0;
  logic expect_lower = 1'b0;

  always @(posedge clk) begin
    if (out_valid) begin
      logic [127:0] expected;
      logic [127:0] actual;
      expected = expect_lower ? lower_expected[out_a] : upper_expected[out_a];
      actual = {out_im[3], out_re[3], out_im[2], out_re[2], out_im[1], out_re[1], out_im[0], out_re[0]};
      if (out_a != 9'(out_count)) begin
        out_errors <= out_errors + 1;
        $display("%0d: output a = %0d, expected %0d", cycle, out_a, out_count);
      end
      if (out_sideband != expect_lower) begin
        out_errors <= out_errors + 1;
        $display("%0d: out_sideband = %0d", cycle, out_sideband);
      end
      if (actual !== expected) begin
        out_errors <= out_errors + 1;
        if (out_errors < 8) begin
          $display("%0d: a = %0d got %032h expected %032h", cycle, out_a, actual, expected);
        end
      end
      out_count <= out_count + 1;
    end
  end

  // Run one command and return its cycles from the start pulse to the done pulse
  task automatic run_command(input logic replica_command, output int cycles);
    int start_cycle;
    int watchdog;
    @(negedge clk);
    command = replica_command ? COMMAND_REPLICA : COMMAND_SIDEBAND;
    idle_window = 1'b0;
    start_replica = replica_command;
    start_sideband = !replica_command;
    start_cycle = cycle;
    @(negedge clk);
    start_replica = 1'b0;
    start_sideband = 1'b0;
    if (!busy) begin
      errors++;
      $display("busy did not rise in the cycle after the start");
    end
    watchdog = 0;
    while (!done && watchdog < 20000) begin
      if (!busy) begin
        errors++;
        $display("%0d: busy fell before done", cycle);
        break;
      end
      @(negedge clk);
      watchdog++;
    end
    if (!done) begin
      errors++;
      $display("command did not finish");
    end
    cycles = cycle - start_cycle;
    @(negedge clk);
    if (done || busy) begin
      errors++;
      $display("done is not a single pulse or busy stays high");
    end
    command = COMMAND_NONE;
    repeat (3) @(negedge clk);
    idle_window = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  initial begin
    string folder;
    int replica_cycles;
    int upper_cycles;
    int lower_cycles;
    int again_cycles;
    int replica_errors;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    $readmemh({folder, "/code.hex"}, code_mem);
    $readmemh({folder, "/burst.hex"}, burst_words);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/replica.hex"}, replica_expected);
    $readmemh({folder, "/upper.hex"}, upper_expected);
    $readmemh({folder, "/lower.hex"}, lower_expected);
    for (int n = 0; n < 2048; n++) begin
      burst_mem[n / 512][n % 512] = burst_words[n];
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 512; r++) begin
        fft_mem[b][r] = $urandom;
        if (b < 2) rep_mem[b][r] = $urandom;
      end
    end
    $display("case %s: SRCH_OFFSET %0d, step 0x%08h", folder, settings[0], settings[1]);

    // Reset; a four-state simulator also shows any control output left unknown
    repeat (5) @(negedge clk);
    if (busy || done || out_valid || code_rd_en || burst_rd_en || |fft_p0_en || |fft_p1_en || |rep_en) begin
      errors++;
      $display("an output is active in reset");
    end
    if ($isunknown({busy, done, out_valid, out_sideband, out_a, code_rd_en, code_rd_addr, burst_rd_en, burst_rd_row,
                    fft_p0_en, fft_p0_we, fft_p0_addr, fft_p1_en, fft_p1_addr, rep_en, rep_we, rep_addr})) begin
      errors++;
      $display("a control output is unknown in reset");
    end
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Replica spectrum
    $display("building the replica spectrum");
    srch_offset = settings[0][12:0];
    run_command(1'b1, replica_cycles);
    srch_offset = ~srch_offset;
    replica_errors = 0;
    for (int k = 0; k < 1024; k++) begin
      if (rep_mem[k / 512][k % 512] !== replica_expected[k]) begin
        if (replica_errors < 8) begin
          $display("replica word %0d is %08h, expected %08h", k, rep_mem[k / 512][k % 512], replica_expected[k]);
        end
        replica_errors++;
      end
    end
    $display("replica: %0d cycles, %0d of 1024 words wrong", replica_cycles, replica_errors);

    // Upper then lower sideband of one bin
    nco_step = settings[1];
    sideband = 1'b0;
    expect_lower = 1'b0;
    $display("upper sideband");
    run_command(1'b0, upper_cycles);
    $display("upper sideband: %0d cycles, %0d points out, %0d errors", upper_cycles, out_count, out_errors);
    if (out_count != 512) errors++;
    errors += out_errors;
    out_count = 0;
    out_errors = 0;

    sideband = 1'b1;
    expect_lower = 1'b1;
    $display("lower sideband");
    run_command(1'b0, lower_cycles);
    $display("lower sideband: %0d cycles, %0d points out, %0d errors", lower_cycles, out_count, out_errors);
    if (out_count != 512) errors++;
    errors += out_errors;

    // Reset in the middle of an upper sideband, then run it again from the kept replica banks
    $display("reset in the middle of an upper sideband");
    sideband = 1'b0;
    expect_lower = 1'b0;
    out_count = 0;
    out_errors = 0;
    @(negedge clk);
    command = COMMAND_SIDEBAND;
    idle_window = 1'b0;
    start_sideband = 1'b1;
    @(negedge clk);
    start_sideband = 1'b0;
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    command = COMMAND_NONE;
    repeat (3) begin
      @(negedge clk);
      if (busy || done || out_valid || code_rd_en || burst_rd_en || |fft_p0_en || |fft_p1_en || |rep_en) begin
        errors++;
        $display("%0d: an output is active in reset", cycle);
      end
    end
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (busy || out_count != 0) begin
      errors++;
      $display("the aborted sideband left busy set or gave %0d points", out_count);
    end
    run_command(1'b0, again_cycles);
    $display("upper sideband after reset: %0d cycles, %0d points out, %0d errors", again_cycles, out_count, out_errors);
    if (out_count != 512) errors++;
    errors += out_errors;

    // Check the pipeline from bank read to bank write against the specification's limit
    begin
      int slowest_first;
      int slowest;
      int fastest;
      slowest_first = 0;
      slowest = 0;
      fastest = 1000;
      foreach (first_stage_latency[n]) begin
        slowest_first = first_stage_latency[n] > slowest_first ? first_stage_latency[n] : slowest_first;
      end
      foreach (stage_latency[n]) begin
        slowest = stage_latency[n] > slowest ? stage_latency[n] : slowest;
        fastest = stage_latency[n] < fastest ? stage_latency[n] : fastest;
      end
      $display("latency: first forward stage %0d cycles from burst read to FFT write in %0d sidebands",
               slowest_first, first_stage_latency.size());
      $display("latency: other stages %0d to %0d cycles from FFT read to FFT write in %0d passes",
               fastest, slowest, stage_latency.size());
      if (first_stage_latency.size() == 0 || slowest_first > LATENCY_LIMIT) begin
        errors++;
        $display("latency: the first forward stage exceeds %0d cycles", LATENCY_LIMIT);
      end
      if (stage_latency.size() == 0 || slowest > LATENCY_LIMIT) begin
        errors++;
        $display("latency: a stage exceeds %0d cycles", LATENCY_LIMIT);
      end
      $display("FIGURE first_stage_latency %0d", slowest_first);
      $display("FIGURE stage_latency %0d", slowest);
    end

    errors += replica_errors + conflicts + misuse;
    $display("memory conflicts %0d, port misuse %0d, datapath clock edges while idle %0d",
             conflicts, misuse, gated_edges);
    if (gated_edges != 0) errors++;
    $display("FIGURE replica_cycles %0d", replica_cycles);
    $display("FIGURE sideband_cycles %0d", upper_cycles);
    if (errors != 0) begin
      $fatal(1, "acq_fft unit test FAILED with %0d errors", errors);
    end
    $display("acq_fft unit test PASSED");
    $finish;
  end

endmodule
