// Refine tap

module acq_refine_tap #(
  parameter int POSITION = 0
) (
  input  logic              accumulate_clk,
  input  logic              shadow_clk,
  input  logic              clear,
  input  logic              chip_current,
  input  logic              chips_equal,
  input  logic [1:0][7:0]   split,
  input  logic [1:0][7:0]   total,
  input  logic              copy,
  input  logic [1:0][19:0]  ring_in,
  output logic [1:0][19:0]  shadow
);

  // Offsets 2, 3, 6 and 7 see the total with the subcarrier inverted
  localparam bit INVERT_TOTAL = POSITION[1];

  logic negate;
  logic [1:0][7:0] chosen;
  logic [1:0][19:0] addend;
  logic [1:0][19:0] accumulator;

  // Take the total when both chips agree, else the split sum, then apply the chip sign
  assign negate = chip_current ^ (chips_equal & INVERT_TOTAL);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      chosen[part] = chips_equal ? total[part] : split[part];
      addend[part] = 20'(signed'(chosen[part] ^ {8{negate}}));
    end
  end

  // Accumulate, with the negation finished by the carry in
  always_ff @(posedge accumulate_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (clear) accumulator[part] <= '0;
      else accumulator[part] <= accumulator[part] + addend[part] + 20'(negate);
    end
  end

  // Copy, or move one place along the readout ring
  always_ff @(posedge shadow_clk) begin
    if (copy) shadow <= accumulator;
    else shadow <= ring_in;
  end

endmodule
