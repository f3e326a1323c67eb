// Sample capture

module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic        arm,
  output logic        armed,
  output logic        captured,
  output logic [15:0] dropped,
  output logic        bst_wr_en,
  output logic [10:0] bst_wr_word,
  output logic [31:0] bst_wr_data
);

  logic [31:0] data_pin;
  logic        valid_pin;
  logic [10:0] word;
  logic [10:0] next_word;
  logic        storing;

  // Register the pins. A word that reaches the pin register in reset is lost uncounted.
  always_ff @(posedge clk) begin
    data_pin <= sample_data;
    if (!rst_n)
      valid_pin <= 1'b0;
    else
      valid_pin <= sample_valid;
  end

  // A word that arrives together with the arm pulse is word 0 of the capture.
  assign next_word = arm ? 11'd0 : word;
  assign storing   = valid_pin && (armed || arm);

  // Store, count or drop each word
  always_ff @(posedge clk) begin
    bst_wr_word <= next_word;
    bst_wr_data <= data_pin;
    if (!rst_n) begin
      armed     <= 1'b0;
      captured  <= 1'b0;
      dropped   <= '0;
      word      <= '0;
      bst_wr_en <= 1'b0;
    end else begin
      bst_wr_en <= storing;
      captured  <= storing && next_word == 11'd2047;

      if (storing) begin
        word  <= next_word + 11'd1;
        armed <= next_word != 11'd2047;
      end else if (arm) begin
        word  <= '0;
        armed <= 1'b1;
      end

      if (arm)
        dropped <= '0;
      else if (valid_pin && !armed && dropped != 16'hFFFF)
        dropped <= dropped + 16'd1;
    end
  end

endmodule
