#!/usr/bin/env python3
import sys

import klayout.db as db

METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # The flow streams each port's pin shape on the pin datatype (251) alone, and the router's
    # wire covers only part of some pins, so the deck would find a label over no metal. Each pin
    # shape of the top cell is drawn on datatype 0 of its layer as well.
    copied = 0
    for layer in METALS:
        metal = top.shapes(layout.layer(layer, 0))
        for shape in top.shapes(layout.layer(layer, 251)).each():
            metal.insert(shape)
            copied += 1
    layout.write(target)
    print(f"{copied} pin shapes drawn on their metal layers")
    return 0 if copied else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
