#!/usr/bin/env python3
"""Checks a merged GDS: one top cell of the design's name, a non-empty cell for every master the DEF places, and nothing in the notch."""

import argparse
import re
import sys

import klayout.db as db

from check_abstract import notch, read_def


def def_masters(path):
    masters = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
    if not masters:
        raise ValueError(f"{path} places no component")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro that the DEF must place")
    args = parser.parse_args()

    try:
        masters = def_masters(args.def_file)
        units, outline, _ = read_def(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"GDS FAIL: {error}")
        return 1

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not {args.top} alone")
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"cell {name} is missing")
        elif cell.is_empty() or cell.bbox().empty():
            faults.append(f"cell {name} is empty")
    top = layout.cell(args.top)
    if top is not None:
        used = {layout.cell(index).name for index in top.each_child_cell()}
        for name in sorted(masters - used):
            faults.append(f"cell {name} is not placed in {args.top}")
    for name in args.macro:
        if name not in masters:
            faults.append(f"macro {name} is not placed in the DEF")
        cell = layout.cell(name)
        if cell is None:
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"macro {cell.name}: {shapes} shapes, {cell.dbbox()}")

    # Anything of the top cell that covers part of the notch, on any layer
    if top is not None:
        _, holes = notch(outline)
        scale = 1 / (units * layout.dbu)
        for hole in holes:
            box = db.Box(*[round(value * scale) for value in hole])
            for index in layout.layer_indexes():
                shapes = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
                if not shapes.is_empty():
                    faults.append(f"layer {layout.get_info(index)} has {shapes.area() * layout.dbu ** 2:.3f} um2 in the notch")
    for fault in faults:
        print(f"GDS FAIL: {fault}")
    if faults:
        return 1
    print(f"GDS PASS: top cell {args.top}, {len(masters)} masters present and drawn, nothing in the notch, dbu {layout.dbu}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
