#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
NEAR_FRACTION = 0.05

CLASSES = (
    "partition internal",
    "partition boundary",
    "band transport",
    "matcher loop (256x128)",
    "other SRAM pins",
    "gate enables",
    "crossings under max-delay",
    "ports",
    "scan",
)
UNCLASSIFIED = "not classified"

# DESIGN NAMES
LANE = re.compile(r"^u_lane(\d+)(/|$)")
MATCHER = re.compile(r"^u_matcher\.")
MATCHER_SOURCE = re.compile(r"^(u_matcher|g_band\[\d+\]\.u_predecode)\.")
MATCHER_RAM = re.compile(r"(^|/)u_matcher\.u_table\.u_macro$")
MATCHER_RAM_LOOP_PINS = re.compile(r"^(addr_in(\[\d+\])?|ce_in)$")
DESKEW_RF = re.compile(r"(^|/)g_band\[\d+\]\.u_deskew_rf\.u_macro$")
BAND_STAGE = re.compile(
    r"^(g_band\[\d+\]\.(u_transport_near|u_transport_centre|u_tap)"
    r"|u_cfg_(west|east)\d+|u_cfg_return_(west\d+|east\d+|centre))\."
)
SCAN_PORT = re.compile(r"^(scan_in|scan_out)(\[\d+\])?$|^scan_en$|^test_mode$")
LANE_CHIP_PORT = re.compile(r"^(lane_word(\[\d+\])?|lane_rst_n|lane_clk)$")
MACRO_CELLS = {"fakeram_256x128": MATCHER_RAM, "fakeregfile_64x64": DESKEW_RF}

# REPORT LINES
WARNING = re.compile(r"^(\[WARNING STA-\d+\]|Warning \d+:) ")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
CONTINUATION = re.compile(r"^\s+\((.*)\)\s*$")
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)\s*$")
COLUMNS = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")
RULE = re.compile(r"^-+\s*$")
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
LABEL = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)"
    r"|clock network delay \((propagated|ideal)\)"
    r"|clock source latency|clock reconvergence pessimism|clock uncertainty"
    r"|(input|output) external delay"
    r"|library (setup|hold|recovery|removal) time"
    r"|clock gating (setup|hold) time"
    r"|max_delay|min_delay|data arrival time|data required time"
    r"|slack \((MET|VIOLATED)\))$"
)
SUMMARY_HEADER = re.compile(r"^Startpoint\s+Endpoint\s+Slack\s*$")
SUMMARY_ROW = re.compile(r"^(\S+) \(([^()\s]+)\)\s+(\S+) \(([^()\s]+)\)\s+(-?\d+(?:\.\d+)?)\s*$")
NO_PATHS = "No paths found."
NEAR_CLOCK = re.compile(r"^clock (\S+) period (\d+(?:\.\d+)?)$")
NEAR_GROUP = re.compile(r"^group (.+) limit (\d+(?:\.\d+)?)$")
CREATE_CLOCK = re.compile(r"create_clock\s.*-name\s+(\S+)\s.*-period\s+(\d+(?:\.\d+)?)")


class TriageError(Exception):
    pass


class TimingPath:
    def __init__(self, source, line):
        self.source = source
        self.line = line
        self.group = None
        self.delay = None
        self.start = None
        self.start_port = False
        self.start_pin = None
        self.start_cell = None
        self.end = None
        self.end_port = False
        self.end_pin = None
        self.end_cell = None
        self.gating = False
        self.clock = None
        self.bound = None
        self.slack = None
        self.slack_ps = None

    def where(self):
        return f"{self.source}:{self.line}"


def fail(message):
    raise TriageError(message)


