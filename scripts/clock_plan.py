#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLEW_CORNERS = ("slow", "fast", "typical")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODE_NAMES = {"func": "functional", "shift": "shift"}

# Sign-off bounds clock pin slew at the typical corner where the limits set no max_slew_ns:
# 60 ps on ASAP7 and 150 ps on the other kits.
KIT_CLOCK_SLEW_PS = {"asap7": 60.0}
CLOCK_SLEW_PS = 150.0

FIELDS = {
    "source": 3,
    "limit": 2,
    "region": 8,
    "slew": 6,
    "leg": 10,
    "lane_leg": 8,
    "stage": 11,
    "gate": 8,
    "gated": 4,
    "tree": 3,
    "pin_load": 4,
    "ungated": 2,
    "read_gate": 10,
}

PLANNED_SEGMENTS = {
    ("core_clk", "far"): ("root", "trunk", "gate", "tree"),
    ("core_clk", "near"): ("root", "trunk", "gate", "tree"),
    ("lane_clk", "all"): ("stub", "gate", "tree"),
}

TOP_SLEW_GROUPS = {
    "band_pins": ("register", "lanes' band registers"),
    "matcher_pins": ("register", "matcher region registers and RAM"),
    "ungated_pins": ("register", "ungated registers"),
    "gate_enable_pins": ("register", "gate enable registers"),
    "hclk_pins": ("register", "``hclk`` registers"),
    "partition_core_pins": ("boundary", "partition ``core_clk`` pins"),
    "partition_lane_pins": ("boundary", "partition ``lane_clk`` pins"),
    "trunk_tree": ("tree", "port buffers, clock selects, root, trunk and padding"),
    "band_tree": ("tree", "lanes' band trees"),
    "matcher_tree": ("tree", "matcher tree"),
    "ungated_tree": ("tree", "ungated tree"),
    "hclk_tree": ("tree", "``hclk`` tree"),
    "lane_stub_tree": ("tree", "``lane_clk`` port buffers"),
}

LANE_SLEW_GROUPS = {
    "core_pins": ("register", "``core_clk`` registers"),
    "lane_pins": ("register", "``lane_clk`` registers"),
    "core_tree": ("tree", "``core_clk`` tree"),
    "lane_tree": ("tree", "``lane_clk`` tree, root gate included"),
}


class FigureError(Exception):
    pass


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{what} is not a number: {text!r}") from None


def ps(value):
    return f"{value:.1f}"


def span(low, high):
    return ps(low) if abs(high - low) < 0.05 else f"{ps(low)} to {ps(high)}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# FIGURE FILES
class Figures:
    def __init__(self, folder, level):
        self.path = Path(folder) / "plan_figures.txt"
        if not self.path.is_file():
            raise FigureError(f"{self.path} is missing; run make clocks LEVEL={level}")
        self.records = {kind: {} for kind in FIELDS}
        self.gate_order = []
        for line_number, line in enumerate(self.path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind] + 1:
                raise FigureError(f"{self.path}:{line_number}: line not understood: {line!r}")
            key, value = self.split(kind, fields[1:])
            if key in self.records[kind]:
                raise FigureError(f"{self.path}:{line_number}: {kind} {' '.join(key)} given twice")
            self.records[kind][key] = value
            if kind == "gate" and key[0] not in self.gate_order:
                self.gate_order.append(key[0])
        source = self.records["source"]
        if len(source) != 1:
            raise FigureError(f"{self.path}: no source line")
        (self.level, self.design, parasitics), = source.keys()
        if self.level != level:
            raise FigureError(f"{self.path} is from {self.level}, not {level}")
        if parasitics != "spef":
            raise FigureError(f"{self.path} was timed with {parasitics} parasitics, not the routed SPEF")

    @staticmethod
    def split(kind, fields):
        keys = {"source": 3, "limit": 1, "region": 4, "slew": 3, "leg": 3, "lane_leg": 3, "stage": 4,
                "gate": 1, "gated": 2, "tree": 1, "pin_load": 3, "ungated": 1}.get(kind)
        if kind == "gate":
            name, cell, port, flops, mode, corner, setup, hold = fields
            return (unescape(name), mode, corner), (cell, port, flops, setup, hold)
        if kind == "read_gate":
            lane, name, cell, mode, corner, setup, hold, clock, pin, offset = fields
            return (lane, mode, corner), (unescape(name), cell, setup, hold, clock, pin, offset)
        key = tuple(unescape(field) for field in fields[:keys])
        return key, tuple(unescape(field) for field in fields[keys:])

    def get(self, kind, *key):
        try:
            return self.records[kind][key]
        except KeyError:
            raise FigureError(f"{self.path}: no {kind} figure for {' '.join(key)}") from None

    def value(self, kind, key, index, what):
        return number(self.get(kind, *key)[index], f"{self.path}: {what} of {kind} {' '.join(key)}")

    def limit(self, name):
        return self.value("limit", (name,), 0, "limit")


