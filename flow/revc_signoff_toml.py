"""Revision C sign-off configuration"""

import argparse
import re
import sys

FROZEN = """# Routed revision B as the start
[frozen]
start = "$flow/kimono_acq_revb/results/6_final.def"
keep = ["base_layers", "pins", "ports", "outline", "clock_tree"]
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revb", help="sign-off configuration of revision B")
    parser.add_argument("output", help="configuration to write")
    args = parser.parse_args()

    with open(args.revb) as stream:
        text = stream.read()

    # Judge revision C's layout against revision B's DEF, with every cell and base layer kept
    text, count = re.subn(r"\$flow/kimono_acq_revb/results/6_final\.(def|gds)", r"$flow/kimono_acq_revc/results/6_final.\1", text)
    if count != 2:
        sys.exit(f"revc: {args.revb} names revision B's DEF and GDS {count} times, not twice")
    # Compare with revision C's RTL and its own synthesis, since the function changes
    text, count = re.subn(r'(?m)^design = "design\.json"$', 'design = "designs/kimono_acq_revc.json"', text)
    if count != 1:
        sys.exit(f"revc: no design line in {args.revb}")
    text, count = re.subn(r'(?m)^synth = "\$flow/kimono_acq/results/sky130hd/kimono_acq/base/1_2_yosys\.v"$',
                          'synth = "$flow/kimono_acq_revc/synth/kimono_acq.v"', text)
    if count != 1:
        sys.exit(f"revc: no synthesized netlist line in {args.revb}")
    text, count = re.subn(r"(?ms)^# Routed revision A as the start\n\[frozen\]\n.*?(?=^#|^\[)", FROZEN + "\n", text)
    if count != 1:
        sys.exit(f"revc: no [frozen] section after its heading in {args.revb}")
    text = text.replace("# Kimono-ACQ top level, revision B", "# Kimono-ACQ top level, revision C", 1)

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"revc: wrote {args.output}")


if __name__ == "__main__":
    main()
