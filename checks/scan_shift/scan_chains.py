# Scan chain trace and shift check

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHECK_WINDOW = 256
BALANCE_LIMIT = 1.10
TOKEN = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#])|(\S))")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
LOCKUP_LATCH = re.compile(r"__dlx(tn|tp|bn|bp)_\d+$")
TIE = re.compile(r"__conb_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w*_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.assigns = {}
        self.instances = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bit_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def expand(module, name, index):
    if index is not None:
        return [f"{name}[{index}]"]
    span = module.range.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_expression(module, tokens, position):
    """Read a net, a bit, a constant or a concatenation; return the bits MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(module, tokens, position)
            bits.extend(more)
        return bits, position + 1
    if "'" in token:
        return ["constant"] * int(token.split("'")[0]), position + 1
    index = None
    if tokens[position + 1] == "[":
        index = int(tokens[position + 2])
        position += 3
    return expand(module, token, index), position + 1


def parse_netlist(path):
    tokens = []
    for token, stray in TOKEN.findall(strip_comments(Path(path).read_text())):
        if stray:
            raise SystemExit(f"scan: unexpected '{stray}' in {path}")
        if token.startswith("\\") and SIMPLE_NAME.fullmatch(token[1:]):
            token = token[1:]
        if token:
            tokens.append(token)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            if re.match(r"[\\A-Za-z_]", tokens[position]):
                module.ports.append(tokens[position])
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                span, position = bit_range(tokens, position + 1)
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        if keyword != "wire":
                            module.direction[tokens[position]] = keyword
                        if span:
                            module.range[tokens[position]] = span
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = parse_expression(module, tokens, position + 1)
                right, position = parse_expression(module, tokens, position + 1)
                for target, source in zip(left, right):
                    module.assigns[target] = source
                position += 1
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    raise SystemExit(f"scan: parameterized instance of {cell} in {path} is not handled")
                name = tokens[position]
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(module, tokens, position)
                    position += 1
                module.instances[name] = (cell, pins)
                position += 2
        position += 1
    return modules


def cell_outputs(paths):
    """Output pins of every cell or model module in the given Verilog files."""
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([^;]+);", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs.setdefault(match.group(1), set()).update(names)
    return outputs


def drivers_of(module, outputs, children):
    """Map each driven net bit to (instance, output pin bit)."""
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        if cell in children:
            child = children[cell]
            for pin, bits in pins.items():
                if child.direction.get(pin) != "output":
                    continue
                for bit, pin_bit in zip(bits, expand(child, pin, None)):
                    drivers[bit] = (name, pin_bit)
            continue
        for pin, bits in pins.items():
            if pin in outputs.get(cell, ()):
                for bit in bits:
                    drivers[bit] = (name, pin)
    return drivers


def net_on(module, instance, child, pin):
    """Net bit on a partition pin bit such as scan_in[3]."""
    bits = module.instances[instance][1].get(pin.split("[")[0], [])
    return dict(zip(expand(child, pin.split("[")[0], None), bits)).get(pin)


def trace_chain(module, port_index, drivers, children, child_chains):
    """Walk back from scan_out[i] to a scan input, counting scan flops."""
    chain = {"port": port_index, "flops": 0, "latches": 0, "start": None, "error": None, "members": []}
    net = f"scan_out[{port_index}]"
    seen = set()
    while True:
        if net in seen:
            chain["error"] = f"loop at net {net}"
            return chain
        seen.add(net)
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net == "constant":
            chain["error"] = "tied to a constant"
            return chain
        base = net.split("[")[0]
        if module.direction.get(base) == "input":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                chain["error"] = f"reaches input {net}"
                return chain
            chain["start"] = int(match.group(1))
            return chain
        if net not in drivers:
            chain["error"] = f"net {net} has no driver"
            return chain
        instance, pin = drivers[net]
        cell, pins = module.instances[instance]
        if cell in child_chains:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            inner = child_chains[cell].get(int(match.group(1))) if match else None
            if inner is None or inner["error"] or inner["start"] is None:
                chain["error"] = f"passes through {instance}/{pin}, which is not a traced chain"
                return chain
            chain["flops"] += inner["flops"]
            chain["latches"] += inner["latches"]
            chain["members"].extend(f"{instance}/{member}" for member in inner["members"])
            net = net_on(module, instance, children[cell], f"scan_in[{inner['start']}]")
        elif "SCD" in pins and pin in ("Q", "Q_N"):
            chain["flops"] += 1
            chain["members"].append(instance)
            net = pins["SCD"][0] if pins["SCD"] else None
        elif LOCKUP_LATCH.search(cell):
            chain["latches"] += 1
            net = pins["D"][0] if pins.get("D") else None
        elif TIE.search(cell):
            chain["error"] = f"tied to a constant by {instance}"
            return chain
        elif PASS_THROUGH.search(cell) or INVERTER.search(cell):
            net = pins["A"][0] if pins.get("A") else None
        else:
            chain["error"] = f"passes through {cell} {instance}"
            return chain
        if net is None:
            chain["error"] = f"open input on {instance}"
            return chain


def trace_level(module, outputs, children, child_chains):
    drivers = drivers_of(module, outputs, children)
    span = module.range.get("scan_out")
    if span is None:
        raise SystemExit(f"scan: {module.name} has no scan_out bus")
    chains = {}
    for index in range(min(span), max(span) + 1):
        chains[index] = trace_chain(module, index, drivers, children, child_chains)
    return chains


def scan_flops(module, children):
    flops = set()
    plain = set()
    for name, (cell, pins) in module.instances.items():
        if cell in children:
            inner_flops, inner_plain = scan_flops(children[cell], {})
            flops.update(f"{name}/{inner}" for inner in inner_flops)
            plain.update(f"{name}/{inner}" for inner in inner_plain)
        elif "SCD" in pins:
            flops.add(name)
        elif PLAIN_FLOP.search(cell):
            plain.add(name)
    return flops, plain


def write_bench(module, path, cycles, chain_count):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        span = module.range.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port.startswith("clk"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    Path(path).write_text(f"""// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [{chain_count - 1}:0] scan_in = '0;
  wire  [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [CYCLES];
  string pattern_file, dump_file;
  int dump;

  {module.name} dut (
    {ports}
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "scan: +pattern= and +dump= are needed");
    $readmemb(pattern_file, pattern);
    dump = $fopen(dump_file, "w");

    // Shift one bit a cycle, sampling scan_out just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #10 $fdisplay(dump, "%b", scan_out);
      #10 clock = 1'b1;
      #20 clock = 1'b0;
      if (cycle % 500 == 499) $display("scan: %0d of %0d shift cycles", cycle + 1, CYCLES);
    end

    $fclose(dump);
    $finish;
  end

endmodule
""")


def prepare(arguments):
    outputs = cell_outputs(arguments.cells)
    children = parse_netlist(arguments.partition) if arguments.partition else {}
    child_chains = {}
    for name, child in children.items():
        print(f"scan: partition {name}, {len(child.instances)} instances")
        child_chains[name] = trace_level(child, outputs, {}, {})
    level_modules = parse_netlist(arguments.netlist)
    if arguments.level not in level_modules:
        raise SystemExit(f"scan: {arguments.netlist} has no module {arguments.level}")
    module = level_modules[arguments.level]
    for name, (cell, _) in module.instances.items():
        if cell in level_modules and cell != arguments.level and cell not in children:
            raise SystemExit(f"scan: {name} is a {cell} defined in the level netlist, which is not handled")
    print(f"scan: level {module.name}, {len(module.instances)} instances")

    # Stop on a cell without a model
    for netlist in [module, *children.values()]:
        unknown = sorted({cell for cell, _ in netlist.instances.values()} - set(outputs) - set(children))
        if unknown:
            raise SystemExit(f"scan: no model for {', '.join(unknown[:5])} in {netlist.name}")

    # Trace every chain back from its scan output
    chains = trace_level(module, outputs, children, child_chains)
    flops, plain = scan_flops(module, children)
    chained = set()
    for chain in chains.values():
        overlap = chained.intersection(chain["members"])
        if overlap and not chain["error"]:
            chain["error"] = f"shares {len(overlap)} flops with another chain"
        chained.update(chain["members"])
    unchained = sorted(flops - chained)
    print(f"scan: {len(flops)} scan flops, {len(flops) - len(unchained)} of them on a traced chain, "
          f"{len(plain)} flops without a scan input")

    # Draw a random bit sequence for every chain
    chain_count = len(chains)
    longest = max([chain["flops"] for chain in chains.values()] + [-(-len(flops) // chain_count), 1])
    cycles = 2 * longest + CHECK_WINDOW
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chain_count)]

    work = Path(arguments.work)
    with open(work / "pattern.txt", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(patterns[index][cycle] for index in reversed(range(chain_count))) + "\n")
    write_bench(module, work / "scan_shift_tb.sv", cycles, chain_count)
    for chain in chains.values():
        chain["members"] = len(chain["members"])
    summary = {"level": module.name, "cycles": cycles, "chains": chains, "patterns": patterns,
               "scan_flops": len(flops), "unchained": unchained, "plain": sorted(plain)}
    (work / "trace.json").write_text(json.dumps(summary, indent=1))
    print(f"scan: {chain_count} chains, {cycles} shift cycles, bench in {work}")


def read_dump(path, chain_count, cycles):
    lines = Path(path).read_text().split()
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        raise SystemExit(f"scan: {path} has {len(lines)} lines, {cycles} of {chain_count} bits expected")
    return ["".join(line[chain_count - 1 - index] for line in lines) for index in range(chain_count)]


def measured_latency(observed, pattern):
    """Smallest shift at which the observed stream repeats the pattern, or the inverted pattern."""
    inverted = pattern.translate(str.maketrans("01", "10"))
    for latency in range(len(pattern) - CHECK_WINDOW + 1):
        tail = observed[latency:]
        if tail == pattern[:len(tail)]:
            return latency, False
        if tail == inverted[:len(tail)]:
            return latency, True
    return None, False


def stitch_summary(path):
    text = Path(path).read_text()
    ports = re.findall(r"^scan: own chains on scan ports ([\d, ]+)$", text, flags=re.M)
    lengths = re.findall(r"^scan: (\d+) chains of (\d+) to (\d+) flops", text, flags=re.M)
    if not ports or not lengths:
        raise SystemExit(f"scan: no stitch summary in {path}")
    own = [int(port) for port in ports[-1].split(",")]
    count, shortest, longest = (int(value) for value in lengths[-1])
    if count != len(own):
        raise SystemExit(f"scan: stitch summary in {path} lists {len(own)} ports for {count} chains")
    return own, shortest, longest


def check(arguments):
    work = Path(arguments.work)
    summary = json.loads((work / "trace.json").read_text())
    chains = {int(index): chain for index, chain in summary["chains"].items()}
    chain_count = len(chains)
    cycles = summary["cycles"]
    runs = [read_dump(path, chain_count, cycles) for path in arguments.dumps]
    failures = []

    # Compare every scan output with its own pattern
    print(f"{'chain':>5} {'scan_in':>7} {'traced':>6} {'measured':>8} {'latches':>7}  result")
    measured = {}
    for index, chain in sorted(chains.items()):
        pattern = summary["patterns"][index]
        results = [measured_latency(run[index], pattern) for run in runs]
        latency, inverted = results[0]
        expected = chain["flops"] if not chain["error"] else None
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        if chain["start"] is not None and chain["start"] != index:
            problems.append(f"starts at scan_in[{chain['start']}]")
        if latency is None:
            problems.append("sequence never arrives intact")
            if expected is not None:
                first = next((cycle for cycle in range(expected, cycles)
                              if runs[0][index][cycle] != pattern[cycle - expected]), None)
                if first is not None:
                    problems.append(f"first wrong bit at cycle {first} for the traced length of {expected}")
        else:
            measured[index] = latency
            if any(result != results[0] for result in results[1:]):
                problems.append("latency differs between random start states")
            if inverted:
                problems.append("arrives inverted")
            if latency == 0:
                problems.append("no flop in the chain")
            if expected is not None and latency != expected:
                problems.append(f"latency {latency}, traced length {expected}")
        flush = latency if latency is not None else expected
        if flush is not None and len(runs) > 1:
            unstable = sum(1 for cycle in range(flush, cycles)
                           if len({run[index][cycle] for run in runs}) > 1)
            if unstable:
                problems.append(f"X at scan_out on {unstable} cycles after the flush")
        if not chain["error"] and chain["flops"] == 0:
            problems.append("no flop in the chain")
        shown = "-" if latency is None else str(latency)
        start = "-" if chain["start"] is None else str(chain["start"])
        print(f"{index:>5} {start:>7} {chain['flops']:>6} {shown:>8} {chain['latches']:>7}  "
              + ("ok" if not problems else "FAIL " + "; ".join(dict.fromkeys(problems))))
        if problems:
            failures.append(f"chain {index}")

    # Check the balance of the measured lengths
    if measured and min(measured.values()) > 0:
        shortest, longest = min(measured.values()), max(measured.values())
        ratio = longest / shortest
        print(f"scan: balance {longest}/{shortest} = {ratio:.3f} (limit {BALANCE_LIMIT:.2f})")
        if ratio > BALANCE_LIMIT:
            failures.append("balance")
    else:
        print("scan: balance not measurable")
        failures.append("balance")

    # Account for every scan flop
    if summary["unchained"]:
        print(f"scan: {len(summary['unchained'])} scan flops on no chain, such as {', '.join(summary['unchained'][:3])}")
        failures.append("unchained flops")

    # Find flops that have no scan input
    if summary["plain"]:
        print(f"scan: {len(summary['plain'])} flops without a scan input, such as {', '.join(summary['plain'][:3])}")
        failures.append("flops without scan")

    # Compare with the stitch step's own summary
    if arguments.stitch_log:
        own, stitch_shortest, stitch_longest = stitch_summary(arguments.stitch_log)
        lengths = [measured.get(port) for port in own]
        if None in lengths:
            print(f"scan: stitch log gives chains {own}, some not measured")
            failures.append("stitch log")
        else:
            agree = (min(lengths), max(lengths)) == (stitch_shortest, stitch_longest)
            print(f"scan: stitch log {stitch_shortest} to {stitch_longest} flops on ports {own}, "
                  f"measured {min(lengths)} to {max(lengths)}: {'agree' if agree else 'DIFFER'}")
            if not agree:
                failures.append("stitch log")
    else:
        print("scan: no stitch log, lengths not compared with the stitch step")

    if failures:
        print(f"SCAN SHIFT FAIL {summary['level']}: {', '.join(failures)}")
        return 1
    print(f"SCAN SHIFT PASS {summary['level']}: {chain_count} chains, {summary['scan_flops']} scan flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--partition")
    first.add_argument("--cells", nargs="+", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--seed", type=int, default=1)
    second = commands.add_parser("check")
    second.add_argument("--work", required=True)
    second.add_argument("--dumps", nargs="+", required=True)
    second.add_argument("--stitch-log")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
