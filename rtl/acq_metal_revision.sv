// Metal revision field

module acq_metal_revision #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Take each bit from a tie cell of its own, so that a via on one of its two outputs sets the bit
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
