#!/usr/bin/env python3
"""Flow gate of a routed level"""
import argparse
import fnmatch
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MESSAGES = ROOT / "tools" / "flow_messages.txt"

STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
          "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "3_6_place_repair_timing", "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_report"]
LAST_STAGE = "6_report"

# Sign-off check that a pending row must name for each of the gate's checks
SIGNOFF_CHECK = {"constrained": "constrained", "sdc": "sdc", "macros": "macros", "grid": "grid",
                 "drc": "routing", "unrouted": "routing", "antenna": "antenna", "setup": "slack", "hold": "slack"}

# OpenROAD messages that the router prints under their own codes
SDC_MESSAGES = [r"\[WARNING STA-0138\] .*'(?P<item>[^']+)'",
                r"\[WARNING STA-03(49|51|54|61|63|66)\] \S+ '(?P<item>[^']+)' not found",
                r"\[WARNING STA-047[123]\] (?P<item>\S+)"]
GRID_MESSAGES = [r"\[(WARNING|ERROR) (?P<item>PDN-\d+)\]"]
PLACEMENT_MESSAGES = [r"\[(WARNING|ERROR) (?P<item>(DPL|MPL)-\d+)\]"]
UNROUTED_MESSAGES = [r"\[WARNING ODB-0232\] Net (?P<item>\S+) is not routed",
                     r".*Design has unrouted nets"]


class Unreadable(Exception):
    pass


class Finding:
    def __init__(self, check, text, item="", waivable=True):
        self.check = check
        self.text = text
        self.item = item
        self.waivable = waivable


