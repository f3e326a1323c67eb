// Code load

module acq_code_load (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_n,
  input  logic [31:0] code_data,
  input  logic        code_valid,
  output logic        code_ready,
  input  logic        allow,
  input  logic        restart,
  input  logic [7:0]  restart_word,
  output logic [15:0] count,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  logic [31:0] data_pin;
  logic        valid_pin;
  logic        ready_seen;
  logic [7:0]  pointer;

  // Register the pins
  always_ff @(posedge clk) begin
    data_pin <= code_data;
    if (!rst_n) begin
      valid_pin  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_pin  <= code_valid;
      ready_seen <= code_ready;
    end
  end

  // Offer a word only out of reset. The early reset drops ready one cycle before the logic is
  // reset, so a word taken at the last edge is still written.
  always_ff @(posedge clk) begin
    code_ready <= allow && rst_early_n && rst_n;
  end

  // Write each accepted word at the pointer
  assign wr_en   = valid_pin && ready_seen;
  assign wr_addr = pointer;
  assign wr_data = data_pin;

  // Advance the pointer and count the stored words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      count   <= '0;
    end else if (restart) begin
      pointer <= restart_word;
      count   <= '0;
    end else if (wr_en) begin
      pointer <= pointer + 8'd1;
      if (count != 16'hFFFF)
        count <= count + 16'd1;
    end
  end

endmodule
