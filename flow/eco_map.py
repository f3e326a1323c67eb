#!/usr/bin/env python3
# Functional ECO mapping onto a routed netlist

import argparse
import collections
import importlib.util
import itertools
import json
import math
import re
import sys

sys.setrecursionlimit(20000)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
KIND_CELL = {
    "inv": "inv",
    "nand2": "nand2",
    "nor2": "nor2",
    "a21oi": "a21oi",
    "o21ai": "o21ai",
    "mux2": "mux2",
    "xor2": "xor2",
    "buf": "buf",
    "flop": "sdfxtp",
}
KIND_INPUTS = {
    "inv": ["A"],
    "buf": ["A"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "xor2": ["A", "B"],
    "a21oi": ["A1", "A2", "B1"],
    "o21ai": ["A1", "A2", "B1"],
    "mux2": ["A0", "A1", "S"],
    "flop": ["D"],
}
KIND_OUTPUT = {"inv": "Y", "buf": "X", "nand2": "Y", "nor2": "Y", "xor2": "X", "a21oi": "Y", "o21ai": "Y",
               "mux2": "X", "flop": "Q"}


# Read the cell functions of the kit's Liberty
def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for chunk in re.split(r"\n\s*cell \(", text)[1:]:
        name = re.match(r'"?(\w+)"?\)', chunk).group(1)
        pins = {}
        for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{(.*?)\n\s{8}\}', chunk, re.S):
            found = re.search(r'function : "([^"]*)"', pin.group(2))
            if found:
                pins[pin.group(1)] = found.group(1)
        functions[name] = pins
    return functions


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()]|[01]", function)
    out = []
    for token in tokens:
        operand_end = out and (out[-1] not in ("&", "|", "^", "~", "("))
        if operand_end and token not in ("&", "|", "^", ")"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("0", "1"):
            out.append("ZERO" if token == "0" else "ONE")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f'P["{token}"]')
        else:
            out.append(token)
    return " ".join(out)


# Read a gate-level netlist: instances with their pins' nets
def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(3)):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = net.lstrip("\\")
        instances[found.group(2).lstrip("\\")] = (found.group(1), pins)
    return instances


# Lines of one section of a DEF
def def_section(path, section):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                return
            if inside:
                yield line


