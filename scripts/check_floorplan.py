#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

ROW_LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Spare cells wait in the base layers for a metal-only fix. The SLVT share leaves out every
# top-level instance under the spare prefix, as the spares are all RVT and would only dilute it.
SPARE_PREFIX = "spare_"

# A spare flop is left off the chains only while CLK, D, SE and SI are all on its own group's
# tie-low net (spare_g<N>_lo), as then it has no function. A metal fix that moves any of them
# makes it a design flop, which must be on a chain like any other.
SPARE_FLOP = re.compile(r"spare_g(\d+)_")
SPARE_FLOP_INPUTS = ("CLK", "D", "SE", "SI")


# READING

def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Cell sizes and the direction of each cell pin."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_pins": {}}
    with open(path) as text:
        content = text.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count * step))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", content, re.M | re.S)
        return match.group(1).split(";") if match else []

    for statement in section("COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][plain(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        special = "+ SPECIAL" in match.group(3) or re.search(r"USE (POWER|GROUND)", match.group(3))
        record = {"net": plain(match.group(2)), "layer": layer.group(1) if layer else None,
                  "x": int(place.group(1)) if place else None, "y": int(place.group(2)) if place else None}
        target = design["special_pins"] if special else design["pins"]
        target.setdefault(plain(match.group(1)), []).append(record)
    for statement in section("NETS"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["nets"][plain(match.group(1))] = [(plain(a), plain(b)) for a, b in ends]
    return design


def read_netlist_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    instances = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in skip:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


# CHECKS

class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, item, detail):
        if condition:
            self.passes += 1
            print(f"pass  {item}: {detail}")
        else:
            self.failures += 1
            print(f"FAIL  {item}: {detail}")


def um(value, design):
    return value / design["dbu"]


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def check_utilization(check, design, sizes, args, settings):
    x0, y0, x1, y1 = design["die"]
    die_width = um(x1 - x0, design)
    if "PARTITION_WIDTH" in settings:
        width = float(settings["PARTITION_WIDTH"])
        check.expect(abs(die_width - width) < 0.01, "outline width", f"{die_width:.3f} um, set {width} um")

    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
    core_area = sum(um(end - x, design) * row_height for x, _, end in design["rows"])
    netlist = read_netlist_instances(args.netlist)
    missing = [m for m in netlist.values() if scan_twin(m) not in sizes]
    check.expect(not missing, "cell sizes", f"{len(missing)} netlist cells without a LEF size")
    if missing:
        return
    netlist_area = sum(sizes[scan_twin(m)][0] * sizes[scan_twin(m)][1] for m in netlist.values())
    tap_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                   for c in design["components"].values() if c["master"].startswith("TAPCELL"))
    target = float(settings["TARGET_UTILIZATION"])
    outline_share = (netlist_area + tap_area) / core_area
    check.expect(abs(outline_share - target) <= 0.005, "utilization",
                 f"{100 * outline_share:.1f}% of the core for the netlist after scan with taps, target {100 * target:.0f}%")

    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                      if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    print(f"note  placed utilization {100 * placed_area / core_area:.1f}% with repair buffers, core {core_area:.1f} um2")


def check_placement(check, design, sizes, halo):
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, "placed", f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    macros = [(n, c) for n, c in design["components"].items()
              if c["master"] in sizes and sizes[c["master"]][1] > 1.0]
    rows_y = sorted({y for _, y, _ in design["rows"]})
    core_x0 = min(x for x, _, _ in design["rows"])
    core_x1 = max(end for _, _, end in design["rows"])
    outside = []
    inside_keepout = []
    for name, comp in design["components"].items():
        if comp["x"] is None or (name, comp) in macros or comp["master"] not in sizes:
            continue
        if sizes[comp["master"]][1] > 1.0:
            continue
        x, y = um(comp["x"], design), um(comp["y"], design)
        width = sizes[comp["master"]][0]
        if x < um(core_x0, design) - 1e-6 or x + width > um(core_x1, design) + 1e-6 or comp["y"] not in rows_y:
            outside.append(name)
        for macro_name, macro in macros:
            mx, my = um(macro["x"], design), um(macro["y"], design)
            mw, mh = sizes[macro["master"]]
            if macro["orient"] in ("E", "W", "FE", "FW"):
                mw, mh = mh, mw
            if x + width > mx - halo and x < mx + mw + halo and y + 0.27 > my - halo and y < my + mh + halo:
                inside_keepout.append((name, macro_name))
    check.expect(not outside, "core", f"{len(outside)} cells off the rows {outside[:3]}")
    check.expect(not inside_keepout, "keep-outs",
                 f"{len(inside_keepout)} cells within {halo} um of a macro {inside_keepout[:3]}")


