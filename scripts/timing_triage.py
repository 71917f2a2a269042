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
PORT_DELAY = re.compile(
    r"^set_(input|output)_delay (-?\d+(?:\.\d+)?) -clock \[get_clocks \{(\S+)\}\] (-min |-max )?"
    r"-add_delay (?:-reference_pin \[get_pins \{[^}]*\}\] )?\[get_ports \{([^}]*)\}\]$"
)
GET_PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
PERIOD_OPTION = re.compile(r"^([A-Za-z_]\w*)=(\d+(?:\.\d+)?)$")
BUDGET_OPTION = re.compile(r"^(?:(pte_top|pte_lane):)?([^=:]+)=(\d+(?:\.\d+)?)$")
# Two periods or bounds in ps are taken as equal within half a ps, as the reports round them.
SAME_PS = 0.5
CREATE_CLOCK_VARIABLE = re.compile(r"create_clock\s.*-name\s+(\S+)\s.*-period\s+\$(\w+)")
SET_NUMBER = re.compile(r"^\s*set\s+(\w+)\s+(\d+(?:\.\d+)?)\s*$")
UNSET = re.compile(r"^\s*unset\s+(\w+)\s*$")
DEFAULT_GUARD = re.compile(r"^\s*if\s+\{!\[info exists (\w+)\]\}\s+\{\s*$")
SOURCE_SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+?)\]\s*$")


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
        self.launch = None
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
# A period may be a variable that the file sets, or that a speed grade's file sets before it
# sources the level's own file from its folder. A setting under "if {![info exists NAME]}" is
# a default, taken only where nothing has set the variable.
def constraint_periods(path, values=None):
    if not path.is_file():
        fail(f"missing constraints {path}")
    values = {} if values is None else values
    periods = {}
    guard = None
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        match = DEFAULT_GUARD.match(text)
        if match:
            guard = match.group(1)
            continue
        if guard and text.strip() == "}":
            guard = None
            continue
        match = SET_NUMBER.match(text)
        if match:
            name, value = match.groups()
            if guard != name or name not in values:
                values[name] = float(value)
            continue
        match = UNSET.match(text)
        if match:
            values.pop(match.group(1), None)
            continue
        match = SOURCE_SIBLING.match(text)
        if match:
            periods.update(constraint_periods(path.parent / match.group(1), values))
            continue
        match = CREATE_CLOCK.search(text) or CREATE_CLOCK_VARIABLE.search(text)
        if match:
            name, period = match.groups()
            if not period[0].isdigit():
                if period not in values:
                    fail(f"{path}:{number}: the period ${period} of {name} is not set")
                period = values[period]
            pattern = re.escape(name).replace(r"\$lane", r"\d+")
            periods[pattern] = float(period)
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
                set_startpoint(path, description)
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
                set_startpoint(path, continuation.group(1))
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


def set_startpoint(path, description):
    if description is None:
        return
    path.start_port = description.startswith("input port")
    clock = re.search(r"clocked by (\S+?)'?$", description)
    path.launch = clock.group(1) if clock else None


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
    listed = {group: limit for group, limit, _, _ in sections}
    return clocks, paths, listed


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
        # The summary names no launch clock. Every crossing of the design is under set_max_delay
        # or false, and those groups are listed in full, so a clock's own group is taken as
        # launched by that clock.
        path.launch = group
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
        path.reported_ps = path.reported * scale
    return list(worst.values())


# A sign-off group whose every listed path is within its limit may have more that were left out,
# and so may a flat group whose listing limit falls below its limit after re-targeting.
def incomplete_groups(block, retarget, reduction):
    widest = NEAR_FRACTION * max(block.periods.values())
    if block.listed is None:
        listed = defaultdict(lambda: float("-inf"))
        for path in block.paths:
            listed[path.group] = max(listed[path.group], path.reported)
    else:
        listed = block.listed
    incomplete = {}
    for group, slack in listed.items():
        if retarget and block.check == "setup" and (group == retarget.clock or group not in block.periods):
            slack -= reduction / block.scale
        limit = NEAR_FRACTION * block.periods[group] if group in block.periods else widest
        if slack < limit - 0.06 / block.scale:
            incomplete[group] = slack * block.scale
    return incomplete


