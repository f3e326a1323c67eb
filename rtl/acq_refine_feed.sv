// Refine pass feed

module acq_refine_feed
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              prime,
  input  logic              start,
  input  logic [12:0]       centre,
  output logic              ready,

  output logic              code_rd_en,
  output logic [7:0]        code_rd_addr,
  input  logic [31:0]       code_rd_data,

  output logic [3:0]        burst_rd_en,
  output logic [8:0]        burst_rd_row,
  input  logic [3:0][31:0]  burst_rd_data,

  output logic              chip_valid,
  output logic              chip,
  output logic              word_valid,
  output logic [31:0]       word
);

  localparam int WORDS = 2048;

  // Request flop to output flop: wrapper, macro, raw capture, bank select
  localparam int READ_LATENCY = 4;

  // Steps of the request side, counted from the first cycle after start
  localparam int CHIP_LEAD = (GROUPS >= READ_LATENCY) ? 0 : READ_LATENCY - GROUPS;
  localparam int WORD_LEAD = CHIP_LEAD + GROUPS - READ_LATENCY;
  localparam int LAST_STEP = CHIP_LEAD + GROUPS + WORDS - 1;

  // First chip of a pass, and the lowest first chip of the pass after it
  localparam logic [12:0] FIRST_OFFSET = 13'(HALF_GROUPS - GROUPS);
  localparam logic [12:0] AHEAD_OFFSET = 13'(2 * HALF_GROUPS - 2 * GROUPS);

  // Read tags
  localparam logic [1:0] TAG_WINDOW = 2'd3;

  logic [12:0] first_chip;
  logic [7:0]  ahead_next;
  logic        start_shift;

  logic        streaming;
  logic [11:0] step;
  logic [10:0] word_number;

  logic [31:0] window_low;
  logic [31:0] window_high;
  logic [31:0] window_next;
  logic        next_full;
  logic        next_pending;
  logic [7:0]  window_word;
  logic [4:0]  chip_index;

  logic [2:0][31:0] ahead_words;
  logic [7:0]  ahead_word;
  logic [1:0]  ahead_issued;

  logic        chip_emit;
  logic        word_request;
  logic        window_fetch;
  logic        ahead_fetch;

  logic        code_tag_valid;
  logic [1:0]  code_tag;
  logic [2:0]  code_valid_delay;
  logic [2:0][1:0] code_tag_delay;
  logic [31:0] code_data_q;

  logic        burst_tag_valid;
  logic [1:0]  burst_tag;
  logic [2:0]  burst_valid_delay;
  logic [2:0][1:0] burst_bank_delay;
  logic [3:0][31:0] burst_data_q;

  // Place the pass in the fetched words
  assign first_chip = centre + FIRST_OFFSET;
  assign ahead_next = 8'((centre + AHEAD_OFFSET) >> 5);
  assign start_shift = first_chip[12:5] != ahead_word;

  // Decode the request side
  assign chip_emit = streaming && (CHIP_LEAD == 0 || step >= 12'(CHIP_LEAD));
  assign word_request = streaming && (WORD_LEAD == 0 || step >= 12'(WORD_LEAD)) && step < 12'(WORD_LEAD + WORDS);
  assign window_fetch = streaming && !next_full && !next_pending;
  assign ahead_fetch = !window_fetch && ahead_issued != 2'd3;

  assign ready = !streaming && ahead_issued == 2'd3 && !code_tag_valid && code_valid_delay == 3'b000
                 && !prime && !start;

  // Count the steps of a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      step <= '0;
      word_number <= '0;
    end else if (start) begin
      streaming <= 1'b1;
      step <= '0;
      word_number <= '0;
    end else if (streaming) begin
      step <= step + 12'd1;
      if (step == 12'(LAST_STEP)) streaming <= 1'b0;
      if (word_request) word_number <= word_number + 11'd1;
    end
  end

  // Keep the chip window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      next_pending <= 1'b0;
      window_word <= '0;
      chip_index <= '0;
    end else begin
      if (start) begin
        chip_index <= first_chip[4:0];
        if (start_shift) begin
          window_low <= ahead_words[1];
          window_high <= ahead_words[2];
          next_full <= 1'b0;
          window_word <= ahead_word + 8'd1;
        end else begin
          window_low <= ahead_words[0];
          window_high <= ahead_words[1];
          window_next <= ahead_words[2];
          next_full <= 1'b1;
          window_word <= ahead_word;
        end
      end else if (chip_emit) begin
        chip_index <= chip_index + 5'd1;
        if (chip_index == 5'd31) begin
          window_low <= window_high;
          window_high <= window_next;
          next_full <= 1'b0;
          window_word <= window_word + 8'd1;
        end
      end

      if (window_fetch) next_pending <= 1'b1;

      if (code_valid_delay[2] && code_tag_delay[2] == TAG_WINDOW) begin
        window_next <= code_data_q;
        next_full <= 1'b1;
        next_pending <= 1'b0;
      end
    end
  end

  // Fetch the first words of the next pass
  // Each pass fetches three words ahead for the one after it, because the next centre is known only
  // at pass_done. The next first chip lies at most G chips above the lowest possible one, so the pass
  // always begins in the first or second of these words and there is no code read before its first chip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_word <= '0;
      ahead_issued <= 2'd3;
    end else if (prime) begin
      ahead_word <= first_chip[12:5];
      ahead_issued <= 2'd0;
    end else if (start) begin
      ahead_word <= ahead_next;
      ahead_issued <= 2'd0;
    end else if (ahead_fetch) begin
      ahead_issued <= ahead_issued + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid_delay[2] && code_tag_delay[2] != TAG_WINDOW)
      ahead_words[code_tag_delay[2]] <= code_data_q;
  end

  // Issue code reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_tag_valid <= 1'b0;
      code_tag <= '0;
      code_rd_addr <= '0;
    end else begin
      code_tag_valid <= 1'b0;
      if (window_fetch) begin
        code_tag_valid <= 1'b1;
        code_tag <= TAG_WINDOW;
        code_rd_addr <= window_word + 8'd2;
      end else if (ahead_fetch && !prime && !start) begin
        code_tag_valid <= 1'b1;
        code_tag <= ahead_issued;
        code_rd_addr <= ahead_word + 8'(ahead_issued);
      end
    end
  end

  assign code_rd_en = code_tag_valid;

  // Take code data two edges after the wrapper, with no logic in front
  always_ff @(posedge clk) begin
    code_data_q <= code_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid_delay <= '0;
    end else begin
      code_valid_delay <= {code_valid_delay[1:0], code_tag_valid};
    end
    code_tag_delay <= {code_tag_delay[1:0], code_tag};
  end

  // Issue burst reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_tag_valid <= 1'b0;
      burst_tag <= '0;
      burst_rd_row <= '0;
    end else begin
      burst_tag_valid <= word_request;
      burst_tag <= word_number[10:9];
      burst_rd_row <= word_number[8:0];
    end
  end

  always_comb begin
    burst_rd_en = '0;
    burst_rd_en[burst_tag] = burst_tag_valid;
  end

  always_ff @(posedge clk) begin
    burst_data_q <= burst_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid_delay <= '0;
    end else begin
      burst_valid_delay <= {burst_valid_delay[1:0], burst_tag_valid};
    end
    burst_bank_delay <= {burst_bank_delay[1:0], burst_tag};
  end

  // Drive the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip <= 1'b0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      chip_valid <= chip_emit;
      chip <= chip_emit ? window_low[chip_index] : 1'b0;
      word_valid <= burst_valid_delay[2];
      word <= burst_valid_delay[2] ? burst_data_q[burst_bank_delay[2]] : '0;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has been seen, since a random power-up state can trip them before that
  bit reset_seen;
  always @(posedge clk) reset_seen <= reset_seen || !rst_n;

  // Check that a pass starts with its words fetched and never runs out of them
  always_ff @(posedge clk)
    if (rst_n && reset_seen) begin
      if (start) assert (!streaming && ahead_issued == 2'd3 && !code_tag_valid && code_valid_delay == 3'b000);
      if (chip_emit && chip_index == 5'd31) assert (next_full);
    end
`endif

endmodule
