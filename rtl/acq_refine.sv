// Refine bank partition

module acq_refine
  import acq_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REFINE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REFINE_CHAINS-1:0]  scan_out,
  input  logic                      pass_start,
  input  logic [31:0]               nco_step,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      chip_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      chip,
  input  logic                      word_valid,
  input  logic [31:0]               word,
  output logic                      pass_done,
  output logic [6:0]                best_tap,
  output logic [20:0]               best_metric,
  output logic                      tap_valid,
  input  logic                      tap_ready,
  output logic [6:0]                tap_index,
  output logic [19:0]               tap_i,
  output logic [19:0]               tap_q
);

  // Leave scan to the layout, which stitches the chains. The chips need no valid of their own
  // because they arrive without gaps, as the words do.
  assign scan_out = '0;

  // Port registers
  logic start;
  logic [31:0] step;
  logic input_valid;
  logic [31:0] input_word;
  logic input_chip;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      start <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      start <= pass_start;
      input_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass_start) step <= nco_step;
    input_word <= word;
    input_chip <= chip;
  end

  // Carrier wipe and subcarrier sums
  logic wiped_valid;
  logic [1:0][7:0][4:0] wiped;
  logic sums_valid;
  logic [1:0][8:0][7:0] sums;
  logic wiped_chip;
  logic sums_chip;

  acq_refine_wipe u_wipe (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .start       (start),
    .step        (step),
    .word_valid  (input_valid),
    .word        (input_word),
    .wiped_valid (wiped_valid),
    .wiped       (wiped)
  );

  acq_refine_sums u_sums (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .wiped_valid (wiped_valid),
    .wiped       (wiped),
    .sums_valid  (sums_valid),
    .sums        (sums)
  );

  // Delay the chips as far as the sums
  always_ff @(posedge clk_core) begin
    wiped_chip <= input_chip;
    sums_chip <= wiped_chip;
  end

  // Control
  logic busy;
  logic group_enable;
  logic clear;
  logic copy;
  logic rotate;
  logic search_sample;
  logic [2:0] search_index;
  logic search_done;

  acq_refine_control u_control (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .start         (start),
    .word_valid    (input_valid),
    .busy          (busy),
    .pass_done     (pass_done),
    .tap_ready     (tap_ready),
    .group_enable  (group_enable),
    .clear         (clear),
    .copy          (copy),
    .rotate        (rotate),
    .search_sample (search_sample),
    .search_index  (search_index),
    .search_done   (search_done),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index)
  );

  // Chain the tap groups, so that group g sees the chips g words later than the sums
  logic [GROUPS-1:0] chain_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0] chain_chip;
  logic [GROUPS-1:0][1:0][8:0][7:0] chain_sums;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0][1:0][19:0] ring_head;
  logic [GROUPS-1:0][20:0] group_metric;
  logic [GROUPS-1:0][2:0] group_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic valid_in;
    logic chip_in;
    logic [1:0][8:0][7:0] sums_in;

    if (g == 0) begin : g_first
      assign valid_in = sums_valid;
      assign chip_in = sums_chip;
      assign sums_in = sums;
    end else begin : g_next
      assign valid_in = chain_valid[g-1];
      assign chip_in = chain_chip[g-1];
      assign sums_in = chain_sums[g-1];
    end

    acq_tap_group u_group (
      .clk            (clk_core),
      .rst_n          (rst_core_n),
      .test_mode      (test_mode),
      .enable         (group_enable),
      .sums_valid_in  (valid_in),
      .chip_in        (chip_in),
      .sums_in        (sums_in),
      .sums_valid_out (chain_valid[g]),
      .chip_out       (chain_chip[g]),
      .sums_out       (chain_sums[g]),
      .clear          (clear),
      .copy           (copy),
      .rotate         (rotate),
      .search_sample  (search_sample),
      .search_index   (search_index),
      .ring_in        (ring_head[(g + 1) % GROUPS]),
      .ring_head      (ring_head[g]),
      .best_metric    (group_metric[g]),
      .best_index     (group_index[g])
    );
  end

  assign busy = input_valid || wiped_valid || sums_valid || |chain_valid;

  // After the search the head of the last group holds tap 0
  assign tap_i = ring_head[GROUPS-1][0];
  assign tap_q = ring_head[GROUPS-1][1];

  // Best tap
  acq_refine_best u_best (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .start        (search_done),
    .group_metric (group_metric),
    .group_index  (group_index),
    .done         (pass_done),
    .best_tap     (best_tap),
    .best_metric  (best_metric)
  );

endmodule
