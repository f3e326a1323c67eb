// FFT radix-2 butterfly

module acq_butterfly (
  input  logic        clk,
  input  logic        forward,
  input  logic        inverse,
  input  logic [31:0] operand_u,
  input  logic [31:0] operand_v,
  input  logic [31:0] operand_m,
  input  logic [15:0] cos_value,
  input  logic [15:0] sin_value,
  input  logic        negate_cos,
  input  logic        negate_sin,
  output logic [31:0] first,
  output logic [31:0] second
);

  logic [16:0]      multiplicand_re;
  logic [16:0]      multiplicand_im;
  logic [16:0]      sum_re [3];
  logic [16:0]      sum_im [3];
  logic [7:0][2:0]  cos_digits;
  logic [7:0][2:0]  sin_digits;
  logic [7:0][2:0]  sin_digits_negated;
  logic [2:0]       forward_stage;
  logic [2:0]       inverse_stage;
  logic [1:0]       rounding;
  logic [33:0]      product_re;
  logic [33:0]      product_im;

  function automatic logic [16:0] widen(input logic [15:0] part);
    return {part[15], part};
  endfunction

  // Booth digits {negative, two, one} of a 16-bit value, negated on request
  function automatic logic [7:0][2:0] booth(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    logic [7:0][2:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits[j][0] = bits[2*j+1] ^ bits[2*j];
      digits[j][1] = (bits[2*j+2] ^ bits[2*j+1]) & ~(bits[2*j+1] ^ bits[2*j]);
      digits[j][2] = bits[2*j+2] ^ negate;
    end
    return digits;
  endfunction

  function automatic logic [15:0] saturate(input logic [33:0] value);
    logic overflow;
    overflow = value[33:15] != {19{value[33]}};
    if (!overflow) begin
      return value[15:0];
    end
    return value[33] ? 16'h8000 : 16'h7fff;
  endfunction

  // Form the multiplicand and the butterfly sum
  always_ff @(posedge clk) begin
    multiplicand_re <= widen(operand_m[15:0]) - (forward ? widen(operand_v[15:0]) : 17'd0);
    multiplicand_im <= widen(operand_m[31:16]) - (forward ? widen(operand_v[31:16]) : 17'd0);
    sum_re[0] <= widen(operand_u[15:0]) + (forward ? widen(operand_v[15:0]) : 17'd0) + 17'd1;
    sum_im[0] <= widen(operand_u[31:16]) + (forward ? widen(operand_v[31:16]) : 17'd0) + 17'd1;
    cos_digits <= booth(cos_value, negate_cos);
    sin_digits <= booth(sin_value, negate_sin);
    forward_stage[0] <= forward;
    inverse_stage[0] <= inverse;
  end

  // Carry the sum and the mode beside the products
  always_ff @(posedge clk) begin
    sum_re[1] <= sum_re[0];
    sum_im[1] <= sum_im[0];
    sum_re[2] <= sum_re[1];
    sum_im[2] <= sum_im[1];
    forward_stage[2:1] <= forward_stage[1:0];
    inverse_stage[2:1] <= inverse_stage[1:0];
  end

  // Round the forward difference at bit 14 and the replica product at bit 3. The inverse stage rounds
  // after its sum.
  assign rounding = {forward_stage[0], !forward_stage[0] && !inverse_stage[0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sin_digits_negated[j] = {~sin_digits[j][2], sin_digits[j][1:0]};
    end
  end

  acq_fft_product u_product_re (
    .clk(clk),
    .multiplicand_a(multiplicand_re),
    .digits_a(cos_digits),
    .multiplicand_b(multiplicand_im),
    .digits_b(sin_digits),
    .rounding(rounding),
    .result(product_re)
  );

  acq_fft_product u_product_im (
    .clk(clk),
    .multiplicand_a(multiplicand_im),
    .digits_a(cos_digits),
    .multiplicand_b(multiplicand_re),
    .digits_b(sin_digits_negated),
    .rounding(rounding),
    .result(product_im)
  );

  // Scale and saturate the two outputs
  always_ff @(posedge clk) begin
    logic [20:0] plus_re;
    logic [20:0] plus_im;
    logic [20:0] minus_re;
    logic [20:0] minus_im;
    plus_re = {{4{sum_re[2][16]}}, sum_re[2]} + {product_re[33], product_re[33:14]};
    plus_im = {{4{sum_im[2][16]}}, sum_im[2]} + {product_im[33], product_im[33:14]};
    minus_re = {{4{sum_re[2][16]}}, sum_re[2]} + ~{product_re[33], product_re[33:14]} + 21'(product_re[13:0] == 14'd0);
    minus_im = {{4{sum_im[2][16]}}, sum_im[2]} + ~{product_im[33], product_im[33:14]} + 21'(product_im[13:0] == 14'd0);
    if (forward_stage[2]) begin
      first <= {sum_im[2][16:1], sum_re[2][16:1]};
    end else if (inverse_stage[2]) begin
      first <= {saturate(34'(signed'(plus_im)) >>> 1), saturate(34'(signed'(plus_re)) >>> 1)};
    end else begin
      first <= {saturate(34'(signed'(product_im[33:4]))), saturate(34'(signed'(product_re[33:4])))};
    end
    if (inverse_stage[2]) begin
      second <= {saturate(34'(signed'(minus_im)) >>> 1), saturate(34'(signed'(minus_re)) >>> 1)};
    end else begin
      second <= {saturate(34'(signed'(product_im[33:15]))), saturate(34'(signed'(product_re[33:15])))};
    end
  end

endmodule
