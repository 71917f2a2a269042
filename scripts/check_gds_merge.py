#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


# READING

def lef_size(path, block):
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro == block and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    return None


def netlist_instances(path, block):
    pattern = re.compile(r"^\s*" + re.escape(block) + r"\s+(\S+)\s*\(")
    with open(path) as netlist:
        return [match.group(1) for match in map(pattern.match, netlist) if match]


def leaf_cells(layout, top):
    """Cells under top that hold no instances of their own."""
    leaves = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.child_cells() == 0:
            leaves.add(cell)
    return leaves


def has_shapes(layout, cell):
    return any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def flat_region(layout, cell, layer):
    region = db.Region(cell.begin_shapes_rec(layer))
    region.merge()
    return region


def flat_labels(layout, cell, layer):
    labels = db.Texts(cell.begin_shapes_rec(layer))
    return sorted({(text.string, text.x, text.y) for text in labels.each()})


def doubled_cells(layout):
    """Cells in which every shape is drawn twice at the same place."""
    doubled = []
    for cell in layout.each_cell():
        total = distinct = 0
        for layer in layout.layer_indexes():
            shapes = [str(shape) for shape in cell.shapes(layer).each()]
            total += len(shapes)
            distinct += len(set(shapes))
        if total and total == 2 * distinct:
            doubled.append(cell.name)
    return doubled


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    parser.add_argument("--block", required=True, help="the partition's cell name")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--empty", action="append", default=[],
                        help="a macro that the kit gives without layout")
    parser.add_argument("--report", help="file for the summary lines")
    args = parser.parse_args()

    lines = []
    failed = False

    def result(ok, text):
        nonlocal failed
        failed |= not ok
        lines.append(("" if ok else "FAIL ") + text)
        print(lines[-1])

    missing = [path for path in (args.top, args.partition, args.netlist, args.lef) if not os.path.exists(path)]
    for path in missing:
        result(False, f"missing: {path}")
    if missing:
        return finish(lines, args.report, failed)

    top_layout = db.Layout()
    top_layout.read(args.top)
    partition_layout = db.Layout()
    partition_layout.read(args.partition)

    # TOP CELLS
    tops = top_layout.top_cells()
    result(len(tops) == 1, f"top GDS: top cells {', '.join(cell.name for cell in tops)}")
    partition_tops = partition_layout.top_cells()
    result(len(partition_tops) == 1 and partition_tops[0].name == args.block,
           f"partition GDS: top cells {', '.join(cell.name for cell in partition_tops)}")
    if failed:
        return finish(lines, args.report, failed)
    top = tops[0]
    partition = partition_tops[0]

    # INSTANCES
    block = top_layout.cell(args.block)
    if block is None:
        result(False, f"top GDS holds no cell {args.block}")
        return finish(lines, args.report, failed)
    placed = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
    expected = netlist_instances(args.netlist, args.block)
    result(bool(expected) and len(placed) == len(expected),
           f"{args.block} placed {len(placed)} times in {top.name}, {len(expected)} instances in the netlist")

    # OUTLINE
    size = lef_size(args.lef, args.block)
    box = block.dbbox()
    own_box = partition.dbbox()
    if size is None:
        result(False, f"no SIZE of {args.block} in {args.lef}")
    else:
        matches = abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3
        result(matches, f"{args.block} in the top GDS is {box.width():g} x {box.height():g} um, "
                        f"the LEF {size[0]:g} x {size[1]:g} um")
    result(box == own_box, f"{args.block} bounding box {box} in the top GDS, {own_box} in its own GDS")

    # CONTENT
    # Every layer of the merged partition cell must equal the partition's own layout after
    # flattening, so that an abstract or an older partition in the merge shows up here.
    pairs = set()
    for layout in (top_layout, partition_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    differing = []
    shapes = 0
    labels = 0
    for layer, datatype in sorted(pairs):
        merged_index = top_layout.find_layer(layer, datatype)
        own_index = partition_layout.find_layer(layer, datatype)
        merged = flat_region(top_layout, block, merged_index) if merged_index is not None else db.Region()
        own = flat_region(partition_layout, partition, own_index) if own_index is not None else db.Region()
        shapes += own.count()
        if not (merged ^ own).is_empty():
            differing.append(f"{layer}/{datatype}")
            continue
        merged_labels = flat_labels(top_layout, block, merged_index) if merged_index is not None else []
        own_labels = flat_labels(partition_layout, partition, own_index) if own_index is not None else []
        labels += len(own_labels)
        if merged_labels != own_labels:
            differing.append(f"{layer}/{datatype} labels")
    result(not differing and shapes > 0,
           f"{args.block} in the top GDS equals its own GDS on {len(pairs)} layers "
           f"({shapes} merged polygons, {labels} labels)"
           + (f", differs on {' '.join(differing)}" if differing else ""))

    # Duplicates do not change the merged geometry, so they are reported and not failed.
    doubled = doubled_cells(top_layout)
    lines.append(f"note: {len(doubled)} cells of the top GDS hold each shape twice"
                 + (f" (such as {', '.join(sorted(doubled)[:3])})" if doubled else ""))
    print(lines[-1])

    # EMPTY CELLS
    empty = sorted(cell.name for cell in leaf_cells(top_layout, top) if not has_shapes(top_layout, cell))
    allowed = [name for name in empty if name in args.empty]
    other = [name for name in empty if name not in args.empty]
    result(not other, f"cells without layout in the top GDS: {', '.join(empty) or 'none'}"
                      + (f", of which {', '.join(allowed)} have no layout in the kit" if allowed else ""))
    return finish(lines, args.report, failed)


def finish(lines, report, failed):
    lines.append("GDS MERGE FAIL" if failed else "GDS MERGE PASS")
    print(lines[-1])
    if report:
        with open(report, "w") as output:
            output.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
