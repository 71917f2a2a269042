#!/usr/bin/env python3
"""Compares the routing of two DEFs of one layout, layer by layer: the masks that a metal-only
change costs."""
import argparse
import re
import sys


def fail(message):
    print(f"metal layers: FAIL {message}")
    sys.exit(1)


def read_vias(text, lef_files):
    """Each via's cut layer, and the metal layers of its enclosures, which a via changes too."""
    cuts = {}
    pads = {}
    for lef in lef_files:
        with open(lef) as handle:
            name = None
            for line in handle:
                match = re.match(r"^VIA\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    pads[name] = []
                    continue
                match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if name and match:
                    if match.group(1).startswith("V"):
                        cuts[name] = match.group(1)
                    else:
                        pads[name].append(match.group(1))
                if line.startswith("END"):
                    name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            layers = [rule.group(1), rule.group(2), rule.group(3)] if rule else re.findall(r"RECT\s+(\S+)", statement)
            cut = [layer for layer in layers if layer.startswith("V")]
            if name and cut:
                cuts[name.group(1)] = cut[0]
                pads[name.group(1)] = sorted({layer for layer in layers if not layer.startswith("V")})
    return cuts, pads


def read_routes(path, lef_files):
    with open(path) as handle:
        text = handle.read()
    cuts, pads = read_vias(text, lef_files)
    shapes = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if body is None:
            fail(f"{path} has no {section} section")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            net = statement.split()[1]
            net_shapes = shapes.setdefault(net, set())
            for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
                tokens = route.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        coords = tokens[index + 1:index + 3]
                        last = points[-1] if points else ("*", "*")
                        points.append(tuple(value if value != "*" else previous for value, previous in zip(coords, last)))
                        index = tokens.index(")", index) + 1
                        continue
                    if token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                        index += 2
                        continue
                    if token in ("+", "STRIPE", "RING", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "IOWIRE",
                                 "FILLWIRE", "TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL") or re.match(r"^\d+$", token):
                        index += 1
                        continue
                    if token == "RECT":
                        rect = tokens[index + 1:index + 7]
                        net_shapes.add((layer, "rect", tuple(points[-1:]), " ".join(rect)))
                        index += 7
                        continue
                    cut = cuts.get(token)
                    if cut is None:
                        fail(f"{path}: via {token} on net {net} is not defined")
                    for via_layer in [cut] + pads.get(token, []):
                        net_shapes.add((via_layer, "via", token, points[-1] if points else None))
                    index += 1
                if len(points) >= 2:
                    for start, end in zip(points, points[1:]):
                        net_shapes.add((layer, "wire", tuple(sorted((start, end)))))
                elif len(points) == 1 and not any(token in cuts or token == "RECT" for token in tokens):
                    net_shapes.add((layer, "point", points[0]))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    start = read_routes(args.start, args.lef)
    final = read_routes(args.final, args.lef)
    for path, routes in ((args.start, start), (args.final, final)):
        if not any(routes.values()):
            fail(f"{path} holds no routing")
    layers = {}
    changed_nets = []
    for net in sorted(set(start) | set(final)):
        before = start.get(net, set())
        after = final.get(net, set())
        if before != after:
            changed_nets.append(net)
        for shape in before | after:
            counts = layers.setdefault(shape[0], [0, 0, 0, 0])
            counts[0] += shape in before
            counts[1] += shape in after
            counts[2] += shape in after and shape not in before
            counts[3] += shape in before and shape not in after
    order = sorted(layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name.startswith("V")))
    print(f"{'layer':<8}{'start':>10}{'final':>10}{'added':>8}{'removed':>9}")
    for layer in order:
        before, after, added, removed = layers[layer]
        print(f"{layer:<8}{before:>10}{after:>10}{added:>8}{removed:>9}")
    changed_layers = [layer for layer in order if layers[layer][2] or layers[layer][3]]
    print(f"metal layers: {len(changed_nets)} nets routed differently, layers changed: {' '.join(changed_layers) or 'none'}")


if __name__ == "__main__":
    main()