# CONSTRAINTS AS READ
def port_budgets(path, scale):
    delays = defaultdict(list)
    bounds = {}
    command = ""
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        command += text.rstrip("\\").strip() + " "
        if text.endswith("\\"):
            continue
        command, line = "", command.strip()
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = PORT_DELAY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed port delay: {line}")
            direction, value, clock, kind, names = match.groups()
            if kind != "-min ":
                for name in names.split():
                    delays[(name, direction)].append((clock, float(value) * scale))
        elif line.startswith("set_max_delay"):
            origin = re.search(r" -from (.*?)(?: -to | -through |$)", line)
            value = line.split()[-1]
            if not re.fullmatch(r"\d+(?:\.\d+)?", value):
                fail(f"{path}:{number}: unparsed max_delay: {line}")
            if origin:
                for names in GET_PORTS.findall(origin.group(1)):
                    for name in names.split():
                        bounds[name] = float(value) * scale
    return dict(delays), bounds


# SOURCES
class Folder:
    def __init__(self, title, design):
        self.title = title
        self.design = design
        self.periods = {}
        self.ports = {}
        self.bounds = {}

    def add_periods(self, mode, periods, scale, where):
        in_ps = {name: period * scale for name, period in periods.items()}
        if self.periods.setdefault(mode, in_ps) != in_ps:
            fail(f"{where}: clock periods differ from the other corners of {mode}")

    def add_budgets(self, mode, delays, bounds, where):
        if self.ports.setdefault(mode, delays) != delays or self.bounds.setdefault(mode, bounds) != bounds:
            fail(f"{where}: port delays or max_delay bounds differ from the other corners of {mode}")

    def all_periods(self):
        return [period for periods in self.periods.values() for period in periods.values()]


class Block:
    def __init__(self, folder, level, mode, corner, check, periods, scale, paths, listed):
        self.folder = folder
        self.level = level
        self.mode = mode
        self.corner = corner
        self.check = check
        self.periods = periods
        self.scale = scale
        self.paths = paths
        # Each group's listing limit in the flat run's reports. The sign-off's reports list a
        # fixed number of paths per group instead.
        self.listed = listed
        for path in paths:
            path.reported = path.slack


# The level is the design's top as the report names it, so that a configuration of its own,
# such as an ECO's, is read as the level that it signs off.
def read_signoff(folder, constraints_folder, constraint_sets):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"missing report {report}")
    content = json.loads(report.read_text())
    level = content.get("top")
    if level not in ("pte_top", "pte_lane"):
        fail(f"{report}: sign-off of an unknown level {level!r} (pte_top or pte_lane expected)")
    figures = content.get("figures", {})
    source_folder = Folder(f"{folder.name} sign-off", level)
    blocks = []
    for mode in MODES:
        constraints = constraint_periods(constraints_folder / f"{constraint_sets.get(level, level)}.{mode}.sdc")
        for corner in CORNERS:
            run = folder / "timing" / mode / corner
            periods = effective_periods(run / "effective.sdc")
            scale = unit_scale(periods, constraints, run / "effective.sdc")
            source_folder.add_periods(mode, periods, scale, run / "effective.sdc")
            source_folder.add_budgets(mode, *port_budgets(run / "effective.sdc", scale), run / "effective.sdc")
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
                blocks.append(Block(source_folder, level, mode, corner, check, periods, scale, paths, None))
    return blocks


def read_flat(folder, constraints_folder, constraint_sets):
    source_folder = Folder("flat", "pte_top")
    blocks = []
    for mode in MODES:
        constraints = constraint_periods(constraints_folder / f"{constraint_sets.get('pte_top', 'pte_top')}.{mode}.sdc")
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
                periods, paths, listed = parse_near(source, check)
                scale = unit_scale(periods, constraints, source)
                source_folder.add_periods(mode, periods, scale, source)
                listed_slack = min((path.slack for path in paths), default=None)
                smallest_limit = NEAR_FRACTION * min(periods.values())
                if listed_slack is not None and listed_slack < wns[check] - 0.1:
                    fail(f"{source}: listed slack {listed_slack} is below the run's WNS {wns[check]}")
                if wns[check] < smallest_limit and (listed_slack is None or abs(listed_slack - wns[check]) > 0.1):
                    fail(f"{source}: the run's worst {check} slack {wns[check]} ps is not listed")
                blocks.append(Block(source_folder, "flat", mode, corner, check, periods, scale, paths, listed))
    return blocks


