#!/usr/bin/env python3
"""Clock gate copies"""

# The layout flow splits large gated groups over copies of their clock gate (flow/kimono_acq/gate_clones.tcl). A
# copy NAME_copyN passes only if it is a clock gate like NAME and each of its inputs comes from the source of the
# gate's own input, through buffers and inverters of the same parity. Its loads then move to the gate's output and
# the copy goes, so that a check that pairs clock gates one to one sees the gates that synthesis wrote.

import re
import sys

PASS_THROUGH = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv)_\d+$")
GATE = re.compile(r"__sdlclkp_\d+$")
COPY = re.compile(r"^(?P<base>.+)_copy(?P<index>\d+)$")


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_instances(text):
    """Return (cell, name, {pin: net}, start, end) for every cell instance in the netlist"""
    instances = []
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = strip(net)
        instances.append((match.group(1), strip(match.group(2)), pins, match.start(), match.end()))
    return instances


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_copies.py NETLIST_IN NETLIST_OUT")
    text = open(sys.argv[1]).read()
    instances = read_instances(text)
    by_name = {instance[1]: instance for instance in instances}
    driver = {}
    for cell, name, pins, _, _ in instances:
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins and pins[pin]:
                driver[pins[pin]] = (cell, name, pins)

    def source(net):
        """Follow a net back through buffers and inverters to its source and parity"""
        parity = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell, name, pins = driver[net]
            if PASS_THROUGH.search(cell):
                net = pins["A"]
            elif INVERTING.search(cell):
                net = pins["A"]
                parity ^= 1
            else:
                break
        return net, parity

    copies = []
    for cell, name, pins, start, end in instances:
        match = COPY.match(name)
        if not GATE.search(cell) or not match:
            continue
        base = by_name.get(match.group("base"))
        if base is None or not GATE.search(base[0]):
            sys.exit(f"gate copies: {name} has no clock gate {match.group('base')}")
        for pin in ("CLK", "GATE", "SCE"):
            if source(pins.get(pin, "")) != source(base[2].get(pin, "")):
                sys.exit(f"gate copies: {name} pin {pin} comes from {source(pins.get(pin, ''))}, "
                         f"the gate's from {source(base[2].get(pin, ''))}")
        copies.append((name, pins["GCLK"], base[2]["GCLK"], start, end))
    if not copies:
        print("gate copies: none found")

    # Take the copies out, last first so that the offsets hold, and drive their loads from the gate
    renames = {}
    for name, output, gate_output, start, end in sorted(copies, key=lambda entry: -entry[3]):
        text = text[:start] + text[end:]
        renames[output] = gate_output
        print(f"gate copies: {name} matches its gate; its loads on {output} move to {gate_output}")

    def rename(match):
        return "(" + renames[strip(match.group(1))] + ")" if strip(match.group(1)) in renames else match.group(0)

    if renames:
        text = re.sub(r"\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", rename, text)
        for output in renames:
            text = re.sub(r"^\s*wire\s+%s\s*;\n" % re.escape(output), "", text, flags=re.M)
    open(sys.argv[2], "w").write(text)
    print(f"gate copies: {len(copies)} merged")


if __name__ == "__main__":
    main()
