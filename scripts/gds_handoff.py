#!/usr/bin/env python3
"""Makes the hand-off GDS: each empty macro cell gets the macro's LEF abstract, layers that the kit does not define are removed, and the top cell takes the hand-off name."""

import argparse
import re
import sys

import klayout.db as db


def kit_layers(properties):
    return {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", open(properties).read())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", help="name of the top cell in the hand-off GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology whose LEF layer map is used")
    parser.add_argument("--layers", required=True, help="KLayout layer properties that list the kit's layers")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = []
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.gds)

    # MACROS
    filled = 0
    for lef in args.lef:
        abstract = db.Layout()
        abstract.read(lef, options)
        for source in abstract.each_cell():
            target = layout.cell(source.name)
            if target is None:
                print(f"{source.name}: not in {args.gds}, left out")
                continue
            if not target.is_empty():
                print(f"{source.name}: has its own layout, kept")
                continue
            target.copy_tree(source)
            shapes = sum(target.shapes(layer).size() for layer in layout.layer_indexes())
            print(f"{source.name}: {shapes} shapes of its LEF abstract over {target.dbbox()} um")
            filled += 1

    # LAYERS OUTSIDE THE KIT
    # The flow streams the DEF's placement blockage over the notch and the switched region's fence
    # on layers of its own choosing. They are no layout, and the first would cover the neighbour.
    known = kit_layers(args.layers)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in known:
            shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
            layout.delete_layer(index)
            print(f"layer {info.layer}/{info.datatype}: {shapes} shapes removed, not a layer of the kit")

    # TOP CELL
    # The flow streams its top module's name, which a derivative's GDS replaces with its own.
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"{args.gds}: {len(tops)} top cells")
        return 1
    if args.top and tops[0].name != args.top:
        print(f"top cell {tops[0].name}: renamed {args.top}")
        tops[0].name = args.top

    layout.write(args.out)
    return 0 if filled else 1


if __name__ == "__main__":
    sys.exit(main())
