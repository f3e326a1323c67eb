// Refine carrier wipe

module acq_refine_wipe
  import acq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [31:0]           step,
  input  logic                  word_valid,
  input  logic [31:0]           word,
  output logic                  wiped_valid,
  output logic [1:0][7:0][4:0]  wiped
);

  logic [7:0][31:0] phase;

  // Start sample i at i * step, then move every position on by eight samples a word
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 8; i++) phase[i] <= 32'(i) * step;
    end else if (word_valid) begin
      for (int i = 0; i < 8; i++) phase[i] <= phase[i] + {step[28:0], 3'b000};
    end
  end

  // Wipe the eight samples of the word
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      {wiped[0][i], wiped[1][i]} <= wipe(word[4*i +: 4], phase[i][31:29]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) wiped_valid <= 1'b0;
    else wiped_valid <= word_valid;
  end

endmodule
