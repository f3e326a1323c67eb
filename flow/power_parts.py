#!/usr/bin/env python3
"""Power of the top's parts on the workload, from the sign-off's table of instance power (power/instances.tsv).

The parts are those of the specification's section on power: the SRAMs by their Liberty views, the partition
(a hardened block, counted by the sign-off apart, with the SRAMs' 6 mW budget, in its macro power), and the top's
standard cells sorted by kind: flops and latches, cells of the clock tree (of a clock cell type, or named by the
tree builder or the clock balance step), and the rest as logic.

    python3 flow/power_parts.py build/signoff/kimono_acq/power/instances.tsv
"""
import csv
import re
import sys

FLOP = re.compile(r"__(s?dfxtp|dfrtp|dlxtn|sdfxbp|edfxtp)_")
CLOCK_CELL = re.compile(r"__(sdlclkp|dlclkp|clkbuf|clkinv|clkdlybuf)")
CLOCK_NAME = ("clkbuf_", "clkbal_", "axi_clock_delay", "clkload")


def parts(path):
    found = {"SRAMs by their Liberty": 0.0, "top's flops": 0.0, "top's clock tree and gates": 0.0, "top's logic": 0.0}
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            sys.exit(f"power_parts: {path} has no instance, cell and total_w columns")
        for row in reader:
            rows += 1
            cell, name, watts = row["cell"], row["instance"], float(row["total_w"])
            if cell.startswith("sky130_sram"):
                part = "SRAMs by their Liberty"
            elif not cell.startswith("sky130_fd_sc_hd__"):
                continue
            elif FLOP.search(cell):
                part = "top's flops"
            elif CLOCK_CELL.search(cell) or name.startswith(CLOCK_NAME):
                part = "top's clock tree and gates"
            else:
                part = "top's logic"
            found[part] += watts * 1e3
    if not rows:
        sys.exit(f"power_parts: {path} has no rows")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow/power_parts.py INSTANCES_TSV")
    found = parts(sys.argv[1])
    for part, milliwatts in found.items():
        print(f"{part:28s} {milliwatts:7.1f} mW")
    print(f"{'sum of these':28s} {sum(found.values()):7.1f} mW (the partition and the 6 mW SRAM budget come on top)")


if __name__ == "__main__":
    main()