class Gate:
    def __init__(self, level, flow_dir, platform, variant, pending_rows):
        self.level = level
        self.flow_dir = flow_dir
        self.logs = flow_dir / "logs" / platform / level / variant
        self.reports = flow_dir / "reports" / platform / level / variant
        self.pending_rows = pending_rows
        self.passed = 0
        self.failed = 0
        self.tool_messages = read_tool_messages()

    def relative(self, path):
        try:
            return str(path.relative_to(self.flow_dir))
        except ValueError:
            return str(path)

    def text(self, path):
        if not path.is_file():
            raise Unreadable(f"missing {self.relative(path)}")
        return path.read_text(errors="replace")

    def lines(self, path):
        return self.text(path).splitlines()

    # Keys repeat when a step reports twice, and json keeps the last one, which is the step's final figure
    def metrics(self, stage):
        path = self.logs / f"{stage}.json"
        try:
            return json.loads(self.text(path))
        except ValueError as error:
            raise Unreadable(f"{self.relative(path)} is not JSON ({error})")

    def figure(self, metrics, key, stage):
        value = metrics.get(key)
        if value is None:
            raise Unreadable(f"{stage}.json has no {key}")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Unreadable(f"{stage}.json {key} is not a number: {value!r}")
        return value

    def stage_log(self, stage):
        return self.logs / f"{stage}.log"

    def patterns(self, check, builtin):
        return self.tool_messages.get(check, []) + [re.compile(pattern) for pattern in builtin]

    def scan(self, check, path, patterns):
        findings = []
        for number, line in enumerate(self.lines(path), 1):
            for pattern in patterns:
                match = pattern.match(line)
                if match:
                    item = (match.groupdict().get("item") or "").strip()
                    findings.append(Finding(check, f"{self.relative(path)}:{number}: {line.strip()}",
                                            re.sub(r"\s+", "_", item)))
                    break
        return findings

    def waiver(self, finding):
        if not finding.waivable:
            return None
        for row in self.pending_rows:
            name, check, item = row["name"], row["check"], row["item"]
            if not fnmatch.fnmatchcase(self.level, name) or check != SIGNOFF_CHECK[finding.check]:
                continue
            if item is None or fnmatch.fnmatchcase(finding.item, item):
                return row
        return None

    def run(self, check, title, body, judged=True):
        print(f"check_flow: {title} ...", flush=True)
        try:
            summary, findings = body()
        except Unreadable as error:
            summary, findings = "can't run", [Finding(check, f"can't run: {error}", waivable=False)]
        if not judged:
            for finding in findings:
                key = f"{self.level}:{SIGNOFF_CHECK.get(finding.check, finding.check)}"
                print(f"note {key}{':' + finding.item if finding.item else ''}  {finding.text}", flush=True)
            self.passed += 1
            print(f"check_flow: {title}: reported, not judged here  {summary}", flush=True)
            return
        failing = 0
        waived = 0
        for finding in findings:
            key = f"{self.level}:{SIGNOFF_CHECK.get(finding.check, finding.check)}"
            if finding.item:
                key += f":{finding.item}"
            row = self.waiver(finding)
            if row:
                print(f"waived {key}  {finding.text}  (pending: {row['line']})", flush=True)
                waived += 1
            else:
                print(f"FAIL {key}  {finding.text}", flush=True)
                failing += 1
        if failing:
            self.failed += 1
        else:
            self.passed += 1
        status = "FAIL" if failing else "waived" if waived else "pass"
        print(f"check_flow: {title}: {status}  {summary}", flush=True)

    # Every stage ran to its end
    def check_stages(self):
        findings = []
        for stage in STAGES:
            try:
                text = self.text(self.stage_log(stage))
            except Unreadable as error:
                findings.append(Finding("stages", str(error), waivable=False))
                continue
            if "Elapsed time:" not in text:
                findings.append(Finding("stages", f"{stage}.log has no closing time line, so the step did not end",
                                        waivable=False))
            try:
                metrics = self.metrics(stage)
            except Unreadable as error:
                findings.append(Finding("stages", str(error), waivable=False))
                continue
            for key, value in metrics.items():
                if key.endswith("flow__errors__count") and value:
                    findings.append(Finding("stages", f"{stage}.json {key} = {value}", waivable=False))
        return f"{len(STAGES)} stage logs", findings

    # Read the check_setup output that a hook of the last stage writes into its log or a report. The stock
    # flow runs check_setup at the floorplan only, which misses the scan ports and every later change.
    def check_constrained(self):
        sources = [self.stage_log(LAST_STAGE)] + sorted(self.reports.glob("6_*.rpt"))
        section = None
        for path in sources:
            lines = self.lines(path)
            for number, line in enumerate(lines):
                if re.match(r"\S.*\bcheck_setup\s*$", line):
                    section = (path, number, lines)
        if section is None:
            names = ", ".join(self.relative(path) for path in sources)
            raise Unreadable(f"no check_setup output after the last stage (looked in {names})")
        path, start, lines = section

        warnings = []
        for line in lines[start + 1:]:
            if not line.strip() or re.match(r"-{10,}$", line):
                continue
            if line.startswith(("Warning:", "[WARNING")):
                match = re.match(r"Warning: There (?:is|are) \d+ (.*?)\.?$", line)
                warnings.append((match.group(1) if match else line.strip(), []))
            elif line[0].isspace() and warnings:
                warnings[-1][1].append(line.strip())
            else:
                break

        # Name each listed object, so that a pending row can name one of them
        findings = []
        source = self.relative(path)
        for warning, objects in warnings:
            if not objects:
                findings.append(Finding("constrained", f"{warning} ({source})"))
            for name in objects:
                findings.append(Finding("constrained", f"{warning}: {name} ({source})", name))
        where = f"{self.relative(path)} line {start + 1}"
        return f"check_setup in {where}, {len(warnings)} warnings", findings

    # Scan synthesis and every stage that reads the constraints. Synthesis reads them through its script, so
    # its log has no read line.
    def check_sdc(self):
        patterns = self.patterns("sdc", SDC_MESSAGES)
        logs = [self.flow_dir / "synth.log"]
        for stage in STAGES:
            path = self.stage_log(stage)
            if re.search(r"^read(_sdc)? \S+\.sdc\b", self.text(path), re.M):
                logs.append(path)
        findings = []
        for path in logs:
            findings += self.scan("sdc", path, patterns)
        return f"{len(logs)} logs that read the constraints", findings

    # Macro count from the floorplan metrics, check_placement from the placement metrics and every stage's
    # placement messages
    def check_macros(self):
        floorplan = self.metrics("2_1_floorplan")
        macros = self.figure(floorplan, "floorplan__design__instance__count__macros", "2_1_floorplan")
        patterns = self.patterns("macros", PLACEMENT_MESSAGES)
        findings = []
        for stage in STAGES:
            findings += self.scan("macros", self.stage_log(stage), patterns)

        for number, line in enumerate(self.lines(self.stage_log("3_5_place_dp")), 1):
            match = re.match(r"\[INFO FLW-0012\] Placement violations (.*)\.$", line)
            if match and match.group(1).strip() not in ("", "0"):
                findings.append(Finding("macros", f"3_5_place_dp.log:{number}: {line.strip()}"))

        counts = []
        for stage, key in (("3_5_place_dp", "detailedplace__design__violations"),
                           ("5_3_fillcell", "design__violations")):
            count = self.figure(self.metrics(stage), key, stage)
            counts.append(f"{stage} {count}")
            if count:
                findings.append(Finding("macros", f"check_placement: {count} violations ({stage}.json {key})"))
        return f"{macros} macros, check_placement violations: {', '.join(counts)}", findings

    # Supply pins from the messages of pdngen and every global_connect. The flow runs no check_power_grid.
    # An overlap of two straps that got no via (PDN-0110) fails like any other grid message, because a strap
    # end that can't take a via is a fault of the grid's construction.
    def check_grid(self):
        patterns = self.patterns("grid", GRID_MESSAGES)
        findings = []
        for stage in STAGES:
            findings += self.scan("grid", self.stage_log(stage), patterns)
        return "grid step and global_connect messages of every stage", findings

    # The routed repair's own report of the same kind, where the repair ran after the route stage. Its rounds
    # route again, so the layout that goes on is judged by its last report, not by the route stage's.
    def repair_report(self, name, stage_report):
        path = self.flow_dir / "eco" / name
        if path.is_file() and stage_report.is_file() and path.stat().st_mtime >= stage_report.stat().st_mtime:
            return path
        return None

    # Count from the route metrics; the report names the violations
    def check_drc(self):
        path = self.reports / "5_route_drc.rpt"
        repaired = self.repair_report("route_drc.rpt", path)
        if repaired:
            path = repaired
            count = None
            uncounted = 0
        else:
            route = self.metrics("5_2_route")
            count = self.figure(route, "detailedroute__route__drc_errors", "5_2_route")
            uncounted = 0
            if "detailedroute__route__drc_errors_not_counted" in route:
                uncounted = self.figure(route, "detailedroute__route__drc_errors_not_counted", "5_2_route")
        groups = {}
        listed = 0
        kind = None
        for number, line in enumerate(self.lines(path), 1):
            if not line.strip():
                continue
            match = re.match(r"violation type: (.+)$", line)
            if match:
                kind = match.group(1).strip()
                listed += 1
                continue
            match = re.match(r"\s+bbox = .* on Layer (\S+)", line)
            if match and kind:
                groups[(kind, match.group(1))] = groups.get((kind, match.group(1)), 0) + 1
                continue
            if re.match(r"\s+(srcs|comment):", line):
                continue
            raise Unreadable(f"{path.name}:{number} can't be read: {line.strip()}")

        findings = []
        for (kind, layer), number in sorted(groups.items()):
            findings.append(Finding("drc", f"{number} x {kind} on {layer} ({self.relative(path)})",
                                    re.sub(r"\s+", "_", kind)))
        if repaired:
            return f"{listed} violations in the routed repair's last report ({self.relative(path)})", findings
        if count > listed:
            findings.append(Finding("drc", f"{count} router DRC violations (5_2_route.json "
                                           f"detailedroute__route__drc_errors), {listed} listed in 5_route_drc.rpt"))
        if uncounted:
            findings.append(Finding("drc", f"{uncounted} violations left out of the count "
                                           f"(5_2_route.json detailedroute__route__drc_errors_not_counted)"))
        return f"{count} violations by the route metrics, {listed} in the report", findings

    # The route stage stops where design_is_routed fails, which in the router also counts opens, and is
    # silent where it passes. Its log must therefore show that the stage went on to write its database.
    def check_unrouted(self):
        patterns = self.patterns("unrouted", UNROUTED_MESSAGES)
        findings = []
        for stage in STAGES[STAGES.index("5_2_route"):]:
            findings += self.scan("unrouted", self.stage_log(stage), patterns)
        if not re.search(r"^write_db \S+/5_2_route\.odb$", self.text(self.stage_log("5_2_route")), re.M):
            findings.append(Finding("unrouted", "5_2_route.log never wrote 5_2_route.odb, so the routed-design "
                                                "check did not pass", waivable=False))
        for stage in ("5_2_route", LAST_STAGE):
            for key, value in self.metrics(stage).items():
                if "unrouted" in key and value:
                    findings.append(Finding("unrouted", f"{stage}.json {key} = {value}"))
        return "route and later stages, and the routed-design check of the route stage", findings

    # Counts of the flow's last check_antennas from the route metrics, after the route stage's repair, and the
    # nets from its report
    def check_antenna(self):
        path = self.reports / "drt_antennas.log"
        repaired = self.repair_report("antennas_after.log", path)
        if repaired:
            path = repaired
        else:
            route = self.metrics("5_2_route")
            nets = self.figure(route, "detailedroute__antenna__violating__nets", "5_2_route")
            pins = self.figure(route, "detailedroute__antenna__violating__pins", "5_2_route")
        violated = []
        net = None
        for line in self.lines(path):
            match = re.match(r"Net: (\S+)", line)
            if match:
                net = match.group(1)
            elif "(VIOLATED)" in line and net and net not in violated:
                violated.append(net)
        findings = [Finding("antenna", f"net {name} breaks an antenna rule ({self.relative(path)})", name)
                    for name in violated]
        if repaired:
            return f"{len(violated)} violating nets in the routed repair's last check ({self.relative(path)})", findings
        if nets > len(violated):
            findings.append(Finding("antenna", f"{nets} violating nets, {pins} pins (5_2_route.json), "
                                               f"{len(violated)} named in drt_antennas.log"))
        return f"{nets} violating nets, {pins} pins", findings

    # Read the final report's metrics, which give the worst slack over every corner of its session, and each
    # corner's where they hold one. 6_finish.rpt shows only the worst path of each kind.
    def check_slack(self, kind):
        metrics = self.metrics(LAST_STAGE)
        key = f"finish__timing__{kind}__ws"
        figures = {"all corners": self.figure(metrics, key, LAST_STAGE)}
        names = {"all corners": key}
        for name in metrics:
            match = re.match(rf"{key}__corner:(\S+)$", name)
            if match:
                figures[match.group(1)] = self.figure(metrics, name, LAST_STAGE)
                names[match.group(1)] = name
        # Judge each corner where the metrics name them, and the worst alone where they don't
        findings = []
        corners = {corner: value for corner, value in figures.items() if corner != "all corners"}
        if not corners or min(corners.values()) >= 0:
            corners = {"all corners": figures["all corners"]}
        for corner, value in corners.items():
            if value < 0:
                item = kind if corner == "all corners" else f"{kind}:{corner}"
                findings.append(Finding(kind, f"worst {kind} slack {value:.3f} ns, {corner} "
                                              f"({LAST_STAGE}.json {names[corner]})", item))
        summary = ", ".join(f"{corner} {value:.3f} ns" for corner, value in figures.items())
        return f"worst {kind} slack {summary}", findings