# PLANNED LEGS
def read_planned(path):
    planned = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = ["clock", "leg", "segment", "covers", "planned at SS (ps)"]
        if reader.fieldnames != wanted:
            raise FigureError(f"{path}: columns must be {', '.join(wanted)}")
        for row in reader:
            key = (row["clock"], row["leg"])
            if key not in PLANNED_SEGMENTS or row["segment"] not in PLANNED_SEGMENTS[key]:
                raise FigureError(f"{path}: no such leg segment: {row['clock']} {row['leg']} {row['segment']}")
            if (key, row["segment"]) in planned:
                raise FigureError(f"{path}: {row['clock']} {row['leg']} {row['segment']} given twice")
            value = number(row["planned at SS (ps)"], f"{path}: {row['clock']} {row['leg']} {row['segment']}")
            planned[key, row["segment"]] = (value, row["covers"])
    for key, segments in PLANNED_SEGMENTS.items():
        for segment in segments:
            if (key, segment) not in planned:
                raise FigureError(f"{path}: no planned figure for {key[0]} {key[1]} {segment}")
    return planned


def clock_slew_bar(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    if "max_slew_ns" in limits.get("timing", {}):
        return 1000.0 * limits["timing"]["max_slew_ns"], "every corner"
    return KIT_CLOCK_SLEW_PS.get(limits.get("kit"), CLOCK_SLEW_PS), "TT"


# TABLES
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title} (generated)", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise FigureError(f"table {title!r} has a row of {len(row)} cells for {len(header)} columns")
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def section(title):
    return [title, "-" * len(title), ""]


def role(name, cell, next_name):
    if "port_buffer" in name:
        return "port buffer"
    if next_name in ("core_clk_root", "core_clk_local"):
        return "clock select (``pte_clock_mux``)"
    if name == "core_clk_root":
        return "root buffer, trunk"
    if name == "core_clk_local":
        return "root buffer, matcher and ungated legs"
    if name.startswith("core_clk_trunk_"):
        return "trunk buffer"
    if name.startswith("core_clk_pad"):
        return "padding buffer"
    if cell.startswith("ICG"):
        return "gate"
    return "repair buffer"


def leg_lanes(top):
    trunk = {}
    for lane in range(8):
        stages = [key for key in top.records["stage"] if key[:3] == (str(lane), "func", "slow")]
        if not stages:
            raise FigureError(f"{top.path}: no stages on the leg to lane {lane}")
        names = [top.get("stage", *key)[0] for key in stages]
        trunk[lane] = sum(name.startswith("core_clk_trunk_") for name in names)
    far = [lane for lane in trunk if trunk[lane] == max(trunk.values())]
    near = [lane for lane in trunk if trunk[lane] == min(trunk.values())]
    return far, near


def stages(top, leg, mode, corner):
    found = sorted((int(key[3]), key) for key in top.records["stage"] if key[:3] == (leg, mode, corner))
    if not found:
        raise FigureError(f"{top.path}: no stages on leg {leg} in {mode} {corner}")
    if [index for index, _ in found] != list(range(len(found))):
        raise FigureError(f"{top.path}: stages of leg {leg} in {mode} {corner} are not numbered in order")
    return [top.get("stage", *key) for _, key in found]


def stage_table(top, leg, title, end_pin):
    slow = stages(top, leg, "func", "slow")
    fast = stages(top, leg, "func", "fast")
    if [stage[0] for stage in slow] != [stage[0] for stage in fast]:
        raise FigureError(f"{top.path}: leg {leg} passes other stages at SS and FF")
    rows = []
    for index, (name, cell, pin, arrive, leave, x, y) in enumerate(slow):
        following = slow[index + 1][0] if index + 1 < len(slow) else ""
        where = f"{number(x, 'x'):.1f}, {number(y, 'y'):.1f}"
        rows.append([f"``{name}``", role(name, cell, following), cell.replace("_ASAP7_75t", ""), where,
                     ps(number(arrive, f"arrival at {name}")), ps(number(fast[index][3], f"arrival at {name}"))])
    if end_pin:
        lane = leg
        rows.append([f"``u_lane{lane}/core_clk``", "partition pin", "", "",
                     ps(top.value("leg", (lane, "func", "slow"), 3, "pin")),
                     ps(top.value("leg", (lane, "func", "fast"), 3, "pin"))])
    return table(title, ["stage", "role", "cell", "x, y (um)", "SS (ps)", "FF (ps)"], rows, [24, 26, 14, 14, 10, 10])


