#!/usr/bin/env python3
"""Worst setup paths by unit"""
import collections
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
text = (folder / "setup_ends.txt").read_text()

# Read endpoint and slack from the end report
ends = []
for line in text.splitlines():
    match = re.match(r"^(\S+)\s.*\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$", line.strip())
    if match:
        ends.append((match.group(1), float(match.group(2))))
if not ends:
    sys.exit(f"paths: no endpoint read from {folder / 'setup_ends.txt'}")


def unit(name):
    name = name.replace("\\", "")
    top = re.sub(r"\[\d+\]", "", re.split(r"[./]", name)[0])
    return top if top.startswith(("u_", "g_")) else "(top)"


# Pair each failing endpoint with its start point from the full path report
starts = {}
full = (folder / "setup_paths.txt").read_text()
for block in full.split("Startpoint: ")[1:]:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block)
    if end:
        starts[end.group(1)] = start

worst = collections.OrderedDict()
for end, slack in sorted(ends, key=lambda e: e[1]):
    key = unit(end)
    worst.setdefault(key, []).append((slack, end))
print(f"paths: {len(ends)} endpoints read, {sum(1 for _, s in ends if s < 0)} below zero")
for key, items in worst.items():
    failing = sum(1 for slack, _ in items if slack < 0)
    slack, end = items[0]
    instance = end.rsplit("/", 1)[0]
    print(f"paths: {key:<18} worst {slack:7.3f} ns, {failing:4d} failing, at {end}"
          + (f" from {starts[instance]}" if instance in starts else ""))
