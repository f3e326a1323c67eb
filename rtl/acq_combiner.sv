// Sideband combiner

module acq_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             search_start,
  input  logic [7:0]       bin,
  input  logic             in_valid,
  input  logic             in_sideband,
  input  logic [8:0]       in_a,
  input  logic [3:0][15:0] in_re,
  input  logic [3:0][15:0] in_im,
  output logic [1:0]       cmb_en,
  output logic [1:0]       cmb_we,
  output logic [1:0][8:0]  cmb_addr,
  output logic [1:0][31:0] cmb_wdata,
  input  logic [1:0][31:0] cmb_rdata,
  output logic             busy,
  output logic [17:0]      peak_metric,
  output logic [10:0]      peak_phase,
  output logic [7:0]       peak_bin,
  output logic [17:0]      runner_metric,
  output logic [10:0]      runner_phase,
  output logic [7:0]       runner_bin
);

  logic gated_clk;

  logic             input_valid, input_lower;
  logic [8:0]       input_a;
  logic [3:0][15:0] input_re, input_im;
  logic [7:0]       point_bin;

  logic             magnitude_valid, magnitude_lower;
  logic [8:0]       magnitude_a;
  logic [3:0][16:0] magnitude;

  logic             delay_valid;
  logic [8:0]       delay_a;
  logic [3:0][16:0] delay_magnitude;

  logic             read_valid;
  logic [8:0]       read_a;
  logic [3:0][16:0] read_magnitude;
  logic [1:0][31:0] read_word;

  logic             metric_valid;
  logic [8:0]       metric_a;
  logic [3:0][17:0] metric;

  logic             pair_valid;
  logic [8:0]       pair_a;
  logic [1:0][17:0] pair_high_metric, pair_low_metric;
  logic [1:0]       pair_high_index;

  logic             best_valid;
  logic [8:0]       best_a;
  logic [17:0]      best_first_metric, best_second_metric;
  logic [1:0]       best_first_index, best_second_index;

  logic read_request, write_request;

  // Gate the datapath clock when idle
  // The gate stays open in reset and for search_start, which clears the tracker on this clock.
  acq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!rst_n || in_valid || search_start || busy),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  assign busy = input_valid || magnitude_valid || delay_valid || read_valid ||
                metric_valid || pair_valid || best_valid;

  // Register the points
  always_ff @(posedge gated_clk) begin
    if (!rst_n) input_valid <= 1'b0;
    else input_valid <= in_valid;
    input_lower <= in_sideband;
    input_a <= in_a;
    input_re <= in_re;
    input_im <= in_im;
    if (in_valid) point_bin <= bin;
  end

  // Form the magnitudes
  function automatic logic [16:0] point_magnitude(input logic [15:0] re, input logic [15:0] im);
    logic [15:0] re_size, im_size;
    re_size = re[15] ? -re : re;
    im_size = im[15] ? -im : im;
    return {1'b0, re_size} + {1'b0, im_size};
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_n) magnitude_valid <= 1'b0;
    else magnitude_valid <= input_valid;
    magnitude_lower <= input_lower;
    magnitude_a <= input_a;
    for (int k = 0; k < 4; k++)
      magnitude[k] <= point_magnitude(input_re[k], input_im[k]);
  end

  // Drive the combiner banks
  // Bank 0 row a holds U[a] and U[a + 512], bank 1 holds U[a + 1024] and U[a + 1536]. A lower read
  // leaves one stage ahead of an upper write, so a lower sideband must not follow an upper one without a gap.
  assign read_request = input_valid && input_lower;
  assign write_request = magnitude_valid && !magnitude_lower;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cmb_en[b] = read_request || write_request;
      cmb_we[b] = write_request;
      cmb_addr[b] = write_request ? magnitude_a : input_a;
      cmb_wdata[b] = {magnitude[2 * b + 1][16:1], magnitude[2 * b][16:1]};
    end
  end

  // Hold the lower magnitudes for the bank read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) delay_valid <= 1'b0;
    else delay_valid <= magnitude_valid && magnitude_lower;
    delay_a <= magnitude_a;
    delay_magnitude <= magnitude;
  end

  // Capture the stored words
  // The read data arrive late in the cycle, so they go to these flops with no logic in front.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) read_valid <= 1'b0;
    else read_valid <= delay_valid;
    read_a <= delay_a;
    read_magnitude <= delay_magnitude;
    read_word <= cmb_rdata;
  end

  // Add the sidebands
  always_ff @(posedge gated_clk) begin
    if (!rst_n) metric_valid <= 1'b0;
    else metric_valid <= read_valid;
    metric_a <= read_a;
    for (int k = 0; k < 4; k++)
      metric[k] <= {read_word[k / 2][16 * (k % 2) +: 16], 1'b0} + {1'b0, read_magnitude[k]};
  end

  // Rank each pair, the lower phase first among equals
  always_ff @(posedge gated_clk) begin
    if (!rst_n) pair_valid <= 1'b0;
    else pair_valid <= metric_valid;
    pair_a <= metric_a;
    for (int h = 0; h < 2; h++) begin
      pair_high_index[h] <= metric[2 * h + 1] > metric[2 * h];
      if (metric[2 * h + 1] > metric[2 * h]) begin
        pair_high_metric[h] <= metric[2 * h + 1];
        pair_low_metric[h] <= metric[2 * h];
      end else begin
        pair_high_metric[h] <= metric[2 * h];
        pair_low_metric[h] <= metric[2 * h + 1];
      end
    end
  end

  // Pick the best two of the four
  // Every phase of pair 0 is below every phase of pair 1, so pair 0 wins each tie.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) best_valid <= 1'b0;
    else best_valid <= pair_valid;
    best_a <= pair_a;
    if (pair_high_metric[0] >= pair_high_metric[1]) begin
      best_first_metric <= pair_high_metric[0];
      best_first_index <= {1'b0, pair_high_index[0]};
      if (pair_high_metric[1] > pair_low_metric[0]) begin
        best_second_metric <= pair_high_metric[1];
        best_second_index <= {1'b1, pair_high_index[1]};
      end else begin
        best_second_metric <= pair_low_metric[0];
        best_second_index <= {1'b0, !pair_high_index[0]};
      end
    end else begin
      best_first_metric <= pair_high_metric[1];
      best_first_index <= {1'b1, pair_high_index[1]};
      if (pair_low_metric[1] > pair_high_metric[0]) begin
        best_second_metric <= pair_low_metric[1];
        best_second_index <= {1'b1, !pair_high_index[1]};
      end else begin
        best_second_metric <= pair_high_metric[0];
        best_second_index <= {1'b0, pair_high_index[0]};
      end
    end
  end

  // Track the peak and the runner-up
  acq_peak_tracker u_tracker (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (search_start),
    .valid        (best_valid),
    .bin          (point_bin),
    .first_metric (best_first_metric),
    .first_phase  ({best_first_index, best_a}),
    .second_metric(best_second_metric),
    .second_phase ({best_second_index, best_a}),
    .peak_metric  (peak_metric),
    .peak_phase   (peak_phase),
    .peak_bin     (peak_bin),
    .runner_metric(runner_metric),
    .runner_phase (runner_phase),
    .runner_bin   (runner_bin)
  );

  // Check that the gate is open in reset and test mode and otherwise passes only cycles with a point in flight
  // Sample on both clock edges, so that the enable is taken just before a rising edge, as the gate's latch
  // takes it, and the gated clock in the high phase after it. The '!clk ||' skips the one check that follows
  // the clock's first assignment at time zero.
  combiner_open: assert property (@(clk) !clk && (!rst_n || test_mode) |=> !clk || gated_clk);
  combiner_clock: assert property (@(clk) !clk && rst_n && !test_mode
                                   |=> !clk || gated_clk == $past(in_valid || search_start || busy));

`ifndef SYNTHESIS
  // Hold the checks off until the reset has been seen, since a random power-up state can trip them before that
  bit reset_seen;
  always @(posedge clk) reset_seen <= reset_seen || !rst_n;

  // Check that the bank is never read and written in one cycle
  always_ff @(posedge gated_clk)
    if (rst_n && reset_seen) assert (!(read_request && write_request));

  // Check that no point of another bin joins those in flight
  always_ff @(posedge gated_clk)
    if (rst_n && reset_seen && in_valid && busy) assert (bin == point_bin);
`endif

endmodule
