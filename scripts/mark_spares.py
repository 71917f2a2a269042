"""Marks the spare groups on a layout picture: a yellow box round each group, and a white
square on each spare that a metal-only change has put to use."""
import argparse
import re
import sys

import klayout.lay as lay

YELLOW = 0xFFFFE000
WHITE = 0xFFFFFFFF


def fail(message):
    print(f"mark spares: FAIL {message}")
    sys.exit(1)


def read_def(path, prefix):
    die = None
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) / 1000.0 for value in match.groups()]
            match = re.match(rf"^\s*-\s+({prefix}g(\d+)_\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
            if match:
                groups.setdefault(int(match.group(2)), []).append(
                    (match.group(1), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
    if die is None or not groups:
        fail(f"{path} has no die area or no spare cells")
    return die, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--image", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--content-width", type=int, required=True, help="pixels across the die")
    parser.add_argument("--plan", help="metal ECO plan, whose spares are marked as used")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, groups = read_def(args.def_file, args.prefix)
    used = set()
    if args.plan:
        with open(args.plan) as handle:
            used = set(re.findall(rf"metal_connect \{{({args.prefix}\S+?)\}}", handle.read()))
    picture = lay.PixelBuffer.read_png(args.image)
    scale = args.content_width / (die[2] - die[0])
    left = (picture.width() - args.content_width) / 2
    bottom = (picture.height() - (die[3] - die[1]) * scale) / 2

    def pixel(x, y):
        return int(left + (x - die[0]) * scale), int(picture.height() - bottom - (y - die[1]) * scale)

    def dot(x, y, half, colour):
        for dx in range(-half, half + 1):
            for dy in range(-half, half + 1):
                if 0 <= x + dx < picture.width() and 0 <= y + dy < picture.height():
                    picture.set_pixel(x + dx, y + dy, colour)

    for cells in groups.values():
        xs = [pixel(x, y)[0] for _, x, y in cells] + [pixel(x + 1.5, y)[0] for _, x, y in cells]
        ys = [pixel(x, y)[1] for _, x, y in cells] + [pixel(x, y + 0.27)[1] for _, x, y in cells]
        x0, x1, y0, y1 = min(xs) - 2, max(xs) + 2, min(ys) - 2, max(ys) + 2
        for x in range(x0, x1 + 1):
            dot(x, y0, 0, YELLOW)
            dot(x, y1, 0, YELLOW)
        for y in range(y0, y1 + 1):
            dot(x0, y, 0, YELLOW)
            dot(x1, y, 0, YELLOW)
        for name, x, y in cells:
            if name in used:
                dot(*pixel(x, y), 1, WHITE)
    picture.write_png(args.out)
    print(f"mark spares: {len(groups)} groups, {len(used)} spares in use, on {args.out}")


if __name__ == "__main__":
    main()
