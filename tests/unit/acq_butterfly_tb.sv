// FFT butterfly unit testbench

`timescale 1ns / 1ps

module acq_butterfly_tb;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        forward = 1'b0;
  logic        inverse = 1'b0;
  logic [31:0] operand_u = 32'd0;
  logic [31:0] operand_v = 32'd0;
  logic [31:0] operand_m = 32'd0;
  logic [15:0] cos_value = 16'd0;
  logic [15:0] sin_value = 16'd0;
  logic        negate_cos = 1'b0;
  logic        negate_sin = 1'b0;
  logic [31:0] first;
  logic [31:0] second;

  acq_butterfly u_dut (.*);

  // Vector: mode, negate_cos, negate_sin, u, v, cos, sin, first, second
  logic [171:0] vectors [MAX_VECTORS];

  initial begin
    string folder;
    int count;
    int errors;
    int checked;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    // Mark the unused entries with an invalid mode, which a two-state simulator keeps
    for (int n = 0; n < MAX_VECTORS; n++) begin
      vectors[n] = '1;
    end
    $readmemh({folder, "/butterfly.hex"}, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][171:168] != 4'hf) begin
      count++;
    end
    $display("butterfly: %0d vectors from %s", count, folder);
    if (count == 0) begin
      $fatal(1, "no vectors read");
    end

    // Release reset before the first vector
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Drive one vector a cycle and compare the outputs LATENCY cycles later
    errors = 0;
    checked = 0;
    for (int n = 0; n < count + LATENCY; n++) begin
      @(negedge clk);
      if (n >= LATENCY) begin
        logic [171:0] expected;
        logic multiply;
        expected = vectors[n - LATENCY];
        multiply = expected[171:168] == 4'd2;
        if (first !== expected[63:32] || (!multiply && second !== expected[31:0])) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d mode %0d: got %08h %08h expected %08h %08h", n - LATENCY, expected[171:168],
                     first, second, expected[63:32], expected[31:0]);
          end
        end
        checked++;
      end
      if (n < count) begin
        logic [171:0] vector;
        vector = vectors[n];
        forward = vector[171:168] == 4'd0;
        inverse = vector[171:168] == 4'd1;
        negate_cos = vector[164];
        negate_sin = vector[160];
        operand_u = vector[159:128];
        operand_v = vector[127:96];
        operand_m = inverse ? vector[127:96] : vector[159:128];
        cos_value = vector[95:80];
        sin_value = vector[79:64];
      end
    end

    $display("butterfly: %0d vectors checked, %0d wrong", checked, errors);
    if (errors != 0) begin
      $fatal(1, "acq_butterfly unit test FAILED");
    end
    $display("acq_butterfly unit test PASSED");
    $finish;
  end

endmodule