def core_legs(top, planned, lanes, leg, insertion):
    segments = [("root", 0), ("trunk", 1), ("gate", 2)]
    header = [f"segment ({leg} legs)", "plan at SS (ps)"]
    for corner in CORNERS:
        header += [f"lane {lane} {CORNER_NAMES[corner]} (ps)" for lane in lanes]
    rows = []
    total_plan = 0.0
    for segment, index in segments + [("tree", None)]:
        plan, covers = planned[("core_clk", leg), segment]
        total_plan += plan
        row = [covers, ps(plan)]
        for corner in CORNERS:
            for lane in lanes:
                key = (str(lane), "func", corner)
                if index is None:
                    row.append(span(top.value("leg", key, 4, "tree"), top.value("leg", key, 5, "tree")))
                else:
                    row.append(ps(top.value("leg", key, index, segment)))
        rows.append(row)
    for mode in MODES:
        row = [f"latest register, {MODE_NAMES[mode]} mode, against {insertion:.0f}",
               ps(total_plan) if mode == "func" else ""]
        for corner in CORNERS:
            row += [ps(top.value("leg", (str(lane), mode, corner), 6, "total")) for lane in lanes]
        rows.append(row)
    return table(f"``core_clk`` {leg} legs, planned and routed", header, rows)


def lane_legs(top, planned, insertion):
    rows = []
    total_plan = 0.0
    for segment, low, high in (("stub", 0, None), ("gate", 1, None), ("tree", 2, 3)):
        plan, covers = planned[("lane_clk", "all"), segment]
        total_plan += plan
        row = [covers, ps(plan)]
        for corner in CORNERS:
            values = []
            for lane in range(8):
                key = (str(lane), "func", corner)
                values.append(top.value("lane_leg", key, low, segment))
                if high is not None:
                    values.append(top.value("lane_leg", key, high, segment))
            row.append(span(min(values), max(values)))
        rows.append(row)
    row = [f"latest register, against {insertion:.0f}", ps(total_plan)]
    for corner in CORNERS:
        values = [top.value("lane_leg", (str(lane), "func", corner), 4, "total") for lane in range(8)]
        row.append(span(min(values), max(values)))
    rows.append(row)
    return table("``lane_clk`` legs of the eight partitions, planned and routed",
                 ["segment", "plan at SS (ps)", "SS (ps)", "FF (ps)"], rows)


def taps(top):
    rows = []
    for lane in range(8):
        names = [stage[0] for stage in stages(top, str(lane), "func", "slow")]
        gate = [stage for stage in stages(top, str(lane), "func", "slow") if stage[1].startswith("ICG")]
        if len(gate) != 1:
            raise FigureError(f"{top.path}: leg {lane} passes {len(gate)} gates")
        row = [str(lane), str(sum(name.startswith("core_clk_trunk_") for name in names)),
               str(sum(name.startswith("core_clk_pad") for name in names)), f"``{gate[0][0]}``",
               gate[0][1].replace("_ASAP7_75t", "")]
        for corner in CORNERS:
            gate_in = [stage for stage in stages(top, str(lane), "func", corner) if stage[1].startswith("ICG")][0][3]
            row.append(ps(number(gate_in, f"gate clock pin of lane {lane}")))
        for corner in CORNERS:
            row.append(ps(top.value("leg", (str(lane), "func", corner), 3, "pin")))
        rows.append(row)
    return table("Taps of the ``core_clk`` trunk, functional mode",
                 ["lane", "trunk buffers", "padding buffers", "regional gate", "cell", "gate clock pin SS (ps)",
                  "gate clock pin FF (ps)", "partition pin SS (ps)", "partition pin FF (ps)"], rows)


REGIONS = [
    ("band", "band, every top register"),
    ("band_lanes", "band, lanes' band registers"),
    ("matcher", "matcher region"),
    ("ungated", "band, ungated registers"),
    ("gate_enable", "gate enable registers, at the taps"),
]


