#!/usr/bin/env python3
"""Bad revision B for the ECO report"""
import pathlib
import re
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.parent.mkdir(parents=True, exist_ok=True)
expected_path = target.with_suffix(".expected")
print(f"eco_report_case: reading {source}", flush=True)
text = source.read_text()

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
head, components, tail = text[:start], text[start:end], text[end:]
lines = components.split("\n")
pattern = re.compile(r"^    - (\S+) (\S+) (.*)\( (-?\d+) (-?\d+) \) (\S+) ;$")
entries = []
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        entries.append((number, match))


def first(test, skip=0):
    found = [item for item in entries if test(item[1])]
    return found[skip]


def shift(item, dx):
    number, match = item
    name, master, options, x, y, orient = match.groups()
    lines[number] = f"    - {name} {master} {options}( {int(x) + dx} {y} ) {orient} ;"
    return name


expected = []

# Move three logic cells by two sites
for skip in range(3):
    name = shift(first(lambda m: m.group(2) == "sky130_fd_sc_hd__nand2_1", skip), 920)
    expected.append(("cells.csv", f"{name},moved,"))

# Resize one cell
number, match = first(lambda m: m.group(2) == "sky130_fd_sc_hd__nand2_1", 3)
lines[number] = lines[number].replace("sky130_fd_sc_hd__nand2_1", "sky130_fd_sc_hd__nand2_2")
expected.append(("cells.csv", f"{match.group(1)},resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2"))

# Move one clock buffer of a leaf
name = shift(first(lambda m: m.group(1).startswith("clkbuf_leaf_")), 460)
expected.append(("cells.csv", f"{name},moved,"))
expected.append(("clock_tree.txt", f"tree cell moved: {name} "))

# Move one fill cell and remove another
name = shift(first(lambda m: m.group(2) == "sky130_fd_sc_hd__fill_8"), 460)
expected.append(("cells.csv", f"{name},moved,sky130_fd_sc_hd__fill_8,sky130_fd_sc_hd__fill_8"))
number, match = first(lambda m: m.group(2) == "sky130_fd_sc_hd__fill_1")
lines[number] = None
expected.append(("cells.csv", f"{match.group(1)},removed,sky130_fd_sc_hd__fill_1,"))

# Remove one buffer, with its connections
number, match = first(lambda m: m.group(1).startswith("rebuffer") and m.group(2) == "sky130_fd_sc_hd__buf_2")
removed = match.group(1)
lines[number] = None
expected.append(("cells.csv", f"{removed},removed,sky130_fd_sc_hd__buf_2,"))

# Add two buffers above the first component
x, y = int(entries[0][1].group(4)), int(entries[0][1].group(5))
added = []
for index in range(2):
    added.append(f"    - eco_case_buffer_{index} sky130_fd_sc_hd__buf_8 + PLACED ( {x} {y + 2720 * (index + 1)} ) N ;")
    expected.append(("cells.csv", f"eco_case_buffer_{index},added,,sky130_fd_sc_hd__buf_8"))
lines = [line for line in lines if line is not None] + added
count = sum(1 for line in lines if line.startswith("    - "))
lines[1] = f"COMPONENTS {count} ;"
text = head + "\n".join(lines) + tail

# Take one flop off its clock leaf
leaf = re.search(r"\n    - (clknet_leaf_\S+) (\( .*?)\+ USE CLOCK", text)
flop = re.search(r"\( (\S+) CLK \)", leaf.group(2)).group(1)
line_start = leaf.start(2)
line_end = text.index("+ USE CLOCK", line_start)
text = text[:line_start] + text[line_start:line_end].replace(f"( {flop} CLK ) ", "", 1) + text[line_end:]
expected.append(("clock_tree.txt", f"sink removed: {flop}/CLK (register) from {leaf.group(1)}"))

# Drop the removed buffer from its nets
text, dropped = re.subn(rf"\( {re.escape(removed)} \w+ \) ?", "", text)
if dropped == 0:
    sys.exit(f"eco_report_case: no connection of {removed} found")

target.write_text(text)
expected_path.write_text("".join(f"{file}\t{line}\n" for file, line in expected))
print(f"eco_report_case: wrote {target} with {len(expected)} planted differences, listed in {expected_path}")
for file, line in expected:
    print(f"  {file}: {line}")
