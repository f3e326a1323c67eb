// AXI4-Lite register file

module acq_axi_regs (
  input  logic        clk_axi,
  input  logic        rst_early_n,
  input  logic        rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq,

  output logic        cmd_pulse,
  output logic [3:0]  cmd_bits,
  output logic [7:0]  code_start,
  output logic [12:0] srch_offset,
  output logic [31:0] dopp_start,
  output logic [31:0] dopp_step,
  output logic [7:0]  last_bin,
  output logic [12:0] ref_centre,
  output logic [31:0] ref_nco,
  output logic [3:0]  ref_passes,

  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        core_done_toggle,
  input  logic        burst_valid,
  input  logic        capture_armed,
  input  logic [15:0] dropped,
  input  logic [15:0] code_count
);

  // Register offsets
  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_CMD         = 12'h004;
  localparam logic [11:0] OFFSET_STATUS      = 12'h008;
  localparam logic [11:0] OFFSET_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] OFFSET_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] OFFSET_DROPPED     = 12'h014;
  localparam logic [11:0] OFFSET_CODE_COUNT  = 12'h018;
  localparam logic [11:0] OFFSET_CODE_START  = 12'h020;
  localparam logic [11:0] OFFSET_SRCH_OFFSET = 12'h024;
  localparam logic [11:0] OFFSET_DOPP_START  = 12'h028;
  localparam logic [11:0] OFFSET_DOPP_STEP   = 12'h02C;
  localparam logic [11:0] OFFSET_BINS        = 12'h030;
  localparam logic [11:0] OFFSET_REF_CENTRE  = 12'h034;
  localparam logic [11:0] OFFSET_REF_NCO     = 12'h038;
  localparam logic [11:0] OFFSET_REF_PASSES  = 12'h03C;

  // Read the revision field from tie cells, so that a metal change can set it
  logic [7:0] metal_revision;

  acq_metal_revision #(
    .REVISION (8'h00)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  // Replace the lanes that the strobe selects
  function automatic logic [31:0] merge_lanes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++)
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
    return merged;
  endfunction

  logic [11:2] awaddr_pin;
  logic        awvalid_pin;
  logic [31:0] wdata_pin;
  logic [3:0]  wstrb_pin;
  logic        wvalid_pin;
  logic [11:2] araddr_pin;
  logic        arvalid_pin;

  // Register the pins
  always_ff @(posedge clk_axi) begin
    awaddr_pin  <= axi_awaddr[11:2];
    awvalid_pin <= axi_awvalid;
    wdata_pin   <= axi_wdata;
    wstrb_pin   <= axi_wstrb;
    wvalid_pin  <= axi_wvalid;
    araddr_pin  <= axi_araddr[11:2];
    arvalid_pin <= axi_arvalid;
  end

  // Sample the core's completion flag. The flop has no reset, so that it follows the flag while this domain's
  // reset holds the flag at 0, and no completion during that reset sets DONE after the release.
  logic done_toggle_seen;
  logic done_event;

  always_ff @(posedge clk_axi)
    done_toggle_seen <= core_done_toggle;

  assign done_event = core_done_toggle != done_toggle_seen;

  // Keep BUSY set for two cycles after the command pulse, by which time the core shows its own
  // busy flag.
  logic [1:0] pending;
  logic       busy;

  assign busy = pending != 2'd0 || core_busy;

  // Pick the next transaction, the one that has waited longer, and of two that began to wait at one edge the read
  // The registered valids still show a request at its ready edge and the edge after, so those edges do not count
  // as waiting. The write is marked older once it has waited at an edge with no read waiting, or beside a read
  // that was taken, so that a stream of pipelined reads cannot hold it off.
  logic idle;
  logic read_taken;
  logic write_taken;
  logic read_waiting;
  logic write_waiting;
  logic write_older;
  logic start_read;
  logic start_write;

  assign idle          = !axi_awready && !axi_arready && !axi_bvalid && !axi_rvalid;
  assign read_waiting  = arvalid_pin && !axi_arready && !read_taken;
  assign write_waiting = awvalid_pin && wvalid_pin && !axi_awready && !write_taken;
  assign start_read    = idle && rst_early_n && read_waiting && !(write_waiting && write_older);
  assign start_write   = idle && rst_early_n && write_waiting && (!read_waiting || write_older);

  // Decode the write
  logic [11:0] write_offset;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [3:0]  command_bits;
  logic        command_ok;

  assign write_offset = {awaddr_pin, 2'b00};
  assign write_data   = wdata_pin;
  assign write_strobe = wstrb_pin;
  assign command_bits = write_data[3:0];
  assign command_ok   = write_strobe[0] && command_bits != 4'd0 &&
                        (command_bits & (command_bits - 4'd1)) == 4'd0 && !busy && core_rst_n;

  always_comb begin
    case (write_offset)
      OFFSET_CMD:         write_error = !command_ok;
      OFFSET_IRQ_STATUS,
      OFFSET_IRQ_ENABLE,
      OFFSET_CODE_START,
      OFFSET_SRCH_OFFSET,
      OFFSET_DOPP_START,
      OFFSET_DOPP_STEP,
      OFFSET_BINS,
      OFFSET_REF_CENTRE,
      OFFSET_REF_NCO,
      OFFSET_REF_PASSES:  write_error = 1'b0;
      default:            write_error = 1'b1;
    endcase
  end

  // Look up the read
  logic [11:0] read_offset;
  logic [31:0] read_value;
  logic        read_error;
  logic        irq_done;
  logic        irq_enable;

  assign read_offset = {araddr_pin, 2'b00};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_offset)
      OFFSET_ID:          read_value = {16'h4B41, metal_revision, 8'(acq_pkg::TAPS)};
      OFFSET_CMD:         read_value = '0;
      OFFSET_STATUS:      read_value = core_rst_n ? {28'd0, capture_armed, burst_valid, 1'b0, busy}
                                                  : 32'h0000_0002;
      OFFSET_IRQ_STATUS:  read_value = {31'd0, irq_done};
      OFFSET_IRQ_ENABLE:  read_value = {31'd0, irq_enable};
      OFFSET_DROPPED:     read_value = {16'd0, dropped};
      OFFSET_CODE_COUNT:  read_value = {16'd0, code_count};
      OFFSET_CODE_START:  read_value = {24'd0, code_start};
      OFFSET_SRCH_OFFSET: read_value = {19'd0, srch_offset};
      OFFSET_DOPP_START:  read_value = dopp_start;
      OFFSET_DOPP_STEP:   read_value = dopp_step;
      OFFSET_BINS:        read_value = {24'd0, last_bin};
      OFFSET_REF_CENTRE:  read_value = {19'd0, ref_centre};
      OFFSET_REF_NCO:     read_value = ref_nco;
      OFFSET_REF_PASSES:  read_value = {28'd0, ref_passes};
      default:            read_error = 1'b1;
    endcase
  end

  // Answer SLVERR (2) or OKAY (0). The address and data ready share one flop.
  logic bresp_error;
  logic rresp_error;

  assign axi_wready = axi_awready;
  assign axi_bresp  = {bresp_error, 1'b0};
  assign axi_rresp  = {rresp_error, 1'b0};

  // Run the handshakes. Ready is raised for one cycle once the registered valid is seen, and a
  // write takes effect at that edge rather than at the handshake, because the master must hold
  // valid until then. A command accepted just before a reset of this domain thus reaches the core
  // before the core starts to ignore the command lines.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_bvalid  <= 1'b0;
      bresp_error <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      rresp_error <= 1'b0;
      axi_rdata   <= '0;
      read_taken  <= 1'b0;
      write_taken <= 1'b0;
      write_older <= 1'b0;
    end else begin
      axi_awready <= start_write;
      axi_arready <= start_read;
      read_taken  <= axi_arready;
      write_taken <= axi_awready;
      write_older <= write_waiting && !start_write && (write_older || !read_waiting || start_read);

      if (start_write)
        bresp_error <= write_error;

      if (axi_awready)
        axi_bvalid <= 1'b1;
      else if (axi_bready)
        axi_bvalid <= 1'b0;

      if (axi_arready) begin
        axi_rvalid  <= 1'b1;
        rresp_error <= read_error;
        axi_rdata   <= read_value;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Apply the write
  logic do_write;

  assign do_write = start_write && !write_error;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      cmd_pulse   <= 1'b0;
      cmd_bits    <= '0;
      pending     <= '0;
      irq_done    <= 1'b0;
      irq_enable  <= 1'b0;
      code_start  <= '0;
      srch_offset <= '0;
      dopp_start  <= '0;
      dopp_step   <= '0;
      last_bin    <= '0;
      ref_centre  <= '0;
      ref_nco     <= '0;
      ref_passes  <= '0;
    end else begin
      cmd_pulse <= do_write && write_offset == OFFSET_CMD;
      if (do_write && write_offset == OFFSET_CMD) begin
        cmd_bits <= command_bits;
        pending  <= 2'd3;
      end else if (!core_rst_n) begin
        pending <= 2'd0;
      end else if (pending != 2'd0) begin
        pending <= pending - 2'd1;
      end

      // A completion in the same cycle as a clearing write leaves DONE set.
      if (done_event)
        irq_done <= 1'b1;
      else if (do_write && write_offset == OFFSET_IRQ_STATUS && write_strobe[0] && write_data[0])
        irq_done <= 1'b0;

      if (do_write) begin
        case (write_offset)
          OFFSET_IRQ_ENABLE:  if (write_strobe[0]) irq_enable <= write_data[0];
          OFFSET_CODE_START:  code_start  <= 8'(merge_lanes({24'd0, code_start}, write_data, write_strobe));
          OFFSET_SRCH_OFFSET: srch_offset <= 13'(merge_lanes({19'd0, srch_offset}, write_data, write_strobe));
          OFFSET_DOPP_START:  dopp_start  <= merge_lanes(dopp_start, write_data, write_strobe);
          OFFSET_DOPP_STEP:   dopp_step   <= merge_lanes(dopp_step, write_data, write_strobe);
          OFFSET_BINS:        last_bin    <= 8'(merge_lanes({24'd0, last_bin}, write_data, write_strobe));
          OFFSET_REF_CENTRE:  ref_centre  <= 13'(merge_lanes({19'd0, ref_centre}, write_data, write_strobe));
          OFFSET_REF_NCO:     ref_nco     <= merge_lanes(ref_nco, write_data, write_strobe);
          OFFSET_REF_PASSES:  ref_passes  <= 4'(merge_lanes({28'd0, ref_passes}, write_data, write_strobe));
          default: ;
        endcase
      end
    end
  end

  // Drive the interrupt from a flop
  always_ff @(posedge clk_axi) begin
    if (!rst_n)
      axi_irq <= 1'b0;
    else
      axi_irq <= irq_done && irq_enable;
  end

endmodule
