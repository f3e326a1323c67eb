// Testbench common definitions
`timescale 1ns/1ps

package acq_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CMD         = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_DROPPED     = 12'h014;
  localparam logic [11:0] REG_CODE_COUNT  = 12'h018;
  localparam logic [11:0] REG_CODE_START  = 12'h020;
  localparam logic [11:0] REG_SRCH_OFFSET = 12'h024;
  localparam logic [11:0] REG_DOPP_START  = 12'h028;
  localparam logic [11:0] REG_DOPP_STEP   = 12'h02C;
  localparam logic [11:0] REG_BINS        = 12'h030;
  localparam logic [11:0] REG_REF_CENTRE  = 12'h034;
  localparam logic [11:0] REG_REF_NCO     = 12'h038;
  localparam logic [11:0] REG_REF_PASSES  = 12'h03C;

  // command bits
  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_CODE    = 32'h2;
  localparam logic [31:0] CMD_SEARCH  = 32'h4;
  localparam logic [31:0] CMD_REFINE  = 32'h8;

  // status bits
  localparam logic [31:0] STATUS_BUSY          = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET    = 32'h2;
  localparam logic [31:0] STATUS_BURST_VALID   = 32'h4;
  localparam logic [31:0] STATUS_CAPTURE_ARMED = 32'h8;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // record types
  localparam logic [3:0] RECORD_BIN    = 4'd1;
  localparam logic [3:0] RECORD_PEAK   = 4'd2;
  localparam logic [3:0] RECORD_RUNNER = 4'd3;
  localparam logic [3:0] RECORD_TAP    = 4'd4;
  localparam logic [3:0] RECORD_PASS   = 4'd5;

  // specification limits
  localparam int BIN_CYCLES_LIMIT  = 28000;
  localparam int PASS_CYCLES_LIMIT = 2100;

  // clock timing, in ns
  real period_ns = 10.0;
  real drive_delay_ns = 1.0;
  real sample_lead_ns = 1.0;

  // edge counters, advanced by the clock generator at each rising edge
  int core_edge = 0;
  int axi_edge = 0;

  // error count, and the end of the run after which nothing more is printed
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void fail(input string message);
    if (finished) return;
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 40) $display("[core edge %0d] ERROR %s", core_edge, message);
    else if (error_count == 41) $display("further errors are counted but not printed");
  endfunction

  function automatic void progress(input string message);
    if (finished) return;
    $display("[core edge %0d] %s", core_edge, message);
  endfunction

  // Set the timing from +period_ns. Inputs change a tenth of a period after
  // the edge and outputs are sampled a tenth of a period before the next one.
  function automatic void set_timing();
    real value;
    if ($value$plusargs("period_ns=%f", value) && value > 0.0) period_ns = value;
    drive_delay_ns = period_ns / 10.0;
    sample_lead_ns = period_ns / 10.0;
  endfunction

  // xorshift generator, so that a seed gives the same run in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic void random_seed(input int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 32'h2545_F491;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    /*verilator no_inline_task*/
    case ({address[11:2], 2'b00})
      REG_ID:          return "ID";
      REG_CMD:         return "CMD";
      REG_STATUS:      return "STATUS";
      REG_IRQ_STATUS:  return "IRQ_STATUS";
      REG_IRQ_ENABLE:  return "IRQ_ENABLE";
      REG_DROPPED:     return "DROPPED";
      REG_CODE_COUNT:  return "CODE_COUNT";
      REG_CODE_START:  return "CODE_START";
      REG_SRCH_OFFSET: return "SRCH_OFFSET";
      REG_DOPP_START:  return "DOPP_START";
      REG_DOPP_STEP:   return "DOPP_STEP";
      REG_BINS:        return "BINS";
      REG_REF_CENTRE:  return "REF_CENTRE";
      REG_REF_NCO:     return "REF_NCO";
      REG_REF_PASSES:  return "REF_PASSES";
      default:         return $sformatf("offset %03h", address);
    endcase
  endfunction

  // Decode a record for messages. The comment below keeps the simulator from
  // copying the function into every caller.
  function automatic string record_text(input logic [63:0] record);
    /*verilator no_inline_task*/
    case (record[63:60])
      RECORD_BIN:
        return $sformatf("BIN bin %0d metric %0d step %08h", record[59:52], record[51:34], record[31:0]);
      RECORD_PEAK:
        return $sformatf("PEAK bin %0d metric %0d phase %0d", record[59:52], record[51:34], record[33:23]);
      RECORD_RUNNER:
        return $sformatf("RUNNER bin %0d metric %0d phase %0d", record[59:52], record[51:34], record[33:23]);
      RECORD_TAP:
        return $sformatf("TAP pass %0d tap %0d I %0d Q %0d", record[59:56], record[55:49],
                         $signed(record[39:20]), $signed(record[19:0]));
      RECORD_PASS:
        return $sformatf("PASS pass %0d best tap %0d centre %0d metric %0d", record[59:56], record[55:49],
                         record[48:36], record[20:0]);
      default:
        return $sformatf("type %0d raw %016h", record[63:60], record);
    endcase
  endfunction

endpackage
