// Result record link

module acq_result_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        empty,
  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready
);

  logic [63:0] entry [8];
  logic [63:0] entry_view [8];
  logic [2:0]  write_pointer, read_pointer;
  logic [3:0]  count;
  logic        write, load, pop;
  logic [7:0]  entry_clk;

  assign full = count[3];
  assign empty = count == 4'd0 && !result_valid;

  // Move a record to the output register whenever it is free or being taken
  assign write = push && !full;
  assign load = !result_valid || result_ready;
  assign pop = load && count != 4'd0;

  // Store pushed records, clocking each entry only when a record is written to it
  for (genvar index = 0; index < 8; index++) begin : g_entry
    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index])
      entry[index] <= push_data;

    // Check that the gate passes exactly the edges of the writes to its entry, and is open in test mode
    entry_clock: assert property (@(clk) !clk && rst_n && !test_mode
                                  |=> !clk || entry_clk[index] == $past(write && write_pointer == 3'(index)));
    entry_open: assert property (@(clk) !clk && test_mode |=> !clk || entry_clk[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) write_pointer <= write_pointer + 3'd1;
      if (pop) read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) result_valid <= 1'b0;
    else if (load) result_valid <= count != 4'd0;
  end

  // Read the entries through a copy of the whole array. An array that is read only by index can be taken for a
  // memory, which has one write clock, where each entry here has a gated clock of its own.
  assign entry_view = entry;

  always_ff @(posedge clk)
    if (pop) result_data <= entry_view[read_pointer];

`ifndef SYNTHESIS
  // Hold the checks off until the reset has been seen, since a random power-up state can trip them before that
  bit reset_seen;
  always @(posedge clk) reset_seen <= reset_seen || !rst_n;

  // Check that no record is pushed into a full FIFO
  always_ff @(posedge clk)
    if (rst_n && reset_seen) assert (!(push && full));
`endif

endmodule
