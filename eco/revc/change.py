# Revision C on revision B's netlist

import math

AXI_RESET = "u_axi_reset"
CORE_RESET = "u_core_reset"

# Decode the addresses in the port band beside their registers, not from the register file's decodes in channel 1,
# whose new branches crossed the crowded gap between the two ends of the register file
DECODE_REACH = 600.0


def build(mapper, design):
    q = design.register_q
    d = design.register_d
    awaddr = [q(f"u_axi_regs.awaddr_pin[{bit}]") for bit in range(2, 12)]
    araddr = [q(f"u_axi_regs.araddr_pin[{bit}]") for bit in range(2, 12)]

    def address(bits, value):
        return {net: (value >> index) & 1 for index, net in enumerate(bits)}

    # Find the resets of both domains as the logic sees them
    def reset(domain_reset, stage, pin):
        variables = ["test_mode", pin, q(f"{domain_reset}.{stage}")]
        return variables, lambda v: v[pin] if v["test_mode"] else v[variables[2]]

    # Take a reset from the net that already carries it, or select it again from the synchronizer and the pin
    def reset_net(domain_reset, stage, pin, label, running, near):
        variables, function = reset(domain_reset, stage, pin)
        wanted = function if running else (lambda v: not function(v))
        found = mapper.find(variables, wanted, label, near=design.registers[near])
        if found and found[1]:
            return found[0]
        if found:
            return mapper.gate("inv", [found[0]], label)

        # Select it again, taking test_mode and the pin from nearby nets that carry them, so that no port net is
        # routed anew across the block: in test mode the other domain reset's selection carries the pin
        test_mode = mapper.find(["test_mode"], lambda v: v["test_mode"], "test_mode", near=design.registers[near])
        other_variables, other_function = reset(domain_reset, "stage3", pin)
        pin_copy = mapper.find(other_variables, other_function, f"{label}_pin", near=design.registers[near])
        if not (test_mode and test_mode[1] and pin_copy and pin_copy[1]):
            raise SystemExit(f"eco_map: no nets near {near} carry test_mode and {pin}")
        selected = mapper.gate("mux2", [variables[2], pin_copy[0], test_mode[0]], label)
        return selected if running else mapper.gate("inv", [selected], label)

    registers = "u_axi_regs.irq_done"
    link = "u_result_link.count[3]"
    axi_in_reset = reset_net(AXI_RESET, "stage3", "rst_axi_n", "axi_reset", False, registers)
    axi_running = reset_net(AXI_RESET, "stage3", "rst_axi_n", "axi_running", True, registers)
    core_in_reset = reset_net(CORE_RESET, "stage3", "rst_core_n", "core_reset", False, registers)
    # Select the synchronizer output again beside the synchronizer, so that its copies of test_mode and of the
    # pin do not cross channel 1 to the register file
    synchronizer = f"{CORE_RESET}.stage2"
    core_early_in_reset = reset_net(CORE_RESET, "stage2", "rst_core_n", "core_early_reset", False, synchronizer)
    link_in_reset = reset_net(CORE_RESET, "stage3", "rst_core_n", "link_reset", False, link)

    # New registers: FULL and its enable on clk_axi, the held full flag on clk_core
    full = "eco_irq_full"
    full_enable = "eco_irq_full_enable"
    full_seen = "eco_full_seen"

    # Hold the FIFO's full flag for the core edge between two register clock edges
    fifo_full = q("u_result_link.count[3]")
    seen_next = mapper.gate("nor2", [link_in_reset, mapper.gate("inv", [fifo_full], "fifo_not_full")], "full_seen_next")
    mapper.gate("flop", [seen_next], "full_seen", domain="clk_core", output=full_seen,
                register="u_result_link.full_seen")
    not_set = mapper.gate("nor2", [fifo_full, full_seen], "full_set_n")

    # Carry the set term to the register file, with a buffer for every segment of the route
    stages = mapper.chain_stages
    ends = [design.registers["u_result_link.count[3]"], design.registers["u_axi_regs.irq_done"]]
    if all(end in design.locations for end in ends):
        (x0, y0), (x1, y1) = (design.locations[end] for end in ends)
        stages = max(0, math.ceil((abs(x1 - x0) + abs(y1 - y0)) / mapper.segment) - 1)
    not_set_far = not_set
    for stage in range(stages):
        not_set_far = mapper.gate("buf", [not_set_far], f"full_set_chain{stage}")

    # Clear FULL on a write of IRQ_STATUS with lane 0 and bit 1 set
    write_accept = d("u_axi_regs.axi_awready")
    status_write = {**address(awaddr, 0x00C >> 2), q("u_axi_regs.wstrb_pin[0]"): 1,
                    q("u_axi_regs.wdata_pin[1]"): 1}
    not_status_write = mapper.cube(status_write, "status_write", polarity=False, reach=DECODE_REACH)
    not_accept = mapper.gate("inv", [write_accept], "write_accept_n")
    not_hold = mapper.gate("o21ai", [not_accept, not_status_write, full], "full_hold_n")

    # Reset FULL with either domain, the core's through its synchronizer output as well
    core_running = mapper.gate("nor2", [core_in_reset, core_early_in_reset], "core_running")
    not_running = mapper.gate("nand2", [axi_running, core_running], "full_reset")
    mapper.gate("a21oi", [not_set_far, not_hold, not_running], "full_next", domain="clk_axi")
    full_next = mapper.gates[-1]["output"]
    mapper.gate("flop", [full_next], "irq_full", domain="clk_axi", output=full, register="u_axi_regs.irq_full")

    # Write IRQ_ENABLE bit 1
    enable_write = {**address(awaddr, 0x010 >> 2), q("u_axi_regs.wstrb_pin[0]"): 1}
    enable_write_net = mapper.cube(enable_write, "enable_write", polarity=True, reach=DECODE_REACH)
    load_n = mapper.gate("nand2", [write_accept, enable_write_net], "enable_load_n")
    enable_value = mapper.gate("mux2", [q("u_axi_regs.wdata_pin[1]"), full_enable, load_n], "enable_value")
    enable_next = mapper.gate("nor2", [axi_in_reset, mapper.gate("inv", [enable_value], "enable_value_n")],
                              "enable_next")
    mapper.gate("flop", [enable_next], "irq_full_enable", domain="clk_axi", output=full_enable,
                register="u_axi_regs.irq_full_enable")

    # Raise the interrupt for FULL too
    both = mapper.gate("nand2", [full, full_enable], "irq_full_on_n")
    full_irq = mapper.gate("nor2", [both, axi_in_reset], "irq_full_on")
    irq_next = mapper.gate("inv", [mapper.gate("nor2", [d("u_axi_regs.axi_irq"), full_irq], "irq_next_n")],
                           "irq_next")

    # Read FULL and its enable on bit 1
    status_read = mapper.cube(address(araddr, 0x00C >> 2), "status_read", polarity=True, reach=DECODE_REACH)
    enable_read = mapper.cube(address(araddr, 0x010 >> 2), "enable_read", polarity=True, reach=DECODE_REACH)
    status_bit = mapper.gate("nand2", [status_read, full], "status_bit_n")
    enable_bit = mapper.gate("nand2", [enable_read, full_enable], "enable_bit_n")
    read_bit = mapper.gate("nand2", [status_bit, enable_bit], "read_bit")
    read_accept = mapper.gate("nand2", [read_bit, q("u_axi_regs.axi_arready")], "read_take_n")
    read_new = mapper.gate("nor2", [read_accept, axi_in_reset], "read_take")
    data_next = mapper.gate("inv", [mapper.gate("nor2", [d("u_axi_regs.axi_rdata[1]"), read_new], "data_next_n")],
                            "data_next")

    # Rewire the two changed registers and the revision field's bit 8
    tie = "u_axi_regs.u_metal_revision.g_bit[0].u_tie"
    tie_net = design.instances[tie][1]["LO"] if tie in design.instances else None
    edits = [
        (design.registers["u_axi_regs.axi_irq"], "D", irq_next),
        (design.registers["u_axi_regs.axi_rdata[1]"], "D", data_next),
    ]
    if tie_net is None:
        print(f"eco_map: no tie cell {tie} with a LO load, so the revision field is left out")
        return edits
    return edits + [(tie, "LO", None), (tie, "HI", tie_net)]