def core_regions(top, mode):
    region_skew = top.limit("core_region_skew")
    rows = []
    names = [(f"partition{lane}", f"partition {lane}") for lane in range(8)] + REGIONS + [("block", "block-wide")]
    # A grade's registers that take their clock early or late on purpose stand apart, where the
    # clock report lists them.
    if ("core_clk", "useful_skew", mode, "slow") in top.records["region"]:
        names.insert(names.index(("gate_enable", "gate enable registers, at the taps")) + 1,
                     ("useful_skew", "useful skew registers, early or late on purpose"))
    for name, label in names:
        sinks = top.get("region", "core_clk", name, mode, "slow")[3]
        row = [label, f"{int(number(sinks, 'sinks')):,}"]
        for corner in CORNERS:
            key = ("core_clk", name, mode, corner)
            row += [ps(top.value("region", key, index, what)) for index, what in ((0, "min"), (1, "max"), (2, "skew"))]
        if name in ("gate_enable", "useful_skew"):
            row.append("none")
        elif name == "block":
            row.append(f"{top.limit('core_block_skew'):.0f}")
        else:
            row.append(f"{region_skew:.0f}")
        rows.append(row)
    header = ["region", "clock pins"]
    for corner in CORNERS:
        header += [f"{CORNER_NAMES[corner]} min (ps)", f"{CORNER_NAMES[corner]} max (ps)", f"{CORNER_NAMES[corner]} skew (ps)"]
    header.append("skew limit (ps)")
    return table(f"``core_clk`` insertion and skew, {MODE_NAMES[mode]} mode, against "
                 f"{top.limit('core_insertion'):.0f} ps", header, rows)


def lane_regions(top, lane_level, mode):
    rows = []
    for lane in range(8):
        row = [f"partition {lane}"]
        for corner in CORNERS:
            key = ("lane_clk", f"partition{lane}", mode, corner)
            row += [ps(top.value("region", key, index, what)) for index, what in ((0, "min"), (1, "max"), (2, "skew"))]
        rows.append(row)
    for name, label in (("lane_gated", "inside, behind the root gate"), ("lane_ungated", "inside, ungated")):
        sinks = int(number(lane_level.get("region", "lane_clk", name, mode, "slow")[3], "sinks"))
        row = [f"{label} ({sinks:,} registers), from the pin"]
        for corner in CORNERS:
            key = ("lane_clk", name, mode, corner)
            row += [ps(lane_level.value("region", key, index, what))
                    for index, what in ((0, "min"), (1, "max"), (2, "skew"))]
        rows.append(row)
    header = ["region"]
    for corner in CORNERS:
        header += [f"{CORNER_NAMES[corner]} min (ps)", f"{CORNER_NAMES[corner]} max (ps)", f"{CORNER_NAMES[corner]} skew (ps)"]
    return table(f"``lane_clk`` insertion and skew, {MODE_NAMES[mode]} mode, against "
                 f"{top.limit('lane_insertion'):.0f} ps and {top.limit('lane_skew'):.0f} ps", header, rows)


def slews(figures, groups, level_name, bar, bar_corner):
    found = {key[0] for key in figures.records["slew"]}
    unknown = found - set(groups)
    if unknown:
        raise FigureError(f"{figures.path}: slew of an unknown tree: {', '.join(sorted(unknown))}")
    rows = []
    for group, (kind, label) in groups.items():
        worst = {}
        for corner in SLEW_CORNERS:
            entries = [figures.get("slew", group, mode, corner) for mode in MODES]
            values = [(number(entry[1], f"{figures.path}: slew of {group}"), entry[2]) for entry in entries]
            worst[corner] = max(values)
        row = [f"{level_name}, {label}", f"{int(number(figures.get('slew', group, 'func', 'slow')[0], 'pins')):,}"]
        row += [ps(worst[corner][0]) for corner in ("typical", "slow", "fast")]
        row.append(f"``{worst['typical'][1]}``")
        row.append(f"{bar:.0f} at {bar_corner}" if kind == "register" else "none")
        rows.append(row)
    return rows


