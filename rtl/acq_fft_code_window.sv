// Code chip window of the replica load

module acq_fft_code_window (
  input  logic        clk,
  input  logic [31:0] code_rd_data,
  input  logic        shift,
  input  logic        load,
  input  logic        advance,
  input  logic [4:0]  position,
  output logic [3:0]  chips
);

  logic [31:0] current;
  logic [31:0] following;
  logic [31:0] ahead;
  logic [63:0] window;

  // Fill three words in the prologue, then refill the word ahead after each advance
  always_ff @(posedge clk) begin
    if (shift) begin
      current <= following;
      following <= ahead;
      ahead <= code_rd_data;
    end else begin
      if (advance) begin
        current <= following;
        following <= ahead;
      end
      if (load) begin
        ahead <= code_rd_data;
      end
    end
  end

  // Pick the four chips of one row
  assign window = {following, current};

  always_ff @(posedge clk) begin
    chips <= window[{1'b0, position}+:4];
  end

endmodule
