// FFT correlator

module acq_fft (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // commands
  input  logic                start_replica,
  input  logic                start_sideband,
  input  logic                sideband,
  input  logic [31:0]         nco_step,
  input  logic [12:0]         srch_offset,
  output logic                busy,
  output logic                done,

  // code store reads
  output logic                code_rd_en,
  output logic [7:0]          code_rd_addr,
  input  logic [31:0]         code_rd_data,

  // burst store reads
  output logic                burst_rd_en,
  output logic [8:0]          burst_rd_row,
  input  logic [3:0][31:0]    burst_rd_data,

  // FFT banks
  output logic [3:0]          fft_p0_en,
  output logic [3:0]          fft_p0_we,
  output logic [3:0][8:0]     fft_p0_addr,
  output logic [3:0][31:0]    fft_p0_wdata,
  output logic [3:0]          fft_p1_en,
  output logic [3:0][8:0]     fft_p1_addr,
  input  logic [3:0][31:0]    fft_p1_rdata,

  // replica banks
  output logic [1:0]          rep_en,
  output logic [1:0]          rep_we,
  output logic [1:0][8:0]     rep_addr,
  output logic [1:0][31:0]    rep_wdata,
  input  logic [1:0][31:0]    rep_rdata,

  // last inverse stage
  output logic                out_valid,
  output logic                out_sideband,
  output logic [8:0]          out_a,
  output logic [3:0][15:0]    out_re,
  output logic [3:0][15:0]    out_im
);

  logic                 gate_enable;
  logic                 datapath_clk;
  logic                 window_shift;
  logic                 window_load;
  logic                 window_advance;
  logic [4:0]           window_position;
  logic [3:0]           chips;
  logic                 nco_load_unit;
  logic                 nco_load_multiples;
  logic                 nco_advance;
  logic [3:0][7:0][2:0] phase;
  logic [3:0][7:0][4:0] pair;
  logic [3:0][3:0]      write_select;
  logic                 write_chips;
  logic [9:0]           twiddle_index;
  logic [15:0]          twiddle_cos;
  logic [15:0]          twiddle_sin;
  logic [1:0][3:0]      select_u;
  logic [1:0][3:0]      select_v;
  logic [1:0][3:0]      select_m;
  logic                 use_average;
  logic                 forward;
  logic                 inverse;
  logic [1:0][4:0]      cos_select;
  logic [1:0][3:0]      sin_select;
  logic [1:0]           negate_cos;
  logic [1:0]           negate_sin;
  logic [3:0]           store_select_low;
  logic [3:0]           store_select_high;
  logic                 store_pair;
  logic [3:0][31:0]     bank_data;
  logic [1:0][31:0]     replica_data;
  logic [1:0][95:0]     averaged;
  logic [1:0][31:0]     operand_u;
  logic [1:0][31:0]     operand_v;
  logic [1:0][31:0]     operand_m;
  logic [1:0][15:0]     cos_value;
  logic [1:0][15:0]     sin_value;
  logic [1:0][31:0]     first;
  logic [1:0][31:0]     second;
  logic [3:0][31:0]     word_data;

  function automatic logic [31:0] pick(input logic [3:0] select, input logic [3:0][31:0] words);
    logic [31:0] value;
    value = 32'd0;
    for (int b = 0; b < 4; b++) begin
      value = value | (words[b] & {32{select[b]}});
    end
    return value;
  endfunction

  acq_fft_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start_replica(start_replica),
    .start_sideband(start_sideband),
    .sideband(sideband),
    .srch_offset(srch_offset),
    .busy(busy),
    .done(done),
    .gate_enable(gate_enable),
    .code_rd_en(code_rd_en),
    .code_rd_addr(code_rd_addr),
    .window_shift(window_shift),
    .window_load(window_load),
    .window_advance(window_advance),
    .window_position(window_position),
    .burst_rd_en(burst_rd_en),
    .burst_rd_row(burst_rd_row),
    .nco_load_unit(nco_load_unit),
    .nco_load_multiples(nco_load_multiples),
    .nco_advance(nco_advance),
    .fft_p0_en(fft_p0_en),
    .fft_p0_we(fft_p0_we),
    .fft_p0_addr(fft_p0_addr),
    .fft_p1_en(fft_p1_en),
    .fft_p1_addr(fft_p1_addr),
    .write_select(write_select),
    .write_chips(write_chips),
    .rep_en(rep_en),
    .rep_we(rep_we),
    .rep_addr(rep_addr),
    .twiddle_index(twiddle_index),
    .select_u(select_u),
    .select_v(select_v),
    .select_m(select_m),
    .use_average(use_average),
    .forward(forward),
    .inverse(inverse),
    .cos_select(cos_select),
    .sin_select(sin_select),
    .negate_cos(negate_cos),
    .negate_sin(negate_sin),
    .store_select_low(store_select_low),
    .store_select_high(store_select_high),
    .store_pair(store_pair),
    .out_valid(out_valid),
    .out_sideband(out_sideband),
    .out_a(out_a)
  );

  acq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(datapath_clk)
  );

  // Capture the bank read data
  always_ff @(posedge datapath_clk) begin
    bank_data <= fft_p1_rdata;
    replica_data <= rep_rdata;
  end

  acq_fft_code_window u_code_window (
    .clk(datapath_clk),
    .code_rd_data(code_rd_data),
    .shift(window_shift),
    .load(window_load),
    .advance(window_advance),
    .position(window_position),
    .chips(chips)
  );

  acq_nco u_nco (
    .clk(datapath_clk),
    .step(nco_step),
    .sideband(sideband),
    .load_unit(nco_load_unit),
    .load_multiples(nco_load_multiples),
    .advance(nco_advance),
    .phase(phase)
  );

  acq_averager u_averager (
    .clk(datapath_clk),
    .burst_rd_data(burst_rd_data),
    .phase(phase),
    .enable(use_average),
    .pair(pair)
  );

  acq_twiddle_rom u_twiddle_rom (
    .clk(datapath_clk),
    .index(twiddle_index),
    .cos_value(twiddle_cos),
    .sin_value(twiddle_sin)
  );

  // Select the butterfly operands: bank words, or the pair sums of burst words f and f + 2 across all three
  // operands. The selects are all 0 in the averaged stage and the pairs are 0 outside it, so one AND-OR
  // level picks either.
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      averaged[f] = {16'd0, pair[f+2], pair[f]};
      operand_u[f] = pick(select_u[f], bank_data) | averaged[f][31:0];
      operand_m[f] = pick(select_m[f], bank_data) | averaged[f][63:32];
      operand_v[f] = pick(select_v[f], bank_data) | averaged[f][95:64];
    end
  end

  // Select the multiplier coefficients: twiddle, swapped twiddle or replica word
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      cos_value[f] = (twiddle_cos & {16{cos_select[f][0]}})
                   | (twiddle_sin & {16{cos_select[f][1]}})
                   | (replica_data[0][15:0] & {16{cos_select[f][2]}})
                   | (replica_data[1][15:0] & {16{cos_select[f][3]}})
                   | (replica_data[0][31:16] & {16{cos_select[f][4]}});
      sin_value[f] = (twiddle_sin & {16{sin_select[f][0]}})
                   | (twiddle_cos & {16{sin_select[f][1]}})
                   | (replica_data[0][31:16] & {16{sin_select[f][2]}})
                   | (replica_data[1][31:16] & {16{sin_select[f][3]}});
    end
  end

  acq_butterfly u_butterfly0 (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .forward(forward),
    .inverse(inverse),
    .operand_u(operand_u[0]),
    .operand_v(operand_v[0]),
    .operand_m(operand_m[0]),
    .cos_value(cos_value[0]),
    .sin_value(sin_value[0]),
    .negate_cos(negate_cos[0]),
    .negate_sin(negate_sin[0]),
    .first(first[0]),
    .second(second[0])
  );

  acq_butterfly u_butterfly1 (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .forward(forward),
    .inverse(inverse),
    .operand_u(operand_u[1]),
    .operand_v(operand_v[1]),
    .operand_m(operand_m[1]),
    .cos_value(cos_value[1]),
    .sin_value(sin_value[1]),
    .negate_cos(negate_cos[1]),
    .negate_sin(negate_sin[1]),
    .first(first[1]),
    .second(second[1])
  );

  // Write the spectrum to the replica banks. Word 0 keeps bin 0 in its low half and bin 1,024 in its high
  // half.
  always_ff @(posedge datapath_clk) begin
    if (store_pair) begin
      rep_wdata[0] <= {bank_data[3][15:0], bank_data[0][15:0]};
    end else begin
      rep_wdata[0] <= pick(store_select_low, bank_data);
    end
    rep_wdata[1] <= pick(store_select_high, bank_data);
  end

  // Route the four words of a cycle to their banks: butterfly results, or load points of +-16384
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (write_chips) begin
        word_data[i] = chips[i] ? 32'h0000_c000 : 32'h0000_4000;
      end else begin
        word_data[i] = i[0] ? second[i/2] : first[i/2];
      end
    end
    for (int b = 0; b < 4; b++) begin
      fft_p0_wdata[b] = pick(write_select[b], word_data);
    end
  end

  // Stream the last inverse stage: phases a, a + 512, a + 1024, a + 1536
  always_comb begin
    out_re[0] = first[0][15:0];
    out_im[0] = first[0][31:16];
    out_re[1] = first[1][15:0];
    out_im[1] = first[1][31:16];
    out_re[2] = second[0][15:0];
    out_im[2] = second[0][31:16];
    out_re[3] = second[1][15:0];
    out_im[3] = second[1][31:16];
  end

  // Check that the datapath gate is open in reset and test mode and otherwise follows the controller's busy cycles
  // Sample on both clock edges, so that the enable is taken just before a rising edge, as the gate's latch
  // takes it, and the gated clock in the high phase after it. The '!clk ||' skips the one check that follows
  // the clock's first assignment at time zero.
  datapath_open: assert property (@(clk) !clk && (!rst_n || test_mode) |=> !clk || datapath_clk);
  datapath_clock: assert property (@(clk) !clk && rst_n && !test_mode
                                   |=> !clk || datapath_clk == $past(gate_enable));

endmodule