def gate_rows(figures, trees, gate_names):
    rows = []
    for name in gate_names:
        cell, port, flops, _, _ = figures.get("gate", name, "func", "slow")
        if name not in trees:
            raise FigureError(f"{figures.path}: no tree figure for the gate {name}")
        buffers, depth = trees[name]
        row = [f"``{name}``", cell.replace("_ASAP7_75t", ""), f"``{port}``", f"{int(number(flops, 'flops')):,}",
               f"{buffers} in {depth}" if buffers != "0" else "none"]
        hold_shift = []
        slack = {}
        for mode in MODES:
            for corner in CORNERS:
                setup, hold = figures.get("gate", name, mode, corner)[3:]
                if setup == "tied":
                    slack[mode, corner] = ("tied", "tied")
                    continue
                slack[mode, corner] = (number(setup, f"setup slack of {name}"), number(hold, f"hold slack of {name}"))
        if slack["func", "slow"][0] == "tied":
            row += ["tied"] * 5
        else:
            row += [ps(slack["func", corner][0]) for corner in CORNERS]
            row += [ps(slack["func", corner][1]) for corner in CORNERS]
            row.append(ps(min(slack["shift", corner][1] for corner in CORNERS)))
        rows.append(row)
    return rows


GATE_HEADER = ["gate", "cell", "clock", "flops at the gate", "buffers behind, in levels", "setup SS (ps)",
               "setup FF (ps)", "hold SS (ps)", "hold FF (ps)", "shift hold (ps)"]


def read_gate_table(top):
    """The deskew memories' read clock gates, where the top's figures have them."""
    if not top.records["read_gate"]:
        return []
    rows = []
    for lane in range(8):
        slow = top.get("read_gate", str(lane), "func", "slow")
        row = [str(lane), f"``{slow[0]}``", slow[1].replace("_ASAP7_75t", "")]
        for index, what in ((2, "setup"), (3, "hold"), (5, "read clock pin"), (6, "offset")):
            for corner in CORNERS:
                row.append(ps(top.value("read_gate", (str(lane), "func", corner), index,
                                        f"{what} of the read gate of lane {lane}")))
        rows.append(row)
    header = ["lane", "gate", "cell"]
    for what in ("enable setup", "enable hold", "read clock pin", "against the region's mean"):
        header += [f"{what} {CORNER_NAMES[corner]} (ps)" for corner in CORNERS]
    return table("Read clock gates of the deskew memories, functional mode", header, rows)


def trees_of(figures):
    return {key[0]: value for key, value in figures.records["tree"].items()}


def gated_table(top, lane_level):
    rows = []
    for figures, clock, scope, label, target in (
            (top, "core_clk", "block", "block, ``core_clk``", f"{top.limit('gated_share'):.0f}% or more"),
            (top, "core_clk", "top", "top's own ``core_clk`` registers", ""),
            (lane_level, "core_clk", "partition", "partition ``core_clk``, behind a local gate", ""),
            (lane_level, "lane_clk", "partition", "partition ``lane_clk``, behind the root gate", "")):
        flops, gated = (int(number(value, f"gated {clock} {scope}")) for value in figures.get("gated", clock, scope))
        if flops == 0:
            raise FigureError(f"{figures.path}: no {clock} flops in {scope}")
        rows.append([label, f"{flops:,}", f"{gated:,}", f"{100.0 * gated / flops:.1f}%", target])
    return table("Flops behind a clock gate", ["flops", "count", "behind a gate", "share", "target"], rows)


def ungated_table(top):
    modules = {key[0]: int(number(value[0], f"ungated flops of {key[0]}"))
               for key, value in top.records["ungated"].items()}
    if not modules:
        raise FigureError(f"{top.path}: no ungated flops by module")
    enable = int(number(top.get("region", "core_clk", "gate_enable", "func", "slow")[3], "gate enable registers"))
    block = int(number(top.get("gated", "core_clk", "block")[0], "block flops"))
    rows = [[f"``{module}``", f"{count:,}"] for module, count in sorted(modules.items(), key=lambda item: -item[1])]
    rows.append(["gate enable registers", f"{enable:,}"])
    total = sum(modules.values()) + enable
    rows.append([f"all, {100.0 * total / block:.1f}% of the block's ``core_clk`` flops", f"{total:,}"])
    return table("Ungated ``core_clk`` flops of the top, by instance", ["instance", "flops"], rows)


