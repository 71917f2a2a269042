#!/usr/bin/env python3

import argparse
import math
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
TAP_MASTER = "TAPCELL_ASAP7_75t_R"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path):
    """Masters of the instances in a flat netlist, by instance name."""
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in skip:
                cells[match.group(2)] = match.group(1)
    return cells


def scan_twin(master):
    """The scan flop that replaces a plain flop, or the master itself."""
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return master


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def partition_outline(args, sizes):
    cells = netlist_cells(args.netlist)
    missing = sorted({m for m in cells.values() if scan_twin(m) not in sizes})
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(missing[:5])}")
    cell_area = sum(sizes[scan_twin(m)][0] * sizes[scan_twin(m)][1] for m in cells.values())

    # Taps stand in every row, at both ends and every second tap distance along it.
    core_width = math.floor((args.width - 2 * args.margin) / SITE_WIDTH) * SITE_WIDTH
    tap_width, _ = sizes[TAP_MASTER]
    taps_per_row = 2 + math.ceil(core_width / (2 * args.tap_distance))
    core_height = cell_area / (args.utilization * core_width - taps_per_row * tap_width)
    core_height = round(core_height / ROW_HEIGHT) * ROW_HEIGHT

    die_width = args.width
    die_height = core_height + 2 * args.margin
    rows = round(core_height / ROW_HEIGHT)
    used = cell_area + rows * taps_per_row * tap_width * ROW_HEIGHT
    print(f"outline: {len(cells)} cells after scan, {cell_area:.1f} um2, "
          f"core {core_width:.3f} x {core_height:.3f} um at {100 * used / (core_width * core_height):.1f}%")
    return (die_width, die_height), (args.margin, args.margin, args.margin + core_width, args.margin + core_height)


def top_outline(args, sizes):
    block_width, block_height = sizes[args.block]
    die_width = 2 * args.edge + 8 * block_width + 6 * args.channel + args.column
    die_height = 2 * args.edge + block_height + args.band
    die_width = snap(die_width, SITE_WIDTH)
    die_height = snap(die_height, 2 * ROW_HEIGHT)
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, "
          f"ratio {die_width / die_height:.2f}, partitions {block_width} x {block_height} um")
    core = (args.margin, args.margin, die_width - args.margin, die_height - args.margin)
    return (die_width, die_height), core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--width", type=float)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--block")
    parser.add_argument("--edge", type=float)
    parser.add_argument("--channel", type=float)
    parser.add_argument("--column", type=float)
    parser.add_argument("--band", type=float)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    if args.level == "partition":
        die, core = partition_outline(args, sizes)
    else:
        die, core = top_outline(args, sizes)

    with open(args.output, "w") as out:
        out.write("0 0 " + " ".join(f"{value:.3f}" for value in die) + "\n")
        out.write(" ".join(f"{value:.3f}" for value in core) + "\n")


if __name__ == "__main__":
    main()
