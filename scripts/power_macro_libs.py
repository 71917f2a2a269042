#!/usr/bin/env python3
import argparse
import os
import re
import sys

# OpenSTA propagates activity from the roots of the timing graph and never through a clock to
# output arc, so the cone behind a memory's read data keeps no activity at all, even where the
# simulation gave one. The copies written here drop the arcs into the memories' outputs, which
# makes those outputs roots that take their simulated activity. They serve power analysis only.


def fail(message):
    print(f"power_macro_libs: {message}", file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces")


def strip_output_arcs(text):
    removed = 0
    result = []
    position = 0
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\w+\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        body = text[match.start():end]
        if re.search(r"direction\s*:\s*output\s*;", body):
            pieces = []
            cursor = 0
            for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                if arc.start() < cursor:
                    continue
                arc_end = group_end(body, arc.end() - 1)
                pieces.append(body[cursor:arc.start()])
                cursor = arc_end
                removed += 1
            pieces.append(body[cursor:])
            body = "".join(pieces)
        result.append(text[position:match.start()])
        result.append(body)
        position = end
    result.append(text[position:])
    return "".join(result), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    for path in args.lib:
        text, removed = strip_output_arcs(open(path).read())
        if removed == 0:
            fail(f"no arc into an output in {path}")
        with open(os.path.join(args.out_dir, os.path.basename(path)), "w") as out:
            out.write(text)
        print(f"power_macro_libs: {os.path.basename(path)} without {removed} output arcs")


if __name__ == "__main__":
    main()
