"""Revision C DEF splice"""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name, path):
    start = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;$", line):
            start = number
        elif start is not None and line == f"END {name}":
            return start, number
    sys.exit(f"revc: {path} has no {name} section")


def entries(lines, first, last, path):
    """Return the entries between a section's head and end, as (name, lines) in their order."""
    found = []
    current = None
    for number in range(first + 1, last):
        line = lines[number]
        if line.startswith("    - "):
            if current is not None:
                sys.exit(f"revc: {path}:{number + 1}: entry {current[0]} is not closed")
            current = (line.split()[1], [line])
        elif current is not None:
            current[1].append(line)
        else:
            sys.exit(f"revc: {path}:{number + 1}: unparsed line")
        if current is not None and (line.endswith(" ;") or line.strip() == ";"):
            found.append(current)
            current = None
    if current is not None:
        sys.exit(f"revc: {path}: entry {current[0]} is not closed")
    return found


def via_names(text):
    return set(re.findall(r"\) (\S+)(?= |$)", text)) - {"RECT", "NEW", ";"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of revision B")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("touched", help="names of the touched nets, one a line")
    parser.add_argument("output", help="patched DEF")
    args = parser.parse_args()

    start = read_lines(args.start)
    routed = read_lines(args.routed)
    with open(args.touched) as stream:
        touched = [name for name in stream.read().split() if name]
    if not touched:
        sys.exit("revc: no touched nets")

    # Take the touched nets from the routing session
    first, last = section(start, "NETS", args.start)
    start_nets = entries(start, first, last, args.start)
    routed_first, routed_last = section(routed, "NETS", args.routed)
    routed_nets = dict(entries(routed, routed_first, routed_last, args.routed))
    missing = [name for name in touched if name not in routed_nets]
    if missing:
        sys.exit(f"revc: {args.routed} lacks {len(missing)} touched nets, first {missing[0]}")
    names = {name for name, _ in start_nets}
    duplicates = len(start_nets) - len(names)
    if duplicates:
        sys.exit(f"revc: {args.start} names {duplicates} nets twice")

    # Replace the touched nets in place and add the new ones at the end
    wanted = set(touched)
    body = []
    replaced = 0
    for name, text in start_nets:
        if name in wanted:
            body.extend(routed_nets[name])
            replaced += 1
        else:
            body.extend(text)
    added = [name for name in touched if name not in names]
    for name in added:
        body.extend(routed_nets[name])
    head = f"NETS {len(start_nets) + len(added)} ;"

    # Copy any via that the new wires use and the start does not define
    new_vias = []
    if any(re.match(r"VIAS \d+ ;$", line) for line in routed):
        routed_vias_first, routed_vias_last = section(routed, "VIAS", args.routed)
        routed_vias = dict(entries(routed, routed_vias_first, routed_vias_last, args.routed))
        start_vias = {}
        if any(re.match(r"VIAS \d+ ;$", line) for line in start):
            vias_first, vias_last = section(start, "VIAS", args.start)
            start_vias = dict(entries(start, vias_first, vias_last, args.start))
        used = set()
        for name in touched:
            used |= via_names("\n".join(routed_nets[name]))
        for name in sorted(used & set(routed_vias) - set(start_vias)):
            new_vias.append(name)
        if new_vias and not start_vias:
            sys.exit(f"revc: the new wires use via {new_vias[0]} and {args.start} has no VIAS section")
    output = start[:first] + [head] + body + start[last:]
    if new_vias:
        vias_first, vias_last = section(output, "VIAS", args.output)
        count = int(output[vias_first].split()[1]) + len(new_vias)
        extra = [line for name in new_vias for line in routed_vias[name]]
        output = output[:vias_first] + [f"VIAS {count} ;"] + output[vias_first + 1:vias_last] + extra + output[vias_last:]

    with open(args.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"revc: {replaced} nets replaced, {len(added)} added, {len(new_vias)} vias added; wrote {args.output}")


if __name__ == "__main__":
    main()
