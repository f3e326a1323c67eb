#!/usr/bin/env python3
# Supply feed points of both levels

import argparse
import re
import sys

TOP_BEGIN = "# Supply feed at the west and east ends of every met5 strap, where the chip's grid joins the block"
PARTITION_BEGIN = "# Supply feed where the top's met5 straps cross the met4 supply pins, in the partition's own coordinates"
RERUN = "make power-sources"

ROUTE = re.compile(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)((?: \+ \S+ \S+)*) (\(.*?)\s*;?$")
TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][^\s()]*)|(\S)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")

# Orientation of a placed block as a matrix on its local coordinates (DEF names)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def fail(message):
    sys.exit(f"power_sources: {message}")


def read_def(path, master=None):
    units = None
    die = None
    instances = []
    via_layers = {}
    wires = {}
    vias = {}
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

            # Layers of each generated via
            elif section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    via_layers[via_name] = set()
                layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
                if layers:
                    via_layers[via_name].update(layers.groups())
                for layer in re.findall(r"\+ RECT (\S+)", line):
                    via_layers[via_name].add(layer)

            # Placement of every instance of the partition
            elif section == "COMPONENTS":
                if words[0] == "-":
                    component = words[1:3]
                placement = PLACEMENT.search(line)
                if placement and master and component[1] == master:
                    x, y, orient = placement.groups()
                    instances.append((component[0], int(x), int(y), orient))

            # Supply wires and vias
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if not (words[0] == "NEW" or line.lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER"))):
                    continue
                route = ROUTE.match(line)
                if not route:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                layer, width, _, tail = route.groups()
                points = []
                for token in TOKEN.finditer(tail):
                    x, y, via, other = token.groups()
                    if other:
                        fail(f"{path}:{number}: unparsed line: {line.strip()}")
                    if via:
                        if not points:
                            fail(f"{path}:{number}: via {via} with no point: {line.strip()}")
                        vias.setdefault(net, []).append((via, points[-1]))
                        continue
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if x is None or y is None:
                        fail(f"{path}:{number}: '*' with no point before it: {line.strip()}")
                    points.append((x, y))
                half = int(width) // 2
                for start, end in zip(points, points[1:]):
                    if start[0] != end[0] and start[1] != end[1]:
                        fail(f"{path}:{number}: diagonal wire: {line.strip()}")
                    rect = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                    if start[1] == end[1]:
                        rect = (rect[0], rect[1] - half, rect[2], rect[3] + half)
                    else:
                        rect = (rect[0] - half, rect[1], rect[2] + half, rect[3])
                    wires.setdefault((net, layer), []).append(rect)

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not wires:
        fail(f"{path} has no supply wires in SPECIALNETS")
    return {"units": units, "die": die, "instances": instances, "via_layers": via_layers, "wires": wires, "vias": vias}


def read_lef_pins(path, master, nets, layer):
    size = None
    pins = {net: [] for net in nets}
    in_macro = False
    pin = None
    pin_layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", master]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[:2] == ["END", master]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in pins else None
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "LAYER":
                pin_layer = words[1]
            elif words[0] == "RECT" and pin and pin_layer == layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None:
        fail(f"{path} has no MACRO {master} with a SIZE")
    for net in nets:
        if not pins[net]:
            fail(f"{path}: pin {net} of {master} has no {layer} shape")
    return size, pins


def top_block(design, nets):
    units = design["units"]
    die = design["die"]
    west = (die[0] + units) / units
    east = (die[2] - units) / units
    lines = [TOP_BEGIN, f"# Generated by flow/power_sources.py from the routed DEF; {RERUN} writes it again", "[power]"]
    for net in nets:
        # Feed only straps across the whole die, since the chip's grid joins the block at its west and east edges.
        # Pieces of the macro grid are fed through the grid.
        straps = sorted({(rect[1] + rect[3]) // 2 for rect in design["wires"].get((net, "met5"), [])
                         if rect[0] <= die[0] and rect[2] >= die[2]})
        if not straps:
            fail(f"no met5 strap of {net} spans the die")
        points = []
        for y in straps:
            points.append(f'["met5", {west:.2f}, {y / units:.2f}]')
            points.append(f'["met5", {east:.2f}, {y / units:.2f}]')
        lines += source_lines(net, points)
        print(f"power_sources: {net} fed at both ends of {len(straps)} straps", file=sys.stderr)
    return lines


def partition_block(design, lef_path, master, nets):
    units = design["units"]
    if len(design["instances"]) != 1:
        fail(f"the top's DEF places {len(design['instances'])} instances of {master}, not one")
    instance, origin_x, origin_y, orient = design["instances"][0]
    size, pins = read_lef_pins(lef_path, master, nets, "met4")
    width = round(size[0] * units)
    height = round(size[1] * units)
    print(f"power_sources: {instance} ({master}, {size[0]} x {size[1]} um) at "
          f"({origin_x / units}, {origin_y / units}) {orient}", file=sys.stderr)

    # The placed block's lower-left corner lies at the placement point, whatever its orientation.
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * x + b * y, c * x + d * y) for x in (0, width) for y in (0, height)]
    shift = (origin_x - min(x for x, _ in corners), origin_y - min(y for _, y in corners))

    def to_top(rect):
        points = [(a * x + b * y + shift[0], c * x + d * y + shift[1]) for x in rect[0::2] for y in rect[1::2]]
        return (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))

    def to_local(x, y):
        x -= shift[0]
        y -= shift[1]
        return a * x + c * y, b * x + d * y

    joining = {name for name, layers in design["via_layers"].items() if {"met4", "met5"} <= layers}
    lines = [PARTITION_BEGIN, "# Generated by flow/power_sources.py from the top's routed DEF and the partition's LEF; "
             f"{RERUN} writes it again"]
    for net in nets:
        straps = design["wires"].get((net, "met5"), [])
        if not straps:
            fail(f"the top has no met5 strap of {net}")
        vias = [point for name, point in design["vias"].get(net, []) if name in joining]
        pin_rects = [to_top(tuple(round(value * units) for value in rect)) for rect in pins[net]]

        # Find each overlap of a strap and a pin of the same net, and keep those that a via joins
        points = set()
        unjoined = 0
        for strap in straps:
            for pin in pin_rects:
                overlap = (max(strap[0], pin[0]), max(strap[1], pin[1]), min(strap[2], pin[2]), min(strap[3], pin[3]))
                if overlap[0] >= overlap[2] or overlap[1] >= overlap[3]:
                    continue
                if not any(overlap[0] <= x <= overlap[2] and overlap[1] <= y <= overlap[3] for x, y in vias):
                    unjoined += 1
                    continue
                x, y = to_local((overlap[0] + overlap[2]) / 2, (overlap[1] + overlap[3]) / 2)
                points.add((x / units, y / units))
        if unjoined:
            print(f"power_sources: warning: {unjoined} crossings of {net} have no met4-met5 via and are not fed",
                  file=sys.stderr)
        if not points:
            fail(f"no met5 strap of {net} crosses a met4 pin of {instance} at a via")
        points = sorted(points, key=lambda point: (point[1], point[0]))
        rows = len({y for _, y in points})
        lines += source_lines(net, [f'["met4", {x:.3f}, {y:.3f}]' for x, y in points])
        print(f"power_sources: {net} fed at {len(points)} crossings of {len(pins[net])} met4 pins and {rows} met5 straps",
              file=sys.stderr)
    return lines


def source_lines(net, points):
    lines = [f"sources.{net} = ["]
    for start in range(0, len(points), 4):
        lines.append("  " + ", ".join(points[start:start + 4]) + ",")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the [power] sources of a sign-off configuration from the top's routed DEF")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("config", help="sign-off configuration whose feed block is replaced")
    parser.add_argument("--partition", metavar="LEF", help="the partition's LEF: write its feed at the top's crossings")
    parser.add_argument("--master", default="acq_refine")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    print(f"power_sources: reading {args.def_file}", file=sys.stderr)
    design = read_def(args.def_file, args.master if args.partition else None)
    if args.partition:
        block = partition_block(design, args.partition, args.master, args.nets)
    else:
        block = top_block(design, args.nets)

    # Replace the block from its comment to the first blank line after it
    with open(args.config) as stream:
        lines = stream.read().split("\n")
    if block[0] not in lines:
        fail(f"{args.config} has no line '{block[0]}'")
    start = lines.index(block[0])
    end = lines.index("", start)
    lines[start:end] = block
    with open(args.config, "w") as stream:
        stream.write("\n".join(lines))
    print(f"power_sources: wrote {args.config}", file=sys.stderr)


if __name__ == "__main__":
    main()
