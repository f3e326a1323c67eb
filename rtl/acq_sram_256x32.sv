// 256 x 32 SRAM wrapper

module acq_sram_256x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        macro_csb0;
  logic        macro_web0;
  logic [3:0]  macro_wmask0;
  logic [7:0]  macro_addr0;
  logic [31:0] macro_din0;
  logic        macro_csb1;
  logic [7:0]  macro_addr1;

  // Register the request beside the macro
  always_ff @(posedge clk) begin
    macro_csb0   <= !p0_en;
    macro_web0   <= !p0_we;
    macro_wmask0 <= p0_wmask;
    macro_addr0  <= p0_addr;
    macro_din0   <= p0_wdata;
    macro_csb1   <= !p1_en;
    macro_addr1  <= p1_addr;
  end

  // The read data leave the macro after the falling edge and go straight to the user's flop.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (macro_csb0),
    .web0   (macro_web0),
    .wmask0 (macro_wmask0),
    .addr0  (macro_addr0),
    .din0   (macro_din0),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (p1_rdata)
  );

endmodule
