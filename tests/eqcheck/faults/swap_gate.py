#!/usr/bin/env python3
"""Deliberate test bug: one NAND gate of a netlist turned into a NOR gate.

The copy that this writes must fail the equivalence check. Both cells have the pins A, B and Y, so the
netlist stays well formed and only the function of one gate changes.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--index", type=int, default=0, help="which NAND gate, in file order")
args = parser.parse_args()

text = open(args.netlist).read()
gates = list(re.finditer(r"\bsky130_fd_sc_hd__nand2_(\d+)(\s+)(\S+)", text))
if args.index >= len(gates):
    sys.exit(f"swap_gate: {args.netlist} has {len(gates)} NAND gates, none at index {args.index}")

gate = gates[args.index]
replacement = f"sky130_fd_sc_hd__nor2_{gate.group(1)}{gate.group(2)}{gate.group(3)}"
open(args.output, "w").write(text[:gate.start()] + replacement + text[gate.end():])
print(f"swap_gate: {gate.group(3)} is now {replacement.split()[0]} in {args.output}")
