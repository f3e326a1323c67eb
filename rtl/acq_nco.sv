// Carrier NCO of the sideband averager

module acq_nco (
  input  logic                 clk,
  input  logic [31:0]          step,
  input  logic                 sideband,
  input  logic                 load_unit,
  input  logic                 load_multiples,
  input  logic                 advance,
  output logic [3:0][7:0][2:0] phase
);

  logic [31:0]       unit;
  logic [31:0]       triple;
  logic [31:0]       quintuple;
  logic [31:0]       septuple;
  logic [3:0][31:3]  stream;
  logic [7:0][31:0]  offset;

  // Fold the sideband rotation into the sample step: (-j)**i or j**i turns the phase index by +2i or -2i
  always_ff @(posedge clk) begin
    if (load_unit) begin
      unit <= step + {sideband ? 2'b11 : 2'b01, 30'd0};
    end
    if (load_multiples) begin
      triple <= unit + {unit[30:0], 1'b0};
      quintuple <= unit + {unit[29:0], 2'b00};
      septuple <= {unit[28:0], 3'b000} - unit;
    end
  end

  // Start the four streams 4,096 samples apart and move them one word a cycle. Their phases stay multiples
  // of 8 steps, so the three low bits are always 0 and are not stored.
  always_ff @(posedge clk) begin
    if (load_unit) begin
      stream[0] <= 29'd0;
      stream[1] <= {step[19:0], 9'd0};
      stream[2] <= {step[18:0], 10'd0};
    end else if (advance) begin
      stream[0] <= stream[0] + step[28:0];
      stream[1] <= stream[1] + step[28:0];
      stream[2] <= stream[2] + step[28:0];
    end
    if (load_unit || advance) begin
      stream[3] <= (load_unit ? {step[19:0], 9'd0} : stream[3]) + (load_unit ? {step[18:0], 10'd0} : step[28:0]);
    end
  end

  // Offsets of the eight samples of a word
  assign offset[0] = 32'd0;
  assign offset[1] = unit;
  assign offset[2] = {unit[30:0], 1'b0};
  assign offset[3] = triple;
  assign offset[4] = {unit[29:0], 2'b00};
  assign offset[5] = quintuple;
  assign offset[6] = {triple[30:0], 1'b0};
  assign offset[7] = septuple;

  // Keep the top three bits of every sample phase
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 8; i++) begin
        phase[j][i] <= 3'(({stream[j], 3'b000} + offset[i]) >> 29);
      end
    end
  end

endmodule
