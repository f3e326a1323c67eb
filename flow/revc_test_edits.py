"""Revision C test edit list"""

import argparse
import math
import re
import sys

# Load and driver points of the long reconnections, in um: the first runs from the east end of channel 1 to the
# west end of the port band, the others cross a gap of the bank rows or run along channel 1
LONG_EDITS = [
    ((500.0, 190.0), (2900.0, 640.0)),
    ((1000.0, 100.0), (2300.0, 700.0)),
    ((900.0, 150.0), (1300.0, 1330.0)),
]
TIE_COUNT = 8
SKIPPED = re.compile(r"__(df|dl|sdf|sed|edf|conb|tap|fill|decap|diode|clk|dlygate|dlymetal|probe)")


def read_lef_pins(paths):
    """Return {master: {pin: direction}} and the set of block masters."""
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins, blocks


def read_def(path):
    """Return the units, the core's south-west corner, {inst: (master, x, y)} and {net: (use, [(inst, pin)])}."""
    units = None
    rows = []
    cells = {}
    nets = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4])))
            elif words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    name = text.split()[1]
                    head = text.split(" + ", 1)[0]
                    use = re.search(r"\+ USE (\S+)", text)
                    connections = re.findall(r"\( (\S+) (\S+) \)", head)
                    nets[name] = (use.group(1) if use else "SIGNAL", connections)
    if units is None or not rows:
        sys.exit(f"revc: {path} has no units or rows")
    core = (min(x for x, _ in rows) / units, min(y for _, y in rows) / units)
    return units, core, cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of revision B")
    parser.add_argument("output", help="edit list to write")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    units, core, cells, nets = read_def(args.def_file)
    net_of = {}
    for name, (_, connections) in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = name

    def position(inst):
        _, x, y = cells[inst]
        return x / units, y / units

    def distance(inst, point):
        x, y = position(inst)
        return math.hypot(x - point[0], y - point[1])

    def is_output(inst, pin):
        return directions.get(cells[inst][0], {}).get(pin) == "OUTPUT"

    # Find the port band's west end, below the lowest bank
    lowest = min(cells[inst][2] / units for inst in cells if cells[inst][0] in blocks)
    west_end = (core[0], (core[1] + lowest) / 2.0)
    print(f"revc: port band from y {core[1]:.2f} to {lowest:.2f} um, west end at ({west_end[0]:.2f}, {west_end[1]:.2f})")

    # Move one load of a tie cell's LO net to the HI pin of the next tie cell
    ties = sorted((inst for inst in cells if cells[inst][0] == "sky130_fd_sc_hd__conb_1"),
                  key=lambda inst: (distance(inst, west_end), inst))[:TIE_COUNT]
    if len(ties) < 2:
        sys.exit("revc: fewer than two tie cells")
    lines = []
    for source in ties:
        low = net_of.get((source, "LO"))
        loads = sorted(c for c in nets[low][1] if c[0] not in (source, "PIN")) if low else []
        if loads:
            break
    else:
        sys.exit(f"revc: no LO net with a gate load among the {len(ties)} tie cells nearest the west end")
    # Prefer a tie cell whose HI pin is free, so that the list creates a net
    target = sorted((inst for inst in ties if inst != source),
                    key=lambda inst: ((inst, "HI") in net_of, distance(inst, west_end)))[0]
    load = loads[0]
    high = net_of.get((target, "HI"))
    if high is None:
        high = "revc_test_hi"
        lines += [f"create {high}", f"connect {target}/HI to {high}"]
    lines += [f"disconnect {load[0]}/{load[1]}", f"connect {load[0]}/{load[1]} to {high}"]
    print(f"revc: {load[0]}/{load[1]} moves from {source}/LO to {target}/HI")
    print("revc: tie cells " + ", ".join(f"{inst} ({position(inst)[0]:.1f}, {position(inst)[1]:.1f})" for inst in ties))
    taken = {source, target, load[0]}

    # Reconnect a gate input near each load point to a net driven near its driver point
    for load_point, driver_point in LONG_EDITS:
        gates = sorted((inst for inst in cells
                        if inst not in taken and cells[inst][0] not in blocks and not SKIPPED.search(cells[inst][0])),
                       key=lambda inst: (distance(inst, load_point), inst))
        drivers = sorted(((inst, pin, name) for name, (use, connections) in nets.items()
                          if use == "SIGNAL" and 2 <= len(connections) <= 4
                          for inst, pin in connections if inst in cells and is_output(inst, pin)
                          and inst not in taken and not SKIPPED.search(cells[inst][0])),
                         key=lambda item: (distance(item[0], driver_point), item[0]))
        if not gates or not drivers:
            sys.exit(f"revc: no gate near {load_point} or no driver near {driver_point}")
        gate = gates[0]
        inputs = [p for p, d in sorted(directions[cells[gate][0]].items())
                  if d == "INPUT" and (gate, p) in net_of and nets[net_of[(gate, p)]][0] == "SIGNAL"]
        if not inputs:
            sys.exit(f"revc: {gate} has no input on a signal net")
        pin = inputs[0]
        driver, _, far = drivers[0]
        (gate_x, gate_y), (driver_x, driver_y) = position(gate), position(driver)
        lines += [f"disconnect {gate}/{pin}", f"connect {gate}/{pin} to {far}"]
        print(f"revc: {gate}/{pin} at ({gate_x:.1f}, {gate_y:.1f}) moves from {net_of[(gate, pin)]} to {far}, "
              f"driven at ({driver_x:.1f}, {driver_y:.1f}), {abs(gate_x - driver_x) + abs(gate_y - driver_y):.0f} um apart")
        taken |= {gate, driver}

    with open(args.output, "w") as stream:
        stream.write("# Revision C test edits\n")
        stream.write("# Generated by flow/revc_test_edits.py from revision B's routed DEF\n")
        stream.write("\n".join(lines) + "\n")
    print(f"revc: {len(lines)} edits written to {args.output}")


if __name__ == "__main__":
    main()
