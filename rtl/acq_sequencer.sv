// Command sequencer

module acq_sequencer
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axi_rst_n,
  input  logic        cmd_pulse,
  input  logic [3:0]  cmd_bits,
  input  logic [7:0]  code_start,
  input  logic [12:0] srch_offset,
  input  logic [31:0] dopp_start,
  input  logic [31:0] dopp_step,
  input  logic [7:0]  last_bin,
  input  logic [12:0] ref_centre,
  input  logic [31:0] ref_nco,
  input  logic [3:0]  ref_passes,
  output logic        core_busy,
  output logic        core_done_toggle,
  output logic        burst_valid,

  output logic        capture_arm,
  input  logic        captured,

  output logic        code_allow,
  output logic        code_restart,
  output logic [7:0]  code_restart_word,

  output logic        burst_to_fft,
  output logic        burst_to_feed,
  output logic        code_to_fft,
  output logic        code_to_feed,

  output logic        fft_start_replica,
  output logic        fft_start_sideband,
  output logic        fft_sideband,
  output logic [31:0] fft_nco_step,
  output logic [12:0] fft_srch_offset,
  input  logic        fft_done,

  output logic        search_start,
  output logic [7:0]  search_bin,
  input  logic        combiner_busy,
  input  logic [17:0] peak_metric,
  input  logic [10:0] peak_phase,
  input  logic [7:0]  peak_bin,
  input  logic [17:0] runner_metric,
  input  logic [10:0] runner_phase,
  input  logic [7:0]  runner_bin,

  output logic        feed_prime,
  input  logic        feed_ready,
  output logic [12:0] refine_centre,

  output logic        pass_start,
  output logic [31:0] refine_nco_step,
  input  logic        pass_done,
  input  logic [6:0]  best_tap,
  input  logic [20:0] best_metric,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [6:0]  tap_index,
  input  logic [19:0] tap_i,
  input  logic [19:0] tap_q,

  output logic        push,
  output logic [63:0] push_data,
  input  logic        full
);

  // Keep the code store with code load for a few cycles after allow falls, because a word accepted at
  // the last edge of code_ready reaches the store two cycles later.
  localparam int DRAIN_CYCLES = 4;

  // Wait this long after the lower sideband's done before trusting the combiner's busy
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    SEARCH_DRAIN,
    SEARCH_REPLICA,
    SEARCH_UPPER,
    SEARCH_LOWER,
    SEARCH_SETTLE,
    SEARCH_PEAK,
    SEARCH_RUNNER,
    SEARCH_FINISH,
    REFINE_DRAIN,
    REFINE_PRIME,
    REFINE_PASS,
    REFINE_CENTRE,
    REFINE_WAIT,
    REFINE_TAPS
  } state_t;

  state_t state;

  logic        command_seen;
  logic        command;
  logic        complete;
  logic [3:0]  wait_count;

  logic [7:0]  last_bin_q;
  logic [31:0] dopp_step_q;
  logic [3:0]  passes_q;
  logic [3:0]  pass_number;
  logic [6:0]  best_tap_q;
  logic [4:0]  chips_back;
  logic [12:0] next_centre;

  logic        record_valid;
  logic [63:0] record_data;
  logic        tap_enable;
  logic        tap_held;
  logic        tap_after_record;
  logic [63:0] tap_record;
  logic [3:0]  readout_pass;
  logic [6:0]  tap_count;

  logic        record_first;
  logic        record_push;
  logic        tap_push;
  logic        record_free;
  logic        tap_take;

  // Detect a command
  // cmd_pulse comes straight from a clk_axi register on a timed related-clock path. It is high for two
  // core cycles, so only the first is taken.
  assign command = cmd_pulse && axi_rst_n && !command_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) command_seen <= 1'b0;
    else command_seen <= cmd_pulse && axi_rst_n;
  end

  // Order the records
  // A held tap goes out ahead of a waiting PASS record, since the partition reports a pass only after the
  // taps before it were taken. A tap taken at the pass_done edge itself is already of the new pass.
  assign record_first = record_valid && (!tap_held || tap_after_record);
  assign push = !full && (record_valid || tap_held);
  assign push_data = record_first ? record_data : tap_record;
  assign record_push = push && record_first;
  assign tap_push = push && !record_first;
  assign record_free = !record_valid || record_push;

  assign tap_ready = tap_enable && !tap_held && !record_valid;
  assign tap_take = tap_valid && tap_ready;

  // Centre the next pass on the best tap
  // The partition's best tap arrives late in its cycle, so it is registered before the adders.
  assign chips_back = 5'(({1'b0, best_tap_q} + 8'd4) >> 3);
  assign next_centre = refine_centre + 13'(HALF_GROUPS) - 13'(chips_back);

  // Hold a tap until the link takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_held <= 1'b0;
      tap_after_record <= 1'b0;
      tap_record <= '0;
      readout_pass <= '0;
      tap_count <= '0;
    end else begin
      if (tap_take) begin
        tap_held <= 1'b1;
        tap_after_record <= pass_done;
        tap_record <= {REC_TAP, pass_done ? pass_number : readout_pass, tap_index, 9'd0, tap_i, tap_q};
      end else if (tap_push) begin
        tap_held <= 1'b0;
      end

      if (pass_done) readout_pass <= pass_number;

      if (record_push) tap_count <= '0;
      else if (tap_push) tap_count <= tap_count + 7'd1;
    end
  end

  // Flip the completion flag
  // Only the register domain's reset clears the flag, so that a core reset can neither cancel a completion that
  // came before its edge 4 nor read as one in the register domain. The terms follow the state machine below.
  assign complete = rst_n && ((state == IDLE && command && !cmd_bits[0] && !cmd_bits[2] && !cmd_bits[3]) ||
                              (state == CAPTURE && captured) ||
                              (state == SEARCH_FINISH && record_push) ||
                              (state == REFINE_TAPS && !record_valid && !tap_held && tap_count == 7'(TAPS)));

  always_ff @(posedge clk) begin
    if (!axi_rst_n) core_done_toggle <= 1'b0;
    else if (complete) core_done_toggle <= !core_done_toggle;
  end

  // Run the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      core_busy <= 1'b0;
      burst_valid <= 1'b0;
      capture_arm <= 1'b0;
      code_allow <= 1'b1;
      code_restart <= 1'b0;
      code_restart_word <= '0;
      burst_to_fft <= 1'b0;
      burst_to_feed <= 1'b0;
      code_to_fft <= 1'b0;
      code_to_feed <= 1'b0;
      fft_start_replica <= 1'b0;
      fft_start_sideband <= 1'b0;
      fft_sideband <= 1'b0;
      fft_nco_step <= '0;
      fft_srch_offset <= '0;
      search_start <= 1'b0;
      search_bin <= '0;
      feed_prime <= 1'b0;
      refine_centre <= '0;
      best_tap_q <= '0;
      pass_start <= 1'b0;
      refine_nco_step <= '0;
      last_bin_q <= '0;
      dopp_step_q <= '0;
      passes_q <= '0;
      pass_number <= '0;
      record_valid <= 1'b0;
      record_data <= '0;
      tap_enable <= 1'b0;
    end else begin
      capture_arm <= 1'b0;
      code_restart <= 1'b0;
      fft_start_replica <= 1'b0;
      fft_start_sideband <= 1'b0;
      search_start <= 1'b0;
      feed_prime <= 1'b0;
      pass_start <= 1'b0;

      if (record_push) record_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (command) begin
            core_busy <= 1'b1;
            code_restart_word <= code_start;
            fft_srch_offset <= srch_offset;
            fft_nco_step <= dopp_start;
            dopp_step_q <= dopp_step;
            last_bin_q <= last_bin;
            search_bin <= '0;
            refine_centre <= ref_centre;
            refine_nco_step <= ref_nco;
            passes_q <= ref_passes;
            pass_number <= '0;
            wait_count <= 4'(DRAIN_CYCLES);

            if (cmd_bits[0]) begin
              capture_arm <= 1'b1;
              burst_valid <= 1'b0;
              state <= CAPTURE;
            end else if (cmd_bits[2]) begin
              code_allow <= 1'b0;
              burst_to_fft <= 1'b1;
              state <= SEARCH_DRAIN;
            end else if (cmd_bits[3]) begin
              code_allow <= 1'b0;
              burst_to_feed <= 1'b1;
              state <= REFINE_DRAIN;
            end else begin
              // CODE completes at once
              code_restart <= cmd_bits[1];
              core_busy <= 1'b0;
            end
          end
        end

        CAPTURE: begin
          if (captured) begin
            burst_valid <= 1'b1;
                  core_busy <= 1'b0;
            state <= IDLE;
          end
        end

        SEARCH_DRAIN: begin
          if (wait_count == 4'd0) begin
            code_to_fft <= 1'b1;
            fft_start_replica <= 1'b1;
            search_start <= 1'b1;
            state <= SEARCH_REPLICA;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        SEARCH_REPLICA: begin
          if (fft_done) begin
            fft_sideband <= 1'b0;
            fft_start_sideband <= 1'b1;
            state <= SEARCH_UPPER;
          end
        end

        SEARCH_UPPER: begin
          if (fft_done) begin
            fft_sideband <= 1'b1;
            fft_start_sideband <= 1'b1;
            state <= SEARCH_LOWER;
          end
        end

        SEARCH_LOWER: begin
          if (fft_done) begin
            wait_count <= 4'(SETTLE_CYCLES);
            state <= SEARCH_SETTLE;
          end
        end

        SEARCH_SETTLE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!combiner_busy && record_free) begin
            record_valid <= 1'b1;
            record_data <= {REC_BIN, search_bin, peak_metric, 2'd0, fft_nco_step};
            if (search_bin == last_bin_q) begin
              state <= SEARCH_PEAK;
            end else begin
              search_bin <= search_bin + 8'd1;
              fft_nco_step <= fft_nco_step + dopp_step_q;
              fft_sideband <= 1'b0;
              fft_start_sideband <= 1'b1;
              state <= SEARCH_UPPER;
            end
          end
        end

        SEARCH_PEAK: begin
          if (record_free) begin
            record_valid <= 1'b1;
            record_data <= {REC_PEAK, peak_bin, peak_metric, peak_phase, 23'd0};
            state <= SEARCH_RUNNER;
          end
        end

        SEARCH_RUNNER: begin
          if (record_free) begin
            record_valid <= 1'b1;
            record_data <= {REC_RUNNER, runner_bin, runner_metric, runner_phase, 23'd0};
            state <= SEARCH_FINISH;
          end
        end

        SEARCH_FINISH: begin
          if (record_push) begin
            code_allow <= 1'b1;
            burst_to_fft <= 1'b0;
            code_to_fft <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end

        REFINE_DRAIN: begin
          if (wait_count == 4'd0) begin
            code_to_feed <= 1'b1;
            feed_prime <= 1'b1;
            tap_enable <= 1'b1;
            state <= REFINE_PRIME;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        REFINE_PRIME: begin
          if (feed_ready) begin
            pass_start <= 1'b1;
            state <= REFINE_PASS;
          end
        end

        REFINE_PASS: begin
          if (pass_done) begin
            // The previous PASS record always left before its taps were read, so the register is free
            record_valid <= 1'b1;
            record_data <= {REC_PASS, pass_number, best_tap, refine_centre, 15'd0, best_metric};
            best_tap_q <= best_tap;
            if (pass_number == passes_q) begin
              state <= REFINE_TAPS;
            end else begin
              pass_number <= pass_number + 4'd1;
              state <= REFINE_CENTRE;
            end
          end
        end

        REFINE_CENTRE: begin
          refine_centre <= next_centre;
          if (feed_ready) begin
            pass_start <= 1'b1;
            state <= REFINE_PASS;
          end else begin
            state <= REFINE_WAIT;
          end
        end

        REFINE_WAIT: begin
          if (feed_ready) begin
            pass_start <= 1'b1;
            state <= REFINE_PASS;
          end
        end

        REFINE_TAPS: begin
          if (!record_valid && !tap_held && tap_count == 7'(TAPS)) begin
            code_allow <= 1'b1;
            burst_to_feed <= 1'b0;
            code_to_feed <= 1'b0;
            tap_enable <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has been seen, since a random power-up state can trip them before that
  bit reset_seen;
  always @(posedge clk) reset_seen <= reset_seen || !rst_n;

  // Check that a PASS record always finds the record register free
  always_ff @(posedge clk)
    if (rst_n && reset_seen && state == REFINE_PASS && pass_done) assert (record_free);
`endif

endmodule