# DOCUMENT
def generate(arguments):
    top = Figures(arguments.top, "pte_top")
    lane_level = Figures(arguments.lane, "pte_lane")
    planned = read_planned(arguments.planned)
    top_bar = clock_slew_bar(arguments.top_limits or Path(arguments.limits) / "pte_top.limits.toml")
    lane_bar = clock_slew_bar(arguments.lane_limits or Path(arguments.limits) / "pte_lane.limits.toml")
    far, near = leg_lanes(top)
    insertion = top.limit("core_insertion")

    lines = [
        ".. Generated by scripts/clock_plan.py (make clock-plan). Do not edit.",
        "",
        f"Every table below is generated by ``scripts/clock_plan.py`` from the clock figures of the "
        f"{arguments.run}, which ``scripts/clock_report.tcl`` read from ``{top.design}`` and "
        f"``{lane_level.design}`` with the SPEF that the flow extracted.",
        "",
    ]

    lines += section("Trunk as built")
    lines += taps(top)
    lines += stage_table(top, str(far[0]), f"Stages of the far leg to lane {far[0]}, functional mode", True)
    lines += stage_table(top, str(near[0]), f"Stages of the near leg to lane {near[0]}, functional mode", True)
    lines += stage_table(top, "matcher", "Stages of the matcher leg, functional mode", False)
    trees = trees_of(top)
    rows = []
    for key, label in (("core_clk", "``core_clk`` at the top"), ("hclk", "``hclk``")):
        if key not in trees:
            raise FigureError(f"{top.path}: no tree figure for {key}")
        rows.append([label, trees[key][0], trees[key][1]])
    lane_trees = trees_of(lane_level)
    for key, label in (("core_clk", "``core_clk`` in the partition"), ("lane_clk", "``lane_clk`` in the partition")):
        if key not in lane_trees:
            raise FigureError(f"{lane_level.path}: no tree figure for {key}")
        rows.append([label, lane_trees[key][0], lane_trees[key][1]])
    lines += table("Buffers of each tree, gates not counted",
                   ["tree", "buffers", "most buffers between pin and register"], rows)

    lines += section("Leg latencies")
    for leg, lanes in (("far", far), ("near", near)):
        lines += core_legs(top, planned, lanes, leg, insertion)
    lines += lane_legs(top, planned, top.limit("lane_insertion"))
    core_load = lane_level.value("pin_load", ("core_clk", "func", "slow"), 0, "pin load")
    lane_load = lane_level.value("pin_load", ("lane_clk", "func", "slow"), 0, "pin load")
    lines += [
        f"A partition's figures come from its own run, in which the edge leaves the partition pin "
        f"through the BUFx4 driver that its constraints set. That driver takes {ps(core_load)} ps on "
        f"``core_clk`` and {ps(lane_load)} ps on ``lane_clk`` at SS, and the time is part of the tree "
        f"and root gate segments above.",
        "",
    ]

    lines += section("Insertion and skew")
    for mode in MODES:
        lines += core_regions(top, mode)
    for mode in MODES:
        lines += lane_regions(top, lane_level, mode)

    lines += section("Slew at clock pins")
    rows = slews(top, TOP_SLEW_GROUPS, "top", *top_bar)
    rows += slews(lane_level, LANE_SLEW_GROUPS, "partition", *lane_bar)
    lines += table("Worst slew on each tree, over both modes",
                   ["pins", "count", "TT (ps)", "SS (ps)", "FF (ps)", "worst pin at TT", "sign-off bar (ps)"], rows,
                   [30, 8, 8, 8, 8, 30, 10])

    lines += section("Gate enables")
    top_gates = sorted(top.gate_order, key=natural)
    lines += table("Gates of the top, enable slack", GATE_HEADER, gate_rows(top, trees, top_gates))
    lane_gates = sorted(lane_level.gate_order, key=lambda name: (not name.startswith("u_lane_clock_gate"),
                                                                 name.count("["), natural(name)))
    lines += table("Gates of the partition, enable slack", GATE_HEADER, gate_rows(lane_level, lane_trees, lane_gates))
    lines += read_gate_table(top)
    lines += gated_table(top, lane_level)
    lines += ungated_table(top)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="clock_report.tcl output folder of pte_top")
    parser.add_argument("--lane", required=True, help="clock_report.tcl output folder of pte_lane")
    parser.add_argument("--planned", required=True, help="planned leg latencies (CSV)")
    parser.add_argument("--limits", required=True, help="folder of the levels' limits files")
    parser.add_argument("--top-limits", type=Path, help="limits file of the top, such as a speed grade's")
    parser.add_argument("--lane-limits", type=Path, help="limits file of the partition, such as a speed grade's")
    parser.add_argument("--run", required=True, help="the run that made the figures, as the document names it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = generate(arguments)
    except (FigureError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"clock_plan: FAIL {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text(text)
    print(f"clock_plan: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
