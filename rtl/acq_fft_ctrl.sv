// FFT correlator control

module acq_fft_ctrl (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start_replica,
  input  logic                start_sideband,
  input  logic                sideband,
  input  logic [12:0]         srch_offset,
  output logic                busy,
  output logic                done,
  output logic                gate_enable,

  // code store and chip window
  output logic                code_rd_en,
  output logic [7:0]          code_rd_addr,
  output logic                window_shift,
  output logic                window_load,
  output logic                window_advance,
  output logic [4:0]          window_position,

  // burst store and NCO
  output logic                burst_rd_en,
  output logic [8:0]          burst_rd_row,
  output logic                nco_load_unit,
  output logic                nco_load_multiples,
  output logic                nco_advance,

  // FFT banks
  output logic [3:0]          fft_p0_en,
  output logic [3:0]          fft_p0_we,
  output logic [3:0][8:0]     fft_p0_addr,
  output logic [3:0]          fft_p1_en,
  output logic [3:0][8:0]     fft_p1_addr,
  output logic [3:0][3:0]     write_select,
  output logic                write_chips,

  // replica banks
  output logic [1:0]          rep_en,
  output logic [1:0]          rep_we,
  output logic [1:0][8:0]     rep_addr,

  // twiddle ROM
  output logic [9:0]          twiddle_index,

  // operand selects, one cycle after capture
  output logic [1:0][3:0]     select_u,
  output logic [1:0][3:0]     select_v,
  output logic [1:0][3:0]     select_m,
  output logic                use_average,
  output logic                forward,
  output logic                inverse,
  output logic [1:0][4:0]     cos_select,
  output logic [1:0][3:0]     sin_select,
  output logic [1:0]          negate_cos,
  output logic [1:0]          negate_sin,
  output logic [3:0]          store_select_low,
  output logic [3:0]          store_select_high,
  output logic                store_pair,

  // last inverse stage
  output logic                out_valid,
  output logic                out_sideband,
  output logic [8:0]          out_a
);

  // Pass kinds: replica load, forward stage, forward stage fed by the averager, multiply, inverse stage,
  // replica store
  localparam logic [2:0] KIND_LOAD = 3'd0;
  localparam logic [2:0] KIND_FORWARD = 3'd1;
  localparam logic [2:0] KIND_AVERAGE = 3'd2;
  localparam logic [2:0] KIND_MULTIPLY = 3'd3;
  localparam logic [2:0] KIND_INVERSE = 3'd4;
  localparam logic [2:0] KIND_STORE = 3'd5;

  // Offset of each word's bank from the bank of word a, and the word index of each offset
  localparam logic [3:0][1:0] WORD_OF_OFFSET_EVEN = {2'd1, 2'd2, 2'd3, 2'd0};
  localparam logic [3:0][1:0] WORD_OF_OFFSET_ODD = {2'd2, 2'd1, 2'd3, 2'd0};

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PROLOGUE,
    STATE_SETUP,
    STATE_ISSUE,
    STATE_DRAIN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [3:0] stage;
    logic [9:0] index;
    logic [1:0] base;
    logic       bin_zero;
    logic       bin_upper;
    logic       bin_half;
  } operation_t;

  state_t      state;
  logic        replica;
  logic [2:0]  kind;
  logic [3:0]  stage;
  logic [10:0] count;
  logic [10:0] index;
  logic [3:0]  drain;
  logic [4:0]  offset;
  logic [7:0]  fetch_pointer;
  logic [1:0]  fetch_pending;
  logic [1:0]  burst_pending;

  operation_t  issue;
  operation_t  pipe [1:7];
  logic        write_valid;
  logic [2:0]  write_kind;
  logic [3:0]  write_stage;
  logic [9:0]  write_index;
  logic [1:0]  write_base;

  logic        last_issue;
  logic        final_pass;
  logic [3:0]  drain_cycles;
  logic [2:0]  next_kind;
  logic [3:0]  next_stage;
  logic        fetch;
  logic        issue_load;
  logic [9:0]  bin;
  logic [2:0]  first_cos;
  logic [2:0]  first_sin;
  logic [4:0]  second_cos;
  logic [3:0]  second_sin;
  logic        second_negate_cos;
  logic [8:0]  bin_mirror;

  // Word address of the first word of an operation. The store pass walks the bins in bit-reversed order.
  function automatic logic [10:0] first_word(input logic [2:0] pass_kind, input logic [3:0] pass_stage,
                                             input logic [9:0] operation_index);
    logic [10:0] word;
    int low;
    word = 11'd0;
    if (pass_kind == KIND_MULTIPLY) begin
      word = {operation_index, 1'b0};
    end else if (pass_kind == KIND_STORE) begin
      for (int b = 0; b < 9; b++) begin
        word[10-b] = operation_index[b];
      end
    end else begin
      low = pass_stage == 4'd10 ? 9 : int'(pass_stage);
      for (int b = 0; b < 11; b++) begin
        if (b >= low + 2) begin
          word[b] = operation_index[b-2];
        end else if (b < low && b < 10) begin
          word[b] = operation_index[b];
        end
      end
    end
    return word;
  endfunction

  function automatic logic [1:0] bank_of(input logic [10:0] word);
    return {^word, ^(word & 11'h555)};
  endfunction

  // Rows of the four words a, a + h, a + T and a + h + T of a butterfly pair
  function automatic logic [3:0][8:0] pair_rows(input logic [3:0] pass_stage, input logic [10:0] word);
    logic [10:0] span;
    logic [10:0] second;
    logic [3:0][8:0] rows;
    span = 11'd1 << pass_stage;
    second = pass_stage == 4'd10 ? 11'd512 : 11'd1 << (pass_stage + 4'd1);
    for (int i = 0; i < 4; i++) begin
      rows[i] = 9'((word | (i[0] ? span : 11'd0) | (i[1] ? second : 11'd0)) >> 2);
    end
    return rows;
  endfunction

  function automatic logic [3:0] one_hot(input logic [1:0] value);
    return 4'b0001 << value;
  endfunction

  function automatic logic [1:0] word_of_bank(input logic odd_stage, input logic [1:0] offset_value);
    if (odd_stage) begin
      return WORD_OF_OFFSET_ODD[offset_value];
    end
    return WORD_OF_OFFSET_EVEN[offset_value];
  endfunction

  // Issue stage
  always_comb begin
    logic [10:0] word;
    word = first_word(kind, stage, index[9:0]);
    for (int b = 0; b < 10; b++) begin
      bin[9-b] = index[b];
    end
    bin_mirror = 9'd0 - bin[8:0];
    issue.valid = state == STATE_ISSUE && !index[10];
    issue.kind = kind;
    issue.stage = stage;
    issue.index = index[9:0];
    issue.base = bank_of(word);
    issue.bin_zero = bin == 10'd0;
    issue.bin_upper = bin[9];
    issue.bin_half = bin == 10'd512;
  end

  assign last_issue = count == (kind == KIND_MULTIPLY ? 11'd1023 : kind == KIND_AVERAGE ? 11'd512 : 11'd511);
  assign final_pass = kind == KIND_STORE || (kind == KIND_INVERSE && stage == 4'd10);
  assign issue_load = state == STATE_ISSUE && kind == KIND_LOAD;

  // Wait after each pass until its last write has been presented, so that the next pass reads only finished
  // words. A load writes one cycle after its issue, a butterfly eight cycles, an averaged butterfly seven and
  // a store five. The last pass of a command also waits for its last output.
  always_comb begin
    if (kind == KIND_LOAD) begin
      drain_cycles = 4'd0;
    end else if (kind == KIND_STORE) begin
      drain_cycles = 4'd5;
    end else if (kind == KIND_AVERAGE) begin
      drain_cycles = 4'd6;
    end else if (final_pass) begin
      drain_cycles = 4'd8;
    end else begin
      drain_cycles = 4'd7;
    end
  end

  // Order of the passes
  always_comb begin
    next_kind = kind;
    next_stage = stage;
    case (kind)
      KIND_LOAD: begin
        next_kind = KIND_FORWARD;
        next_stage = 4'd10;
      end
      KIND_AVERAGE: begin
        next_kind = KIND_FORWARD;
        next_stage = 4'd9;
      end
      KIND_FORWARD: begin
        if (stage != 4'd0) begin
          next_stage = stage - 4'd1;
        end else if (replica) begin
          next_kind = KIND_STORE;
        end else begin
          next_kind = KIND_MULTIPLY;
        end
      end
      KIND_MULTIPLY: begin
        next_kind = KIND_INVERSE;
        next_stage = 4'd0;
      end
      default: begin
        next_stage = stage + 4'd1;
      end
    endcase
  end

  // Command and pass sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      replica <= 1'b0;
      kind <= KIND_LOAD;
      stage <= 4'd0;
      count <= 11'd0;
      index <= 11'd0;
      drain <= 4'd0;
      offset <= 5'd0;
      busy <= 1'b0;
      done <= 1'b0;
      out_sideband <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          count <= 11'd0;
          if (start_replica) begin
            state <= STATE_PROLOGUE;
            replica <= 1'b1;
            offset <= srch_offset[4:0];
            busy <= 1'b1;
          end else if (start_sideband) begin
            state <= STATE_SETUP;
            replica <= 1'b0;
            out_sideband <= sideband;
            busy <= 1'b1;
          end
        end
        STATE_PROLOGUE: begin
          count <= count + 11'd1;
          if (count == 11'd5) begin
            state <= STATE_ISSUE;
            kind <= KIND_LOAD;
            stage <= 4'd0;
            count <= 11'd0;
            index <= 11'd0;
          end
        end
        STATE_SETUP: begin
          count <= count + 11'd1;
          if (count == 11'd1) begin
            state <= STATE_ISSUE;
            kind <= KIND_AVERAGE;
            stage <= 4'd10;
            count <= 11'd0;
            index <= 11'h7ff;
          end
        end
        STATE_ISSUE: begin
          count <= count + 11'd1;
          index <= index + 11'd1;
          if (last_issue) begin
            if (drain_cycles == 4'd0) begin
              kind <= next_kind;
              stage <= next_stage;
              count <= 11'd0;
              index <= 11'd0;
            end else begin
              state <= STATE_DRAIN;
              drain <= drain_cycles - 4'd1;
            end
          end
        end
        STATE_DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == 4'd0) begin
            count <= 11'd0;
            index <= 11'd0;
            if (final_pass) begin
              state <= STATE_IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end else begin
              state <= STATE_ISSUE;
              kind <= next_kind;
              stage <= next_stage;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Open the datapath clock while a command runs and while in reset
  assign gate_enable = busy || !rst_n;

  // Fetch three code words ahead of the load, then one after each advance
  assign window_position = offset + {index[2:0], 2'b00};
  assign window_advance = issue_load && window_position[4:2] == 3'b111;
  assign fetch = (state == STATE_PROLOGUE && count < 11'd3) || window_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 8'd0;
      code_rd_en <= 1'b0;
      code_rd_addr <= 8'd0;
      fetch_pending <= 2'b00;
    end else begin
      if (state == STATE_IDLE) begin
        fetch_pointer <= srch_offset[12:5];
      end else if (fetch) begin
        fetch_pointer <= fetch_pointer + 8'd1;
      end
      code_rd_en <= fetch;
      code_rd_addr <= fetch_pointer;
      fetch_pending <= {fetch_pending[0], code_rd_en};
    end
  end

  // The last prologue word is captured in the last prologue cycle, before any load fetch
  assign window_shift = fetch_pending[1] && state == STATE_PROLOGUE;
  assign window_load = fetch_pending[1] && state != STATE_PROLOGUE;

  // Read four burst words a cycle, one cycle ahead of the averaged stage's operations, whose pair stage
  // stands in front of the butterfly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_rd_en <= 1'b0;
      burst_rd_row <= 9'd0;
      burst_pending <= 2'b00;
    end else begin
      burst_rd_en <= state == STATE_ISSUE && kind == KIND_AVERAGE && count < 11'd512;
      burst_rd_row <= count[8:0];
      burst_pending <= {burst_pending[0], burst_rd_en};
    end
  end

  assign nco_load_unit = state == STATE_SETUP && count == 11'd0;
  assign nco_load_multiples = state == STATE_SETUP && count == 11'd1;
  assign nco_advance = burst_pending[1];

  // Read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_p1_en <= 4'd0;
      fft_p1_addr <= '0;
      twiddle_index <= 10'd0;
    end else begin
      logic [10:0] word;
      logic [3:0][8:0] rows;
      word = first_word(kind, stage, index[9:0]);
      rows = pair_rows(stage, word);
      fft_p1_en <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        logic [1:0] offset_value;
        offset_value = 2'(b) ^ issue.base;
        fft_p1_addr[b] <= 9'd0;
        if (issue.valid) begin
          case (kind)
            KIND_FORWARD, KIND_INVERSE: begin
              fft_p1_en[b] <= 1'b1;
              fft_p1_addr[b] <= rows[word_of_bank(stage[0], offset_value)];
            end
            KIND_MULTIPLY: begin
              fft_p1_en[b] <= offset_value == 2'd0 || offset_value == 2'd3;
              fft_p1_addr[b] <= index[9:1];
            end
            KIND_STORE: begin
              // Read word 1, which holds bin 1,024, beside words 0 and 2 in the first store cycle
              fft_p1_en[b] <= offset_value == 2'd0 || offset_value == 2'd2
                              || (offset_value == 2'd3 && index[8:0] == 9'd0);
              fft_p1_addr[b] <= offset_value == 2'd3 ? 9'd0 : word[10:2];
            end
            default: begin
            end
          endcase
        end
      end
      twiddle_index <= {1'b0, index[8:0]} << (4'd10 - stage);
    end
  end

  // Operation pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        pipe[k] <= '0;
      end
    end else begin
      pipe[1] <= issue;

      // Load writes leave from the issue stage and must not come out of the pipeline again
      pipe[1].valid <= issue.valid && kind != KIND_LOAD;
      for (int k = 2; k <= 7; k++) begin
        pipe[k] <= pipe[k-1];
      end

      // Averaged writes leave from stage 6, since the butterfly passes their results on a cycle early
      pipe[7].valid <= pipe[6].valid && pipe[6].kind != KIND_AVERAGE;
    end
  end

  // Operand selects, set one cycle after the read data are captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_u <= '0;
      select_v <= '0;
      select_m <= '0;
      use_average <= 1'b0;
      forward <= 1'b0;
      inverse <= 1'b0;
      first_cos <= 3'd0;
      first_sin <= 3'd0;
      second_cos <= 5'd0;
      second_sin <= 4'd0;
      second_negate_cos <= 1'b0;
      negate_sin <= 2'b00;
      store_select_low <= 4'd0;
      store_select_high <= 4'd0;
      store_pair <= 1'b0;
    end else begin
      logic [1:0] first_offset;
      logic [1:0] second_offset;
      first_offset = pipe[3].stage[0] ? 2'd2 : 2'd3;
      second_offset = pipe[3].stage[0] ? 2'd3 : 2'd2;
      // Let the averager's pairs through one cycle ahead of the other selects, into its pair stage
      use_average <= pipe[2].kind == KIND_AVERAGE;

      // Mark the averaged stage by both modes at once
      forward <= pipe[3].kind == KIND_FORWARD || pipe[3].kind == KIND_AVERAGE;
      inverse <= pipe[3].kind == KIND_INVERSE || pipe[3].kind == KIND_AVERAGE;
      store_select_low <= one_hot(pipe[3].base);
      store_select_high <= one_hot(pipe[3].base ^ 2'd2);
      store_pair <= pipe[3].index[8:0] == 9'd0;
      second_negate_cos <= 1'b0;
      negate_sin <= 2'b00;
      if (pipe[3].kind == KIND_MULTIPLY) begin
        select_u[0] <= one_hot(pipe[3].base);
        select_v[0] <= 4'd0;
        select_m[0] <= one_hot(pipe[3].base);
        select_u[1] <= one_hot(pipe[3].base ^ 2'd3);
        select_v[1] <= 4'd0;
        select_m[1] <= one_hot(pipe[3].base ^ 2'd3);

        // Take bin k from replica word k and bin k + 1024 from the conjugate of word 1024 - k. Word 0 holds
        // the real parts of bins 0 and 1024.
        if (pipe[3].bin_zero) begin
          first_cos <= 3'b010;
          first_sin <= 3'b000;
          second_cos <= 5'b10000;
          second_sin <= 4'b0000;
        end else begin
          first_cos <= pipe[3].bin_upper ? 3'b100 : 3'b010;
          first_sin <= pipe[3].bin_upper ? 3'b100 : 3'b010;
          second_cos <= pipe[3].bin_half || !pipe[3].bin_upper ? 5'b01000 : 5'b00100;
          second_sin <= pipe[3].bin_half || !pipe[3].bin_upper ? 4'b1000 : 4'b0100;
          negate_sin[1] <= 1'b1;
        end
      end else begin
        select_u[0] <= one_hot(pipe[3].base);
        select_v[0] <= one_hot(pipe[3].base ^ first_offset);
        select_u[1] <= one_hot(pipe[3].base ^ second_offset);
        select_v[1] <= one_hot(pipe[3].base ^ 2'd1);
        if (pipe[3].kind == KIND_INVERSE) begin
          select_m[0] <= one_hot(pipe[3].base ^ first_offset);
          select_m[1] <= one_hot(pipe[3].base ^ 2'd1);
        end else begin
          select_m[0] <= one_hot(pipe[3].base);
          select_m[1] <= one_hot(pipe[3].base ^ second_offset);
        end

        // Leave the bank words out of the averaged stage's operands
        if (pipe[3].kind == KIND_AVERAGE) begin
          select_u <= '0;
          select_v <= '0;
          select_m <= '0;
        end

        // The second butterfly of span 1,024 takes twiddle k + 512, which is -j times twiddle k
        first_cos <= 3'b001;
        first_sin <= 3'b001;
        negate_sin[0] <= pipe[3].kind == KIND_INVERSE;
        if (pipe[3].stage == 4'd10) begin
          second_cos <= 5'b00010;
          second_sin <= 4'b0010;
          second_negate_cos <= 1'b1;
        end else begin
          second_cos <= 5'b00001;
          second_sin <= 4'b0001;
        end
        negate_sin[1] <= pipe[3].kind == KIND_INVERSE;
      end
    end
  end

  // The first butterfly never takes the swapped twiddle or bin 1,024
  assign cos_select[0] = {1'b0, first_cos[2:1], 1'b0, first_cos[0]};
  assign sin_select[0] = {first_sin[2:1], 1'b0, first_sin[0]};
  assign cos_select[1] = second_cos;
  assign sin_select[1] = second_sin;
  assign negate_cos = {second_negate_cos, 1'b0};

  // Replica bank requests: reads of words k and 1024 - k for bin k = brev(c) in the multiply pass, writes of
  // bins c and c + 512 in the store pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_en <= 2'b00;
      rep_we <= 2'b00;
      rep_addr <= '0;
    end else begin
      rep_en <= 2'b00;
      rep_we <= 2'b00;
      rep_addr[0] <= bin[9] ? bin_mirror : bin[8:0];
      rep_addr[1] <= bin[9] ? bin[8:0] : bin_mirror;
      if (pipe[4].valid && pipe[4].kind == KIND_STORE) begin
        rep_en <= 2'b11;
        rep_we <= 2'b11;
        rep_addr[0] <= pipe[4].index[8:0];
        rep_addr[1] <= pipe[4].index[8:0];
      end else if (issue.valid && kind == KIND_MULTIPLY) begin
        rep_en <= 2'b11;
      end
    end
  end

  // Write requests: from the issue stage for the load, from stage 6 for the averaged stage, after the
  // butterfly pipeline otherwise
  always_comb begin
    if (issue_load) begin
      write_valid = issue.valid;
      write_kind = issue.kind;
      write_stage = issue.stage;
      write_index = issue.index;
      write_base = issue.base;
    end else if (pipe[6].kind == KIND_AVERAGE) begin
      write_valid = pipe[6].valid;
      write_kind = pipe[6].kind;
      write_stage = pipe[6].stage;
      write_index = pipe[6].index;
      write_base = pipe[6].base;
    end else begin
      write_valid = pipe[7].valid;
      write_kind = pipe[7].kind;
      write_stage = pipe[7].stage;
      write_index = pipe[7].index;
      write_base = pipe[7].base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_p0_en <= 4'd0;
      fft_p0_we <= 4'd0;
      fft_p0_addr <= '0;
      write_select <= '0;
      write_chips <= 1'b0;
      out_valid <= 1'b0;
      out_a <= 9'd0;
    end else begin
      logic [10:0] word;
      logic [3:0][8:0] rows;
      logic writes;
      word = first_word(write_kind, write_stage, write_index);
      rows = pair_rows(write_stage, word);
      writes = write_valid && (write_kind == KIND_LOAD || write_kind == KIND_FORWARD || write_kind == KIND_AVERAGE
                            || (write_kind == KIND_INVERSE && write_stage != 4'd10));
      for (int b = 0; b < 4; b++) begin
        logic [1:0] offset_value;
        logic [1:0] word_index;
        offset_value = 2'(b) ^ write_base;
        word_index = word_of_bank(write_stage[0], offset_value);
        fft_p0_en[b] <= 1'b0;
        fft_p0_we[b] <= 1'b0;
        fft_p0_addr[b] <= rows[word_index];
        write_select[b] <= one_hot(word_index);
        if (writes) begin
          fft_p0_en[b] <= 1'b1;
          fft_p0_we[b] <= 1'b1;
        end else if (write_valid && write_kind == KIND_MULTIPLY && (offset_value == 2'd0 || offset_value == 2'd3)) begin
          fft_p0_en[b] <= 1'b1;
          fft_p0_we[b] <= 1'b1;
          fft_p0_addr[b] <= write_index[9:1];
          write_select[b] <= offset_value == 2'd0 ? 4'b0001 : 4'b0100;
        end
      end
      write_chips <= write_kind == KIND_LOAD;
      out_valid <= write_valid && write_kind == KIND_INVERSE && write_stage == 4'd10;
      out_a <= write_index[8:0];
    end
  end

endmodule
