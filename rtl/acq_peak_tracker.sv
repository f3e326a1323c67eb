// Search peak tracker

module acq_peak_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic [7:0]  bin,
  input  logic [17:0] first_metric,
  input  logic [10:0] first_phase,
  input  logic [17:0] second_metric,
  input  logic [10:0] second_phase,
  output logic [17:0] peak_metric,
  output logic [10:0] peak_phase,
  output logic [7:0]  peak_bin,
  output logic [17:0] runner_metric,
  output logic [10:0] runner_phase,
  output logic [7:0]  runner_bin
);

  typedef struct packed {
    logic [17:0] metric;
    logic [10:0] phase;
    logic [7:0]  bin;
  } cell_t;

  cell_t peak, runner, first, second;
  cell_t next_peak, next_runner;

  logic first_over_peak, first_over_runner, second_over_peak, second_over_runner;
  logic first_near, second_near;

  // Test circular phase distance up to 2 and bin distance up to 1
  function automatic logic near(input logic [10:0] phase, input logic [7:0] cell_bin,
                                input logic [10:0] centre_phase, input logic [7:0] centre_bin);
    logic [10:0] phase_step;
    logic [8:0]  bin_step;
    phase_step = phase - centre_phase;
    bin_step = {1'b0, cell_bin} - {1'b0, centre_bin};
    return (phase_step <= 11'd2 || phase_step >= 11'd2046) &&
           (bin_step <= 9'd1 || bin_step == 9'h1FF);
  endfunction

  assign first = '{metric: first_metric, phase: first_phase, bin: bin};
  assign second = '{metric: second_metric, phase: second_phase, bin: bin};

  // Compare both candidates with the pair in parallel
  assign first_over_peak = first.metric > peak.metric;
  assign first_over_runner = first.metric > runner.metric;
  assign second_over_peak = second.metric > peak.metric;
  assign second_over_runner = second.metric > runner.metric;
  assign first_near = near(first.phase, first.bin, peak.phase, peak.bin);
  assign second_near = near(second.phase, second.bin, peak.phase, peak.bin);

  // Apply the first candidate, then the second
  // The second never displaces the peak because its metric is at most the first one's. The two
  // candidates of a cycle are 512 phases apart, so the second is never near a first that became the peak.
  always_comb begin
    next_peak = peak;
    next_runner = runner;
    if (first_over_peak) begin
      next_peak = first;
      if (first_near) begin
        if (second_over_runner) next_runner = second;
      end else begin
        next_runner = second_over_peak ? second : peak;
      end
    end else if (first_over_runner && !first_near) begin
      next_runner = first;
    end else if (second_over_runner && !second_near) begin
      next_runner = second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      peak <= '0;
      runner <= '0;
    end else if (valid) begin
      peak <= next_peak;
      runner <= next_runner;
    end
  end

  // Check that the second candidate's test against the peak never decides
  // It could only decide with both candidates near the peak, which their 512-phase spacing rules out.
  always_ff @(posedge clk)
    if (rst_n && valid && !first_over_peak && !(first_over_runner && !first_near))
      assert (!(second_over_runner && second_near));

  assign peak_metric = peak.metric;
  assign peak_phase = peak.phase;
  assign peak_bin = peak.bin;
  assign runner_metric = runner.metric;
  assign runner_phase = runner.phase;
  assign runner_bin = runner.bin;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has been seen, since a random power-up state can trip them before that
  bit reset_seen;
  always @(posedge clk) reset_seen <= reset_seen || !rst_n;

  // Check the candidate order
  always_ff @(posedge clk)
    if (rst_n && reset_seen && valid) assert (first_metric >= second_metric);
`endif

endmodule
