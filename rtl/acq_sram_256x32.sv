// 256 x 32 SRAM wrapper

module acq_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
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

  logic        macro_clk0;
  logic        macro_clk1;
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

  // Clock each macro port only in the cycles that its registered request selects
  // The enables come from the chip select registers beside the gates, so the gates add no logic to the request
  // paths. Port 0 also runs while port 1 reads, because the macro's model checks a port 1 read against the
  // request that port 0 last sampled on its own clock.
  acq_clock_gate u_port_gate0 (
    .clk         (clk),
    .enable      (!macro_csb0 || !macro_csb1),
    .test_enable (test_mode),
    .gated_clk   (macro_clk0)
  );

  acq_clock_gate u_port_gate1 (
    .clk         (clk),
    .enable      (!macro_csb1),
    .test_enable (test_mode),
    .gated_clk   (macro_clk1)
  );

  // The read data leave the macro after the falling edge and go straight to the user's flop.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk0),
    .csb0   (macro_csb0),
    .web0   (macro_web0),
    .wmask0 (macro_wmask0),
    .addr0  (macro_addr0),
    .din0   (macro_din0),
    .dout0  (p0_rdata),
    .clk1   (macro_clk1),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (p1_rdata)
  );

  // Check that each gate passes exactly the edges of the accesses, so that no port is selected while its clock
  // is stopped, and that test mode holds every gate open
  // Sample on both clock edges, so that the enable is taken just before a rising edge, as the gate's latch
  // takes it, and the gated clock in the high phase after it. An enable that is still unknown before the
  // first reset is skipped.
  gates_open: assert property (@(clk) !clk && test_mode
                               |=> !clk || macro_clk0 && macro_clk1);
  port_clock0: assert property (@(clk) !clk && !test_mode && !$isunknown({macro_csb0, macro_csb1})
                                |=> !clk || macro_clk0 == $past(!macro_csb0 || !macro_csb1));
  port_clock1: assert property (@(clk) !clk && !test_mode && !$isunknown(macro_csb1)
                                |=> !clk || macro_clk1 == $past(!macro_csb1));

endmodule
