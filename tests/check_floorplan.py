#!/usr/bin/env python3
"""Floorplan and scan check of the placed levels"""
import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BUILD = ROOT / "build" / "flow"
CELL_LEF = FLOW_HOME / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"
PARTITION_VIEWS = BUILD / "acq_refine" / "results" / "sky130hd" / "acq_refine" / "base"
MACRO_LEFS = [BUILD / "views" / "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
              BUILD / "views" / "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
              PARTITION_VIEWS / "acq_refine.lef"]

UTILIZATION_TARGET = 55.0
UTILIZATION_TOLERANCE = 5.0
MACRO_GAP_LEAST = 60.0
HALO_X = 2.0
HALO_Y = 2.72
FLUSH_LEAST = 14.0
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.10
RESERVED_POSITIONS = 66
ASYNC_INPUTS = {"rst_core_n", "rst_axi_n"}
PASS_CELLS = r"__(clk)?(buf|inv|dlygate|dlymetal|dlybuf|clkdlybuf)"
ORIENTATIONS = {"u_bst": "FS", "u_fft": "N", "u_rep": "N", "u_cmb": "N", "u_code_store": "N", "u_refine": "N"}
PIN_GROUPS = [
    ("AXI4-Lite", r"^(clk_axi|rst_axi_n|axi_.*)$"),
    ("code link", r"^code_.*$"),
    ("clocks and test", r"^(clk_core|rst_core_n|scan_.*|test_mode)$"),
    ("sample link", r"^sample_.*$"),
    ("result link", r"^result_.*$"),
]

results = []