def read_lines(path):
    if not path.is_file():
        fail(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"empty report {path}")
    return lines


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def leaf_of(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else pin


# CLOCK PERIODS
def constraint_periods(path):
    if not path.is_file():
        fail(f"missing constraints {path}")
    periods = {}
    for text in path.read_text().splitlines():
        match = CREATE_CLOCK.search(text)
        if match:
            pattern = re.escape(match.group(1)).replace(r"\$lane", r"\d+")
            periods[pattern] = float(match.group(2))
    if not periods:
        fail(f"no create_clock in {path}")
    return periods


def unit_scale(clocks, constraints, where):
    # The committed constraints are in ps, so they give the report's unit.
    scales = set()
    for name, period in clocks.items():
        matches = [ps for pattern, ps in constraints.items() if re.fullmatch(pattern, name)]
        if len(matches) != 1:
            fail(f"{where}: clock {name} is not created in the committed constraints")
        scales.add(round(matches[0] / period, 6))
    if len(scales) != 1 or next(iter(scales)) not in (1.0, 1000.0):
        fail(f"{where}: clock periods do not match the committed constraints in ps or ns")
    return scales.pop()


def effective_periods(path):
    if not path.is_file():
        fail(f"missing constraints as read {path}")
    clocks = {}
    for text in path.read_text().splitlines():
        match = CREATE_CLOCK.search(text)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        fail(f"no create_clock in {path}")
    return clocks


# FULL PATH REPORTS
def parse_full(lines, source, first_line, check):
    paths = []
    path = None
    pins = []
    arrival_seen = False
    last_header = None

    def close(path, pins):
        if path.slack is None:
            fail(f"{path.where()}: path from {path.start} ends without a slack line")
        for field in ("start", "end", "group", "delay"):
            if getattr(path, field) is None:
                fail(f"{path.where()}: path has no {field}")
        if path.delay != check:
            fail(f"{path.where()}: {path.delay} path in a {'setup' if check == 'max' else 'hold'} report")
        if not pins:
            fail(f"{path.where()}: path has no pins")
        path.end_pin, path.end_cell = pins[-1]
        if path.start_port:
            path.start_pin = path.start
        else:
            launch = [index for index, (pin, _) in enumerate(pins) if pin.startswith(path.start + "/")]
            if not launch:
                fail(f"{path.where()}: startpoint {path.start} has no pin on the path")
            index = launch[0]
            while index + 1 < len(pins) and pins[index + 1][0].startswith(path.start + "/"):
                index += 1
            path.start_pin, path.start_cell = pins[index]
        if path.end_cell.startswith("ICG") and leaf_of(path.end_pin) in ("ENA", "SE"):
            path.gating = True
        paths.append(path)

    for offset, text in enumerate(lines):
        number = first_line + offset
        where = f"{source}:{number}"
        if not text.strip() or WARNING.match(text) or RULE.match(text) or text.strip() == NO_PATHS:
            last_header = None
            continue
        header = HEADER.match(text)
        if header:
            kind, name, description = header.groups()
            if kind == "Startpoint":
                if path is not None:
                    close(path, pins)
                path = TimingPath(source, number)
                pins = []
                arrival_seen = False
                path.start = name
                path.start_port = bool(description and description.startswith("input port"))
            else:
                if path is None or path.end is not None:
                    fail(f"{where}: endpoint without a startpoint")
                path.end = name
                set_endpoint(path, description)
            last_header = kind if description is None else None
            continue
        continuation = CONTINUATION.match(text)
        if continuation and last_header:
            if last_header == "Startpoint":
                path.start_port = continuation.group(1).startswith("input port")
            else:
                set_endpoint(path, continuation.group(1))
            last_header = None
            continue
        last_header = None
        if path is None:
            fail(f"{where}: unparsed line outside a path: {text.strip()}")
        group = GROUP.match(text)
        if group:
            path.group = group.group(1)
            continue
        path_type = PATH_TYPE.match(text)
        if path_type:
            path.delay = path_type.group(1)
            continue
        if COLUMNS.match(text):
            continue
        row = ROW.match(text)
        if not row:
            fail(f"{where}: unparsed line: {text.strip()}")
        numbers = row.group(1).split()
        description = row.group(3)
        pin = PIN.match(description)
        if pin and row.group(2):
            if not arrival_seen:
                pins.append((pin.group(1), pin.group(2)))
            continue
        if not LABEL.match(description):
            fail(f"{where}: unparsed line: {text.strip()}")
        if description == "data arrival time":
            arrival_seen = True
        elif description in ("max_delay", "min_delay"):
            path.bound = float(numbers[0])
        elif description.startswith("slack"):
            if path.slack is not None:
                fail(f"{where}: second slack line in one path")
            path.slack = float(numbers[-1])
    if path is not None:
        close(path, pins)
    return paths


def set_endpoint(path, description):
    if description is None:
        return
    path.end_port = description.startswith("output port")
    path.gating = "gating-check" in description
    clock = re.search(r"clocked by (\S+?)'?$", description)
    path.clock = clock.group(1) if clock else None


# NEAR-CRITICAL REPORTS OF THE FLAT RUN
def parse_near(path_file, check):
    lines = read_lines(path_file)
    if lines[-1].strip() != "end":
        fail(f"{path_file}: no closing 'end' line, so the report is incomplete")
    clocks = {}
    paths = []
    sections = []
    for number, text in enumerate(lines[:-1], start=1):
        match = NEAR_GROUP.match(text)
        if match:
            sections.append([match.group(1), float(match.group(2)), number, []])
            continue
        match = NEAR_CLOCK.match(text)
        if match and not sections:
            clocks[match.group(1)] = float(match.group(2))
            continue
        if not sections:
            fail(f"{path_file}:{number}: unparsed line before the first group: {text.strip()}")
        sections[-1][3].append(text)
    if not clocks:
        fail(f"{path_file}: no clock lines")
    for group, limit, number, body in sections:
        if group in clocks:
            expected = NEAR_FRACTION * clocks[group]
            if abs(limit - expected) > 0.06:
                fail(f"{path_file}:{number}: group {group} listed under {limit}, not 5% of {clocks[group]}")
            paths += parse_summary(body, path_file, number + 1, group, limit)
        else:
            section = parse_full(body, path_file, number + 1, "max" if check == "setup" else "min")
            for path in section:
                if path.group != group:
                    fail(f"{path.where()}: path of group {path.group} under the heading of {group}")
            paths += section
    return clocks, paths


def parse_summary(lines, source, first_line, group, limit):
    paths = []
    for offset, text in enumerate(lines):
        number = first_line + offset
        stripped = text.strip()
        if not stripped or WARNING.match(text) or RULE.match(text) or stripped == NO_PATHS:
            continue
        if SUMMARY_HEADER.match(text):
            continue
        row = SUMMARY_ROW.match(text)
        if not row:
            fail(f"{source}:{number}: unparsed line: {stripped}")
        start, _, end, end_cell, slack = row.groups()
        path = TimingPath(source, number)
        path.group = group
        path.clock = group
        path.start_pin = start
        path.start_port = row.group(2) == "input"
        path.start = start if path.start_port else instance_of(start)
        path.end_pin = end
        path.end_port = end_cell == "output"
        path.end = end if path.end_port else instance_of(end)
        path.end_cell = end_cell
        path.gating = end_cell.startswith("ICG") and leaf_of(end) in ("ENA", "SE")
        path.slack = float(slack)
        if path.slack > limit + 0.06:
            fail(f"{path.where()}: slack {path.slack} is above the group's limit {limit}")
        paths.append(path)
    return paths


# CLASSES
def port_class(level, port):
    if SCAN_PORT.match(port):
        return "scan"
    if level == "pte_lane" and not LANE_CHIP_PORT.match(port):
        return "partition boundary"
    return "ports"


def check_macro(path, name, cell):
    for macro_cell, pattern in MACRO_CELLS.items():
        if (cell == macro_cell) != bool(pattern.search(name)):
            fail(f"{path.where()}: {name} ({cell}) does not fit the known {macro_cell} instances")


def classify(level, path):
    start = path.start
    end = path.end
    end_leaf = leaf_of(path.end_pin)
    if not path.end_port:
        check_macro(path, end, path.end_cell)
    if path.start_cell and not path.start_port:
        check_macro(path, start, path.start_cell)
    if path.gating:
        return "gate enables"

    if path.start_port and SCAN_PORT.match(start) or path.end_port and SCAN_PORT.match(end):
        return "scan"
    if level == "pte_top":
        if LANE.match(start) and SCAN_PORT.match(leaf_of(path.start_pin)):
            return "scan"
        if LANE.match(end) and SCAN_PORT.match(end_leaf):
            return "scan"
    if not path.end_port and end_leaf in ("SI", "SE"):
        return "scan"

    if path.group == "path delay":
        return "crossings under max-delay"
    # The loop runs from the table's read data and the column events through the matcher to
    # the table's address and enable. Accesses from the registers reach the same pins but
    # belong with the other SRAM pins.
    if MATCHER_RAM.search(start) and MATCHER.match(end):
        return "matcher loop (256x128)"
    if MATCHER_RAM.search(end) and MATCHER_RAM_LOOP_PINS.match(end_leaf) and MATCHER_SOURCE.match(start):
        return "matcher loop (256x128)"
    if MATCHER_RAM.search(start) or MATCHER_RAM.search(end):
        return "other SRAM pins"
    if DESKEW_RF.search(start) or DESKEW_RF.search(end):
        return "other SRAM pins"

    port_classes = []
    if path.start_port:
        port_classes.append(port_class(level, start))
    if path.end_port:
        port_classes.append(port_class(level, end))
    if "ports" in port_classes:
        return "ports"
    if port_classes:
        return "partition boundary"

    start_lane = LANE.match(start)
    end_lane = LANE.match(end)
    if level == "pte_top" and (start_lane or end_lane):
        return "partition boundary"
    if level == "flat" and (start_lane is None) != (end_lane is None):
        return "partition boundary"
    if level == "flat" and start_lane and start_lane.group(1) != end_lane.group(1):
        return "partition boundary"

    if level != "pte_lane" and (BAND_STAGE.match(start) or BAND_STAGE.match(end)):
        return "band transport"
    if level == "pte_lane" or start_lane:
        return "partition internal"
    return UNCLASSIFIED


# NEAR-CRITICAL SELECTION
def near_critical(paths, periods, scale):
    worst = {}
    for path in paths:
        if path.clock is not None:
            if path.clock not in periods:
                fail(f"{path.where()}: capture clock {path.clock} has no period")
            limit = NEAR_FRACTION * periods[path.clock]
        elif path.bound is not None:
            limit = NEAR_FRACTION * path.bound
        else:
            fail(f"{path.where()}: endpoint {path.end} has neither a capture clock nor a delay bound")
        if path.slack < limit:
            if path.end_pin not in worst or path.slack < worst[path.end_pin].slack:
                worst[path.end_pin] = path
    for path in worst.values():
        path.slack_ps = path.slack * scale
    return list(worst.values())


def incomplete_groups(paths, periods):
    # A group whose every listed path is within its limit may have more that were left out.
    widest = NEAR_FRACTION * max(periods.values())
    largest = defaultdict(lambda: float("-inf"))
    for path in paths:
        largest[path.group] = max(largest[path.group], path.slack)
    incomplete = []
    for group, slack in largest.items():
        limit = NEAR_FRACTION * periods[group] if group in periods else widest
        if slack < limit:
            incomplete.append(group)
    return sorted(incomplete)


# SOURCES
# The level is the design's top as the report names it, so that a configuration of its own,
# such as an ECO's, is read as the level that it signs off.
def read_signoff(folder, constraints_folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"missing report {report}")
    content = json.loads(report.read_text())
    level = content.get("top")
    if level not in ("pte_top", "pte_lane"):
        fail(f"{report}: sign-off of an unknown level {level!r} (pte_top or pte_lane expected)")
    figures = content.get("figures", {})
    results = []
    for mode in MODES:
        constraints = constraint_periods(constraints_folder / f"{level}.{mode}.sdc")
        for corner in CORNERS:
            run = folder / "timing" / mode / corner
            periods = effective_periods(run / "effective.sdc")
            scale = unit_scale(periods, constraints, run / "effective.sdc")
            for check, delay in CHECKS:
                source = run / f"{check}.rpt"
                paths = parse_full(read_lines(source), source, 1, delay)
                if not paths:
                    fail(f"{source}: no path")
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None:
                    fail(f"{report}: no {check}_slack_{mode}_{corner}_ns figure")
                reported = min(path.slack for path in paths) * scale / 1000.0
                if abs(reported - figure) > 0.0001:
                    fail(f"{source}: worst slack {reported:.4f} ns differs from the sign-off's {figure:.4f} ns")
                near = near_critical(paths, periods, scale)
                note = incomplete_groups(paths, periods)
                results.append((f"{folder.name} sign-off", level, mode, corner, check, periods, scale, near, note))
    return results


def read_flat(folder, constraints_folder):
    results = []
    for mode in MODES:
        constraints = constraint_periods(constraints_folder / f"pte_top.{mode}.sdc")
        for corner in CORNERS:
            run = folder / f"{corner}_{mode}"
            result = run / "result.txt"
            if not result.is_file():
                fail(f"missing report {result}")
            fields = result.read_text().split()
            if len(fields) != 9 or fields[:2] != [corner, mode]:
                fail(f"{result}: not a result line of {corner} {mode}")
            wns = {"setup": float(fields[2]), "hold": float(fields[4])}
            for check, _ in CHECKS:
                source = run / f"{check}_near.rpt"
                periods, paths = parse_near(source, check)
                scale = unit_scale(periods, constraints, source)
                near = near_critical(paths, periods, scale)
                listed = min((path.slack for path in paths), default=None)
                smallest_limit = NEAR_FRACTION * min(periods.values())
                if listed is not None and listed < wns[check] - 0.1:
                    fail(f"{source}: listed slack {listed} is below the run's WNS {wns[check]}")
                if wns[check] < smallest_limit and (listed is None or abs(listed - wns[check]) > 0.1):
                    fail(f"{source}: the run's worst {check} slack {wns[check]} ps is not listed")
                results.append(("flat", "flat", mode, corner, check, periods, scale, near, []))
    return results


# OUTPUT
def collapse(names):
    families = defaultdict(list)
    labels = []
    for name in names:
        numbered = re.fullmatch(r"(.*?)(\d+)", name)
        if numbered:
            families[numbered.group(1)].append(int(numbered.group(2)))
        else:
            labels.append(name)
    for prefix, indices in families.items():
        if len(indices) > 2:
            labels.append(f"{prefix}{min(indices)}-{max(indices)}")
        else:
            labels += [f"{prefix}{index}" for index in indices]
    return ", ".join(sorted(labels))


def limits_text(periods, scale):
    by_limit = defaultdict(list)
    for name, period in periods.items():
        by_limit[round(NEAR_FRACTION * period * scale, 1)].append(name)
    return "; ".join(f"{collapse(names)} {limit:.1f}" for limit, names in sorted(by_limit.items()))


def report(results):
    blocks = []
    for title, level, mode, corner, check, periods, scale, near, incomplete in results:
        members = defaultdict(list)
        for path in near:
            members[classify(level, path)].append(path)
        blocks.append((title, mode, corner, check, periods, scale, near, incomplete, members))

    print("Endpoints with slack below 5% of their capture clock's period, worst path each, in ps")
    unclassified = defaultdict(lambda: defaultdict(int))
    for title, mode, corner, check, periods, scale, near, incomplete, members in blocks:
        mark = "+" if incomplete else ""
        noun = "endpoint" if len(near) == 1 and not mark else "endpoints"
        print()
        print(f"{title}, {mode}, {corner}, {check}: {len(near)}{mark} {noun} (limits {limits_text(periods, scale)})")
        for name in CLASSES + (UNCLASSIFIED,):
            paths = members.get(name, [])
            line = f"    {name:27s} {len(paths):6d}{mark}"
            if paths:
                worst = min(paths, key=lambda path: path.slack)
                line += f"  {worst.slack_ps:8.1f}  {worst.start_pin} -> {worst.end_pin}"
            print(line.rstrip())
        if incomplete:
            print(f"    + lower bounds: the report lists only paths within the limit for {collapse(incomplete)}")
        for path in members.get(UNCLASSIFIED, []):
            unclassified[(title, mode, corner, check)][instance_of(path.end_pin).split(".")[0]] += 1

    print()
    if not unclassified:
        print("Every near-critical endpoint was classified.")
        return
    print("Not classified, by the endpoint's top-level instance:")
    for (title, mode, corner, check), owners in unclassified.items():
        listed = ", ".join(f"{owner} {count}" for owner, count in sorted(owners.items()))
        print(f"    {title}, {mode}, {corner}, {check}: {listed}")


def main():
    parser = argparse.ArgumentParser(description="Sorts near-critical timing endpoints by class.")
    parser.add_argument("--signoff", action="append", default=[], type=Path,
                        help="sign-off output folder of pte_top or pte_lane")
    parser.add_argument("--flat", action="append", default=[], type=Path,
                        help="output folder of scripts/flat_timing.tcl")
    parser.add_argument("--constraints", type=Path,
                        default=Path(__file__).resolve().parent.parent / "constraints")
    arguments = parser.parse_args()
    if not arguments.signoff and not arguments.flat:
        parser.error("give at least one --signoff or --flat folder")
    try:
        results = []
        for folder in arguments.signoff:
            results += read_signoff(folder, arguments.constraints)
        for folder in arguments.flat:
            results += read_flat(folder, arguments.constraints)
        report(results)
    except TriageError as error:
        print(f"timing_triage: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