# RE-TARGETING
class Budget:
    def __init__(self, text):
        match = BUDGET_OPTION.match(text)
        if not match:
            raise argparse.ArgumentTypeError(f"{text!r} is not [pte_top:|pte_lane:]PORTS=PS, such as trig_*=375")
        self.text = text
        self.design = match.group(1)
        self.names = match.group(2)
        self.patterns = [re.compile(re.escape(name.strip()).replace(r"\*", ".*")) for name in self.names.split(",")]
        self.value = float(match.group(3))
        self.old = set()

    def matches(self, design, port):
        return self.design in (None, design) and any(pattern.fullmatch(port) for pattern in self.patterns)

    def label(self):
        return f"{self.design or 'both levels'} {self.names}"


def period_option(text):
    match = PERIOD_OPTION.match(text)
    if not match or float(match.group(2)) <= 0:
        raise argparse.ArgumentTypeError(f"{text!r} is not CLOCK=PS, such as core_clk=833")
    return match.group(1), float(match.group(2))


class Retarget:
    def __init__(self, clock, period, port_rules, bound_rules):
        self.clock = clock
        self.period = period
        self.port_rules = port_rules
        self.bound_rules = bound_rules
        self.tables = {}
        self.largest = 0.0
        self.old = {}

    def old_period(self, folder):
        found = {round(periods[self.clock], 3) for periods in folder.periods.values() if self.clock in periods}
        if not found:
            known = sorted({name for periods in folder.periods.values() for name in periods})
            fail(f"clock {self.clock} is in none of the constraints of the {folder.title} reports "
                 f"({', '.join(known)})")
        if len(found) > 1:
            fail(f"clock {self.clock} has more than one period in the {folder.title} reports")
        return found.pop()

    def apply(self, blocks):
        for block in blocks:
            folder = block.folder
            if folder.ports:
                for mode, delays in folder.ports.items():
                    if self.tables.setdefault((folder.design, mode), delays) != delays:
                        fail(f"{folder.title}: port delays differ from another {folder.design} sign-off")
        for block in blocks:
            old = self.old_period(block.folder)
            self.old[block.folder.title] = old
            if self.clock in block.periods:
                block.periods = dict(block.periods)
                block.periods[self.clock] = self.period / block.scale
            if block.check != "setup":
                continue
            for path in block.paths:
                reduction, bound = self.shift(path, block, old)
                path.slack = path.reported - reduction / block.scale
                if bound is not None:
                    path.bound = bound / block.scale
                self.largest = max(self.largest, reduction)
        self.check_rules(blocks)

    def shift(self, path, block, old):
        change = old - self.period
        if path.bound is not None:
            bound = path.bound * block.scale
            rules = [rule for rule in self.bound_rules if path.start_port and rule.matches(block.folder.design, path.start)]
            if len(rules) > 1:
                fail(f"{path.where()}: {path.start} matches more than one --max-delay")
            if rules:
                rules[0].old.add(round(bound, 1))
                return bound - rules[0].value, rules[0].value
            if abs(bound - old) < SAME_PS:
                return change, self.period
            if any(abs(bound - period) < SAME_PS for period in block.folder.all_periods()):
                return 0.0, None
            fail(f"{path.where()}: max_delay of {bound:g} ps from {path.start} is the period of no clock, so "
                 f"its bound at {self.clock} {self.period:g} ps is not known; give it with --max-delay")
        if self.clock not in (path.launch, path.clock):
            return 0.0, None
        if path.launch != path.clock:
            fail(f"{path.where()}: setup path from {path.launch or 'an unclocked start'} to {path.clock} "
                 f"without a max_delay, which re-targeting can't shift")
        reduction = change
        if path.start_port:
            reduction -= self.port_change(path, block, path.start, "input", old)
        if path.end_port:
            reduction -= self.port_change(path, block, path.end, "output", old)
        return reduction, None

    def port_change(self, path, block, port, direction, old):
        design = block.folder.design
        table = block.folder.ports.get(block.mode) or self.tables.get((design, block.mode))
        if table is None:
            fail(f"{path.where()}: the {direction} delay of {port} is unknown, because no {design} "
                 f"sign-off was read for {block.mode}")
        delays = [delay for clock, delay in table.get((port, direction), []) if clock == self.clock]
        if len(delays) != 1:
            fail(f"{path.where()}: {port} has {len(delays)} {direction} delays on {self.clock}, not one")
        rules = [rule for rule in self.port_rules if rule.matches(design, port)]
        if len(rules) > 1:
            fail(f"{path.where()}: {port} matches more than one --port-delay")
        if not rules:
            fail(f"{path.where()}: the {direction} delay of {port} is {delays[0]:g} ps at {old:g} ps, and at "
                 f"{self.period:g} ps it is not known; give it with --port-delay")
        return delays[0] - rules[0].value

    # A rule that fits no port of the constraints as read is a typing error or a wrong level.
    def check_rules(self, blocks):
        folders = {id(block.folder): block.folder for block in blocks}.values()
        for rule in self.port_rules:
            for folder in folders:
                for delays in folder.ports.values():
                    for (port, _), entries in delays.items():
                        if rule.matches(folder.design, port):
                            rule.old.update(round(delay, 1) for clock, delay in entries if clock == self.clock)
            if not rule.old:
                fail(f"--port-delay {rule.text} fits no port delay on {self.clock} in the constraints as read")
        for rule in self.bound_rules:
            for folder in folders:
                for bounds in folder.bounds.values():
                    rule.old.update(round(bound, 1) for port, bound in bounds.items()
                                    if rule.matches(folder.design, port))
            if not rule.old:
                fail(f"--max-delay {rule.text} fits no port under a max_delay in the constraints as read")

    # The listings stop at a slack, so after the shift they are complete only below that slack
    # less the largest reduction that any path can get.
    def reduction(self):
        largest = max([self.largest] + [old - self.period for old in self.old.values()])
        for rule in self.port_rules:
            largest = max([largest] + [old - self.period + rule.value - delay
                                       for old in self.old.values() for delay in rule.old])
        for rule in self.bound_rules:
            largest = max([largest] + [bound - rule.value for bound in rule.old])
        return largest

    def header(self):
        by_period = defaultdict(list)
        for title, old in self.old.items():
            by_period[old].append(title)
        lines = [f"Re-targeted to {self.clock} at {self.period:g} ps, from the period in the reports' "
                 f"own constraints: " + "; ".join(f"{old:g} ps in {', '.join(titles)}"
                                                  for old, titles in sorted(by_period.items()))]
        changes = sorted({old - self.period for old in self.old.values()})
        lines.append(f"Setup slack is {' or '.join(f'{change:.1f}' for change in changes)} ps less on every path "
                     f"captured by {self.clock} and under every max_delay of its old period. The worst path's "
                     f"slack as reported follows in parentheses.")
        for rule in self.port_rules:
            lines.append(f"Port delay on {self.clock}, {rule.label()}: "
                         f"{'/'.join(f'{old:g}' for old in sorted(rule.old))} ps becomes {rule.value:g} ps.")
        for rule in self.bound_rules:
            lines.append(f"max_delay from {rule.label()}: "
                         f"{'/'.join(f'{old:g}' for old in sorted(rule.old))} ps becomes {rule.value:g} ps.")
        lines.append(f"Hold slack does not depend on the period and is shown as reported. Every limit is 5% of "
                     f"the new period ({NEAR_FRACTION * self.period:.2f} ps for {self.clock}).")
        return lines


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


