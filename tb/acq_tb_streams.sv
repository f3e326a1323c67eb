// Code and sample link drivers
`timescale 1ns/1ps

module acq_tb_code_link (
  input  logic        clk,
  output logic [31:0] code_data,
  output logic        code_valid,
  input  logic        code_ready
);
  import acq_tb_pkg::*;

  logic [31:0] words [256];

  // stream state, set by start()
  int next_index = 0;
  int remaining = 0;
  int gap_percent = 0;

  // handshakes since the last start()
  int accepted = 0;
  int first_accept_edge = 0;

  // expected code_ready: 0, 1, or 2 for either
  int expect_ready = 2;

  bit taken = 1'b0;

  initial begin
    code_data = '0;
    code_valid = 1'b0;
    foreach (words[i]) words[i] = '0;
  end

  task automatic to_drive();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic start(input int first_index, input int count, input int gaps);
    next_index = first_index;
    remaining = count;
    gap_percent = gaps;
    accepted = 0;
    first_accept_edge = 0;
  endtask

  task automatic stop();
    remaining = 0;
  endtask

  // Send words in order and wait until every one is taken.
  task automatic send(input int first_index, input int count, input int gaps, input int limit_cycles);
    int cycles;
    start(first_index, count, gaps);
    cycles = 0;
    while (remaining > 0 && cycles < limit_cycles) begin
      to_drive();
      cycles++;
    end
    if (remaining > 0) fail($sformatf("code link took %0d of %0d words", accepted, count));
    stop();
    to_drive();
  endtask

  // Take the handshake just before each edge.
  always begin
    @(posedge clk);
    #(period_ns - sample_lead_ns);
    taken = code_valid && code_ready === 1'b1;
    if (taken) begin
      accepted++;
      if (accepted == 1) first_accept_edge = core_edge + 1;
      next_index++;
      remaining--;
    end
    if (expect_ready != 2 && code_ready !== expect_ready[0])
      fail($sformatf("code_ready is %b, expected %0d", code_ready, expect_ready));
  end

  // Offer the next word after each edge and hold it until taken.
  always begin
    @(posedge clk);
    #(drive_delay_ns);
    if (remaining <= 0) begin
      code_valid = 1'b0;
      code_data = random_word();
    end
    else if (!code_valid || taken) begin
      if (gap_percent > 0 && random_chance(gap_percent)) begin
        code_valid = 1'b0;
        code_data = random_word();
      end
      else begin
        code_valid = 1'b1;
        code_data = words[next_index % 256];
      end
    end
  end

endmodule


module acq_tb_sample_link (
  input  logic        clk,
  output logic [31:0] sample_data,
  output logic        sample_valid
);
  import acq_tb_pkg::*;

  logic [31:0] words [2048];

  // stream state: a count of burst words, or random words while remaining is negative
  int next_index = 0;
  int remaining = 0;
  int gap_percent = 0;
  bit random_words = 1'b0;

  // edges at which words were offered since the last start
  int word_edges [$];

  initial begin
    sample_data = '0;
    sample_valid = 1'b0;
    foreach (words[i]) words[i] = '0;
  end

  // cycle timing
  real last_edge_ns = 0.0;

  always @(posedge clk) last_edge_ns = $realtime;

  task automatic to_sample();
    real target;
    target = last_edge_ns + period_ns - sample_lead_ns;
    if (target <= $realtime + 0.0005) target += period_ns;
    #(target - $realtime);
  endtask

  task automatic start_burst(input int count, input int gaps);
    word_edges.delete();
    next_index = 0;
    random_words = 1'b0;
    gap_percent = gaps;
    remaining = count;
  endtask

  // Offer count random words, or random words until stop() when count is negative.
  task automatic start_random(input int count, input int gaps);
    word_edges.delete();
    random_words = 1'b1;
    gap_percent = gaps;
    remaining = count;
  endtask

  task automatic stop();
    remaining = 0;
  endtask

  function automatic int words_from(input int edge_number);
    int count = 0;
    foreach (word_edges[i]) if (word_edges[i] >= edge_number) count++;
    return count;
  endfunction

  // Send the first count burst words and wait until the last one is taken.
  task automatic send_burst(input int count, input int gaps);
    start_burst(count, gaps);
    while (remaining > 0) to_sample();
    to_sample();
  endtask

  task automatic send_random(input int count, input int gaps);
    start_random(count, gaps);
    while (remaining > 0) to_sample();
    to_sample();
  endtask

  // Offer a word after each edge. Data change on idle cycles too.
  always begin
    @(posedge clk);
    #(drive_delay_ns);
    if (remaining != 0 && !(gap_percent > 0 && random_chance(gap_percent))) begin
      sample_valid = 1'b1;
      sample_data = random_words ? random_word() : words[next_index % 2048];
      next_index++;
      word_edges.push_back(core_edge + 1);
      if (remaining > 0) remaining--;
    end
    else begin
      sample_valid = 1'b0;
      sample_data = random_word();
    end
  end

endmodule
