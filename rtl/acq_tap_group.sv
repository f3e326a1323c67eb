// Refine tap group

module acq_tap_group (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic                  sums_valid_in,
  input  logic                  chip_in,
  input  logic [1:0][8:0][7:0]  sums_in,
  output logic                  sums_valid_out,
  output logic                  chip_out,
  output logic [1:0][8:0][7:0]  sums_out,
  input  logic                  clear,
  input  logic                  copy,
  input  logic                  rotate,
  input  logic                  search_sample,
  input  logic [2:0]            search_index,
  input  logic [1:0][19:0]      ring_in,
  output logic [1:0][19:0]      ring_head,
  output logic [20:0]           best_metric,
  output logic [2:0]            best_index
);

  logic gated_clk;
  logic accumulate_clk;
  logic shadow_clk;
  logic chip_current;
  logic chip_previous;
  logic chips_equal;
  logic [7:0][1:0][19:0] shadow;
  logic [20:0] metric;
  logic [2:0] metric_index;
  logic metric_valid;

  // Clock the chain while a pass runs, the accumulators only on valid sums and the shadows only when they move
  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  acq_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || sums_valid_out),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clk)
  );

  acq_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (!rst_n || copy || rotate),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  // Pass the sums on through one register and the chips through two
  always_ff @(posedge gated_clk) begin
    sums_out <= sums_in;
    chip_current <= chip_in;
    chip_previous <= chip_current;
    chips_equal <= chip_in == chip_current;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) sums_valid_out <= 1'b0;
    else sums_valid_out <= sums_valid_in;
  end

  assign chip_out = chip_previous;

  // Taps
  for (genvar t = 0; t < 8; t++) begin : g_tap
    logic [1:0][7:0] split;
    logic [1:0][7:0] total;

    assign split = {sums_out[1][t], sums_out[0][t]};
    assign total = t % 2 == 1 ? {sums_out[1][8], sums_out[0][8]} : {sums_out[1][0], sums_out[0][0]};

    acq_refine_tap #(
      .POSITION (t)
    ) u_tap (
      .accumulate_clk (accumulate_clk),
      .shadow_clk     (shadow_clk),
      .clear          (clear),
      .chip_current   (chip_current),
      .chips_equal    (chips_equal),
      .split         (split),
      .total          (total),
      .copy           (copy),
      .ring_in        (t == 7 ? ring_in : shadow[(t + 1) % 8]),
      .shadow         (shadow[t])
    );
  end

  assign ring_head = shadow[0];

  // Search the taps of the group as they pass its head
  function automatic logic [19:0] magnitude(input logic [19:0] value);
    return value[19] ? -value : value;
  endfunction

  always_ff @(posedge gated_clk) begin
    metric <= 21'(magnitude(ring_head[0])) + 21'(magnitude(ring_head[1]));
    metric_index <= search_index;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) metric_valid <= 1'b0;
    else metric_valid <= search_sample;
  end

  // Keep the first of equal metrics
  always_ff @(posedge gated_clk) begin
    if (metric_valid && (metric_index == 3'd0 || metric > best_metric)) begin
      best_metric <= metric;
      best_index <= metric_index;
    end
  end

  // Check that each gate is open in reset and test mode and otherwise passes exactly the edges its enable allows
  // Sample on both clock edges, so that the enable is taken just before a rising edge, as the gate's latch
  // takes it, and the gated clock in the high phase after it. The '!clk ||' skips the one check that follows
  // the clock's first assignment at time zero.
  gates_open: assert property (@(clk) !clk && (!rst_n || test_mode)
                               |=> !clk || gated_clk && accumulate_clk && shadow_clk);
  chain_clock: assert property (@(clk) !clk && rst_n && !test_mode |=> !clk || gated_clk == $past(enable));
  accumulate_clock: assert property (@(clk) !clk && rst_n && !test_mode
                                     |=> !clk || accumulate_clk == $past(clear || sums_valid_out));
  shadow_clock: assert property (@(clk) !clk && rst_n && !test_mode
                                 |=> !clk || shadow_clk == $past(copy || rotate));

endmodule
