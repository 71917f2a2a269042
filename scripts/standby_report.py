#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PARTITIONS = ["top"] + [f"lane{lane}" for lane in range(8)]
ENABLED = ["lane0", "lane1"]
DISABLED = [f"lane{lane}" for lane in range(2, 8)]

# A gated clock tree keeps its leakage and the internal power of cells whose inputs are held.
# Its dynamic power in a disabled lane must stay below this share of an enabled lane's.
STOPPED_SHARE = 0.01

LANE_REGFILE = re.compile(r"^g_band\\?\[(\d+)\\?\]\.u_deskew_rf\.u_macro$")


def fail(message):
    print(f"standby_report: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                for key in ("cells", "internal_w", "switching_w", "leakage_w", "total_w"):
                    row[key] = float(row[key])
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row in {path}: {row}")
            rows.append(row)
    found = {row["partition"] for row in rows}
    if found != set(PARTITIONS):
        fail(f"{path} has partitions {sorted(found)}")
    return rows


def power(rows, partitions, group=None, clock=None, field="total_w"):
    """Microwatts over the matching rows, averaged over the partitions."""
    total = sum(row[field] for row in rows if row["partition"] in partitions
                and (group is None or row["group"] == group)
                and (clock is None or row["clock"] == clock))
    return total * 1e6 / len(partitions)


def dynamic(rows, partitions, group=None, clock=None):
    return (power(rows, partitions, group, clock, "internal_w") + power(rows, partitions, group, clock, "switching_w"))


def split_table(title, rows):
    lines = [title, "", f"{'partition':<10} {'clock tree':>11} {'registers':>10} {'memories':>9} {'rest':>9}"
             f" {'leakage':>9} {'total':>9}"]
    for name in PARTITIONS + ["all"]:
        partitions = PARTITIONS if name == "all" else [name]
        scale = len(partitions)
        values = [power(rows, partitions, group) * scale for group in ("clock_tree", "registers", "memories", "rest")]
        values += [power(rows, partitions, field="leakage_w") * scale, power(rows, partitions) * scale]
        lines.append(f"{name:<10} " + " ".join(f"{value:{width}.1f}" for value, width in
                                                 zip(values, (11, 10, 9, 9, 9, 9))))
    return lines


def lane_table(two, all_lanes):
    columns = [("disabled", two, DISABLED), ("enabled", two, ENABLED), ("all enabled", all_lanes, PARTITIONS[1:])]
    parts = [
        ("lane_clk tree", "clock_tree", "lane_clk"),
        ("lane_clk registers", "registers", "lane_clk"),
        ("core_clk tree", "clock_tree", "core_clk"),
        ("core_clk registers", "registers", "core_clk"),
        ("other cells", "rest", None),
    ]
    lines = ["One partition in each run (uW, averaged over its lanes)", "",
             f"{'':<20} " + " ".join(f"{name:>12}" for name, _, _ in columns)]
    for label, group, clock in parts:
        lines.append(f"{label:<20} " + " ".join(f"{power(rows, lanes, group, clock):12.1f}"
                                                  for _, rows, lanes in columns))
    lines.append(f"{'of which leakage':<20} " + " ".join(f"{power(rows, lanes, field='leakage_w'):12.1f}"
                                                        for _, rows, lanes in columns))
    lines.append(f"{'total':<20} " + " ".join(f"{power(rows, lanes):12.1f}" for _, rows, lanes in columns))
    return lines


def top_tables(two, all_lanes):
    regions = ["trunk", "matcher"] + [f"band{lane}" for lane in range(8)]
    lines = ["Top clock tree and registers by regional gate (uW)", "",
             f"{'region':<12} {'lanes 0, 1':>11} {'all lanes':>11}"]
    for region in regions:
        values = [sum(power(rows, ["top"], group, f"core_clk/{region}") for group in ("clock_tree", "registers"))
                  for rows in (two, all_lanes)]
        lines.append(f"{'core ' + region:<12} {values[0]:11.1f} {values[1]:11.1f}")
    for clock in ("lane_clk", "hclk"):
        values = [sum(power(rows, ["top"], group, clock) for group in ("clock_tree", "registers"))
                  for rows in (two, all_lanes)]
        lines.append(f"{clock:<12} {values[0]:11.1f} {values[1]:11.1f}")
    lines += ["", "Memories (uW)", "", f"{'instance':<32} {'lanes 0, 1':>11} {'all lanes':>11}"]
    names = sorted({row["clock"] for row in two if row["group"] == "memories"})
    for name in names:
        values = [power(rows, ["top"], "memories", name) for rows in (two, all_lanes)]
        lines.append(f"{name:<32} {values[0]:11.1f} {values[1]:11.1f}")
    return lines


def memory_clocks(path):
    """Clock pins of the memories, as standby_power.tcl writes them beside the group table."""
    if not path.is_file():
        fail(f"missing {path}")
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        fail(f"no memory clock pins in {path}")
    lines = ["Memory clock pins, lanes 0 and 1 enabled (edges per ns)", "",
             f"{'pin':<40} {'clock':<10} {'edges':>7} {'duty':>6}  origin"]
    for row in rows:
        try:
            density = float(row["density_per_ns"])
            duty = float(row["duty"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed row in {path}: {row}")
        lines.append(f"{row['instance'] + '/' + row['pin']:<40} {row['clock']:<10} {density:7.3f} {duty:6.3f}  "
                     f"{row['origin']}")
    return lines


def regfile_power(rows):
    """Power of each lane's 64x64 at the top, in uW, by lane."""
    found = {}
    for row in rows:
        match = LANE_REGFILE.match(row["clock"])
        if row["partition"] == "top" and row["group"] == "memories" and match:
            found[int(match.group(1))] = row["total_w"] * 1e6
    missing = [lane for lane in range(8) if lane not in found]
    if missing:
        fail(f"no 64x64 found for lanes {missing}")
    return found


def targets(args, two, all_lanes):
    """Lines of the targets that were given, and whether all of them are met."""
    lines = []
    met = True

    def judge(label, value_mw, limit_mw):
        nonlocal met
        verdict = "PASS" if value_mw <= limit_mw else "FAIL"
        met = met and verdict == "PASS"
        lines.append(f"target {label}: {value_mw:.3f} mW, at most {limit_mw:.3f} mW, {verdict}")

    if args.disabled_regfile_mw is not None:
        regfiles = regfile_power(two)
        for lane in sorted(int(name[4:]) for name in DISABLED):
            judge(f"lane {lane} 64x64, lane disabled", regfiles[lane] / 1000.0, args.disabled_regfile_mw)
    if args.two_lanes_mw is not None:
        judge("block, lanes 0 and 1 enabled", power(two, PARTITIONS) * len(PARTITIONS) / 1000.0, args.two_lanes_mw)
    if args.all_lanes_mw is not None:
        judge("block, all eight lanes enabled", power(all_lanes, PARTITIONS) * len(PARTITIONS) / 1000.0,
              args.all_lanes_mw)
    return lines, met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--two", required=True)
    parser.add_argument("--all", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--disabled-regfile-mw", type=float, help="limit for each disabled lane's 64x64")
    parser.add_argument("--two-lanes-mw", type=float, help="limit for the block with lanes 0 and 1 enabled")
    parser.add_argument("--all-lanes-mw", type=float, help="limit for the block with all eight lanes enabled")
    args = parser.parse_args()

    two = read(args.two)
    all_lanes = read(args.all)
    known = {(row["partition"], row["group"], row["clock"]) for row in two + all_lanes}
    expected = [(lane, group, clock) for lane in PARTITIONS[1:] for group in ("clock_tree", "registers")
                for clock in ("core_clk", "lane_clk")]
    expected += [("top", group, f"core_clk/{region}") for group in ("clock_tree", "registers")
                 for region in ["trunk", "matcher"] + [f"band{lane}" for lane in range(8)]]
    for partition, group, clock in expected:
        if (partition, group, clock) not in known:
            fail(f"no {group} on {clock} in {partition}")

    lines = split_table("Lanes 0 and 1 enabled (uW)", two) + [""]
    lines += split_table("All eight lanes enabled (uW)", all_lanes) + [""]
    lines += lane_table(two, all_lanes) + [""]
    lines += top_tables(two, all_lanes) + [""]
    lines += memory_clocks(Path(args.two).with_suffix(".clocks.tsv")) + [""]

    # GATE CHECK
    stopped = max(dynamic(two, [lane], "clock_tree", "core_clk") for lane in DISABLED)
    running = min(dynamic(two, [lane], "clock_tree", "core_clk") for lane in ENABLED)
    verdict = "stopped" if running > 0 and stopped < STOPPED_SHARE * running else "NOT STOPPED"
    lines.append(f"core_clk tree dynamic power: at most {stopped:.2f} uW in a disabled lane, at least "
                 f"{running:.2f} uW in an enabled one ({verdict}, limit {STOPPED_SHARE:.0%})")

    # TARGETS
    target_lines, met = targets(args, two, all_lanes)
    if target_lines:
        lines += [""] + target_lines + [f"standby targets: {'PASS' if met else 'FAIL'}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "stopped" or not met:
        sys.exit(1)


if __name__ == "__main__":
    main()
