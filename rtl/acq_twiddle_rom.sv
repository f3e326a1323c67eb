// FFT twiddle ROM

module acq_twiddle_rom (
  input  logic               clk,
  input  logic [9:0]         index,
  output logic signed [15:0] cos_value,
  output logic signed [15:0] sin_value
);

  logic [8:0]  fold_index;
  logic [8:0]  fold_mirror;
  logic        fold_zero;
  logic        fold_upper;
  logic [14:0] direct_value;
  logic [14:0] mirror_value;
  logic [14:0] table_direct;
  logic [14:0] table_mirror;
  logic        table_upper;
  logic [14:0] sin_magnitude;

  // Fold the half turn onto the quarter-wave table
  always_ff @(posedge clk) begin
    fold_index <= index[8:0];
    fold_mirror <= 9'd0 - index[8:0];
    fold_zero <= index[8:0] == 9'd0;
    fold_upper <= index[9];
  end

  acq_fft_quarter_cosine u_direct (
    .index(fold_index),
    .value(direct_value)
  );

  acq_fft_quarter_cosine u_mirror (
    .index(fold_mirror),
    .value(mirror_value)
  );

  // Look up both table entries, with cos(pi / 2) = 0 as the mirror of entry 0
  always_ff @(posedge clk) begin
    table_direct <= direct_value;
    table_mirror <= fold_zero ? 15'd0 : mirror_value;
    table_upper <= fold_upper;
  end

  // Unfold: below k = 512, cos = T[r] and sin = T[512 - r]. Above, cos = -T[512 - r] and sin = T[r].
  always_ff @(posedge clk) begin
    if (table_upper) begin
      cos_value <= 16'sd0 - signed'({1'b0, table_mirror});
      sin_magnitude <= table_direct;
    end else begin
      cos_value <= signed'({1'b0, table_direct});
      sin_magnitude <= table_mirror;
    end
  end

  assign sin_value = signed'({1'b0, sin_magnitude});

endmodule
