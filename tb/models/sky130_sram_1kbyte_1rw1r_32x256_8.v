// 256 x 32 dual-port SRAM model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] memory [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  // Each port flips a tick at every rising edge, and its read data are valid only while they
  // carry the tick of the current cycle, so the output turns X at the next rising edge. Rising and
  // falling edges use separate blocks because a block on both edges of the clock missed a falling
  // edge in Verilator 5.046.
  reg        tick0;
  reg        tick1;
  reg        read_tick0;
  reg        read_tick1;
  reg [31:0] read_word0;
  reg [31:0] read_word1;

  initial begin
    tick0      = 1'b0;
    tick1      = 1'b0;
    read_tick0 = 1'b1;
    read_tick1 = 1'b1;
  end

  // Sample port 0
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    tick0    <= !tick0;
  end

  // Write or read port 0 on the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) memory[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) memory[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) memory[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) memory[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      read_word0 <= memory[addr0_q];
      read_tick0 <= tick0;
    end
  end

  assign dout0 = read_tick0 === tick0 ? read_word0 : 32'bx;

  // Sample port 1
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    tick1   <= !tick1;
  end

  // Read port 1 on the falling edge. A read of the row that port 0 writes in the same cycle gives X.
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q)
        read_word1 <= 32'bx;
      else
        read_word1 <= memory[addr1_q];
      read_tick1 <= tick1;
    end
  end

  assign dout1 = read_tick1 === tick1 ? read_word1 : 32'bx;

endmodule