def report(name, passed, text):
    print(f"check: {name:<20} {'pass' if passed else 'FAIL'}  {text}", flush=True)
    results.append((name, passed))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.exists():
            sys.exit(f"check: missing LEF {path}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    """The parts of a placed DEF that the checks read"""

    def __init__(self, path):
        print(f"check: reading {path}", flush=True)
        text = pathlib.Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.scale, int(y) / self.scale, orient)
            else:
                name, master = statement.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            name = statement.split()[1]
            layer = re.search(r"LAYER\s+(\S+)", statement)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            direction = re.search(r"DIRECTION\s+(\S+)", statement)
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(2)) / self.scale if place else None,
                               int(place.group(3)) / self.scale if place else None,
                               net.group(1) if net else name,
                               direction.group(1) if direction else None)
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" not in statement:
                continue
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.blockages.append(("SOFT" in statement, tuple(int(v) / self.scale for v in box.groups())))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 2.72)


def cell_area(design, sizes, skip_blocks):
    area = 0.0
    for master, *_ in design.components.values():
        if master not in sizes:
            sys.exit(f"check: no LEF size for {master}")
        if skip_blocks and master.startswith(("sky130_sram", "acq_refine")):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def macros_of(design, sizes):
    found = {}
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(("sky130_sram", "acq_refine")):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            found[name] = (master, x, y, x + width, y + height, orient)
    return found


def check_utilization(top, partition, sizes):
    core = top.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = macros_of(top, sizes)
    sram_area = sum((m[3] - m[1]) * (m[4] - m[2]) for m in macros.values() if m[0].startswith("sky130_sram"))
    used = cell_area(top, sizes, True) + cell_area(partition, sizes, True) + sram_area
    utilization = 100.0 * used / core_area
    report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core "
           f"(cells of both levels, taps and SRAMs; target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report("outline", abs(aspect - 1.5) <= 0.01, f"core aspect {aspect:.3f} (target 3:2)")


def check_macros(top, sizes):
    core = top.core()
    macros = macros_of(top, sizes)
    wrong = []
    for name, (master, *_, orient) in macros.items():
        expected = next((o for prefix, o in ORIENTATIONS.items() if name.startswith(prefix)), None)
        if expected is None or orient != expected:
            wrong.append(f"{name} {orient} (want {expected})")
    report("macro orientation", not wrong and len(macros) == 14,
           f"{len(macros)} macros" + (f"; wrong: {', '.join(wrong)}" if wrong else ", burst banks mirrored, the rest upright"))

    rows = {}
    for name, macro in macros.items():
        bank = re.match(r"u_(bst|fft|rep|cmb)\d", name)
        if bank:
            rows.setdefault(round(macro[2], 2), []).append((macro[1], macro[3], name))
    problems = []
    for y, members in sorted(rows.items()):
        members.sort()
        if len(members) != 4:
            problems.append(f"row at {y} um holds {len(members)} banks")
        for left, right in zip(members, members[1:]):
            if right[0] - left[1] < MACRO_GAP_LEAST:
                problems.append(f"{left[2]} to {right[2]} {right[0] - left[1]:.1f} um")
        if core[2] - members[-1][1] > 1e-3:
            problems.append(f"row at {y} um ends {core[2] - members[-1][1]:.2f} um short of the east core edge")
    for name, (master, x0, y0, x1, y1, _) in macros.items():
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            problems.append(f"{name} leaves the core")
        for edge, space in (("west", x0 - core[0]), ("south", y0 - core[1]), ("east", core[2] - x1), ("north", core[3] - y1)):
            if 1e-3 < space < FLUSH_LEAST:
                problems.append(f"{name} leaves {space:.2f} um to the {edge} core edge")
    report("macro rows", not problems and len(rows) == 3,
           f"{len(rows)} rows of four banks, gaps of {MACRO_GAP_LEAST:.0f} um or more, flush with the core edges"
           if not problems else "; ".join(problems))


def check_keepouts(top, sizes):
    macros = macros_of(top, sizes)
    inside = []
    for name, (master, x, y, orient) in top.components.items():
        if master.startswith(("sky130_sram", "acq_refine")) or x is None:
            continue
        width, height = sizes[master]
        for macro_name, (_, x0, y0, x1, y1, _) in macros.items():
            if (x < x1 + HALO_X - 1e-3 and x + width > x0 - HALO_X + 1e-3
                    and y < y1 + HALO_Y - 1e-3 and y + height > y0 - HALO_Y + 1e-3):
                inside.append(f"{name} at {macro_name}")
                break
    report("macro halos", not inside, f"no cell within {HALO_X} um x {HALO_Y} um of a macro" if not inside
           else f"{len(inside)} cells inside, such as {inside[0]}")

    rows = {}
    for name, macro in macros.items():
        bank = re.match(r"u_(bst|fft|rep|cmb)\d", name)
        if bank:
            rows.setdefault(bank.group(1) if bank.group(1) in ("bst", "fft") else "rep", []).append(macro)
    soft = [box for is_soft, box in top.blockages if is_soft]
    problems = []
    for row, members in rows.items():
        members.sort(key=lambda m: m[1])
        for left, right in zip(members, members[1:]):
            gap = (left[3], left[2], right[1], left[4])
            covered = any(b[0] <= gap[0] + 1e-3 and b[2] >= gap[2] - 1e-3 and b[1] <= gap[1] + 1e-3 and b[3] >= gap[3] - 1e-3 for b in soft)
            if row in ("bst", "rep") and not covered:
                problems.append(f"open gap in the {row} row at x {gap[0]:.1f}")
            if row == "fft" and any(b[0] < gap[2] and b[2] > gap[0] and b[1] < gap[3] and b[3] > gap[1] for b in soft):
                problems.append(f"blocked gap in the FFT row at x {gap[0]:.1f}")
    report("gap blockages", not problems and len(soft) == 6,
           f"{len(soft)} soft blockages over the burst and replica rows' gaps, FFT row gaps open"
           if not problems else "; ".join(problems) or f"{len(soft)} soft blockages")


def check_pins(top, partition):
    die = top.die
    pins = {name: pin for name, pin in top.pins.items()}
    off_edge = [name for name, (layer, x, y, *_) in pins.items() if y is None or abs(y - die[1]) > 1.0]
    report("pin side", not off_edge, f"{len(pins)} top pins on the south edge" if not off_edge
           else f"{len(off_edge)} off the south edge, such as {off_edge[0]}")
    order = sorted(pins, key=lambda name: pins[name][1] if pins[name][1] is not None else -1)
    groups = []
    for name in order:
        group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name.replace("\\", ""))), "unknown")
        if not groups or groups[-1][0] != group:
            groups.append([group, [name]])
        else:
            groups[-1][1].append(name)
    sequence = [g[0] for g in groups]
    expected = [label for label, _ in PIN_GROUPS]
    report("pin order", sequence == expected, " < ".join(sequence))
    if len(groups) >= 2 and sequence == expected:
        positions = sorted(pins[name][1] for name in pins)
        pitch = min(b - a for a, b in zip(positions, positions[1:]))
        gap = pins[groups[1][1][0]][1] - pins[groups[0][1][-1]][1]
        free = round(gap / pitch) - 1
        report("revision B slot", free >= RESERVED_POSITIONS,
               f"{free} free positions of {pitch:.2f} um between the AXI4-Lite and code pins (need {RESERVED_POSITIONS})")
    part_edge = [name for name, (layer, x, y, *_) in partition.pins.items() if y is None or abs(y - partition.die[1]) > 1.0]
    report("partition pins", not part_edge, f"{len(partition.pins)} partition pins on its south edge" if not part_edge
           else f"{len(part_edge)} off the south edge, such as {part_edge[0]}")


def check_layers(top, partition):
    problems = []
    for level in ("kimono_acq", "acq_refine"):
        text = (ROOT / "flow" / level / "config.mk").read_text()
        low = re.search(r"^export MIN_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
        high = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
        if not low or not high or (low.group(1), high.group(1)) != ("met1", "met4"):
            problems.append(f"{level} routes on {low and low.group(1)} to {high and high.group(1)}")
    for design in (top, partition):
        high_pins = [name for name, (layer, *_) in design.pins.items() if layer not in ("met1", "met2", "met3", "met4")]
        if high_pins:
            problems.append(f"pin {high_pins[0]} on {design.pins[high_pins[0]][0]}")
    report("routing layers", not problems, "signals on met1 to met4 at both levels" if not problems else "; ".join(problems))


def trace_chains(design, label):
    """Follow every scan chain from scan_in[i] to scan_out[i]; returns {index: (flops, problems)}"""
    sinks = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            sinks.setdefault(net, []).append((inst, pin))
    out_pins = {"Q", "X", "Y", "GCLK", "HI", "LO"}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin in design.pins and design.pins[pin][4] == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif pin in out_pins:
                drivers[net] = (inst, pin)
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def master(inst):
        return design.components[inst][0]

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            name = master(source)
            if not re.search(r"__(clk)?(buf|inv)_|__s?dlclkp_", name):
                return None
            net = net_of.get((source, "CLK" if "clkp" in name else "A"))
        return None

    def first_stage(inst):
        net = net_of.get((inst, "D"))
        for _ in range(16):
            if net is None or net not in drivers:
                return False
            source, pin = drivers[net]
            if source == "PIN":
                return pin in ASYNC_INPUTS
            if not re.search(r"__(clk)?buf_", master(source)):
                return False
            net = net_of.get((source, "A"))
        return False

    def next_scan_sink(net):
        """The scan input, lockup latch or scan output that a net reaches through buffers"""
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        return ("PIN", pin), current
                elif pin == "SCD" or (pin == "D" and "dlxtn" in master(inst)):
                    return (inst, pin), current
                elif pin == "A" and re.search(PASS_CELLS, master(inst)):
                    queue.append(net_of.get((inst, "X")) or net_of.get((inst, "Y")))
        return None, net

    chains = {}
    for port in design.pins:
        match = re.match(r"scan_in\\?\[(\d+)\\?\]$", port)
        if not match:
            continue
        index = int(match.group(1))
        net = design.pins[port][3]
        flops = []
        problems = []
        previous = None
        latch_seen = False
        for _ in range(200000):
            found, net_end = next_scan_sink(net)
            if found is None or found[0] == "PIN":
                net = net_end
                break
            inst = found[0]
            if "dlxtn" in master(inst):
                latch_seen = True
                net = net_of.get((inst, "Q"))
                continue
            clock = clock_port(inst)
            if previous is not None and clock != previous[1] and not latch_seen:
                problems.append(f"{previous[0]} ({previous[1]}) to {inst} ({clock}) without a lockup latch")
            flops.append(inst)
            previous = (inst, clock)
            latch_seen = False
            net = net_of.get((inst, "Q"))
        ends = [pin for inst, pin in sinks.get(net, []) if inst == "PIN" and pin.startswith("scan_out")]
        expected_end = f"scan_out[{index}]"
        if not any(end.replace("\\", "") == expected_end for end in ends):
            problems.append(f"ends on {ends or 'no port'} instead of {expected_end}")
        if flops and first_stage(flops[-1]):
            problems.append(f"ends on the synchronizer's first flop {flops[-1]}")
        chains[index] = (flops, problems)
    print(f"check: {label}: {len(chains)} scan inputs traced", flush=True)
    return chains


def check_scan(top, partition):
    top_chains = trace_chains(top, "top")
    part_chains = trace_chains(partition, "partition")
    own = {}
    problems = []
    for index, (flops, issues) in top_chains.items():
        if flops:
            own[index] = len(flops)
        problems += [f"top chain {index}: {issue}" for issue in issues if flops or "ends on" not in issue]
    for index, (flops, issues) in part_chains.items():
        if index + CHAIN_COUNT - len(part_chains) in own:
            problems.append(f"scan port {index + CHAIN_COUNT - len(part_chains)} carries chains at both levels")
        own[index + CHAIN_COUNT - len(part_chains)] = len(flops)
        problems += [f"partition chain {index}: {issue}" for issue in issues]
    lengths = [own[i] for i in sorted(own)]
    report("scan chains", len(own) == CHAIN_COUNT and not problems and min(lengths) > 0,
           f"{len(own)} chains, top {sum(len(f) for f, _ in top_chains.values())} flops, "
           f"partition {sum(len(f) for f, _ in part_chains.values())} flops"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        report("scan balance", spread <= CHAIN_BALANCE,
               f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart (limit {100 * CHAIN_BALANCE:.0f}%)")


def check_partition(partition):
    edge = [name for name, (layer, x, y, *_) in partition.pins.items() if y is None or abs(y - partition.die[1]) > 1.0]
    report("partition pins", not edge, f"{len(partition.pins)} partition pins on its south edge" if not edge
           else f"{len(edge)} off the south edge, such as {edge[0]}")
    text = (ROOT / "flow" / "acq_refine" / "config.mk").read_text()
    low = re.search(r"^export MIN_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    high = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    layers = (low and low.group(1), high and high.group(1))
    high_pins = [name for name, (layer, *_) in partition.pins.items() if layer not in ("met1", "met2", "met3", "met4")]
    report("routing layers", layers == ("met1", "met4") and not high_pins, f"routes on {layers[0]} to {layers[1]}"
           + (f", pin {high_pins[0]} above met4" if high_pins else ""))
    chains = trace_chains(partition, "partition")
    problems = [f"chain {index}: {issue}" for index, (flops, issues) in chains.items() for issue in issues]
    lengths = [len(flops) for flops, _ in chains.values()]
    report("scan chains", bool(lengths) and min(lengths) > 0 and not problems,
           f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="?", choices=["kimono_acq", "acq_refine"],
                        help="check one level's DEF alone; the top is checked with the partition's placed DEF")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--top", default=str(BUILD / "kimono_acq" / "kimono_acq_placed.def"))
    parser.add_argument("--partition", default=str(BUILD / "acq_refine" / "acq_refine_placed.def"))
    args = parser.parse_args()
    if args.level == "kimono_acq" and args.def_file:
        args.top = args.def_file
    if args.level == "acq_refine" and args.def_file:
        args.partition = args.def_file
    paths = [args.partition] if args.level == "acq_refine" else [args.top, args.partition]
    for path in paths:
        if not pathlib.Path(path).exists():
            sys.exit(f"check: missing {path}; place both levels first")
    sizes = read_lef_sizes([CELL_LEF] + MACRO_LEFS)
    partition = Def(args.partition)
    if args.level == "acq_refine":
        check_partition(partition)
    else:
        top = Def(args.top)
        check_utilization(top, partition, sizes)
        check_macros(top, sizes)
        check_keepouts(top, sizes)
        check_pins(top, partition)
        check_layers(top, partition)
        check_scan(top, partition)
    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
