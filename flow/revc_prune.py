"""Revision C wire pruning"""

import argparse
import collections
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
HALF_WIDTH = {"li1": 0.085, "met1": 0.07, "met2": 0.07, "met3": 0.15, "met4": 0.15, "met5": 0.8}
VIA_PAD = 0.2
ELEMENT = re.compile(r"^\s+(?:\+ ROUTED|NEW) (\w+)(?: TAPER)? \( (-?\d+) (-?\d+) \) "
                     r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\w+))( ;)?\s*$")


def fail(text):
    sys.exit(f"revc: {text}")


# Read the pin shapes of the cells, in database units
def read_pins(paths, scale):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0, 0), "pins": collections.defaultdict(list)}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and layer in LAYERS:
                    box = [round(float(value) * scale) for value in words[1:5]]
                    macros[macro]["pins"][pin].append((layer, box))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = layer = None
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return macros


def place_box(box, location, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    x, y = location
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "S":
        xs, ys = (width - x2, width - x1), (height - y2, height - y1)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y2, height - y1)
    elif orient == "FN":
        xs, ys = (width - x2, width - x1), (y1, y2)
    else:
        fail(f"orientation {orient} of a cell with a pruned pin is not handled")
    return (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def parse_element(line, path, number):
    found = ELEMENT.match(line)
    if not found:
        fail(f"{path}:{number}: unparsed wire")
    layer = found.group(1)
    x, y = int(found.group(2)), int(found.group(3))
    if found.group(4):
        x2 = x if found.group(4) == "*" else int(found.group(4))
        y2 = y if found.group(5) == "*" else int(found.group(5))
        return {"kind": "wire", "layer": layer, "points": [(x, y), (x2, y2)]}
    if found.group(6):
        box = [int(found.group(value)) for value in range(6, 10)]
        return {"kind": "patch", "layer": layer, "box": (x + box[0], y + box[1], x + box[2], y + box[3])}
    if layer not in LAYERS[:-1]:
        fail(f"{path}:{number}: via {found.group(10)} on {layer}")
    return {"kind": "via", "layer": layer, "point": (x, y), "via": found.group(10)}


# Remove the branches of a net's wire that served only the pins it loses
def prune(elements, boxes, swapped=(), scale=1000):
    points = collections.defaultdict(set)
    for element in elements:
        if element["kind"] == "wire":
            for point in element["points"]:
                points[element["layer"]].add(point)
        elif element["kind"] == "via":
            layer = LAYERS.index(element["layer"])
            points[LAYERS[layer]].add(element["point"])
            points[LAYERS[layer + 1]].add(element["point"])

    # Split the wires at every node of their layer, so that tees join
    edges = []
    for index, element in enumerate(elements):
        if element["kind"] == "via":
            layer = LAYERS.index(element["layer"])
            edges.append((index, (element["layer"],) + element["point"], (LAYERS[layer + 1],) + element["point"]))
        elif element["kind"] == "wire":
            (x1, y1), (x2, y2) = element["points"]
            inside = sorted(p for p in points[element["layer"]]
                            if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2)
                            and (x1 == x2 == p[0] or y1 == y2 == p[1]))
            for first, second in zip(inside, inside[1:]):
                edges.append((index, (element["layer"],) + first, (element["layer"],) + second))
    degree = collections.Counter()
    for _, first, second in edges:
        degree[first] += 1
        degree[second] += 1
    start_degree = dict(degree)

    # Cut the wires and vias that stand on a lost pin
    def on_pin_of(node, shapes):
        layer, x, y = node
        return any(layer == box_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for box_layer, box in shapes)

    def on_pin(node):
        return on_pin_of(node, boxes)

    alive = [True] * len(edges)
    for number, (_, first, second) in enumerate(edges):
        if on_pin(first) or on_pin(second):
            alive[number] = False
            degree[first] -= 1
            degree[second] -= 1
    cut = alive.count(False)
    if not cut:
        return None

    # Keep the wire up to a pin whose net moves to another pin of the same cell, which a short stub then joins
    for number, (_, first, second) in enumerate(edges):
        if not alive[number] and any(on_pin_of(node, swapped) for node in (first, second)):
            for node in (first, second):
                if degree[node] > 0:
                    start_degree[node] = 1

    # Trim each branch back to where it joins the rest
    changed = True
    while changed:
        changed = False
        for number, (_, first, second) in enumerate(edges):
            if not alive[number]:
                continue
            if any(degree[node] == 1 and start_degree[node] > 1 for node in (first, second)):
                alive[number] = False
                degree[first] -= 1
                degree[second] -= 1
                changed = True

    # Keep an element while any of its parts is kept, and a patch while it overlaps or abuts a kept wire or via
    # The router's patches sit beside a wire's edge or a via's pad, not on its centre line, so each wire is
    # widened by half its width and each via by its largest pad (run C40).
    kept_elements = {edges[number][0] for number in range(len(edges)) if alive[number]}
    result = []
    for index, element in enumerate(elements):
        if element["kind"] != "patch":
            if index in kept_elements:
                result.append(index)
            continue
        x1, y1, x2, y2 = element["box"]
        for other in kept_elements:
            part = elements[other]
            if part["kind"] == "wire" and part["layer"] == element["layer"]:
                (a, b), (c, d) = part["points"]
                half = HALF_WIDTH[part["layer"]] * scale
                if min(a, c) - half <= x2 and max(a, c) + half >= x1 and min(b, d) - half <= y2 \
                        and max(b, d) + half >= y1:
                    break
            elif part["kind"] == "via" and element["layer"] in LAYERS[LAYERS.index(part["layer"]):][:2]:
                pad = VIA_PAD * scale
                if x1 - pad <= part["point"][0] <= x2 + pad and y1 - pad <= part["point"][1] <= y2 + pad:
                    break
        else:
            continue
        result.append(index)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF")
    parser.add_argument("edits", help="edit list")
    parser.add_argument("output", help="DEF with the pruned wires")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells")
    args = parser.parse_args()

    # Read the pins that leave their nets
    lost = []
    joined = collections.defaultdict(set)
    with open(args.edits) as stream:
        for number, text in enumerate(stream, 1):
            found = re.match(r"disconnect\s+(\S+)/(\w+)\s*$", text.strip())
            if found:
                lost.append((found.group(1), found.group(2)))
            found = re.match(r"connect\s+(\S+)/\w+\s+to\s+(\S+)\s*$", text.strip())
            if found:
                joined[found.group(2)].add(found.group(1))
    print(f"revc: {len(lost)} pins leave their nets in {args.edits}")

    with open(args.start) as stream:
        lines = stream.read().split("\n")
    scale = 1000
    for line in lines[:100]:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            scale = int(found.group(1))
    macros = read_pins(args.lef, scale)

    # Find the cells of the lost pins
    wanted = {instance for instance, _ in lost}
    places = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found and found.group(1) in wanted:
                places[found.group(1)] = (found.group(2), (int(found.group(3)), int(found.group(4))), found.group(5))
    boxes = collections.defaultdict(list)
    for instance, pin in lost:
        if instance not in places:
            fail(f"no placed cell {instance} in {args.start}")
        master, location, orient = places[instance]
        if master not in macros or pin not in macros[master]["pins"]:
            fail(f"no shape of pin {pin} of {master} in the LEF files")
        for layer, box in macros[master]["pins"][pin]:
            boxes[(instance, pin)].append((layer, place_box(box, location, orient, macros[master]["size"])))

    # Prune every net that loses a pin
    first = next((n for n, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line)), None)
    if first is None:
        fail(f"{args.start} has no NETS section")
    output = lines[:first + 1]
    number = first + 1
    pruned = 0
    removed = 0
    while not lines[number].startswith("END NETS"):
        entry = [lines[number]]
        while not (entry[-1].endswith(" ;") or entry[-1].strip() == ";"):
            number += 1
            entry.append(lines[number])
        start_line = number - len(entry) + 2
        number += 1
        head = [line for line in entry if not re.match(r"\s+(\+ ROUTED|NEW) ", line)]
        pins = set(re.findall(r"\( (\S+) (\S+) \)", " ".join(head)))
        losing = [key for key in boxes if key in pins]
        if not losing:
            output.extend(entry)
            continue
        wires = [(offset, line) for offset, line in enumerate(entry) if re.match(r"\s+(\+ ROUTED|NEW) ", line)]
        if not wires:
            output.extend(entry)
            continue
        elements = [parse_element(line, args.start, start_line + offset) for offset, line in wires]
        name = entry[0].split()[1]
        swapped = [box for key in losing if key[0] in joined[name] for box in boxes[key]]
        kept = prune(elements, [box for key in losing for box in boxes[key]], swapped, scale)
        if kept is None:
            fail(f"no wire of {name} stands on {' '.join('/'.join(key) for key in losing)}")
        pruned += 1
        removed += len(elements) - len(kept)
        head = [line[:-2] if line.endswith(" ;") else line for line in head]
        body = []
        for place, index in enumerate(kept):
            line = wires[index][1].rstrip()
            line = line[:-2] if line.endswith(" ;") else line
            line = re.sub(r"^\s+(\+ ROUTED|NEW) ", "      + ROUTED " if place == 0 else "      NEW ", line)
            body.append(line)
        if body:
            body[-1] += " ;"
        else:
            head[-1] += " ;"
        output.extend(head + body)
    output.extend(lines[number:])
    with open(args.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"revc: {pruned} nets pruned, {removed} wires and vias removed; wrote {args.output}")


if __name__ == "__main__":
    main()
