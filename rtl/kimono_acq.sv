// Kimono-ACQ top level

module kimono_acq
  import acq_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq,

  input  logic [31:0] code_data,
  input  logic        code_valid,
  output logic        code_ready,

  input  logic [31:0] sample_data,
  input  logic        sample_valid,

  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,

  // Chains below the partition's share are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Resets
  logic core_rst_early_n;
  logic core_rst_n;
  logic axi_rst_early_n;
  logic axi_rst_n;

  acq_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  acq_reset_sync u_axi_reset (
    .clk         (clk_axi),
    .rst_pin_n   (rst_axi_n),
    .test_mode   (test_mode),
    .rst_early_n (axi_rst_early_n),
    .rst_n       (axi_rst_n)
  );

  // Register file
  logic        cmd_pulse;
  logic [3:0]  cmd_bits;
  logic [7:0]  code_start;
  logic [12:0] srch_offset;
  logic [31:0] dopp_start;
  logic [31:0] dopp_step;
  logic [7:0]  last_bin;
  logic [12:0] ref_centre;
  logic [31:0] ref_nco;
  logic [3:0]  ref_passes;
  logic        core_busy;
  logic        core_done_toggle;
  logic        burst_valid;
  logic        capture_armed;
  logic [15:0] dropped;
  logic [15:0] code_count;

  acq_axi_regs u_axi_regs (
    .clk_axi          (clk_axi),
    .rst_early_n      (axi_rst_early_n),
    .rst_n            (axi_rst_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_irq          (axi_irq),
    .cmd_pulse        (cmd_pulse),
    .cmd_bits         (cmd_bits),
    .code_start       (code_start),
    .srch_offset      (srch_offset),
    .dopp_start       (dopp_start),
    .dopp_step        (dopp_step),
    .last_bin         (last_bin),
    .ref_centre       (ref_centre),
    .ref_nco          (ref_nco),
    .ref_passes       (ref_passes),
    .core_rst_n       (core_rst_n),
    .core_busy        (core_busy),
    .core_done_toggle (core_done_toggle),
    .burst_valid      (burst_valid),
    .capture_armed    (capture_armed),
    .dropped          (dropped),
    .code_count       (code_count)
  );

  // Sequencer
  logic        capture_arm;
  logic        captured;
  logic        code_allow;
  logic        code_restart;
  logic [7:0]  code_restart_word;
  logic        burst_to_fft;
  logic        burst_to_feed;
  logic        code_to_fft;
  logic        code_to_feed;
  logic        fft_start_replica;
  logic        fft_start_sideband;
  logic        fft_sideband;
  logic [31:0] fft_nco_step;
  logic [12:0] fft_srch_offset;
  // verilator lint_off UNUSEDSIGNAL
  logic        fft_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic        fft_done;
  logic        search_start;
  logic [7:0]  search_bin;
  logic        combiner_busy;
  logic [17:0] peak_metric;
  logic [10:0] peak_phase;
  logic [7:0]  peak_bin;
  logic [17:0] runner_metric;
  logic [10:0] runner_phase;
  logic [7:0]  runner_bin;
  logic        feed_prime;
  logic        feed_ready;
  logic [12:0] refine_centre;
  logic        pass_start;
  logic [31:0] refine_nco_step;
  logic        pass_done;
  logic [6:0]  best_tap;
  logic [20:0] best_metric;
  logic        tap_valid;
  logic        tap_ready;
  logic [6:0]  tap_index;
  logic [19:0] tap_i;
  logic [19:0] tap_q;
  logic        record_push;
  logic [63:0] record_data;
  logic        record_full;

  acq_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .cmd_pulse          (cmd_pulse),
    .cmd_bits           (cmd_bits),
    .code_start         (code_start),
    .srch_offset        (srch_offset),
    .dopp_start         (dopp_start),
    .dopp_step          (dopp_step),
    .last_bin           (last_bin),
    .ref_centre         (ref_centre),
    .ref_nco            (ref_nco),
    .ref_passes         (ref_passes),
    .core_busy          (core_busy),
    .core_done_toggle   (core_done_toggle),
    .burst_valid        (burst_valid),
    .capture_arm        (capture_arm),
    .captured           (captured),
    .code_allow         (code_allow),
    .code_restart       (code_restart),
    .code_restart_word  (code_restart_word),
    .burst_to_fft       (burst_to_fft),
    .burst_to_feed      (burst_to_feed),
    .code_to_fft        (code_to_fft),
    .code_to_feed       (code_to_feed),
    .fft_start_replica  (fft_start_replica),
    .fft_start_sideband (fft_start_sideband),
    .fft_sideband       (fft_sideband),
    .fft_nco_step       (fft_nco_step),
    .fft_srch_offset    (fft_srch_offset),
    .fft_done           (fft_done),
    .search_start       (search_start),
    .search_bin         (search_bin),
    .combiner_busy      (combiner_busy),
    .peak_metric        (peak_metric),
    .peak_phase         (peak_phase),
    .peak_bin           (peak_bin),
    .runner_metric      (runner_metric),
    .runner_phase       (runner_phase),
    .runner_bin         (runner_bin),
    .feed_prime         (feed_prime),
    .feed_ready         (feed_ready),
    .refine_centre      (refine_centre),
    .pass_start         (pass_start),
    .refine_nco_step    (refine_nco_step),
    .pass_done          (pass_done),
    .best_tap           (best_tap),
    .best_metric        (best_metric),
    .tap_valid          (tap_valid),
    .tap_ready          (tap_ready),
    .tap_index          (tap_index),
    .tap_i              (tap_i),
    .tap_q              (tap_q),
    .push               (record_push),
    .push_data          (record_data),
    .full               (record_full)
  );

  // Capture
  logic        capture_wr_en;
  logic [10:0] capture_wr_word;
  logic [31:0] capture_wr_data;

  acq_capture u_capture (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .arm          (capture_arm),
    .armed        (capture_armed),
    .captured     (captured),
    .dropped      (dropped),
    .bst_wr_en    (capture_wr_en),
    .bst_wr_word  (capture_wr_word),
    .bst_wr_data  (capture_wr_data)
  );

  // Code load
  logic        code_wr_en;
  logic [7:0]  code_wr_addr;
  logic [31:0] code_wr_data;

  acq_code_load u_code_load (
    .clk          (clk_core),
    .rst_early_n  (core_rst_early_n),
    .rst_n        (core_rst_n),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_ready   (code_ready),
    .allow        (code_allow),
    .restart      (code_restart),
    .restart_word (code_restart_word),
    .count        (code_count),
    .wr_en        (code_wr_en),
    .wr_addr      (code_wr_addr),
    .wr_data      (code_wr_data)
  );

  // FFT correlator
  logic             fft_code_rd_en;
  logic [7:0]       fft_code_rd_addr;
  logic             fft_burst_rd_en;
  logic [8:0]       fft_burst_rd_row;
  logic [3:0]       fft_p0_en;
  logic [3:0]       fft_p0_we;
  logic [3:0][8:0]  fft_p0_addr;
  logic [3:0][31:0] fft_p0_wdata;
  logic [3:0]       fft_p1_en;
  logic [3:0][8:0]  fft_p1_addr;
  logic [3:0][31:0] fft_p1_rdata;
  logic [1:0]       rep_en;
  logic [1:0]       rep_we;
  logic [1:0][8:0]  rep_addr;
  logic [1:0][31:0] rep_wdata;
  logic [1:0][31:0] rep_rdata;
  logic             fft_out_valid;
  logic             fft_out_sideband;
  logic [8:0]       fft_out_a;
  logic [3:0][15:0] fft_out_re;
  logic [3:0][15:0] fft_out_im;
  logic [31:0]      code_rdata;
  logic [3:0][31:0] burst_rdata;

  acq_fft u_fft (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start_replica  (fft_start_replica),
    .start_sideband (fft_start_sideband),
    .sideband       (fft_sideband),
    .nco_step       (fft_nco_step),
    .srch_offset    (fft_srch_offset),
    .busy           (fft_busy),
    .done           (fft_done),
    .code_rd_en     (fft_code_rd_en),
    .code_rd_addr   (fft_code_rd_addr),
    .code_rd_data   (code_rdata),
    .burst_rd_en    (fft_burst_rd_en),
    .burst_rd_row   (fft_burst_rd_row),
    .burst_rd_data  (burst_rdata),
    .fft_p0_en      (fft_p0_en),
    .fft_p0_we      (fft_p0_we),
    .fft_p0_addr    (fft_p0_addr),
    .fft_p0_wdata   (fft_p0_wdata),
    .fft_p1_en      (fft_p1_en),
    .fft_p1_addr    (fft_p1_addr),
    .fft_p1_rdata   (fft_p1_rdata),
    .rep_en         (rep_en),
    .rep_we         (rep_we),
    .rep_addr       (rep_addr),
    .rep_wdata      (rep_wdata),
    .rep_rdata      (rep_rdata),
    .out_valid      (fft_out_valid),
    .out_sideband   (fft_out_sideband),
    .out_a          (fft_out_a),
    .out_re         (fft_out_re),
    .out_im         (fft_out_im)
  );

  // Sideband combiner
  logic [1:0]       cmb_en;
  logic [1:0]       cmb_we;
  logic [1:0][8:0]  cmb_addr;
  logic [1:0][31:0] cmb_wdata;
  logic [1:0][31:0] cmb_rdata;

  acq_combiner u_combiner (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .search_start  (search_start),
    .bin           (search_bin),
    .in_valid      (fft_out_valid),
    .in_sideband   (fft_out_sideband),
    .in_a          (fft_out_a),
    .in_re         (fft_out_re),
    .in_im         (fft_out_im),
    .cmb_en        (cmb_en),
    .cmb_we        (cmb_we),
    .cmb_addr      (cmb_addr),
    .cmb_wdata     (cmb_wdata),
    .cmb_rdata     (cmb_rdata),
    .busy          (combiner_busy),
    .peak_metric   (peak_metric),
    .peak_phase    (peak_phase),
    .peak_bin      (peak_bin),
    .runner_metric (runner_metric),
    .runner_phase  (runner_phase),
    .runner_bin    (runner_bin)
  );

  // Result link
  // verilator lint_off UNUSEDSIGNAL
  logic result_empty;
  // verilator lint_on UNUSEDSIGNAL

  acq_result_link u_result_link (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .push         (record_push),
    .push_data    (record_data),
    .full         (record_full),
    .empty        (result_empty),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

  // Refine feed
  logic             feed_code_rd_en;
  logic [7:0]       feed_code_rd_addr;
  logic [3:0]       feed_burst_rd_en;
  logic [8:0]       feed_burst_rd_row;
  logic             chip_valid;
  logic             chip;
  logic             word_valid;
  logic [31:0]      word;

  acq_refine_feed u_refine_feed (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .prime         (feed_prime),
    .start         (pass_start),
    .centre        (refine_centre),
    .ready         (feed_ready),
    .code_rd_en    (feed_code_rd_en),
    .code_rd_addr  (feed_code_rd_addr),
    .code_rd_data  (code_rdata),
    .burst_rd_en   (feed_burst_rd_en),
    .burst_rd_row  (feed_burst_rd_row),
    .burst_rd_data (burst_rdata),
    .chip_valid    (chip_valid),
    .chip          (chip),
    .word_valid    (word_valid),
    .word          (word)
  );

  // Refine partition
  logic [REFINE_CHAINS-1:0] refine_scan_out;

  acq_refine u_refine (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[SCAN_CHAINS-1 -: REFINE_CHAINS]),
    .scan_out    (refine_scan_out),
    .pass_start  (pass_start),
    .nco_step    (refine_nco_step),
    .chip_valid  (chip_valid),
    .chip        (chip),
    .word_valid  (word_valid),
    .word        (word),
    .pass_done   (pass_done),
    .best_tap    (best_tap),
    .best_metric (best_metric),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_index   (tap_index),
    .tap_i       (tap_i),
    .tap_q       (tap_q)
  );

  // Pass the partition's chains to their own ports; the top's chains are stitched in the layout
  assign scan_out = {refine_scan_out, (SCAN_CHAINS - REFINE_CHAINS)'(0)};

  // Share the burst banks' port 0
  logic [3:0]       bst_en;
  logic [3:0]       bst_we;
  logic [3:0][8:0]  bst_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (burst_to_fft) begin
        bst_en[bank] = fft_burst_rd_en;
        bst_we[bank] = 1'b0;
        bst_addr[bank] = fft_burst_rd_row;
      end else if (burst_to_feed) begin
        bst_en[bank] = feed_burst_rd_en[bank];
        bst_we[bank] = 1'b0;
        bst_addr[bank] = feed_burst_rd_row;
      end else begin
        bst_en[bank] = capture_wr_en && capture_wr_word[10:9] == 2'(bank);
        bst_we[bank] = 1'b1;
        bst_addr[bank] = capture_wr_word[8:0];
      end
    end
  end

  // Share the code store's port 0
  logic       code_en;
  logic       code_we;
  logic [7:0] code_addr;

  always_comb begin
    if (code_to_fft) begin
      code_en = fft_code_rd_en;
      code_we = 1'b0;
      code_addr = fft_code_rd_addr;
    end else if (code_to_feed) begin
      code_en = feed_code_rd_en;
      code_we = 1'b0;
      code_addr = feed_code_rd_addr;
    end else begin
      code_en = code_wr_en;
      code_we = 1'b1;
      code_addr = code_wr_addr;
    end
  end

  // Check that writes come only while their unit holds the port
  // The pin qualifies the check too, so that a random power-up state cannot trip it before the reset has
  // passed the synchronizer.
  always_ff @(posedge clk_core)
    if (core_rst_n && rst_core_n) begin
      if (capture_wr_en) assert (!burst_to_fft && !burst_to_feed);
      if (code_wr_en) assert (!code_to_fft && !code_to_feed);
    end

  // Burst store
  logic [3:0][31:0] bst_p1_unused;

  acq_sram_512x32 u_bst0 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (bst_en[0]), .p0_we (bst_we[0]), .p0_wmask (4'hF), .p0_addr (bst_addr[0]),
    .p0_wdata (capture_wr_data), .p0_rdata (burst_rdata[0]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (bst_p1_unused[0])
  );

  acq_sram_512x32 u_bst1 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (bst_en[1]), .p0_we (bst_we[1]), .p0_wmask (4'hF), .p0_addr (bst_addr[1]),
    .p0_wdata (capture_wr_data), .p0_rdata (burst_rdata[1]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (bst_p1_unused[1])
  );

  acq_sram_512x32 u_bst2 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (bst_en[2]), .p0_we (bst_we[2]), .p0_wmask (4'hF), .p0_addr (bst_addr[2]),
    .p0_wdata (capture_wr_data), .p0_rdata (burst_rdata[2]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (bst_p1_unused[2])
  );

  acq_sram_512x32 u_bst3 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (bst_en[3]), .p0_we (bst_we[3]), .p0_wmask (4'hF), .p0_addr (bst_addr[3]),
    .p0_wdata (capture_wr_data), .p0_rdata (burst_rdata[3]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (bst_p1_unused[3])
  );

  // FFT working store
  logic [3:0][31:0] fft_p0_unused;

  acq_sram_512x32 u_fft0 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (fft_p0_en[0]), .p0_we (fft_p0_we[0]), .p0_wmask (4'hF), .p0_addr (fft_p0_addr[0]),
    .p0_wdata (fft_p0_wdata[0]), .p0_rdata (fft_p0_unused[0]),
    .p1_en (fft_p1_en[0]), .p1_addr (fft_p1_addr[0]), .p1_rdata (fft_p1_rdata[0])
  );

  acq_sram_512x32 u_fft1 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (fft_p0_en[1]), .p0_we (fft_p0_we[1]), .p0_wmask (4'hF), .p0_addr (fft_p0_addr[1]),
    .p0_wdata (fft_p0_wdata[1]), .p0_rdata (fft_p0_unused[1]),
    .p1_en (fft_p1_en[1]), .p1_addr (fft_p1_addr[1]), .p1_rdata (fft_p1_rdata[1])
  );

  acq_sram_512x32 u_fft2 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (fft_p0_en[2]), .p0_we (fft_p0_we[2]), .p0_wmask (4'hF), .p0_addr (fft_p0_addr[2]),
    .p0_wdata (fft_p0_wdata[2]), .p0_rdata (fft_p0_unused[2]),
    .p1_en (fft_p1_en[2]), .p1_addr (fft_p1_addr[2]), .p1_rdata (fft_p1_rdata[2])
  );

  acq_sram_512x32 u_fft3 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (fft_p0_en[3]), .p0_we (fft_p0_we[3]), .p0_wmask (4'hF), .p0_addr (fft_p0_addr[3]),
    .p0_wdata (fft_p0_wdata[3]), .p0_rdata (fft_p0_unused[3]),
    .p1_en (fft_p1_en[3]), .p1_addr (fft_p1_addr[3]), .p1_rdata (fft_p1_rdata[3])
  );

  // Replica spectrum
  logic [1:0][31:0] rep_p1_unused;

  acq_sram_512x32 u_rep0 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (rep_en[0]), .p0_we (rep_we[0]), .p0_wmask (4'hF), .p0_addr (rep_addr[0]),
    .p0_wdata (rep_wdata[0]), .p0_rdata (rep_rdata[0]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (rep_p1_unused[0])
  );

  acq_sram_512x32 u_rep1 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (rep_en[1]), .p0_we (rep_we[1]), .p0_wmask (4'hF), .p0_addr (rep_addr[1]),
    .p0_wdata (rep_wdata[1]), .p0_rdata (rep_rdata[1]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (rep_p1_unused[1])
  );

  // Upper-sideband magnitudes
  logic [1:0][31:0] cmb_p1_unused;

  acq_sram_512x32 u_cmb0 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (cmb_en[0]), .p0_we (cmb_we[0]), .p0_wmask (4'hF), .p0_addr (cmb_addr[0]),
    .p0_wdata (cmb_wdata[0]), .p0_rdata (cmb_rdata[0]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (cmb_p1_unused[0])
  );

  acq_sram_512x32 u_cmb1 (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (cmb_en[1]), .p0_we (cmb_we[1]), .p0_wmask (4'hF), .p0_addr (cmb_addr[1]),
    .p0_wdata (cmb_wdata[1]), .p0_rdata (cmb_rdata[1]),
    .p1_en (1'b0), .p1_addr (9'd0), .p1_rdata (cmb_p1_unused[1])
  );

  // Code store
  logic [31:0] code_p1_unused;

  acq_sram_256x32 u_code_store (
    .clk (clk_core), .test_mode (test_mode),
    .p0_en (code_en), .p0_we (code_we), .p0_wmask (4'hF), .p0_addr (code_addr),
    .p0_wdata (code_wr_data), .p0_rdata (code_rdata),
    .p1_en (1'b0), .p1_addr (8'd0), .p1_rdata (code_p1_unused)
  );

endmodule