def read_def_locations(path):
    locations = {}
    for line in def_section(path, "COMPONENTS"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found:
            name = found.group(1).replace("\\", "")
            locations[name] = (int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
    return locations


class Design:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in instances.items():
            if re.search(r"__s?dfxtp_", master):
                self.registers[re.sub(r"\$_.*$", "", name)] = name
        self.support_memo = {}

    def combinational(self, net):
        if net not in self.driver:
            return False
        name, pin = self.driver[net]
        master = self.instances[name][0]
        function = self.functions.get(master, {}).get(pin)
        return function is not None and not re.search(r"__(s?df|dl|sdl)", master)

    def support(self, net, cap=14):
        if net in self.support_memo:
            return self.support_memo[net]
        self.support_memo[net] = None
        if not self.combinational(net):
            result = frozenset([net])
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            result = frozenset()
            for input_pin, input_net in pins.items():
                if input_pin == pin or input_pin in self.functions[master]:
                    continue
                part = self.support(input_net, cap)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > cap:
                    result = None
                    break
        self.support_memo[net] = result
        return result

    def table(self, net, order):
        size = 1 << len(order)
        full = (1 << size) - 1
        patterns = {}
        for index, variable in enumerate(order):
            patterns[variable] = sum(1 << row for row in range(size) if (row >> index) & 1)
        memo = {}

        def evaluate(x):
            if x in patterns:
                return patterns[x]
            if x in memo:
                return memo[x]
            name, pin = self.driver[x]
            master, pins = self.instances[name]
            values = {p: evaluate(n) for p, n in pins.items() if p != pin and p not in self.functions[master]}
            value = eval(python_expression(self.functions[master][pin]), {"P": values, "ZERO": 0, "ONE": full}) & full
            memo[x] = value
            return value

        return evaluate(net)

    def register_q(self, register):
        name = self.registers.get(register)
        if name is None:
            raise SystemExit(f"eco_map: no register {register}")
        return self.instances[name][1]["Q"]

    def register_d(self, register):
        name = self.registers.get(register)
        if name is None:
            raise SystemExit(f"eco_map: no register {register}")
        return self.instances[name][1]["D"]


# Map every clock net to the clock port at the root of its tree, through buffers and inverters
# The balance step of the base may size a tree buffer up to bufbuf_16, which is a buffer too.
def trace_clock_roots(design, ports):
    roots = {}
    for port in ports:
        pending = [port]
        while pending:
            net = pending.pop()
            if net in roots:
                continue
            roots[net] = port
            for instance, pin in design.loads.get(net, []):
                master, pins = design.instances[instance]
                if re.search(r"__(clk)?(buf|bufbuf|inv)_", master) and pin == "A":
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        pending.append(output)
    return roots


def target_table(function, order):
    size = 1 << len(order)
    result = 0
    for row in range(size):
        values = {variable: (row >> index) & 1 for index, variable in enumerate(order)}
        if function(values):
            result |= 1 << row
    return result


class Mapper:
    def __init__(self, design):
        self.design = design
        self.gates = []
        self.count = 0
        self.reused = {}
        self.copies = {}
        self.by_support = None

    def new_net(self, hint):
        self.count += 1
        return f"eco_{hint}_{self.count}"

    def gate(self, kind, inputs, hint, domain=None, role=None, output=None, register=None):
        output = output or self.new_net(hint)
        self.gates.append({"kind": kind, "inputs": dict(zip(KIND_INPUTS[kind], inputs)), "output": output,
                           "domain": domain, "role": role or hint, "register": register})
        return output

    def index_supports(self, variables):
        wanted = set(variables)
        found = collections.defaultdict(list)
        for net in self.design.driver:
            if not self.design.combinational(net):
                continue
            support = self.design.support(net)
            if support and support <= wanted:
                found[support].append(net)
        return found

    # Find an existing net equal to a function of named nets, in either polarity, the one nearest a cell if given
    def find(self, variables, function, label, near=None):
        order = sorted(variables)
        size = 1 << len(order)
        full = (1 << size) - 1
        target = target_table(lambda v: function(v), order)
        matches = []
        for net in sorted(self.design.driver):
            if not self.design.combinational(net):
                continue
            support = self.design.support(net)
            if support is None or not support or not support <= set(order):
                continue
            table = self.design.table(net, order)
            if table == target:
                matches.append((net, True))
            elif table == full ^ target:
                matches.append((net, False))
        if not matches:
            return None
        locations = getattr(self.design, "locations", {})

        # Prefer the right polarity, then the driver nearest the cell
        def cost(match):
            driver = self.design.driver[match[0]][0]
            distance = 0.0
            if near in locations and driver in locations:
                distance = abs(locations[near][0] - locations[driver][0]) + abs(locations[near][1] - locations[driver][1])
            return (not match[1], distance, match[0])

        best = min(matches, key=cost)
        self.reused[label] = best
        self.copies[best[0]] = [net for net, same in matches if same == best[1]]
        return best

    def signal(self, variables, function, label, polarity=True):
        found = self.find(variables, function, label)
        if found is None:
            raise SystemExit(f"eco_map: no net computes {label}")
        net, same = found
        if same == polarity:
            return net
        return self.gate("inv", [net], label.replace("!", "not_"))

    # AND of literals: reuse existing nets that are conjunctions of some of the literals, then join them
    def cube(self, literals, label, polarity=True, reach=None):
        variables = sorted(literals)
        locations = getattr(self.design, "locations", {})
        sources = [locations[self.design.driver[net][0]] for net in literals
                   if net in self.design.driver and self.design.driver[net][0] in locations]
        centre = (sum(p[0] for p in sources) / len(sources), sum(p[1] for p in sources) / len(sources)) if sources else None

        # Reuse only a partial decode whose driver stands within reach of the literals' registers
        def within(net):
            if reach is None or centre is None or self.design.driver[net][0] not in locations:
                return True
            x, y = locations[self.design.driver[net][0]]
            return abs(x - centre[0]) + abs(y - centre[1]) <= reach

        terms = []
        left = dict(literals)
        order = variables
        size = 1 << len(order)
        full = (1 << size) - 1
        candidates = []
        for net in sorted(self.design.driver):
            if not self.design.combinational(net):
                continue
            support = self.design.support(net)
            if support is None or len(support) < 2 or not support <= set(order) or not within(net):
                continue
            table = self.design.table(net, order)
            for same, value in ((True, table), (False, full ^ table)):
                implied = {}
                for index, variable in enumerate(order):
                    ones = sum(1 << row for row in range(size) if (row >> index) & 1)
                    if value and value & ones == value:
                        implied[variable] = 1
                    elif value and value & ~ones & full == value:
                        implied[variable] = 0
                cube_table = full
                for variable, bit in implied.items():
                    ones = sum(1 << row for row in range(size) if (row >> order.index(variable)) & 1)
                    cube_table &= ones if bit else (full ^ ones)
                if value and cube_table == value and all(literals[v] == b for v, b in implied.items()):
                    candidates.append((len(implied), net, same, implied))
        candidates.sort(key=lambda c: (-c[0], c[1]))
        for size_, net, same, implied in candidates:
            self.copies.setdefault(net, [other for count, other, other_same, other_implied in candidates
                                         if other_same == same and other_implied == implied])
            if not set(implied) & set(left):
                continue
            if not set(implied) <= set(left):
                continue
            terms.append((net, same))
            for variable in implied:
                left.pop(variable)
        for variable, bit in sorted(left.items()):
            terms.append((variable, bit == 1))
        self.reused[label] = [t for t in terms if t[0] not in literals]
        return self.join(terms, label, polarity)

    # Join terms (net, positive) into their AND, with nand2 and nor2 levels
    def join(self, terms, label, polarity):
        terms = list(terms)
        while len(terms) > 1:
            positives = [t for t in terms if t[1]]
            negatives = [t for t in terms if not t[1]]
            if len(negatives) >= 2:
                a, b = negatives[:2]
                terms.remove(a)
                terms.remove(b)
                terms.append((self.gate("nor2", [a[0], b[0]], label), True))
            elif len(positives) >= 2:
                a, b = positives[:2]
                terms.remove(a)
                terms.remove(b)
                terms.append((self.gate("nand2", [a[0], b[0]], label), False))
            else:
                positive, negative = positives[0], negatives[0]
                terms = [(self.gate("nor2", [self.gate("inv", [positive[0]], label), negative[0]], label), True)]
        net, same = terms[0]
        if same == polarity:
            return net
        return self.gate("inv", [net], label)


# Place each new cell at the mean of the nets that it joins
def place_gates(design, locations, gates, rewire):
    def net_points(net):
        points = []
        if net in design.driver and design.driver[net][0] in locations:
            points.append(locations[design.driver[net][0]])
        for instance, pin in design.loads.get(net, []):
            if instance in locations:
                points.append(locations[instance])
        return points

    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Fixed points: the existing nets each new cell joins, and the pins rewired to its output
    # An existing net keeps its wires, so a new cell joins it by one branch from its nearest pin, and each net
    # counts as that one point, whatever its fanout.
    produced = {gate["output"]: number for number, gate in enumerate(gates)}
    neighbours = collections.defaultdict(list)
    fixed = collections.defaultdict(list)
    for number, gate in enumerate(gates):
        for net in gate["inputs"].values():
            if net in produced:
                neighbours[number].append(produced[net])
                neighbours[produced[net]].append(number)
            elif net_points(net):
                fixed[number].append(net_points(net))
    for instance, pin, net in rewire:
        if net in produced and instance in locations:
            fixed[produced[net]].append([locations[instance]])
    position = {}
    for number in range(len(gates)):
        groups = fixed[number] or [[(0.0, 0.0)]]
        position[number] = mean([mean(group) for group in groups])
    for _ in range(200):
        for number in range(len(gates)):
            x, y = position[number]
            points = [min(group, key=lambda p: abs(p[0] - x) + abs(p[1] - y)) for group in fixed[number]]
            points += [position[other] for other in neighbours[number]]
            if points:
                position[number] = mean(points)
    return position, fixed, neighbours


# Take the nearest free spare of each new cell's kind
def assign_spares(design, locations, gates, rewire, spare_pattern, clock_roots, excluded=(), density=None,
                  weight=0.0):
    spares = collections.defaultdict(list)
    for name, (master, pins) in design.instances.items():
        if not re.match(spare_pattern, name) or name not in locations or name in excluded:
            continue
        family = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", master)
        kind = {value: key for key, value in KIND_CELL.items()}.get(family)
        if kind is None:
            continue
        domain = None
        if kind == "flop":
            domain = clock_roots.get(pins.get("CLK"))
            if domain is None:
                raise SystemExit(f"eco_map: spare flop {name} is not on a clock tree")
        spares[(kind, domain)].append(name)

    position, fixed, neighbours = place_gates(design, locations, gates, rewire)
    order = sorted(range(len(gates)), key=lambda n: (gates[n]["kind"] != "flop",
                                                       len(spares[(gates[n]["kind"], gates[n]["domain"] if gates[n]["kind"] == "flop" else None)])))
    taken = take_spares(gates, order, position, spares, locations, density, weight)

    # Place each cell again beside the spares that its neighbours took, and take spares anew
    for _ in range(2):
        for number in range(len(gates)):
            x, y = position[number]
            points = [min(group, key=lambda p: abs(p[0] - x) + abs(p[1] - y)) for group in fixed[number]]
            points += [locations[taken[other]] for other in neighbours[number]]
            if points:
                position[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        taken = take_spares(gates, order, position, spares, locations, density, weight)
    return taken


# Take spares, flops first, then cells with the fewest free spares of their kind
def take_spares(gates, order, position, spares, locations, density, weight):
    taken = {}
    used = set()
    for number in order:
        gate = gates[number]
        key = (gate["kind"], gate["domain"] if gate["kind"] == "flop" else None)
        free = [name for name in spares[key] if name not in used]
        if not free:
            raise SystemExit(f"eco_map: no free spare {key} for {gate['role']}")
        x, y = position[number]

        def cost(name):
            found = re.match(r"(.*_c\d+)_", name)
            crowd = (density or {}).get(found.group(1), 0.0) if found else 0.0
            return abs(locations[name][0] - x) + abs(locations[name][1] - y) + weight * crowd

        best = min(free, key=cost)
        used.add(best)
        taken[number] = best
        gate["spare"] = best
        gate["aim"] = (round(x, 1), round(y, 1))
        gate["distance"] = round(abs(locations[best][0] - x) + abs(locations[best][1] - y), 1)
    return taken


# Wire of met1 to met3 in um per square um over the box of each spare cluster, from the routed DEF
def read_cluster_density(path, locations, spare_pattern):
    members = collections.defaultdict(list)
    for name, point in locations.items():
        found = re.match(r"(.*_c\d+)_", name)
        if found and re.match(spare_pattern, name):
            members[found.group(1)].append(point)
    boxes = {cluster: (min(p[0] for p in points) - 5.0, min(p[1] for p in points) - 5.0,
                       max(p[0] for p in points) + 10.0, max(p[1] for p in points) + 8.0)
             for cluster, points in members.items()}
    grid = collections.defaultdict(list)
    for cluster, (x1, y1, x2, y2) in boxes.items():
        for column in range(int(x1 // 50), int(x2 // 50) + 1):
            for row in range(int(y1 // 50), int(y2 // 50) + 1):
                grid[(column, row)].append(cluster)
    length = collections.Counter()
    pattern = re.compile(r"(?:ROUTED|NEW) (met[123])(?: TAPER)? \( (\d+) (\d+) \)(?: \( (\d+|\*) (\d+|\*) \))?")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            found = pattern.search(line) if inside else None
            if not found:
                continue
            x, y = int(found.group(2)) / 1000.0, int(found.group(3)) / 1000.0
            x2 = x if found.group(4) in (None, "*") else int(found.group(4)) / 1000.0
            y2 = y if found.group(5) in (None, "*") else int(found.group(5)) / 1000.0
            for cluster in grid.get((int(x // 50), int(y // 50)), []):
                bx1, by1, bx2, by2 = boxes[cluster]
                if x == x2 and bx1 <= x <= bx2:
                    length[cluster] += max(min(max(y, y2), by2) - max(min(y, y2), by1), 0.0) or 0.5
                elif y == y2 and by1 <= y <= by2:
                    length[cluster] += max(min(max(x, x2), bx2) - max(min(x, x2), bx1), 0.0) or 0.5
    return {cluster: length[cluster] / ((box[2] - box[0]) * (box[3] - box[1])) for cluster, box in boxes.items()}


# Join each taken spare to the copy of a reused net whose nearest pin lies closest to it
def nearest_copies(design, locations, gates, taken, copies):
    moved = 0
    for number, gate in enumerate(gates):
        x, y = locations[taken[number]]
        for pin, net in gate["inputs"].items():
            if len(copies.get(net, [])) < 2:
                continue

            def reach(candidate):
                names = [design.driver.get(candidate, (None,))[0]] + [load for load, _ in design.loads.get(candidate, [])]
                points = [locations[name] for name in names if name in locations]
                return min((abs(p[0] - x) + abs(p[1] - y) for p in points), default=float("inf"))

            best = min(copies[net], key=lambda candidate: (reach(candidate), candidate))
            if best != net:
                gate["inputs"][pin] = best
                moved += 1
    return moved


# Names as the DEF writes them, by their plain form
def read_def_names(path):
    names = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section in ("COMPONENTS", "NETS"):
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    names[found.group(1).replace("\\", "")] = found.group(1)
    return names


# Edits for the layout: new nets, then each pin that leaves its net and joins another
def layout_edits(design, gates, rewire, taken, def_names):
    def name(plain):
        return def_names.get(plain, plain)

    lines = [f"# {len(gates)} spares taken"]
    for gate in gates:
        if not gate.get("existing_output"):
            lines.append(f"create {gate['output']}")
    for number, gate in enumerate(gates):
        spare = taken[number]
        master, pins = design.instances[spare]
        lines.append(f"# {gate['role']}: {spare} ({master})")
        for pin, net in gate["inputs"].items():
            if pins.get(pin):
                lines.append(f"disconnect {name(spare)}/{pin}")
            lines.append(f"connect {name(spare)}/{pin} to {name(net)}")
        output = KIND_OUTPUT[gate["kind"]]
        if not gate.get("existing_output"):
            lines.append(f"connect {name(spare)}/{output} to {gate['output']}")
    lines.append("# rewired pins")
    for instance, pin, net in rewire:
        if design.instances[instance][1].get(pin):
            lines.append(f"disconnect {name(instance)}/{pin}")
        if net is not None:
            lines.append(f"connect {name(instance)}/{pin} to {name(net)}")
    return lines


# Spare diodes on the nets of gate pins that broke an antenna rule in an earlier round of the stage
# Each pin that the edits connect gets the nearest free spare diode within reach, joined to the pin's new net, so
# that the global route gives the diode's branch a guide. A pin that the edits no longer connect is passed over.
def protect_edits(design, locations, lines, path, spare_pattern, excluded, reach, def_names, def_path):
    connected = {}
    for line in lines:
        found = re.match(r"connect (\S+) to (\S+)$", line)
        if found:
            connected[found.group(1).replace("\\", "")] = found.group(2)
    # Diodes have no function, so the netlist leaves them out: take them and their nets from the DEF
    masters = {}
    for line in def_section(def_path, "COMPONENTS"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if found:
            masters[found.group(1).replace("\\", "")] = found.group(2)
    joined = set()
    for line in def_section(def_path, "NETS"):
        joined.update(name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+DIODE\s*\)", line))
    diodes = sorted(name for name, master in masters.items()
                    if re.match(spare_pattern, name) and re.search(r"__diode_\d+$", master)
                    and name in locations and name not in excluded and name not in joined)
    print(f"eco_map: {len(diodes)} free spare diodes")
    edits = ["# spare diodes on pins that broke an antenna rule"]
    used = set()
    for spec in sorted({line.strip().replace("\\", "") for line in open(path) if line.strip()}):
        net = connected.get(spec)
        instance = spec.rsplit("/", 1)[0]
        if net is None or instance not in locations:
            print(f"eco_map: antenna pin {spec} is not among the edits' pins, passed over")
            continue
        x, y = locations[instance]
        free = [name for name in diodes if name not in used]
        best = min(free, key=lambda name: (abs(locations[name][0] - x) + abs(locations[name][1] - y), name),
                   default=None)
        distance = abs(locations[best][0] - x) + abs(locations[best][1] - y) if best else math.inf
        if best is None or distance > reach:
            print(f"eco_map: no free spare diode within {reach:.0f} um of {spec}")
            continue
        used.add(best)
        edits.append(f"connect {def_names.get(best, best)}/DIODE to {net}")
        print(f"eco_map: spare diode {best} on {net} for {spec}, {distance:.1f} um away")
    return edits


# Write the netlist with the change: new cells as new instances, or as the spares that the layout takes
def write_patched(source, target, gates, rewire, taken=None):
    text = open(source).read()
    taken = taken or {}
    escaped = lambda name: "\\" + name + " " if re.search(r"[^\w]", name) else name
    # Rewire the changed pins
    for instance, pin, net in rewire:
        pattern = re.compile(r"(^\s*sky130_\w+\s+" + re.escape(escaped(instance)).replace("\\ ", "\\s*") +
                             r"\s*\()(.*?)(\);)", re.S | re.M)
        found = pattern.search(text)
        if not found:
            raise SystemExit(f"eco_map: no instance {instance} in {source}")
        body = found.group(2)
        pin_pattern = re.compile(r"\.%s\(\s*(\\\S+\s|[^()]*?)\s*\)" % pin)
        value = "" if net is None else escaped(net)
        if pin_pattern.search(body):
            body = pin_pattern.sub(lambda m: f".{pin}({value})", body, count=1)
        else:
            body = body.rstrip() + f",\n    .{pin}({value})"
        text = text[:found.start(2)] + body + text[found.end(2):]
    # Add the new nets and cells
    wires = sorted({g["output"] for g in gates})
    lines = [f"  wire {escaped(w)};" for w in wires]
    for number, gate in enumerate(gates):
        cell = taken.get(number)
        if cell:
            continue
        master = f"sky130_fd_sc_hd__{KIND_CELL[gate['kind']]}_1"
        pins = [f".{pin}({escaped(net)})" for pin, net in gate["inputs"].items()]
        if gate["kind"] == "flop":
            pins += [f".CLK({gate['clock']})", f".SCE(1'b0)", f".SCD(1'b0)"]
        pins.append(f".{KIND_OUTPUT[gate['kind']]}({escaped(gate['output'])})")
        name = escaped(gate["register"] + "$_DFF_P_") if gate.get("register") else f"eco_cell_{number}"
        lines.append(f"  {master} {name} ({', '.join(pins)});")
    first = re.search(r"^\s*sky130_\w+\s", text, re.M).start()
    declarations = [line for line in lines if line.startswith("  wire")]
    cells = [line for line in lines if not line.startswith("  wire")]
    position = text.rfind("endmodule")
    text = text[:first] + "\n".join(declarations) + "\n" + text[first:position] + "\n".join(cells) + "\n" + \
        text[position:]
    open(target, "w").write(text)


# Largest load of each cell's output at the slow corner: its transition with the limit at its input, plus the
# distributed delay of that load as wire, must stay within the slew limit
def read_drive(liberty, slew_limit, wire_cap, wire_res):
    text = open(liberty).read()
    number = r"-?[\d.]+(?:e-?\d+)?"
    table = re.compile(r'(rise|fall)_transition\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                       r'\s*values\s*\((.*?)\);', re.S)

    def interpolate(xs, ys, x):
        for k in range(len(xs) - 1):
            if x <= xs[k + 1] or k == len(xs) - 2:
                return ys[k] + (x - xs[k]) / (xs[k + 1] - xs[k]) * (ys[k + 1] - ys[k])

    limits, pin_caps = {}, {}
    for chunk in re.split(r"\n\s*cell \(", text)[1:]:
        master = re.match(r'"?(\w+)"?\)', chunk).group(1)
        for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{(.*?)\n\s{8}\}', chunk, re.S):
            body = pin.group(2)
            found = re.search(r"\bcapacitance : (" + number + ")", body)
            if found and "direction : \"input\"" in body:
                pin_caps[(master, pin.group(1))] = float(found.group(1)) * 1000.0
            tables = [([float(v) for v in re.findall(number, t.group(2))],
                       [float(v) for v in re.findall(number, t.group(3))],
                       [[float(v) for v in re.findall(number, row)] for row in re.findall(r'"([^"]*)"', t.group(4))])
                      for t in table.finditer(body)]
            if not tables or "direction : \"output\"" not in body:
                continue
            most = float(re.search(r"max_capacitance : (" + number + ")", body).group(1)) * 1000.0

            def slew(load):
                driven = max(interpolate(i1, [interpolate(i2, row, load / 1000.0) for row in rows], slew_limit)
                             for i1, i2, rows in tables)
                length = load / wire_cap
                return driven + 0.9 * wire_res * wire_cap * 1e-15 * length * length * 1e9

            low, high = 0.0, most
            for _ in range(40):
                middle = (low + high) / 2
                low, high = (middle, high) if slew(middle) <= slew_limit else (low, middle)
            limits[master] = min(limits.get(master, low), low)
    return limits, pin_caps


# Routed length of the named nets in the base's DEF
def read_wire_lengths(path, names):
    lengths = collections.Counter()
    segment = re.compile(r"(?:ROUTED|NEW) met\d(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)")
    current = None
    for line in def_section(path, "NETS"):
        found = re.match(r"\s*-\s+(\S+)", line)
        if found:
            current = found.group(1).replace("\\", "")
        if current in names:
            for x1, y1, x2, y2 in segment.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[current] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / 1000.0
    return lengths


# Repeat every new net, and every new branch of a reused net, whose estimated load exceeds its driver's limit
# A net's length is taken as its kept wire plus the half perimeter of its new pins times the detour. A reused
# net's far branch is routed from its driver, so it counts from there. The loads move to a spare buffer, or a pair
# of spare inverters, beside the driver, and repeaters are chained toward them while the last one's net is over.
# A net with no free repeater near is printed and left as it is.
def buffer_long_nets(design, locations, gates, rewire, taken, buffers, inverters, limits, pin_caps, kept_wire,
                     wire_cap, detour, density=None, weight=0.0):
    def master(instance):
        return design.instances[instance][0]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def loads_of(net):
        found = [(("gate", number), pin, taken[number]) for number, gate in enumerate(gates)
                 for pin, value in gate["inputs"].items() if value == net]
        found += [(("rewire", index), entry[1], entry[0]) for index, entry in enumerate(rewire) if entry[2] == net]
        return found

    def driver_of(net):
        for number, gate in enumerate(gates):
            if gate["output"] == net:
                return taken[number]
        return design.driver.get(net, (None,))[0]

    def load(net, driver, new_loads):
        start = locations[driver]
        kept = [locations[name] for name, _ in design.loads.get(net, []) if name in locations] \
            if net in design.driver else []
        caps = sum(pin_caps.get((master(instance), pin), 2.5) for _, pin, instance in new_loads) + 2.5 * len(kept)
        if kept:
            branches = 0.0
            for _, _, instance in new_loads:
                near = min(distance(locations[instance], point) for point in kept + [start])
                branches += near if near <= 100.0 else distance(locations[instance], start)
            return wire_cap * (kept_wire.get(net, 0.0) + detour * branches) + caps
        points = [start] + [locations[instance] for _, _, instance in new_loads]
        spread = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - \
            min(p[1] for p in points)
        return wire_cap * detour * spread + caps

    def move(entries, net):
        for (kind, index), pin, _ in entries:
            if kind == "gate":
                gates[index]["inputs"][pin] = net
            else:
                instance, rewired_pin, _ = rewire[index]
                rewire[index] = (instance, rewired_pin, net)

    # Buffer the nets furthest over their limit first, since the port band's clusters hold one buffer each
    def excess(net):
        driver = driver_of(net)
        new_loads = loads_of(net)
        if driver not in locations or not new_loads or master(driver) not in limits:
            return 0.0
        return load(net, driver, new_loads) / limits[master(driver)]

    def crowd(name):
        found = re.match(r"(.*_c\d+)_", name)
        return (density or {}).get(found.group(1), 0.0) if found else 0.0

    # Weigh the held wire over each cluster as the mapping does
    def nearest(pool, point, besides=()):
        free = [name for name in pool if name not in taken.values() and name not in besides]
        return min(free, key=lambda name: (distance(locations[name], point) + weight * crowd(name), name)) \
            if free else None

    def insert(kind, source, spare, aim):
        output = f"eco_repeat_{len(added)}"
        taken[len(gates)] = spare
        gates.append({"kind": kind, "inputs": {"A": source}, "output": output, "domain": None,
                      "role": "repeater", "register": None, "spare": spare,
                      "aim": (round(aim[0], 1), round(aim[1], 1)), "distance": round(distance(locations[spare], aim), 1)})
        repeaters.add(spare)
        added.append((source, spare))
        return output

    def toward(start, far, reach):
        gap = distance(start, far)
        step = min(reach, gap) / gap if gap else 0.0
        return (start[0] + (far[0] - start[0]) * step, start[1] + (far[1] - start[1]) * step)

    added = []
    buffered = set()
    repeaters = set(buffers)
    inverter_limit = min(limits[master(name)] for name in inverters) if inverters else 0.0
    inverter_reach = 0.8 * max(inverter_limit - 5.0, 0.0) / (wire_cap * detour)
    nets = {gate["output"] for gate in gates} | {net for gate in gates for net in gate["inputs"].values()} | \
        {entry[2] for entry in rewire if entry[2]}
    pending = sorted(nets, key=lambda net: (-excess(net), net))
    while pending:
        net = pending.pop(0)
        driver = driver_of(net)
        new_loads = loads_of(net)
        if driver is None or driver not in locations or not new_loads:
            continue
        limit = limits.get(master(driver))
        if limit is None:
            print(f"eco_map: {net} has no drive limit for {master(driver)}, left unbuffered")
            continue
        estimate = load(net, driver, new_loads)
        if estimate <= limit:
            continue
        if net in buffered:
            print(f"eco_map: {net} stays over its limit, {estimate:.0f} fF against {limit:.0f} fF")
            continue
        buffered.add(net)

        # Aim beside a new gate, along the way to the loads from a repeater, or beside the kept pin of a reused
        # net nearest its new loads
        start = locations[driver]
        far = (sum(locations[i][0] for _, _, i in new_loads) / len(new_loads),
               sum(locations[i][1] for _, _, i in new_loads) / len(new_loads))
        gap = distance(start, far)
        chain = driver in repeaters
        if net in design.driver:
            kept = [locations[name] for name, _ in design.loads.get(net, []) if name in locations] + [start]
            aim = min(kept, key=lambda point: distance(point, far))
        elif chain:
            aim = toward(start, far, 0.8 * max(limit - 5.0, 0.0) / (wire_cap * detour))
        else:
            aim = start
        near = max(limit / (wire_cap * detour), 100.0)

        # Take a spare buffer, or else a pair of spare inverters, the second toward the loads
        spare = nearest(buffers, aim)
        progress = 50.0 if chain else -near
        if spare and distance(locations[spare], aim) <= near and distance(locations[spare], far) <= gap - progress:
            output = insert("buf", net, spare, aim)
            move(new_loads, output)
            pending[:0] = [output, net]
            continue
        first = nearest(inverters, aim)
        if first and distance(locations[first], aim) <= near and distance(locations[first], far) <= gap - progress:
            second_aim = toward(locations[first], far, inverter_reach)
            second = nearest(inverters, second_aim, besides=(first,))
            if second and distance(locations[first], locations[second]) <= inverter_reach / 0.8 and \
                    distance(locations[second], far) <= distance(locations[first], far) - 50.0:
                middle = insert("inv", net, first, aim)
                output = insert("inv", middle, second, second_aim)
                move(new_loads, output)
                pending[:0] = [output, net]
                continue
        print(f"eco_map: {net} stays over its limit, {estimate:.0f} fF against {limit:.0f} fF, no repeater near")
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--change", required=True, help="Python file with the change, a function build(mapper)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--chain-stages", type=int, default=0,
                        help="buffers on a long new net, when no layout gives its length")
    parser.add_argument("--segment", type=float, default=500.0, help="longest unbuffered run of a long new net, um")
    parser.add_argument("--patched", help="write the netlist with the new cells added as instances")
    parser.add_argument("--def", dest="def_file", help="placed layout, to take spares from")
    parser.add_argument("--spares", default=r"spare_", help="pattern of the spare cells' names")
    parser.add_argument("--edits", help="write the layout's edits here")
    parser.add_argument("--exclude", help="file of spares not to take, one name a line")
    parser.add_argument("--protect", help="file of gate pins (INSTANCE/PIN) that the router left over an antenna "
                        "rule, each to get the nearest free spare diode on its net")
    parser.add_argument("--diode-reach", type=float, default=150.0,
                        help="farthest spare diode from the pin that it protects, um")
    parser.add_argument("--density-weight", type=float, default=0.0,
                        help="um added to a spare's distance for each um of wire per square um over its cluster")
    parser.add_argument("--slow-liberty", help="slow corner's Liberty, to buffer the new nets that are too long")
    parser.add_argument("--max-slew", type=float, default=0.75, help="slew limit, ns")
    parser.add_argument("--wire-cap", type=float, default=0.22, help="capacitance of routed wire, fF per um")
    parser.add_argument("--wire-res", type=float, default=0.893, help="resistance of routed wire, ohm per um")
    parser.add_argument("--detour", type=float, default=1.5, help="routed length over half perimeter")
    arguments = parser.parse_args()

    print(f"eco_map: reading {arguments.netlist}")
    design = Design(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    print(f"eco_map: {len(design.instances)} instances, {len(design.registers)} registers")
    spec = importlib.util.spec_from_file_location("change", arguments.change)
    change = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(change)
    mapper = Mapper(design)
    mapper.chain_stages = arguments.chain_stages
    mapper.segment = arguments.segment
    design.locations = read_def_locations(arguments.def_file) if arguments.def_file else {}
    edits = change.build(mapper, design)

    if arguments.def_file:
        locations = design.locations
        clock_roots = trace_clock_roots(design, ["clk_core", "clk_axi"])
        excluded = set()
        if arguments.exclude:
            excluded = {line.strip().replace("\\", "") for line in open(arguments.exclude) if line.strip()}
            print(f"eco_map: {len(excluded)} spares left out")
        density = None
        if arguments.density_weight:
            density = read_cluster_density(arguments.def_file, locations, arguments.spares)
            crowded = sorted(density.items(), key=lambda item: -item[1])[:3]
            print("eco_map: most wire over a spare cluster: " +
                  ", ".join(f"{cluster} {value:.2f} um/um2" for cluster, value in crowded))
        taken = assign_spares(design, locations, mapper.gates, edits, arguments.spares, clock_roots, excluded,
                              density, arguments.density_weight)
        moved = nearest_copies(design, locations, mapper.gates, taken, mapper.copies)
        print(f"eco_map: {moved} inputs joined to a nearer copy of their net")

        # A taken flop keeps its place on the scan chain, so its Q net, which feeds the next flop's scan input,
        # carries the new register's output
        for number, gate in enumerate(mapper.gates):
            existing = design.instances[taken[number]][1].get(KIND_OUTPUT[gate["kind"]])
            if not existing:
                continue
            old_net = gate["output"]
            gate["output"] = existing
            gate["existing_output"] = True
            for other in mapper.gates:
                other["inputs"] = {pin: existing if net == old_net else net for pin, net in other["inputs"].items()}
            edits[:] = [(instance, pin, existing if net == old_net else net) for instance, pin, net in edits]

        # Buffer the nets that the slow corner's slew limit does not let their drivers carry
        if arguments.slow_liberty:
            limits, pin_caps = read_drive(arguments.slow_liberty, arguments.max_slew, arguments.wire_cap,
                                          arguments.wire_res)
            buffers = sorted(name for name, (master, _) in design.instances.items()
                             if re.match(arguments.spares, name) and re.search(r"__buf_\d+$", master)
                             and name in locations and name not in excluded)
            inverters = sorted(name for name, (master, _) in design.instances.items()
                               if re.match(arguments.spares, name) and re.search(r"__inv_\d+$", master)
                               and name in locations and name not in excluded)
            reused = {net for gate in mapper.gates for net in gate["inputs"].values() if net in design.driver}
            reused |= {net for _, _, net in edits if net in design.driver}
            kept_wire = read_wire_lengths(arguments.def_file, reused)
            added = buffer_long_nets(design, locations, mapper.gates, edits, taken, buffers, inverters, limits,
                                     pin_caps, kept_wire, arguments.wire_cap, arguments.detour, density,
                                     arguments.density_weight)
            for net, spare in added:
                print(f"eco_map: {net} drives {spare}")
            print(f"eco_map: {len(added)} spare repeaters added on long nets")
        with open(arguments.edits, "w") as handle:
            lines = layout_edits(design, mapper.gates, edits, taken, read_def_names(arguments.def_file))
            if arguments.protect:
                lines += protect_edits(design, locations, lines, arguments.protect, arguments.spares, excluded,
                                       arguments.diode_reach, read_def_names(arguments.def_file),
                                       arguments.def_file)
            handle.write("\n".join(lines) + "\n")
        print(f"eco_map: {len(taken)} spares taken, edits in {arguments.edits}")

    counts = collections.Counter()
    for gate in mapper.gates:
        key = gate["kind"] + (f" ({gate['domain']})" if gate["kind"] == "flop" else "")
        counts[key] += 1
    with open(arguments.report, "w") as report:
        report.write(f"netlist {arguments.netlist}\n")
        report.write(f"new cells {len(mapper.gates)}\n")
        for key in sorted(counts):
            report.write(f"  {key:<20} {counts[key]}\n")
        report.write("reused nets\n")
        for label, value in mapper.reused.items():
            report.write(f"  {label}: {value}\n")
        report.write("cells\n")
        for gate in mapper.gates:
            inputs = " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
            placed = f"  [{gate['spare']}, {gate['distance']} um from {gate['aim']}]" if "spare" in gate else ""
            report.write(f"  {gate['kind']:<6} {gate['role']:<18} {inputs} -> {gate['output']}{placed}\n")
        report.write("rewired pins\n")
        for instance, pin, net in edits:
            report.write(f"  {instance}/{pin} -> {net}\n")
    json.dump({"gates": mapper.gates, "rewire": edits}, open(arguments.json, "w"), indent=1)
    if arguments.patched:
        for gate in mapper.gates:
            if gate["kind"] == "flop":
                gate["clock"] = gate["domain"]
        write_patched(arguments.netlist, arguments.patched, mapper.gates, edits)
        print(f"eco_map: wrote {arguments.patched}")
    print(f"eco_map: {len(mapper.gates)} new cells: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
