// Refine pass control

module acq_refine_control
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        word_valid,
  input  logic        busy,
  input  logic        pass_done,
  input  logic        tap_ready,
  output logic        group_enable,
  output logic        clear,
  output logic        copy,
  output logic        rotate,
  output logic        search_sample,
  output logic [2:0]  search_index,
  output logic        search_done,
  output logic        tap_valid,
  output logic [6:0]  tap_index
);

  logic running;
  logic words_seen;
  logic ring_busy;
  logic searching;
  logic [1:0] search_tail;
  logic last_tap;

  // Copy once the last word has left the groups and the previous pass has been read out
  assign copy = running && words_seen && !busy && !ring_busy;

  assign last_tap = tap_valid && tap_ready && tap_index == 7'(TAPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      words_seen <= 1'b0;
    end else begin
      if (start) running <= 1'b1;
      else if (copy) running <= 1'b0;

      if (start || copy) words_seen <= 1'b0;
      else if (running && word_valid) words_seen <= 1'b1;
    end
  end

  // Rotate every group's eight taps past its head once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_index <= '0;
      search_tail <= '0;
    end else begin
      if (copy) begin
        searching <= 1'b1;
        search_index <= '0;
      end else if (searching) begin
        search_index <= search_index + 3'd1;
        if (search_index == 3'd7) searching <= 1'b0;
      end
      search_tail <= {search_tail[0], searching && search_index == 3'd7};
    end
  end

  // Read the shadows out in tap order after the pass is reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      tap_valid <= 1'b0;
      tap_index <= '0;
    end else begin
      if (copy) ring_busy <= 1'b1;
      else if (last_tap) ring_busy <= 1'b0;

      if (pass_done) begin
        tap_valid <= 1'b1;
        tap_index <= '0;
      end else if (tap_valid && tap_ready) begin
        tap_index <= tap_index + 7'd1;
        if (last_tap) tap_valid <= 1'b0;
      end
    end
  end

  assign search_sample = searching;
  assign search_done = search_tail[1];
  assign rotate = searching || (tap_valid && tap_ready);
  assign clear = start;

  // Run the group chains in reset, through a pass and until the last metric is compared
  assign group_enable = !rst_n || running || searching || search_tail[0];

endmodule
