// Kimono-ACQ shared definitions

package acq_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // Sizing
  localparam int TAPS = 80;
  localparam int GROUPS = TAPS / 8;
  localparam int HALF_GROUPS = GROUPS / 2;

  // Scan chains of each level
  localparam int SCAN_CHAINS = 16;
  localparam int REFINE_CHAINS = 10;

  // Record types
  localparam logic [3:0] REC_BIN = 4'd1;
  localparam logic [3:0] REC_PEAK = 4'd2;
  localparam logic [3:0] REC_RUNNER = 4'd3;
  localparam logic [3:0] REC_TAP = 4'd4;
  localparam logic [3:0] REC_PASS = 4'd5;

  // Decode one 4-bit sample to a component pair of -3, -1, 1 or 3
  function automatic logic signed [2:0] sample_part(input logic sign, input logic magnitude);
    logic signed [2:0] value;
    value = magnitude ? 3'sd3 : 3'sd1;
    return sign ? -value : value;
  endfunction

  // Carrier wipe by the 3-bit phase: (I + jQ) * (C - jS)
  function automatic logic signed [9:0] wipe(input logic [3:0] sample, input logic [2:0] phase);
    logic signed [2:0] in_i;
    logic signed [2:0] in_q;
    logic signed [2:0] cos_value;
    logic signed [2:0] sin_value;
    logic signed [4:0] out_i;
    logic signed [4:0] out_q;
    in_i = sample_part(sample[3], sample[2]);
    in_q = sample_part(sample[1], sample[0]);
    case (phase)
      3'd0: begin cos_value = 3'sd2; sin_value = 3'sd1; end
      3'd1: begin cos_value = 3'sd1; sin_value = 3'sd2; end
      3'd2: begin cos_value = -3'sd1; sin_value = 3'sd2; end
      3'd3: begin cos_value = -3'sd2; sin_value = 3'sd1; end
      3'd4: begin cos_value = -3'sd2; sin_value = -3'sd1; end
      3'd5: begin cos_value = -3'sd1; sin_value = -3'sd2; end
      3'd6: begin cos_value = 3'sd1; sin_value = -3'sd2; end
      default: begin cos_value = 3'sd2; sin_value = -3'sd1; end
    endcase
    out_i = 5'(in_i * cos_value) + 5'(in_q * sin_value);
    out_q = 5'(in_q * cos_value) - 5'(in_i * sin_value);
    return {out_i, out_q};
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
