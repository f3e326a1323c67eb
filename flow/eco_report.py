#!/usr/bin/env python3
"""ECO report of two routed DEFs"""
import argparse
import collections
import csv
import pathlib
import re
import sys
import time
import traceback

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill_\w+|tapvpwrvgnd_1|decap_\w+)$")
# Delay cells count as buffers: the clock balance puts one at the root of clk_axi (run T30)
BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf_|buf_|clkdlybuf4s\d+_|dlygate4sd\d+_|dlymetal6s\d+s_)\w*$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(clkinv\w*|inv_\w+)$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\w+$")
SRAM = re.compile(r"sky130_sram_\w+$")
CLOCK_PORTS = ("clk_core", "clk_axi")
REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
PLACEMENT_KEYWORDS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT"}

Component = collections.namedtuple("Component", "master x y orient")
started = time.monotonic()


class DefError(Exception):
    pass


def say(message):
    print(f"eco_report [{time.monotonic() - started:6.1f} s] {message}", flush=True)


# Join each statement of a section into one string
def statements(lines, number, path, section):
    text = []
    for line in lines:
        number[0] += 1
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise DefError(f"{path}:{number[0]}: {section} ends inside a statement")
            return
        if not stripped:
            continue
        if not text and not stripped.startswith("- "):
            raise DefError(f"{path}:{number[0]}: unexpected line in {section}: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise DefError(f"{path}: END {section} missing")


def parse_component(statement, where):
    tokens = statement.split()
    if len(tokens) < 4 or tokens[-1] != ";":
        raise DefError(f"{where}: component not understood: {statement[:100]}")
    name, master = tokens[1], tokens[2]
    x = y = orient = None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise DefError(f"{where}: component {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in PLACEMENT_KEYWORDS:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise DefError(f"{where}: component {name}: location not understood")
            x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in COMPONENT_OPTIONS:
            index += 2
            while index < len(tokens) - 1 and tokens[index] != "+":
                index += 1
        else:
            raise DefError(f"{where}: component {name}: keyword {keyword} not understood")
    return name, Component(master, x, y, orient)


# Read the connections of a net up to its first option
def parse_connections(statement, where):
    tokens = statement.split()
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise DefError(f"{where}: net {tokens[1]}: connection not understood")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    if index < len(tokens) and tokens[index] not in ("+", ";"):
        raise DefError(f"{where}: net {tokens[1]}: unexpected '{tokens[index]}'")
    return tokens[1], connections


# Skip the routing of a net without splitting its lines, because it holds most of the file
def read_nets(lines, number, path):
    nets = {}
    head = []
    depth = 0
    for line in lines:
        number[0] += 1
        stripped = line.strip()
        if not head:
            if stripped.startswith("END NETS"):
                return nets
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise DefError(f"{path}:{number[0]}: unexpected line in NETS: {stripped[:80]}")
        head.append(stripped)
        ended = stripped.endswith(";")
        options = False
        for token in stripped.split():
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == "+" and depth == 0:
                options = True
                break
        if not ended and not options:
            continue
        name, connections = parse_connections(" ".join(head), f"{path}:{number[0]}")
        nets[name] = connections
        head = []
        depth = 0
        if not ended:
            for line in lines:
                number[0] += 1
                if line.rstrip().endswith(";"):
                    break
            else:
                raise DefError(f"{path}: NETS ends inside net {name}")
    raise DefError(f"{path}: END NETS missing")


def read_def(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise DefError(f"{path}: no such file")
    design = None
    units = None
    components = {}
    ports = {}
    nets = None
    declared = {}
    number = [0]
    with open(path) as lines:
        for line in lines:
            number[0] += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and line[0] != " ":
                section = words[0]
                declared[section] = int(words[1])
                if section == "COMPONENTS":
                    for statement in statements(lines, number, path, section):
                        name, component = parse_component(statement, f"{path}:{number[0]}")
                        components[name] = component
                elif section == "PINS":
                    for statement in statements(lines, number, path, section):
                        tokens = statement.split()
                        if "NET" not in tokens:
                            raise DefError(f"{path}:{number[0]}: pin {tokens[1]} has no net")
                        ports[tokens[1]] = tokens[tokens.index("NET") + 1]
                else:
                    nets = read_nets(lines, number, path)

    # Check that every section was read whole
    if design is None or units is None:
        raise DefError(f"{path}: DESIGN or UNITS missing")
    found = {"COMPONENTS": len(components), "PINS": len(ports), "NETS": len(nets) if nets is not None else None}
    for section, count in found.items():
        if section not in declared:
            raise DefError(f"{path}: section {section} missing")
        if count != declared[section]:
            raise DefError(f"{path}: {section} declares {declared[section]} entries, {count} read")
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in components:
                raise DefError(f"{path}: net {name} connects to unknown component {instance}")
    return {"design": design, "units": units, "components": components, "ports": ports, "nets": nets}


def location(component, units):
    if component is None:
        return ""
    if component.x is None:
        return "unplaced"
    return f"{component.x / units:.3f} {component.y / units:.3f} {component.orient}"


def is_physical(*components):
    return all(PHYSICAL.match(component.master) for component in components if component is not None)


# Compare the components
def compare_cells(layout_a, layout_b, folder, limit):
    say("cells: comparing components")
    cells_a, cells_b = layout_a["components"], layout_b["components"]
    rows = []
    for name in sorted(cells_a.keys() | cells_b.keys()):
        a, b = cells_a.get(name), cells_b.get(name)
        if a is None:
            changes = ["added"]
        elif b is None:
            changes = ["removed"]
        else:
            changes = []
            if (a.x, a.y, a.orient) != (b.x, b.y, b.orient):
                changes.append("moved")
            if a.master != b.master:
                changes.append("resized")
        if changes:
            rows.append((name, changes, a, b))

    # Count with and without fill, tap and decap cells
    kinds = ("added", "removed", "moved", "resized")
    logic = collections.Counter()
    every = collections.Counter()
    for name, changes, a, b in rows:
        for change in changes:
            every[change] += 1
            if not is_physical(a, b):
                logic[change] += 1
    logic_total = logic["added"] + logic["moved"]
    every_total = every["added"] + every["moved"]
    broken = logic_total > limit

    with open(folder / "cells.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["name", "change", "master_a", "master_b", "location_a", "location_b", "fill_tap_decap"])
        for name, changes, a, b in rows:
            writer.writerow([name, "+".join(changes), a.master if a else "", b.master if b else "",
                             location(a, layout_a["units"]), location(b, layout_b["units"]),
                             "yes" if is_physical(a, b) else "no"])

    verdict = f"FAIL: {logic_total} cells added or moved, over the limit of {limit}" if broken else \
        f"PASS: {logic_total} cells added or moved, within the limit of {limit}"
    lines = [
        "ECO cell changes",
        "",
        f"Revision A: {layout_a['path']}",
        f"Revision B: {layout_b['path']}",
        f"Components: {len(cells_a)} in A, {len(cells_b)} in B",
        "Fill, tap and decap masters: sky130_fd_sc_hd__fill_*, sky130_fd_sc_hd__tapvpwrvgnd_1, "
        "sky130_fd_sc_hd__decap_*",
        "A cell both moved and resized is counted in both columns.",
        "",
        f"{'change':<12} {'without fill':>14} {'with fill':>12}",
    ]
    lines += [f"{kind:<12} {logic[kind]:>14} {every[kind]:>12}" for kind in kinds]
    lines += [
        f"{'added+moved':<12} {logic_total:>14} {every_total:>12}",
        "",
        verdict,
    ]
    (folder / "cells.txt").write_text("\n".join(lines) + "\n")
    say(f"cells: {len(rows)} components changed, written to {folder / 'cells.csv'}")
    summary = (f"cells: {logic['added']} added, {logic['removed']} removed, {logic['moved']} moved, "
               f"{logic['resized']} resized without fill/tap/decap ({every['added']}, {every['removed']}, "
               f"{every['moved']}, {every['resized']} with them); {verdict}")
    return (1 if broken else 0), summary


# Trace the clock trees from the clock ports
def sink_kind(master, pin):
    if CLOCK_GATE.match(master) and pin == "CLK":
        return "clock gate"
    if SRAM.match(master):
        return "sram"
    if not master.startswith("sky130_fd_sc_hd__"):
        return "partition"
    if pin == "DIODE":
        return "diode"
    if pin in REGISTER_CLOCK_PINS:
        return "register"
    return "other"


def trace_clocks(layout):
    components, nets = layout["components"], layout["nets"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    tree = {}
    leaves = {}
    queue = collections.deque()
    for port in CLOCK_PORTS:
        if port not in layout["ports"]:
            raise DefError(f"{layout['path']}: clock port {port} missing")
        queue.append((layout["ports"][port], ("PIN", port), port, 0))
    seen = set()
    while queue:
        net, driver, clock, level = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        sinks = {}
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or (instance, pin) == driver:
                continue
            component = components[instance]
            master = component.master
            output = None
            if pin == "A" and BUFFER.match(master):
                output, role = "X", "buffer"
            elif pin == "A" and INVERTER.match(master):
                output, role = "Y", "inverter"
            elif pin == "CLK" and CLOCK_GATE.match(master):
                # Keep the gate as a sink of its net as well, then follow its GCLK
                output, role = "GCLK", "clock gate"
                sinks[f"{instance}/{pin}"] = "clock gate"
            if output is None:
                sinks[f"{instance}/{pin}"] = sink_kind(master, pin)
                continue
            tree[instance] = {"master": master, "component": component, "clock": clock, "level": level + 1,
                              "role": role, "input": net}
            if (instance, output) in net_of:
                queue.append((net_of[(instance, output)], (instance, output), clock, level + 1))
        leaves[net] = {"driver": "/".join(driver), "clock": clock, "sinks": sinks}
    return tree, leaves


def compare_clocks(layout_a, layout_b, folder):
    say("clock tree: tracing revision A")
    tree_a, nets_a = trace_clocks(layout_a)
    say(f"clock tree: A has {len(tree_a)} tree cells on {len(nets_a)} nets")
    say("clock tree: tracing revision B")
    tree_b, nets_b = trace_clocks(layout_b)
    say(f"clock tree: B has {len(tree_b)} tree cells on {len(nets_b)} nets")
    if not tree_a:
        raise DefError(f"{layout_a['path']}: no clock-tree cell found from {', '.join(CLOCK_PORTS)}")

    differences = []
    rows = []
    for name in sorted(tree_a.keys() | tree_b.keys()):
        a, b = tree_a.get(name), tree_b.get(name)
        changes = []
        if a is None:
            changes.append("added")
        elif b is None:
            changes.append("removed")
        else:
            if a["master"] != b["master"]:
                changes.append("resized")
            ca, cb = a["component"], b["component"]
            if (ca.x, ca.y, ca.orient) != (cb.x, cb.y, cb.orient):
                changes.append("moved")
            if a["input"] != b["input"]:
                changes.append("reconnected")
        cell = a or b
        rows.append([name, cell["clock"], cell["level"], cell["role"],
                     a["master"] if a else "", location(a["component"], layout_a["units"]) if a else "",
                     b["master"] if b else "", location(b["component"], layout_b["units"]) if b else "",
                     "+".join(changes) or "same"])
        for change in changes:
            detail = ""
            if change == "resized":
                detail = f" ({a['master']} to {b['master']})"
            elif change == "moved":
                detail = (f" ({location(a['component'], layout_a['units'])} to "
                          f"{location(b['component'], layout_b['units'])})")
            elif change == "reconnected":
                detail = f" (input {a['input']} to {b['input']})"
            differences.append(f"tree cell {change}: {name}{detail}")

    with open(folder / "clock_tree.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["cell", "clock", "level", "role", "master_a", "location_a", "master_b", "location_b",
                         "change"])
        writer.writerows(rows)

    # Compare the sinks of every tree net
    leaf_lines = []
    leaf_count = collections.Counter()
    for net in sorted(nets_a.keys() | nets_b.keys()):
        a, b = nets_a.get(net), nets_b.get(net)
        if a is None:
            differences.append(f"tree net added: {net} driven by {b['driver']}")
        elif b is None:
            differences.append(f"tree net removed: {net} driven by {a['driver']}")
        elif a["driver"] != b["driver"]:
            differences.append(f"driver changed: {net} ({a['driver']} to {b['driver']})")
        sinks_a = a["sinks"] if a else {}
        sinks_b = b["sinks"] if b else {}
        for sink in sorted(sinks_a.keys() - sinks_b.keys()):
            differences.append(f"sink removed: {sink} ({sinks_a[sink]}) from {net}")
        for sink in sorted(sinks_b.keys() - sinks_a.keys()):
            differences.append(f"sink added: {sink} ({sinks_b[sink]}) on {net}")
        real_a = [sink for sink, kind in sinks_a.items() if kind != "diode"]
        real_b = [sink for sink, kind in sinks_b.items() if kind != "diode"]
        if not real_a and not real_b:
            continue
        leaf_count["A"] += bool(real_a)
        leaf_count["B"] += bool(real_b)
        leaf_lines.append(f"{net}  clock {(a or b)['clock']}  driver A {a['driver'] if a else '-'}  "
                          f"driver B {b['driver'] if b else '-'}  sinks A {len(real_a)}  sinks B {len(real_b)}")
        for sink in sorted(sinks_a.keys() | sinks_b.keys()):
            mark = "  " if sink in sinks_a and sink in sinks_b else ("A " if sink in sinks_a else "B ")
            leaf_lines.append(f"    {mark}{sink} {(sinks_a.get(sink) or sinks_b.get(sink))}")

    # Count the sinks of each kind
    kinds_a = collections.Counter(kind for net in nets_a.values() for kind in net["sinks"].values())
    kinds_b = collections.Counter(kind for net in nets_b.values() for kind in net["sinks"].values())
    verdict = f"FAIL: {len(differences)} differences in the clock tree" if differences else \
        "PASS: the clock tree is the same in both revisions"
    lines = [
        "ECO clock-tree comparison",
        "",
        f"Revision A: {layout_a['path']}",
        f"Revision B: {layout_b['path']}",
        f"Traced from {', '.join(CLOCK_PORTS)}",
        "",
        f"{'item':<22} {'A':>8} {'B':>8}",
        f"{'tree cells':<22} {len(tree_a):>8} {len(tree_b):>8}",
        f"{'tree nets':<22} {len(nets_a):>8} {len(nets_b):>8}",
        f"{'leaves':<22} {leaf_count['A']:>8} {leaf_count['B']:>8}",
    ]
    for kind in sorted(kinds_a.keys() | kinds_b.keys()):
        lines.append(f"{'sinks, ' + kind:<22} {kinds_a[kind]:>8} {kinds_b[kind]:>8}")
    lines += ["", "Differences", ""] + (differences or ["none"])
    lines += ["", "Leaves (sinks marked A or B are only in that revision; diodes are listed as loads)", ""]
    lines += leaf_lines
    lines += ["", verdict]
    (folder / "clock_tree.txt").write_text("\n".join(lines) + "\n")
    for difference in differences[:20]:
        say(f"clock tree: {difference}")
    if len(differences) > 20:
        say(f"clock tree: {len(differences) - 20} more differences in {folder / 'clock_tree.txt'}")
    summary = (f"clock tree: {len(tree_a)} cells and {leaf_count['A']} leaves in A, {len(tree_b)} and "
               f"{leaf_count['B']} in B; {verdict}")
    return (1 if differences else 0), summary


def main():
    parser = argparse.ArgumentParser(description="Cell changes and clock-tree comparison of an ECO")
    parser.add_argument("def_a", help="final DEF of revision A")
    parser.add_argument("def_b", help="final DEF of revision B")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--limit", type=int, default=1200, help="cells added plus moved (default 1200)")
    parser.add_argument("--part", choices=("cells", "clock", "all"), default="all")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        layouts = []
        for label, path in (("A", arguments.def_a), ("B", arguments.def_b)):
            say(f"reading revision {label}: {path}")
            layout = read_def(path)
            layout["path"] = path
            say(f"revision {label}: design {layout['design']}, {len(layout['components'])} components, "
                f"{len(layout['ports'])} pins, {len(layout['nets'])} nets")
            layouts.append(layout)
        if layouts[0]["design"] != layouts[1]["design"]:
            raise DefError(f"designs differ: {layouts[0]['design']} and {layouts[1]['design']}")
        results = []
        if arguments.part in ("cells", "all"):
            results.append(compare_cells(*layouts, folder, arguments.limit))
        if arguments.part in ("clock", "all"):
            results.append(compare_clocks(*layouts, folder))
    except DefError as error:
        print(f"eco_report: ERROR: {error}", flush=True)
        print("eco_report: no verdict, the report could not be made", flush=True)
        return 2
    except Exception:
        # Exit with 2 on a crash too, so that it never reads as a difference
        traceback.print_exc()
        print("eco_report: no verdict, the report could not be made", flush=True)
        return 2

    say(f"reports written to {folder}")
    for status, summary in results:
        print(summary)
    return max(status for status, summary in results)


if __name__ == "__main__":
    sys.exit(main())
