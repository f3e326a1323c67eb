// Refine subcarrier sums

module acq_refine_sums (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wiped_valid,
  input  logic [1:0][7:0][4:0]  wiped,
  output logic                  sums_valid,
  output logic [1:0][8:0][7:0]  sums
);

  // A tap of eight products needs only two kinds of word sum, because the subcarrier repeats
  // every four samples and the replica of a tap changes sign at most once in a word, at the chip
  // edge. The nine sums of each part are formed once here and travel down the tap groups in place
  // of the samples. Sum t (0 to 7) correlates the word with the subcarrier started at sample t,
  // with the samples before t negated. Sum 8 correlates the whole word with the subcarrier
  // started at sample 1.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [4:0] sample [8];
    logic signed [5:0] p0, p1, p2, p3;
    logic signed [5:0] q0, q1, q2, h, k;
    logic signed [6:0] x1, x2, y1, y2;
    logic signed [6:0] f, g, a1, a2, a3;

    // Add neighbouring samples
    always_comb begin
      for (int i = 0; i < 8; i++) sample[i] = signed'(wiped[part][i]);
      p0 = 6'(sample[0]) + 6'(sample[1]);
      p1 = 6'(sample[2]) + 6'(sample[3]);
      p2 = 6'(sample[4]) + 6'(sample[5]);
      p3 = 6'(sample[6]) + 6'(sample[7]);
      q0 = 6'(sample[1]) + 6'(sample[2]);
      q1 = 6'(sample[3]) + 6'(sample[4]);
      q2 = 6'(sample[5]) + 6'(sample[6]);
      h = 6'(sample[0]) - 6'(sample[7]);
      k = 6'(sample[0]) + 6'(sample[7]);
    end

    // Register the second level
    always_ff @(posedge clk) begin
      x1 <= 7'(p0) - 7'(p1);
      x2 <= 7'(p2) - 7'(p3);
      y1 <= 7'(p0) + 7'(p1);
      y2 <= 7'(p2) + 7'(p3);
      f <= 7'(q0) - 7'(q1);
      g <= 7'(q0) + 7'(q1);
      a1 <= 7'(q2) + 7'(h);
      a2 <= 7'(q2) - 7'(h);
      a3 <= 7'(q2) - 7'(k);
    end

    // Even offsets
    assign sums[part][0] = 8'(x1) + 8'(x2);
    assign sums[part][2] = 8'(y1) - 8'(x2);
    assign sums[part][4] = 8'(x2) - 8'(x1);
    assign sums[part][6] = 8'(x1) + 8'(y2);

    // Odd offsets
    assign sums[part][1] = 8'(f) + 8'(a1);
    assign sums[part][3] = 8'(g) - 8'(a1);
    assign sums[part][5] = 8'(a1) - 8'(f);
    assign sums[part][7] = 8'(f) + 8'(a2);
    assign sums[part][8] = 8'(f) + 8'(a3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) sums_valid <= 1'b0;
    else sums_valid <= wiped_valid;
  end

endmodule