def read_tool_messages():
    messages = {}
    if not MESSAGES.is_file():
        sys.exit(f"check_flow: missing {MESSAGES}")
    for number, line in enumerate(MESSAGES.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        check, _, pattern = line.partition(" ")
        if check not in SIGNOFF_CHECK or not pattern.strip():
            sys.exit(f"check_flow: {MESSAGES.name}:{number} can't be read: {line}")
        try:
            messages.setdefault(check, []).append(re.compile(pattern.strip()))
        except re.error as error:
            sys.exit(f"check_flow: {MESSAGES.name}:{number}: {error}")
    return messages


def read_pending(path, explicit):
    if not path.is_file():
        if explicit:
            sys.exit(f"check_flow: missing pending list {path}")
        print(f"check_flow: no pending list at {path}", flush=True)
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":", 2)
        # Skip the project's own rows, whose keys have no colon
        if len(parts) < 2:
            print(f"check_flow: {path}:{number} is a row of the project's own ({key}), not a flow item", flush=True)
            continue
        rows.append({"name": parts[0], "check": parts[1], "item": parts[2] if len(parts) == 3 else None,
                     "line": line.strip()})
    print(f"check_flow: {len(rows)} pending rows from {path}", flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Flow gate of a routed level")
    parser.add_argument("level")
    parser.add_argument("flow_dir", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, action="append",
                        help="a pending list; give it again for more lists (default signoff/pending)")
    parser.add_argument("--platform", default="sky130hd")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--timing", action="store_true",
                        help="judge the flow's own check_setup and slack too")
    arguments = parser.parse_args()

    rows = []
    for pending in arguments.pending or [ROOT / "signoff" / "pending"]:
        rows += read_pending(pending, arguments.pending is not None)
    flow_dir = arguments.flow_dir.absolute()
    print(f"check_flow: {arguments.level} in {flow_dir}", flush=True)
    if not flow_dir.is_dir():
        sys.exit(f"check_flow: missing flow folder {flow_dir}")
    gate = Gate(arguments.level, flow_dir, arguments.platform, arguments.variant, rows)

    gate.run("stages", "stage logs", gate.check_stages)
    # The flow times test_mode and scan_en as free inputs and check_setup counts the asynchronous resets, so
    # on the layout CI judges these with the sign-off's own constrained and slack checks in each mode.
    gate.run("constrained", "check_setup after the last stage", gate.check_constrained, arguments.timing)
    gate.run("sdc", "constraints that match nothing", gate.check_sdc)
    gate.run("macros", "macros and placement checks", gate.check_macros)
    gate.run("grid", "supply pins", gate.check_grid)
    gate.run("drc", "router DRC", gate.check_drc)
    gate.run("unrouted", "unrouted nets", gate.check_unrouted)
    gate.run("antenna", "antennas after repair", gate.check_antenna)
    gate.run("setup", "setup slack at the final stage", lambda: gate.check_slack("setup"), arguments.timing)
    gate.run("hold", "hold slack at the final stage", lambda: gate.check_slack("hold"), arguments.timing)

    print(f"{gate.passed} passed, {gate.failed} failed", flush=True)
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
