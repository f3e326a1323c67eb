// FFT radix-2 butterfly

module acq_butterfly (
  input  logic        clk,
  input  logic        rst_n,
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
  logic             average;
  logic [95:0]      pairs;
  logic [1:0][7:0]  difference_re;
  logic [1:0][7:0]  difference_im;
  logic [1:0][7:0]  total_re;
  logic [1:0][7:0]  total_im;
  logic [2:0]       forward_stage;
  logic [2:0]       inverse_stage;
  logic [2:0]       average_stage;
  logic [1:0]       rounding;
  logic [33:0]      product_re;
  logic [33:0]      product_im;
  logic [31:0]      first_result;
  logic [31:0]      second_result;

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

  // Carry-save sum of the four pairs of one word plus or minus the four pairs of the other, modulo 256.
  // Each pair enters with its sign bit inverted, or all bits inverted when it is taken off, and one
  // constant takes the offsets back.
  function automatic logic [1:0][7:0] pair_sum(input logic [3:0][4:0] kept, input logic [3:0][4:0] other,
                                               input logic subtract);
    logic [8:0][7:0] rows;
    logic [1:0][7:0] result;
    int count;
    for (int p = 0; p < 4; p++) begin
      rows[p] = 8'(kept[p] ^ 5'b10000);
      rows[4+p] = 8'(other[p] ^ (subtract ? 5'b01111 : 5'b10000));
    end
    rows[8] = subtract ? 8'd132 : 8'd128;

    // Reduce nine rows to two in four levels of full adders on consecutive triples
    count = 9;
    for (int level = 0; level < 4; level++) begin
      logic [8:0][7:0] next;
      int groups;
      groups = count / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r-groups] = rows[r];
      end
      rows = next;
      count = 2 * groups + count % 3;
    end
    result[0] = rows[0];
    result[1] = rows[1];
    return result;
  endfunction

  // Both mode inputs high select the first forward stage of a sideband. Its operands, read as one 96-bit
  // word from operand_u up, then carry the averager's halved pair sums: 40 bits of word u, then 40 of word v.
  assign average = forward && inverse;
  assign pairs = {operand_v, operand_m, operand_u};

  // Sum the pairs of both words. A word holds 512 times the sum of its halved pairs, so the eight low bits
  // stay 0 and the 17-bit adders below only resolve the carry-save halves.
  assign difference_re = pair_sum(pairs[19:0], pairs[59:40], 1'b1);
  assign difference_im = pair_sum(pairs[39:20], pairs[79:60], 1'b1);
  assign total_re = pair_sum(pairs[19:0], pairs[59:40], 1'b0);
  assign total_im = pair_sum(pairs[39:20], pairs[79:60], 1'b0);

  // Form the multiplicand and the butterfly sum
  always_ff @(posedge clk) begin
    logic [16:0] minuend_re;
    logic [16:0] minuend_im;
    logic [16:0] subtrahend_re;
    logic [16:0] subtrahend_im;
    logic [16:0] augend_re;
    logic [16:0] augend_im;
    logic [16:0] addend_re;
    logic [16:0] addend_im;
    logic        carry;
    minuend_re = average ? {difference_re[0], 9'd0} : widen(operand_m[15:0]);
    minuend_im = average ? {difference_im[0], 9'd0} : widen(operand_m[31:16]);
    subtrahend_re = average ? {difference_re[1], 9'd0} : forward ? ~widen(operand_v[15:0]) : 17'd0;
    subtrahend_im = average ? {difference_im[1], 9'd0} : forward ? ~widen(operand_v[31:16]) : 17'd0;
    augend_re = average ? {total_re[0], 9'd0} : widen(operand_u[15:0]);
    augend_im = average ? {total_im[0], 9'd0} : widen(operand_u[31:16]);
    addend_re = average ? {total_re[1], 9'd0} : forward ? widen(operand_v[15:0]) : 17'd0;
    addend_im = average ? {total_im[1], 9'd0} : forward ? widen(operand_v[31:16]) : 17'd0;
    carry = forward && !average;
    multiplicand_re <= minuend_re + subtrahend_re + 17'(carry);
    multiplicand_im <= minuend_im + subtrahend_im + 17'(carry);
    sum_re[0] <= augend_re + addend_re + 17'd1;
    sum_im[0] <= augend_im + addend_im + 17'd1;
    cos_digits <= booth(cos_value, negate_cos);
    sin_digits <= booth(sin_value, negate_sin);
    forward_stage[0] <= forward;
    inverse_stage[0] <= inverse && !forward;
    average_stage[0] <= average;
  end

  // Carry the sum and the mode beside the products
  always_ff @(posedge clk) begin
    sum_re[1] <= sum_re[0];
    sum_im[1] <= sum_im[0];
    sum_re[2] <= sum_re[1];
    sum_im[2] <= sum_im[1];
    forward_stage[2:1] <= forward_stage[1:0];
    inverse_stage[2:1] <= inverse_stage[1:0];
    average_stage[2:1] <= average_stage[1:0];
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
      first_result <= {sum_im[2][16:1], sum_re[2][16:1]};
    end else if (inverse_stage[2]) begin
      first_result <= {saturate(34'(signed'(plus_im)) >>> 1), saturate(34'(signed'(plus_re)) >>> 1)};
    end else begin
      first_result <= {saturate(34'(signed'(product_im[33:4]))), saturate(34'(signed'(product_re[33:4])))};
    end
    if (inverse_stage[2]) begin
      second_result <= {saturate(34'(signed'(minus_im)) >>> 1), saturate(34'(signed'(minus_re)) >>> 1)};
    end else begin
      second_result <= {saturate(34'(signed'(product_im[33:15]))), saturate(34'(signed'(product_re[33:15])))};
    end
  end

  // Pass the first forward stage of a sideband on a cycle early, from the sum and product registers. Its
  // sums and differences are at most 144 * 256 in each part, so neither output can saturate: the product
  // is at most 26,067 after the shift.
  assign first = average_stage[2] ? {sum_im[2][16:1], sum_re[2][16:1]} : first_result;
  assign second = average_stage[2] ? {product_im[30:15], product_re[30:15]} : second_result;

  // Judge from the fourth edge of released reset on, because a random power-up state holds any mode, pair
  // and product until reset has acted.
  property after_reset(check);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) |-> check;
  endproperty

  // Check that every halved pair of a sideband's first stage is within +-9. Unknown values are left to the
  // testbench, because the four-state simulator reads unknown burst words on the first and last edges of a pass.
  for (genvar p = 0; p < 16; p++) begin : g_pair_check
    assert property (after_reset(!average || $isunknown(pairs[5*p+:5])
                                 || ($signed(pairs[5*p+:5]) >= -5'sd9 && $signed(pairs[5*p+:5]) <= 5'sd9)))
      else $error("halved pair %0d of the first forward stage is %0d, outside +-9", p, $signed(pairs[5*p+:5]));
  end

  // Check that the unsaturated second output holds the whole product
  assert property (after_reset(!average_stage[2] || $isunknown({product_re, product_im})
                               || (product_re[33:31] == {3{product_re[30]}}
                                   && product_im[33:31] == {3{product_im[30]}})))
    else $error("first forward stage product %h %h overflows the second output", product_re, product_im);

endmodule
