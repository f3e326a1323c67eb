// Sum of two Booth products

module acq_fft_product (
  input  logic             clk,
  input  logic [16:0]      multiplicand_a,
  input  logic [7:0][2:0]  digits_a,
  input  logic [16:0]      multiplicand_b,
  input  logic [7:0][2:0]  digits_b,
  input  logic [1:0]       rounding,
  output logic [33:0]      result
);

  localparam int WIDTH = 34;
  localparam int ROWS = 18;

  typedef logic [WIDTH-1:0] row_t;
  typedef row_t rows_t [ROWS];

  // Each partial product is an 18-bit signed row stored with its sign bit inverted, which adds 2**17 to the
  // row. The sixteen offsets are taken back by one constant, whose bits lie above the rounding bits.
  localparam row_t SIGN_OFFSET = row_t'(64'h0 - (64'h5555 << 18));
  localparam row_t ROUNDING_BITS = row_t'(64'h4008);

  rows_t      level0;
  rows_t      level4;
  rows_t      level6;
  logic [3:0][WIDTH-1:0] held;

  function automatic logic [17:0] booth_select(input logic [16:0] multiplicand, input logic [2:0] digit);
    logic [17:0] magnitude;
    if (digit[0]) begin
      magnitude = {multiplicand[16], multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = 18'd0;
    end
    return magnitude ^ {18{digit[2]}};
  endfunction

  function automatic row_t booth_row(input logic [16:0] multiplicand, input logic [7:0][2:0] digits, input int j);
    logic [17:0] partial;
    row_t row;
    partial = booth_select(multiplicand, digits[j]);
    row = row_t'({~partial[17], partial[16:0]}) << (2 * j);

    // Complete the two's complement of the previous row in this row's free low bits
    if (j > 0) begin
      row[2*j-2] = digits[j-1][2];
    end
    return row;
  endfunction

  // One carry-save level: full adders on consecutive triples, the rows left over pass on
  function automatic rows_t reduce(input rows_t rows, input int count);
    rows_t next;
    int groups;
    groups = count / 3;
    for (int r = 0; r < ROWS; r++) begin
      next[r] = '0;
    end
    for (int g = 0; g < groups; g++) begin
      next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end
    for (int r = 3 * groups; r < count; r++) begin
      next[r-groups] = rows[r];
    end
    return next;
  endfunction

  function automatic int reduced_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  // Follow which bits of the rows are fixed 0 or 1 through the same levels, on known and value masks, so
  // that the register after level 4 holds only the bits that vary
  function automatic logic [1:0][3:0][WIDTH-1:0] held_pattern();
    rows_t known;
    rows_t value;
    rows_t next_known;
    rows_t next_value;
    int count;
    logic [1:0][3:0][WIDTH-1:0] pattern;
    for (int r = 0; r < ROWS; r++) begin
      known[r] = '1;
      value[r] = '0;
    end
    for (int j = 0; j < 8; j++) begin
      row_t varying;
      varying = row_t'(18'h3ffff) << (2 * j);
      if (j > 0) begin
        varying = varying | (row_t'(1) << (2 * j - 2));
      end
      known[j] = ~varying;
      known[8+j] = ~varying;
    end
    known[16] = ~row_t'(64'hc000);
    known[17] = ~ROUNDING_BITS;
    value[17] = SIGN_OFFSET;
    count = ROWS;
    for (int level = 0; level < 4; level++) begin
      int groups;
      groups = count / 3;
      for (int r = 0; r < ROWS; r++) begin
        next_known[r] = '1;
        next_value[r] = '0;
      end
      for (int g = 0; g < groups; g++) begin
        row_t x_known;
        row_t y_known;
        row_t z_known;
        row_t x_value;
        row_t y_value;
        row_t z_value;
        row_t ones;
        row_t zeros;
        x_known = known[3*g];
        y_known = known[3*g+1];
        z_known = known[3*g+2];
        x_value = value[3*g];
        y_value = value[3*g+1];
        z_value = value[3*g+2];
        next_known[2*g] = x_known & y_known & z_known;
        next_value[2*g] = (x_value ^ y_value ^ z_value) & next_known[2*g];

        // A majority is fixed once two of its inputs are fixed to the same value
        ones = (x_known & x_value & y_known & y_value) | (x_known & x_value & z_known & z_value)
             | (y_known & y_value & z_known & z_value);
        zeros = (x_known & ~x_value & y_known & ~y_value) | (x_known & ~x_value & z_known & ~z_value)
              | (y_known & ~y_value & z_known & ~z_value);
        next_known[2*g+1] = ((ones | zeros) << 1) | row_t'(1);
        next_value[2*g+1] = ones << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_known[r-groups] = known[r];
        next_value[r-groups] = value[r];
      end
      known = next_known;
      value = next_value;
      count = reduced_count(count);
    end
    for (int r = 0; r < 4; r++) begin
      pattern[0][r] = known[r];
      pattern[1][r] = value[r];
    end
    return pattern;
  endfunction

  localparam logic [1:0][3:0][WIDTH-1:0] HELD = held_pattern();

  // Form the partial products
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      level0[j] = booth_row(multiplicand_a, digits_a, j);
      level0[8+j] = booth_row(multiplicand_b, digits_b, j);
    end
    level0[16] = row_t'({digits_a[7][2] & digits_b[7][2], digits_a[7][2] ^ digits_b[7][2]}) << 14;
    level0[17] = SIGN_OFFSET | (row_t'({rounding[1], 10'd0, rounding[0]}) << 3);
  end

  // Reduce 18 rows to 4 before the register
  always_comb begin
    rows_t rows;
    int count;
    rows = level0;
    count = ROWS;
    for (int level = 0; level < 4; level++) begin
      rows = reduce(rows, count);
      count = reduced_count(count);
    end
    level4 = rows;
  end

  // Register the bits that vary, tie the fixed ones
  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (HELD[0][r][b]) begin : g_fixed
        assign held[r][b] = HELD[1][r][b];
      end else begin : g_stored
        logic stored;
        always_ff @(posedge clk) begin
          stored <= level4[r][b];
        end
        assign held[r][b] = stored;
      end
    end
  end

  // Reduce 4 rows to 2 and add
  always_comb begin
    rows_t rows;
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = '0;
    end
    for (int r = 0; r < 4; r++) begin
      rows[r] = held[r];
    end
    rows = reduce(rows, 4);
    level6 = reduce(rows, 3);
  end

  always_ff @(posedge clk) begin
    result <= level6[0] + level6[1];
  end

endmodule
