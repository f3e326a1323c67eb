# deliberate test bug: moves one scan link to another flop in a copy of a netlist

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__sdfxtp_\d+\s+(\S+)\s*\((.*?)\);", flags=re.S | re.M)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*?)\s*\)", body)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--victim", type=int, default=1000, help="index of the flop whose SCD is moved")
    parser.add_argument("--distance", type=int, default=500, help="flops between the victim and the new source")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) <= arguments.victim + arguments.distance:
        sys.exit(f"fault: only {len(flops)} scan flops in {arguments.netlist}")

    # Pick a new source that is not already the victim's scan input
    victim = flops[arguments.victim]
    old_source = pin_net(victim.group(2), "SCD")
    offset = arguments.distance
    while pin_net(flops[arguments.victim + offset].group(2), "Q") in (old_source, None):
        offset += 1
    donor = flops[arguments.victim + offset]
    new_source = pin_net(donor.group(2), "Q")

    # Rewrite the victim's SCD connection only
    body = victim.group(2)
    start = body.index(".SCD(")
    end = body.index(")", start)
    body = body[:start] + f".SCD({new_source} " + body[end:]
    broken = text[:victim.start(2)] + body + text[victim.end(2):]
    Path(arguments.broken).write_text(broken)
    print(f"fault: {victim.group(1)} SCD moved from {old_source} to {new_source} (Q of {donor.group(1)})")
    print(f"fault: wrote {arguments.broken}")


if __name__ == "__main__":
    main()
