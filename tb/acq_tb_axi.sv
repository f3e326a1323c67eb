// AXI4-Lite master and monitor
`timescale 1ns/1ps

module acq_tb_axi (
  input  logic        clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  input  logic        irq
);
  import acq_tb_pkg::*;

  localparam int HANDSHAKE_LIMIT = 64;

  // set by the top once the register domain has left its first reset
  bit checking = 0;

  // Register-domain reset window in edge numbers: edge 1 of the assertion, and
  // edge 4 after the release (large while the reset lasts). The readies must be
  // low from edge 4 of the assertion and the valids and irq from edge 5.
  int reset_first_edge = 0;
  int reset_last_edge = 0;

  // expected axi_irq outside a reset window: 0, 1, or 2 for either
  int expect_irq = 2;

  // longest random delay of bready and rready, in cycles
  int response_delay = 0;

  // edges of the last address handshakes
  int ar_edge = 0;
  int aw_edge = 0;
  int second_aw_edge = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // cycle timing
  real last_edge_ns = 0.0;

  always @(posedge clk) last_edge_ns = $realtime;

  task automatic to_drive();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic to_sample();
    real target;
    target = last_edge_ns + 2.0 * period_ns - sample_lead_ns;
    if (target <= $realtime + 0.0005) target += 2.0 * period_ns;
    #(target - $realtime);
  endtask

  function automatic int pick_delay();
    return response_delay > 0 ? random_range(0, response_delay) : 0;
  endfunction

  // Drop every master output after a transfer that got no answer.
  task automatic do_abandon();
    to_drive();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    int ready_lag;

    data = '0;
    response = 2'b11;
    ready_lag = pick_delay();
    to_drive();
    araddr = address;
    arvalid = 1'b1;
    rready = ready_lag == 0;

    // address handshake
    cycles = 0;
    forever begin
      to_sample();
      if (arready === 1'b1) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail($sformatf("read of %03h: no axi_arready", address));
        do_abandon();
        return;
      end
      to_drive();
    end
    ar_edge = axi_edge + 1;
    to_drive();
    arvalid = 1'b0;
    araddr = 12'(random_word());
    if (!rready) begin
      ready_lag--;
      if (ready_lag <= 0) rready = 1'b1;
    end

    // data handshake
    cycles = 0;
    forever begin
      to_sample();
      if (rvalid === 1'b1 && rready === 1'b1) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail($sformatf("read of %03h: no axi_rvalid", address));
        do_abandon();
        return;
      end
      to_drive();
      if (!rready) begin
        ready_lag--;
        if (ready_lag <= 0) rready = 1'b1;
      end
    end
    data = rdata;
    response = rresp;
    to_drive();
    rready = 1'b0;
  endtask

  // Write with the data offered data_lag cycles after the address (or before it, when negative).
  task automatic do_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       output logic [1:0] response, input int data_lag);
    int cycles;
    int ready_lag;
    int address_wait;
    int data_wait;
    bit address_done;
    bit data_done;

    response = 2'b11;
    ready_lag = pick_delay();
    address_wait = data_lag < 0 ? -data_lag : 0;
    data_wait = data_lag > 0 ? data_lag : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    to_drive();
    awaddr = address;
    wdata = value;
    wstrb = strobes;
    awvalid = address_wait == 0;
    wvalid = data_wait == 0;
    bready = ready_lag == 0;

    // address and data handshakes
    cycles = 0;
    forever begin
      to_sample();
      if (awvalid && awready === 1'b1) begin
        address_done = 1'b1;
        aw_edge = axi_edge + 1;
      end
      if (wvalid && wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail($sformatf("write of %03h: no axi_awready and axi_wready", address));
        do_abandon();
        return;
      end
      to_drive();
      if (address_done) awvalid = 1'b0;
      else if (address_wait > 0) begin
        address_wait--;
        if (address_wait == 0) awvalid = 1'b1;
      end
      if (data_done) wvalid = 1'b0;
      else if (data_wait > 0) begin
        data_wait--;
        if (data_wait == 0) wvalid = 1'b1;
      end
    end
    to_drive();
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 12'(random_word());
    wdata = random_word();
    if (!bready) begin
      ready_lag--;
      if (ready_lag <= 0) bready = 1'b1;
    end

    // response handshake
    cycles = 0;
    forever begin
      to_sample();
      if (bvalid === 1'b1 && bready === 1'b1) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail($sformatf("write of %03h: no axi_bvalid", address));
        do_abandon();
        return;
      end
      to_drive();
      if (!bready) begin
        ready_lag--;
        if (ready_lag <= 0) bready = 1'b1;
      end
    end
    response = bresp;
    to_drive();
    bready = 1'b0;
  endtask

  // Offer a read and a write at the same edge and wait for both responses.
  task automatic do_read_and_write(input logic [11:0] read_address, output logic [31:0] data,
                                output logic [1:0] read_response, input logic [11:0] write_address,
                                input logic [31:0] value, output logic [1:0] write_response);
    int cycles;
    bit read_done;
    bit write_done;

    data = '0;
    read_response = 2'b11;
    write_response = 2'b11;
    read_done = 1'b0;
    write_done = 1'b0;
    to_drive();
    araddr = read_address;
    arvalid = 1'b1;
    rready = 1'b1;
    awaddr = write_address;
    wdata = value;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;

    cycles = 0;
    forever begin
      to_sample();
      if (arvalid && arready === 1'b1) ar_edge = axi_edge + 1;
      if (awvalid && awready === 1'b1 && wready === 1'b1) aw_edge = axi_edge + 1;
      if (rvalid === 1'b1 && rready) begin
        data = rdata;
        read_response = rresp;
        read_done = 1'b1;
          end
      if (bvalid === 1'b1 && bready) begin
        write_response = bresp;
        write_done = 1'b1;
          end
      cycles++;
      if (cycles > 2 * HANDSHAKE_LIMIT) begin
        fail("read and write at one edge: no response");
        do_abandon();
        return;
      end
      to_drive();
      if (arvalid && ar_edge == axi_edge) arvalid = 1'b0;
      if (awvalid && aw_edge == axi_edge) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (read_done) rready = 1'b0;
      if (write_done) bready = 1'b0;
      if (read_done && write_done) break;
    end
  endtask

  // Offer a second write at the edge after the first is taken.
  task automatic do_write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                            output logic [1:0] first_response, output logic [1:0] second_response);
    int cycles;
    int taken;
    int answered;

    first_response = 2'b11;
    second_response = 2'b11;
    taken = 0;
    answered = 0;
    to_drive();
    awaddr = address;
    wdata = first;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;

    cycles = 0;
    forever begin
      to_sample();
      if (awvalid && awready === 1'b1 && wready === 1'b1) begin
        taken++;
        if (taken == 1) aw_edge = axi_edge + 1;
        else second_aw_edge = axi_edge + 1;
      end
      if (bvalid === 1'b1) begin
        answered++;
        if (answered == 1) first_response = bresp;
        else second_response = bresp;
      end
      cycles++;
      if (cycles > 2 * HANDSHAKE_LIMIT) begin
        fail("pair of writes: no response");
        do_abandon();
        return;
      end
      to_drive();

      // The second write stays offered from the edge after the first is taken.
      if (taken == 1 && aw_edge == axi_edge) wdata = second;
      if (taken == 2) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (answered == 2) begin
        bready = 1'b0;
        break;
      end
    end
  endtask

  // Take a read's address and leave its data waiting with rready low.
  task automatic do_stalled_read(input logic [11:0] address);
    int cycles;

    to_drive();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b0;
    cycles = 0;
    forever begin
      to_sample();
      if (arready === 1'b1) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail("stalled read: no axi_arready");
        do_abandon();
        return;
      end
      to_drive();
    end
    to_drive();
    arvalid = 1'b0;
    cycles = 0;
    forever begin
      to_sample();
      if (rvalid === 1'b1) break;
      cycles++;
      if (cycles > HANDSHAKE_LIMIT) begin
        fail("stalled read: no axi_rvalid");
        return;
      end
    end
  endtask

  // Offer a read for a number of cycles whatever the slave does, as a master
  // that has not yet seen a reset would.
  task automatic do_offer_read(input logic [11:0] address, input int cycles);
    to_drive();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    araddr = address;
    arvalid = 1'b1;
    repeat (cycles) to_drive();
    arvalid = 1'b0;
  endtask

  // Requests from the top are served by one process, so that the simulator
  // builds each kind of transfer once and not at every call.
  typedef enum int {
    REQUEST_READ, REQUEST_WRITE, REQUEST_READ_AND_WRITE, REQUEST_WRITE_PAIR, REQUEST_STALLED_READ,
    REQUEST_OFFER_READ, REQUEST_CHECK_READ, REQUEST_CHECK_WRITE
  } request_kind_t;

  request_kind_t request_kind = REQUEST_READ;
  bit request_pending = 1'b0;
  logic [11:0] request_address = '0;
  logic [11:0] request_second_address = '0;
  logic [31:0] request_value = '0;
  logic [31:0] request_second_value = '0;
  logic [3:0] request_strobes = '0;
  int request_lag = 0;
  logic [1:0] request_response = '0;
  string request_what = "";
  logic [31:0] reply_data = '0;
  logic [1:0] reply_response = '0;
  logic [1:0] reply_second_response = '0;

  task automatic serve(input request_kind_t kind);
    request_kind = kind;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  always begin
    wait (request_pending);
    case (request_kind)
      REQUEST_READ:
        do_read(request_address, reply_data, reply_response);
      REQUEST_WRITE:
        do_write(request_address, request_value, request_strobes, reply_response, request_lag);
      REQUEST_READ_AND_WRITE:
        do_read_and_write(request_address, reply_data, reply_response, request_second_address, request_value,
                          reply_second_response);
      REQUEST_WRITE_PAIR:
        do_write_pair(request_address, request_value, request_second_value, reply_response, reply_second_response);
      REQUEST_STALLED_READ:
        do_stalled_read(request_address);
      REQUEST_OFFER_READ:
        do_offer_read(request_address, request_lag);
      REQUEST_CHECK_READ: begin
        do_read(request_address, reply_data, reply_response);
        if (reply_response !== request_response || reply_data !== request_value)
          fail($sformatf("%s: %s reads %08h with response %0d, expected %08h with %0d", request_what,
                         register_name(request_address), reply_data, reply_response, request_value,
                         request_response));
      end
      REQUEST_CHECK_WRITE: begin
        do_write(request_address, request_value, request_strobes, reply_response, 0);
        if (reply_response !== request_response)
          fail($sformatf("%s: write of %08h (strobes %b) to %s answered %0d, expected %0d", request_what,
                         request_value, request_strobes, register_name(request_address), reply_response,
                         request_response));
      end
    endcase
    request_pending = 1'b0;
  end

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    request_address = address;
    serve(REQUEST_READ);
    data = reply_data;
    response = reply_response;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       output logic [1:0] response, input int data_lag);
    request_address = address;
    request_value = value;
    request_strobes = strobes;
    request_lag = data_lag;
    serve(REQUEST_WRITE);
    response = reply_response;
  endtask

  task automatic read_and_write(input logic [11:0] read_address, output logic [31:0] data,
                                output logic [1:0] read_response, input logic [11:0] write_address,
                                input logic [31:0] value, output logic [1:0] write_response);
    request_address = read_address;
    request_second_address = write_address;
    request_value = value;
    serve(REQUEST_READ_AND_WRITE);
    data = reply_data;
    read_response = reply_response;
    write_response = reply_second_response;
  endtask

  task automatic write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                            output logic [1:0] first_response, output logic [1:0] second_response);
    request_address = address;
    request_value = first;
    request_second_value = second;
    serve(REQUEST_WRITE_PAIR);
    first_response = reply_response;
    second_response = reply_second_response;
  endtask

  task automatic stalled_read(input logic [11:0] address);
    request_address = address;
    serve(REQUEST_STALLED_READ);
  endtask

  task automatic offer_read(input logic [11:0] address, input int cycles);
    request_address = address;
    request_lag = cycles;
    serve(REQUEST_OFFER_READ);
  endtask

  // Read and compare, with the response expected.
  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response,
                            input string what);
    request_address = address;
    request_value = expected;
    request_response = response;
    request_what = what;
    serve(REQUEST_CHECK_READ);
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                             input logic [1:0] response, input string what);
    request_address = address;
    request_value = value;
    request_strobes = strobes;
    request_response = response;
    request_what = what;
    serve(REQUEST_CHECK_WRITE);
  endtask

  // protocol monitor
  int writes_open = 0;
  int reads_open = 0;
  bit response_stalled = 1'b0;
  bit data_stalled = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;

  task automatic restart_monitor();
    writes_open = 0;
    reads_open = 0;
    response_stalled = 1'b0;
    data_stalled = 1'b0;
  endtask

  always begin
    int upcoming;
    bit quiet_readies;
    bit quiet_all;

    @(posedge clk);
    #(2.0 * period_ns - sample_lead_ns);
    upcoming = axi_edge + 1;
    quiet_readies = reset_first_edge > 0 && upcoming >= reset_first_edge + 3 && upcoming <= reset_last_edge;
    quiet_all = reset_first_edge > 0 && upcoming >= reset_first_edge + 4 && upcoming <= reset_last_edge;
    if (reset_first_edge > 0 && upcoming == reset_last_edge + 1) restart_monitor();

    // reset window
    if (quiet_readies && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
      fail($sformatf("AXI ready high at edge %0d of a register-domain reset", upcoming - reset_first_edge + 1));
    if (quiet_all && (bvalid !== 1'b0 || rvalid !== 1'b0 || irq !== 1'b0))
      fail($sformatf("axi_bvalid, axi_rvalid or axi_irq high in a register-domain reset (edge %0d)",
                     upcoming - reset_first_edge + 1));
    if (!quiet_all && expect_irq != 2 && irq !== expect_irq[0])
      fail($sformatf("axi_irq is %b, expected %0d", irq, expect_irq));

    if (checking && !quiet_all) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid, irq}))
        fail("AXI ready, valid or irq output unknown");
      if (awready !== wready)
        fail($sformatf("axi_awready %b and axi_wready %b differ", awready, wready));
      if (awready === 1'b1 && !(awvalid && wvalid))
        fail("write taken without both address and data offered");

      // responses held until taken
      if (response_stalled && (bvalid !== 1'b1 || bresp !== held_bresp))
        fail("axi_bvalid or axi_bresp changed before axi_bready");
      if (data_stalled && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata))
        fail("axi_rvalid, axi_rresp or axi_rdata changed before axi_rready");
      if (bvalid === 1'b1 && bresp !== RESP_OKAY && bresp !== RESP_SLVERR)
        fail($sformatf("axi_bresp %0d", bresp));
      if (rvalid === 1'b1 && rresp !== RESP_OKAY && rresp !== RESP_SLVERR)
        fail($sformatf("axi_rresp %0d", rresp));
      if (rvalid === 1'b1 && rresp === RESP_SLVERR && rdata !== '0)
        fail($sformatf("read SLVERR with data %08h", rdata));

      // responses only for transfers taken
      if (bvalid === 1'b1 && writes_open == 0) fail("axi_bvalid with no write open");
      if (rvalid === 1'b1 && reads_open == 0) fail("axi_rvalid with no read open");
      if (awvalid && wvalid && awready === 1'b1) writes_open++;
      if (arvalid && arready === 1'b1) reads_open++;
      if (bvalid === 1'b1 && bready) writes_open--;
      if (rvalid === 1'b1 && rready) reads_open--;
      if (writes_open + reads_open > 1)
        fail("a second transfer taken before the first was answered");
    end
    response_stalled = checking && !quiet_all && bvalid === 1'b1 && !bready;
    data_stalled = checking && !quiet_all && rvalid === 1'b1 && !rready;
    held_bresp = bresp;
    held_rresp = rresp;
    held_rdata = rdata;
  end

endmodule
