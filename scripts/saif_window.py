#!/usr/bin/env python3
import argparse
import re
import sys

# Verilator's SAIF writer counts the duration from time 0 even when the dump starts later, and it
# writes every top scope, packages included, where readers take one. The copy keeps the bench's
# scope and the window's own duration. Toggle counts and high times already cover only the window.


def fail(message):
    print(f"saif_window: {message}", file=sys.stderr)
    sys.exit(1)


def depth_change(line):
    line = line.replace("\\(", "").replace("\\)", "")
    return line.count("(") - line.count(")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    depth = 0
    keep = True
    kept = 0
    duration = None
    with open(args.saif) as saif, open(args.out, "w") as out:
        for line in saif:
            if depth == 1 and line.lstrip().startswith("(INSTANCE "):
                keep = line.split()[1] == args.scope
                kept += keep
            match = re.match(r"^\(DURATION (\d+)\)$", line.strip())
            if match and depth == 1:
                duration = int(match.group(1))
                line = f"(DURATION {args.end_ps - args.start_ps})\n"
            elif depth == 1 and line.startswith("(TIMESCALE") and line.strip() != "(TIMESCALE 1ps)":
                fail(f"{line.strip()} in {args.saif}, expected 1ps")
            if keep or depth == 0:
                out.write(line)
            depth += depth_change(line)
            if depth == 1:
                keep = True
    if depth != 0:
        fail(f"unbalanced parentheses in {args.saif}")
    if duration != args.end_ps:
        fail(f"{args.saif} lasts {duration} ps, the run ended at {args.end_ps} ps")
    if kept != 1:
        fail(f"{kept} top scopes named {args.scope} in {args.saif}")
    print(f"saif_window: {args.out} covers {args.end_ps - args.start_ps} ps under {args.scope}")


if __name__ == "__main__":
    main()
