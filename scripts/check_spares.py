#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

# SPARE GROUPS
# Every spare is named spare_g<N>_<role> at the top level, with one master per role.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(0|[1-9]\d*)_(\w+)$")
ROLES = {
    "inv": "INVx2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2_a": "NAND2x1_ASAP7_75t_R",
    "nand2_b": "NAND2x1_ASAP7_75t_R",
    "nor2_a": "NOR2x1_ASAP7_75t_R",
    "nor2_b": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "sdfh": "SDFHx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}

# The library has no mux cell, so the AO22 with the group's inverter stands in for one.
FUNCTIONS = (
    ("inverter", ("inv",)),
    ("buffer", ("buf",)),
    ("NAND2", ("nand2_a", "nand2_b")),
    ("NOR2", ("nor2_a", "nor2_b")),
    ("AOI or OAI", ("aoi21", "oai21")),
    ("AO22", ("ao22",)),
    ("scan flop", ("sdfh",)),
)

# CELL CLASSES
# Registers are the kit's flops and latches. Clock gates (ICG) are left out.
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP")


class InputError(Exception):
    pass


# READING

def read_lefs(paths):
    """Size, class and signal pin directions of every cell."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"size": None, "class": "", "pins": {}, "use": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif pin and words[0] == "USE":
                    cells[macro]["use"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return cells


def plain(name):
    return name.replace("\\", "")


def section(content, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", content, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    statements = [s for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{path} declares {match.group(1)} {name} and holds {len(statements)}")
    return statements


def read_def(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    design = {"dbu": int(units.group(1)), "components": {}, "nets": {}}

    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section(content, "COMPONENTS", path):
        match = component.match(statement)
        if not match:
            raise InputError(f"{path}: unreadable component '{statement.strip()[:80]}'")
        location = place.search(match.group(3))
        design["components"][plain(match.group(1))] = {
            "master": match.group(2),
            "x": int(location.group(2)) if location else None,
            "y": int(location.group(3)) if location else None,
            "orient": location.group(4) if location else None,
        }

    # Connections come before the first option, and the routing after it holds points in
    # parentheses too.
    net_name = re.compile(r"\s*-\s+(\S+)(.*)$", re.S)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section(content, "NETS", path):
        match = net_name.match(statement)
        if not match:
            raise InputError(f"{path}: unreadable net '{statement.strip()[:80]}'")
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        design["nets"][plain(match.group(1))] = [(plain(a), plain(b)) for a, b in connection.findall(head)]
    return design


# GEOMETRY

def centre(component, cells, dbu):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"] / dbu + width / 2, component["y"] / dbu + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def group_distance(point, places, limit=float("inf")):
    """Distance to the group's farthest function, each taken at its nearest cell."""
    worst = 0.0
    for places_of_function in places:
        nearest = min(distance(point, place) for place in places_of_function)
        worst = max(worst, nearest)
        if worst >= limit:
            break
    return worst


def farthest_function(point, places):
    nearest = [min(distance(point, place) for place in places_of_function) for places_of_function in places]
    return FUNCTIONS[nearest.index(max(nearest))][0]


def nearest_group(point, groups):
    best, best_group = float("inf"), None
    for number, places in groups.items():
        value = group_distance(point, places, best)
        if value < best:
            best, best_group = value, number
    return best, best_group


# CHECKS

class Checker:
    def __init__(self):
        self.faults = []

    def fail(self, message):
        self.faults.append(message)
        print(f"FAIL  {message}")


def signal_pins(cells, master, direction):
    cell = cells[master]
    return [pin for pin, way in cell["pins"].items()
            if way == direction and cell["use"].get(pin, "SIGNAL") not in ("POWER", "GROUND")]


def connections(design, check, unused, spares, cells):
    """Checks the spares' wiring and returns the spares in use, with the reason."""
    pin_net = {}
    for net, ends in design["nets"].items():
        for comp, pin in ends:
            pin_net[(comp, pin)] = net
    in_use = {}

    def others(net, name):
        return [end for end in design["nets"].get(net, []) if end[0] != name]

    for name, (number, role, comp) in sorted(spares.items()):
        master = comp["master"]
        if master not in cells:
            continue
        low = f"spare_g{number}_lo"
        reasons = []
        for pin in signal_pins(cells, master, "INPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                check.fail(f"wiring: {name}/{pin} is unconnected, a spare input must be tied")
            elif net != low:
                reasons.append(f"{pin} on {net}")
        for pin in signal_pins(cells, master, "OUTPUT"):
            net = pin_net.get((name, pin))
            if role == "tielo":
                if net != low:
                    check.fail(f"wiring: {name}/{pin} drives {net or 'nothing'}, not {low}")
                    continue
                foreign = [end for end in others(net, name)
                           if end[0] == "PIN" or spares.get(end[0], (None,))[0] != number]
                if foreign:
                    reasons.append(f"{low} reaches {'/'.join(foreign[0])}")
            elif net is not None and others(net, name):
                reasons.append(f"{pin} drives {net}")
            elif role == "tiehi" and net not in (None, f"spare_g{number}_hi"):
                check.fail(f"wiring: {name}/{pin} is on {net}, not spare_g{number}_hi")
        if reasons:
            in_use[name] = reasons
            if unused:
                check.fail(f"unused: {name} is wired into the design ({', '.join(reasons[:3])})")
    return in_use


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(
        description="Spare groups of a routed top: their mix, share, wiring and reach to every register.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF, repeated (default: the kit's R, L and SL cell LEFs)")
    parser.add_argument("--distance", type=float, default=40.0,
                        help="largest Manhattan distance in um from a register to a complete group")
    parser.add_argument("--share-min", type=float, default=1.5, help="least spare share of the own cells, in percent")
    parser.add_argument("--share-max", type=float, default=3.0, help="largest spare share of the own cells, in percent")
    parser.add_argument("--unused", action="store_true",
                        help="the base layers before any metal change: every spare input on its group's tie-low "
                             "net, every output open, and no other load on the group's tie nets. Without it, "
                             "spares wired into the design are listed and the groups are judged as placed")
    args = parser.parse_args()
    args.lef = args.lef or [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            print(f"spares: FAIL, no file {path}")
            return 1
    try:
        cells = read_lefs(args.lef)
        design = read_def(args.def_file)
    except (InputError, ValueError, IndexError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    check = Checker()
    dbu = design["dbu"]

    # CLASSES
    # Own cells are the top's standard cells other than spares and physical cells: logic,
    # registers, clock gates, tie cells, and the buffers of the tree, repair and ports.
    spares = {}
    own = 0
    physical = Counter()
    macros = Counter()
    registers = []
    for name, comp in design["components"].items():
        master = comp["master"]
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in ROLES:
                check.fail(f"names: {name} is not spare_g<N>_<role> with a known role")
                continue
            spares[name] = (int(match.group(1)), match.group(2), comp)
        elif master not in cells:
            macros[master] += 1
        elif PHYSICAL.match(master) or any(word in cells[master]["class"].split() for word in PHYSICAL_CLASSES):
            family = PHYSICAL.match(master)
            physical[family.group(1) if family else master] += 1
        else:
            own += 1
            if REGISTER.match(master):
                registers.append((name, comp))

    # MIX
    groups = {}
    roles = Counter()
    masters = Counter()
    for name, (number, role, comp) in spares.items():
        roles[role] += 1
        masters[comp["master"]] += 1
        if comp["master"] != ROLES[role]:
            check.fail(f"masters: {name} is {comp['master']}, wanted {ROLES[role]}")
        if comp["x"] is None:
            check.fail(f"placed: {name} is not placed")
            continue
        groups.setdefault(number, {})[role] = centre(comp, cells, dbu) if comp["master"] in cells else None

    complete = {}
    for number, members in sorted(groups.items()):
        missing = [label for label, choices in FUNCTIONS if not any(members.get(role) for role in choices)]
        if "tielo" not in members:
            missing.append("tie-low cell")
        if missing:
            check.fail(f"groups: spare_g{number} has no {', '.join(missing)}")
            continue
        complete[number] = [[members[role] for role in choices if members.get(role)] for _, choices in FUNCTIONS]

    print(f"{'role':<8} {'master':<22} {'cells':>6}")
    for role, master in ROLES.items():
        print(f"{role:<8} {master:<22} {roles[role]:>6}")
    wrong = sorted(master for master in masters if master not in ROLES.values())
    for master in wrong:
        print(f"{'':<8} {master:<22} {masters[master]:>6}")
    print(f"groups {len(groups)}, complete {len(complete)}, spare cells {len(spares)}")
    print(f"not counted: physical {', '.join(f'{k} {v}' for k, v in sorted(physical.items())) or 'none'}; "
          f"macros {', '.join(f'{k} {v}' for k, v in sorted(macros.items())) or 'none'}")

    # SHARE
    # Synthesis names its cells with a leading underscore or after the RTL's hierarchy, so the
    # rest came from layout (tree, repair, hold and port buffers). The split is a note only.
    synthesized = sum(1 for name, comp in design["components"].items()
                      if not name.startswith(SPARE_PREFIX) and comp["master"] in cells
                      and not PHYSICAL.match(comp["master"])
                      and not any(word in cells[comp["master"]]["class"].split() for word in PHYSICAL_CLASSES)
                      and (name.startswith("_") or "." in name or "$" in name))
    print(f"own cells {own}: {synthesized} named by synthesis, {own - synthesized} added by layout")
    share = 100.0 * len(spares) / own if own else 0.0
    print(f"share {share:.2f}% ({len(spares)} spares against {own} own cells), band {args.share_min:g} "
          f"to {args.share_max:g}%")
    if not groups:
        check.fail("groups: the top holds no spare group")
    if not args.share_min <= share <= args.share_max:
        check.fail(f"share: {share:.2f}% of the own cells, outside {args.share_min:g} to {args.share_max:g}%")

    # WIRING
    in_use = connections(design, check, args.unused, spares, cells)
    if not args.unused:
        print(f"spares in use {len(in_use)}")
        for name, reasons in sorted(in_use.items()):
            print(f"in use  {name}: {', '.join(reasons)}")

    # REACH
    kinds = Counter(re.sub(r"x\w*_ASAP7_75t_\w+$", "", comp["master"]) for _, comp in registers)
    print(f"registers {len(registers)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")
    if not registers:
        check.fail("registers: the top holds no register to check")
    worst = (-1.0, None, None, None)
    far = []
    if registers and not complete:
        check.fail("reach: no complete group, so no register has one within reach")
    for name, comp in registers if complete else []:
        if comp["x"] is None:
            check.fail(f"placed: register {name} is not placed")
            continue
        point = centre(comp, cells, dbu)
        value, number = nearest_group(point, complete)
        if value > worst[0]:
            worst = (value, name, number, point)
        if value > args.distance:
            far.append((value, name, number, point))

    def where(value, name, number, point):
        return (f"{name} at {value:.1f} um from spare_g{number} "
                f"(its {farthest_function(point, complete[number])} is the farthest)")

    if worst[1]:
        print(f"worst register {where(*worst)}")
    for entry in sorted(far, reverse=True)[:10]:
        check.fail(f"reach: {where(*entry)}, limit {args.distance:g} um")
    if len(far) > 10:
        check.fail(f"reach: {len(far)} registers in all beyond {args.distance:g} um")

    # A later fix can use only the cells that are still free, so their reach is given too.
    if not args.unused and in_use:
        free = {}
        for number in complete:
            places = [[groups[number][role] for role in choices
                       if groups[number].get(role) and f"spare_g{number}_{role}" not in in_use]
                      for _, choices in FUNCTIONS]
            if all(places):
                free[number] = places
        reach = max((nearest_group(centre(comp, cells, dbu), free)[0] for _, comp in registers
                     if comp["x"] is not None), default=float("inf"))
        print(f"note  {len(free)} groups complete in free cells, worst register {reach:.1f} um from one")

    summary = (f"{len(groups)} groups ({len(complete)} complete), {len(spares)} spares, {share:.2f}% of "
               f"{own} own cells, {len(registers)} registers, worst {max(worst[0], 0.0):.1f} um")
    if not args.unused:
        summary += f", {len(in_use)} in use"
    print(f"spares: {'FAIL' if check.faults else 'PASS'} {summary}")
    return 1 if check.faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"spares: FAIL, the check stopped on {type(error).__name__}: {error}")
        raise