def limits_text(periods, scale, retarget):
    by_limit = defaultdict(list)
    for name, period in periods.items():
        by_limit[round(NEAR_FRACTION * period * scale, 2)].append(name)
    texts = []
    for limit, names in sorted(by_limit.items()):
        digits = 2 if retarget and retarget.clock in names else 1
        texts.append(f"{collapse(names)} {limit:.{digits}f}")
    return "; ".join(texts)


def lower_bounds_text(incomplete, retarget):
    if not retarget:
        return f"the report lists only paths within the limit for {collapse(incomplete)}"
    by_slack = defaultdict(list)
    for group, slack in incomplete.items():
        by_slack[round(slack, 1)].append(group)
    return "the report is complete only below " + "; ".join(
        f"{slack:.1f} ps for {collapse(groups)}" for slack, groups in sorted(by_slack.items()))


def report(blocks, retarget):
    reduction = retarget.reduction() if retarget else 0.0
    if retarget:
        for line in retarget.header():
            print(line)
        print()
    print("Endpoints with slack below 5% of their capture clock's period, worst path each, in ps")
    unclassified = defaultdict(lambda: defaultdict(int))
    for block in blocks:
        near = near_critical(block.paths, block.periods, block.scale)
        incomplete = incomplete_groups(block, retarget, reduction)
        members = defaultdict(list)
        for path in near:
            members[classify(block.level, path)].append(path)
        title = block.folder.title
        mark = "+" if incomplete else ""
        noun = "endpoint" if len(near) == 1 and not mark else "endpoints"
        print()
        print(f"{title}, {block.mode}, {block.corner}, {block.check}: {len(near)}{mark} {noun} "
              f"(limits {limits_text(block.periods, block.scale, retarget)})")
        for name in CLASSES + (UNCLASSIFIED,):
            paths = members.get(name, [])
            line = f"    {name:27s} {len(paths):6d}{mark}"
            if paths:
                worst = min(paths, key=lambda path: path.slack)
                line += f"  {worst.slack_ps:8.1f}"
                if retarget and block.check == "setup":
                    line += f" ({worst.reported_ps:+.1f})"
                line += f"  {worst.start_pin} -> {worst.end_pin}"
            print(line.rstrip())
        if incomplete:
            print(f"    + lower bounds: {lower_bounds_text(incomplete, retarget)}")
        for path in members.get(UNCLASSIFIED, []):
            owner = instance_of(path.end_pin).split(".")[0]
            unclassified[(title, block.mode, block.corner, block.check)][owner] += 1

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
    parser.add_argument("--period", type=period_option, metavar="CLOCK=PS",
                        help="re-target the setup slack to another period of one clock")
    parser.add_argument("--port-delay", action="append", default=[], type=Budget, metavar="[LEVEL:]PORTS=PS",
                        help="a port's delay on that clock at the new period (ports separated by commas, * as "
                             "a wildcard)")
    parser.add_argument("--max-delay", action="append", default=[], type=Budget, metavar="[LEVEL:]PORTS=PS",
                        help="the max_delay from these ports at the new period, where it is not the period")
    parser.add_argument("--constraint-set", action="append", default=[], metavar="LEVEL=NAME",
                        help="constraints/NAME.MODE.sdc in place of the level's own, such as "
                             "pte_top=pte_top_1200 for a speed grade (the flat run takes pte_top's)")
    arguments = parser.parse_args()
    if not arguments.signoff and not arguments.flat:
        parser.error("give at least one --signoff or --flat folder")
    if (arguments.port_delay or arguments.max_delay) and not arguments.period:
        parser.error("--port-delay and --max-delay need --period")
    retarget = Retarget(*arguments.period, arguments.port_delay, arguments.max_delay) if arguments.period else None
    constraint_sets = {}
    for text in arguments.constraint_set:
        level, _, name = text.partition("=")
        if level not in ("pte_top", "pte_lane") or not name:
            parser.error(f"--constraint-set {text}: give pte_top=NAME or pte_lane=NAME")
        constraint_sets[level] = name
    try:
        blocks = []
        for folder in arguments.signoff:
            blocks += read_signoff(folder, arguments.constraints, constraint_sets)
        for folder in arguments.flat:
            blocks += read_flat(folder, arguments.constraints, constraint_sets)
        if retarget:
            retarget.apply(blocks)
        report(blocks, retarget)
    except TriageError as error:
        print(f"timing_triage: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