def pin_side(design, pin):
    x0, y0, x1, y1 = design["die"]
    if pin["y"] is None:
        return "none"
    if pin["y"] >= y1 - design["dbu"]:
        return "north"
    if pin["y"] <= y0 + design["dbu"]:
        return "south"
    if pin["x"] <= x0 + design["dbu"]:
        return "west"
    if pin["x"] >= x1 - design["dbu"]:
        return "east"
    return "inside"


def check_pins(check, design, rules, max_layer):
    x0, _, x1, _ = design["die"]
    centre = (x0 + x1) / 2
    placed = {}
    for name, records in design["pins"].items():
        placed[name] = records[0]
    layer_limit = ROW_LAYER_ORDER.index(max_layer)
    high = [n for n, p in placed.items() if p["layer"] and ROW_LAYER_ORDER.index(p["layer"]) > layer_limit]
    check.expect(not high, "pin layers", f"{len(high)} pins above {max_layer}")
    for label, patterns, side, span in rules:
        names = [n for n in placed if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        wrong = [n for n in names if pin_side(design, placed[n]) != side]
        detail = f"{len(names)} pins on the {side} edge"
        if span:
            low, high_end = span
            off = [n for n in names if not (centre + low * design["dbu"] <= placed[n]["x"] <= centre + high_end * design["dbu"])]
            wrong += off
            detail += f", {low:+g} to {high_end:+g} um from the centre"
        check.expect(names and not wrong, f"pins {label}", detail + (f"; wrong: {wrong[:4]}" if wrong else ""))
    missing = [n for n, p in placed.items() if pin_side(design, p) in ("none", "inside")]
    check.expect(not missing, "pins placed", f"{len(missing)} ports without an edge pin {missing[:4]}")


def check_supply_pins(check, design, layer):
    for net in ("VDD", "VSS"):
        layers = {r["layer"] for r in design["special_pins"].get(net, [])}
        check.expect(layers == {layer}, f"supply pins {net}", f"on {sorted(layers) or 'nothing'}, wanted {layer}")


def check_chains(check, design, directions, settings):
    components = design["components"]
    pin_nets = {}
    for net, ends in design["nets"].items():
        for comp, pin in ends:
            pin_nets[(comp, pin)] = net
    port_nets = {}
    for name, records in design["pins"].items():
        port_nets[name] = records[0]["net"]

    drivers = {}
    for net, ends in design["nets"].items():
        for comp, pin in ends:
            if comp != "PIN" and directions.get((components.get(comp, {}).get("master"), pin)) == "OUTPUT":
                drivers[net] = comp

    pins_of = {}
    for (comp, pin), net in pin_nets.items():
        pins_of.setdefault(comp, []).append((pin, net))

    clock_ports = settings["SCAN_CLOCK_PORTS"].split()

    def roots(net):
        found, pending, seen = set(), [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for comp, pin in design["nets"].get(current, []):
                if comp == "PIN" and pin in clock_ports:
                    found.add(pin)
            driver = drivers.get(current)
            if driver is None:
                continue
            master = components[driver]["master"]
            if (driver, "CLK") in pin_nets:
                pending.append(pin_nets[(driver, "CLK")])
                continue
            for pin, pin_net in pins_of.get(driver, []):
                if directions.get((master, pin)) == "INPUT":
                    pending.append(pin_net)
        return found

    spares = set()
    for name, comp in components.items():
        match = SPARE_FLOP.match(name)
        if comp["master"].startswith("SDFH") and match and all(
                pin_nets.get((name, pin)) == f"spare_g{match.group(1)}_lo" for pin in SPARE_FLOP_INPUTS):
            spares.add(name)
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")} - spares
    plain_flops = [n for n, c in components.items() if re.match(r"DFF[HL]Q", c["master"])]
    check.expect(not plain_flops, "scan flops", f"{len(scan_flops)} SDFH, {len(plain_flops)} plain DFF left")

    sync_first = settings.get("SCAN_SYNC_FIRST", "")
    si_of_net = {}
    for (comp, pin), net in pin_nets.items():
        if pin == "SI" and comp in scan_flops:
            si_of_net.setdefault(net, []).append(comp)

    # Repair may put buffers and inverters between a stage and the next scan input.
    def through_buffers(net):
        nets, pending = [], [net]
        while pending:
            current = pending.pop()
            if current is None or current in nets:
                continue
            nets.append(current)
            for comp, pin in design["nets"].get(current, []):
                master = components.get(comp, {}).get("master", "")
                if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    pending.append(pin_nets.get((comp, "Y")))
        return nets

    chained = set()
    for entry in settings["SCAN_CHAINS"].split():
        index, root = entry.split(":")
        net = port_nets.get(f"scan_in[{index}]")
        order = []
        ends_at_port = False
        while net is not None:
            reached = through_buffers(net)
            if any(("PIN", f"scan_out[{index}]") in design["nets"].get(n, []) for n in reached):
                ends_at_port = True
            loads = [flop for n in reached for flop in si_of_net.get(n, [])]
            if len(loads) != 1 or loads[0] in order:
                break
            order.append(loads[0])
            net = pin_nets.get((loads[0], "QN"))
        check.expect(order and ends_at_port, f"chain {index}",
                     f"{len(order)} flops from scan_in[{index}] to scan_out[{index}]" +
                     ("" if ends_at_port else ", broken before scan_out"))
        domains = {frozenset(roots(pin_nets.get((flop, "CLK")))) for flop in order}
        check.expect(domains == {frozenset([root])}, f"chain {index} clock",
                     f"clocked from {sorted(set().union(*domains)) if domains else 'nothing'}, wanted {root}")
        if order:
            check.expect(not fnmatch.fnmatchcase(order[-1], sync_first), f"chain {index} end",
                         f"ends on {order[-1]}")
        chained.update(order)
    loose = scan_flops - chained
    check.expect(not loose, "chains complete", f"{len(loose)} scan flops on no chain {sorted(loose)[:3]}")
    if spares:
        print(f"note  {len(spares)} spare flops left off the chains")


def check_vt(check, design):
    cells = [c["master"] for n, c in design["components"].items()
             if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith(("FILLER", "DECAP", "TAPCELL"))
             and not n.startswith(SPARE_PREFIX)]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    check.expect(share <= 0.25, "slvt", f"{100 * share:.1f}% of {len(cells)} cells, at most 25%")


def check_top_macros(check, design, sizes, settings):
    components = design["components"]
    lanes = []
    for lane in range(8):
        name = f"u_lane{lane}"
        comp = components.get(name)
        check.expect(comp is not None and comp["status"] == "FIXED", f"partition {name}", "placed and fixed" if comp else "missing")
        if comp:
            lanes.append((lane, comp))
    xs = [c["x"] for _, c in lanes]
    check.expect(xs == sorted(xs), "partition order", "u_lane0 to u_lane7 from west to east")
    width = sizes.get("pte_lane", (0, 0))[0]
    channels = [um(b - a, design) - width for a, b in zip(xs, xs[1:])]
    limit = float(settings["CHANNEL_WIDTH"])
    plain_channels = channels[:3] + channels[4:]
    check.expect(all(c <= limit + 0.01 for c in plain_channels), "channels",
                 f"{', '.join(f'{c:.1f}' for c in channels)} um, plain ones at most {limit} um")
    top = design["die"][3]
    north = [l for l, c in lanes if top - (c["y"] + sizes["pte_lane"][1] * design["dbu"]) > float(settings["DIE_EDGE"]) * design["dbu"] + design["dbu"]]
    check.expect(not north, "partitions north", f"{len(north)} partitions away from the north edge")

    regfiles = sorted((c["x"], n, c) for n, c in components.items() if c["master"] == "fakeregfile_64x64")
    check.expect(len(regfiles) == 8, "regfiles", f"{len(regfiles)} of 8")
    for rank, (_, name, comp) in enumerate(regfiles):
        wanted = "FN" if rank < 4 else "N"
        check.expect(comp["orient"] == wanted, f"regfile {name}", f"orientation {comp['orient']}, wanted {wanted}")
    rams = [(n, c) for n, c in components.items() if c["master"] == "fakeram_256x128"]
    check.expect(len(rams) == 1 and rams[0][1]["orient"] == "N", "matcher RAM",
                 f"{[(n, c['orient']) for n, c in rams]}, wanted one upright R0")
    if rams and len(lanes) == 8:
        x = rams[0][1]["x"]
        lane3_end = lanes[3][1]["x"] + width * design["dbu"]
        check.expect(lane3_end <= x and x + sizes["fakeram_256x128"][0] * design["dbu"] <= lanes[4][1]["x"],
                     "matcher column", "the 256x128 stands between lanes 3 and 4")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["pte_lane", "pte_top"], required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    # Without paths, the level's placed build and the kit's LEFs as the flow uses them.
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    results = os.path.join(root, "build", args.level, "results")
    args.def_file = args.def_file or os.path.join(results, "3_place.def")
    args.netlist = args.netlist or os.path.join(results, "1_2_yosys.v")
    args.config = args.config or os.path.join(root, "flow", args.level, "config.mk")
    if not args.lef:
        lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        args.lef = [os.path.join(lef, name) for name in (
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
        if args.level == "pte_top":
            args.lef += [os.path.join(lef, "fakeregfile_64x64.lef"), os.path.join(lef, "fakeram_256x128.lef"),
                         os.path.join(root, "build", "pte_lane", "abstract", "pte_lane.lef")]
    for path in [args.def_file, args.netlist, args.config] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL  inputs: no file {path}")
            return 1

    settings = read_config(args.config)
    sizes, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    check = Checker()

    max_layer = settings.get("MAX_ROUTING_LAYER")
    wanted_layer = "M6" if args.level == "pte_lane" else "M7"
    check.expect(max_layer == wanted_layer, "routing layers", f"M2 to {max_layer}, wanted up to {wanted_layer}")

    if args.level == "pte_lane":
        check_utilization(check, design, sizes, args, settings)
        check_placement(check, design, sizes, 0.0)
        check_pins(check, design, [
            ("lane", ["lane_*"], "north", None),
            ("core_clk", ["core_clk"], "south", (-1.0, 1.0)),
            ("record", ["rec_*"], "south", (-1e9, 0.0)),
            ("configuration", ["cfg_*", "core_rst_n", "core_lane_en", "core_time*"], "south", (0.0, 1e9)),
            ("scan", ["scan_*", "test_mode"], "south", (0.0, 1e9)),
        ], "M6")
        check_supply_pins(check, design, "M6")
    else:
        halo = float(settings.get("MACRO_ROWS_HALO_X", "2"))
        check_placement(check, design, sizes, halo - 0.01)
        check_top_macros(check, design, sizes, settings)
        check_pins(check, design, [
            ("lane", ["lane_*"], "north", None),
            ("core", ["core_clk", "core_rst_n"], "south", (-10.0, 10.0)),
            ("trigger", ["trig_*"], "south", (-60.0, 60.0)),
            ("AHB-Lite", ["ahb_*", "hclk", "hresetn"], "south", (-1e9, 0.0)),
            ("scan", ["scan_*", "test_mode"], "south", (0.0, 1e9)),
        ], "M7")
    check_chains(check, design, directions, settings)
    check_vt(check, design)

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures or not check.passes else 0


if __name__ == "__main__":
    sys.exit(main())
