// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Pass both edges of the pin through two flops
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Delay the logic's reset by one more flop
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // The ready outputs take the synchronizer's output, so they fall one cycle before the logic is reset.
  // The first flop feeds only the second, as a synchronizer must.
  assign rst_early_n = test_mode ? rst_pin_n : stage2;
  assign rst_n       = test_mode ? rst_pin_n : stage3;

endmodule
