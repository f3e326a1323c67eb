#!/usr/bin/env python3
"""Bad case of the clock gate copy merge"""

import re
import sys

# Give the first copy of a clock gate the enable of a register's data input instead of its gate's
text = open(sys.argv[1]).read()
copy = re.search(r"(sky130_fd_sc_hd__sdlclkp_\d+\s+\\?\S+_copy\d+\s*\(.*?\.GATE\()([^)]*)(\))", text, re.S)
if not copy:
    sys.exit("gate copies case: the netlist has no copy of a clock gate")
other = re.search(r"sky130_fd_sc_hd__sdfxtp_\d+\s+\S+\s*\(.*?\.D\(([^)]*)\)", text, re.S)
text = text[:copy.start(2)] + other.group(1) + text[copy.end(2):]
open(sys.argv[2], "w").write(text)
print(f"gate copies case: the enable of a copy now comes from {other.group(1).strip()}")
