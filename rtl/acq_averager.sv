// Sideband averager

module acq_averager
  import acq_pkg::*;
(
  input  logic                     clk,
  input  logic [3:0][31:0]         burst_rd_data,
  input  logic [3:0][7:0][2:0]     phase,
  input  logic                     enable,
  output logic [3:0][7:0][4:0]     pair
);

  // Tabulate the wipe of every sample and phase, which synthesizes far smaller than the arithmetic
  function automatic logic [127:0][9:0] wipe_table();
    logic [127:0][9:0] entries;
    for (int n = 0; n < 128; n++) begin
      entries[n] = wipe(4'(n), 3'(n >> 4));
    end
    return entries;
  endfunction

  localparam logic [127:0][9:0] WIPE = wipe_table();

  logic [3:0][31:0]              word;

  // Capture the burst words
  always_ff @(posedge clk) begin
    word <= burst_rd_data;
  end

  // Wipe each sample and add them in pairs, real parts in entries 0 to 3 and imaginary parts in 4 to 7.
  // Every wiped part is odd, so each pair sum is even and is kept halved. The butterfly adds the four pairs
  // of a word. The pairs are cleared outside the averaged stage, because they are ORed into the bank
  // operands; clearing them here keeps that gate off the butterfly's path.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 4; p++) begin
        logic [9:0] even;
        logic [9:0] odd;
        logic signed [5:0] sum_re;
        logic signed [5:0] sum_im;
        even = WIPE[{phase[j][2*p], word[j][8*p+:4]}];
        odd = WIPE[{phase[j][2*p+1], word[j][8*p+4+:4]}];
        sum_re = 6'(signed'(even[9:5])) + 6'(signed'(odd[9:5]));
        sum_im = 6'(signed'(even[4:0])) + 6'(signed'(odd[4:0]));
        pair[j][p] <= enable ? 5'(sum_re >>> 1) : 5'd0;
        pair[j][4+p] <= enable ? 5'(sum_im >>> 1) : 5'd0;
      end
    end
  end

endmodule
