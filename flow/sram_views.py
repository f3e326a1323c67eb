#!/usr/bin/env python3
"""Run-time SRAM views"""
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

for macro in sys.argv[3:]:
    # Drop the 0.04 ns limit on address and mask pins
    lib_in = source / "lib" / f"{macro}_TT_1p8V_25C.lib"
    text = lib_in.read_text()
    text, dropped = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if dropped == 0:
        sys.exit(f"sram_views: no pin slew limit found in {lib_in}")
    (target / f"{macro}.lib").write_text(text)
    print(f"sram_views: {macro}.lib without {dropped} slew limits")

    # Give every input pin a gate area, so that antenna repair sees the nets into the macro
    lef_in = source / "lef" / f"{macro}.lef"
    lines = lef_in.read_text().splitlines(keepends=True)
    out = []
    marked = 0
    for line in lines:
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append("      ANTENNAGATEAREA 0.06 ;\n")
            marked += 1
    if marked == 0:
        sys.exit(f"sram_views: no input pin found in {lef_in}")
    (target / f"{macro}.lef").write_text("".join(out))
    print(f"sram_views: {macro}.lef with gate area on {marked} inputs")
