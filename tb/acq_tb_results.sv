// Result link receiver
`timescale 1ns/1ps

module acq_tb_results (
  input  logic        clk,
  input  logic [63:0] result_data,
  input  logic        result_valid,
  output logic        result_ready
);
  import acq_tb_pkg::*;

  // every record taken, with the edge that took it
  logic [63:0] records [$];
  int record_edges [$];

  // result_ready: high with this chance in each cycle, low while stall is set
  int ready_percent = 100;
  bit stall = 1'b0;

  // set by the top after power-on, and cleared around a core reset
  bit checking = 1'b0;

  // set by the top where no record may be offered
  bit expect_idle = 1'b0;

  bit held = 1'b0;
  logic [63:0] held_data = '0;

  initial result_ready = 1'b0;

  // Take the record just before each edge, and check that an offered record is held until taken.
  always begin
    @(posedge clk);
    #(period_ns - sample_lead_ns);
    if (expect_idle && result_valid !== 1'b0)
      fail($sformatf("result_valid is %b where no record may be offered", result_valid));
    if (checking) begin
      if ($isunknown(result_valid)) fail("result_valid unknown");
      if (held && (result_valid !== 1'b1 || result_data !== held_data))
        fail($sformatf("record %016h withdrawn or changed before it was taken", held_data));
      if (result_valid === 1'b1 && result_ready) begin
        records.push_back(result_data);
        record_edges.push_back(core_edge + 1);
      end
    end
    held = checking && result_valid === 1'b1 && !result_ready;
    held_data = result_data;
  end

  always begin
    @(posedge clk);
    #(drive_delay_ns);
    result_ready = !stall && (ready_percent >= 100 || random_chance(ready_percent));
  end

endmodule
