#!/usr/bin/env python3
"""Checks a block's LEF abstract against the outline and pins of its DEF, for an L outline or a rectangle."""

import argparse
import re
import sys
from decimal import Decimal


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not area:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    pins = set()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        pins = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M))
    return int(units.group(1)), points, pins


# Orientations of a DEF pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin_shapes(path):
    """Each pin's shapes in the DEF, by layer, placed on the die."""
    text = open(path).read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        words = block.replace("(", " ( ").replace(")", " ) ").split()
        name = words[0]
        ports = []
        port = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER") and port is None):
                port = {"shapes": [], "place": None}
                ports.append(port)
                if word == "PORT":
                    index += 1
                    continue
            if word in ("LAYER", "POLYGON"):
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = []
                while index < len(words) and words[index] == "(":
                    values.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                port["shapes"].append((layer, values))
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                port["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
                continue
            if word == "VIA":
                raise ValueError(f"{path}: VIA in pin {name} is not read by this check")
            index += 1
        shapes = []
        for port in ports:
            if port["place"] is None:
                raise ValueError(f"{path}: pin {name} has a port without a placement")
            x0, y0, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, values in port["shapes"]:
                moved = [turn(x, y) for x, y in values]
                xs = [x0 + x for x, _ in moved]
                ys = [y0 + y for _, y in moved]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = shapes
    return pins


def slabs(points):
    """Rectangles of a rectilinear polygon, cut at every y of its corners."""
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    rectangles = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def notch(points):
    """Parts of the bounding box that the outline leaves out."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    missing = []
    levels = sorted(set(ys))
    rectangles = slabs(points)
    for bottom, top in zip(levels, levels[1:]):
        inside = sorted((r[0], r[2]) for r in rectangles if r[1] == bottom and r[3] == top)
        cursor = box[0]
        for left, right in inside:
            if left > cursor:
                missing.append((cursor, bottom, left, top))
            cursor = max(cursor, right)
        if cursor < box[2]:
            missing.append((cursor, bottom, box[2], top))
    return box, missing


def read_lef(path, scale):
    """Size, pins and every pin and obstruction shape of the one macro, in DEF units."""
    macro = None
    size = None
    pins = set()
    shapes = []
    owner = None
    layer = None
    statement = []
    for line in open(path):
        line = line.split("#", 1)[0].replace(";", " ; ")
        statement += line.split()
        if not statement or (statement[-1] != ";" and statement[0] not in ("MACRO", "PIN", "OBS", "END", "PORT")):
            continue
        words, statement = statement, []
        words = [word for word in words if word != ";"]
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro:
                raise ValueError(f"{path} holds more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (Decimal(words[1]), Decimal(words[3]))
        elif keyword == "PIN" and macro:
            owner = f"pin {words[1]}"
            pins.add(words[1])
        elif keyword == "OBS":
            owner = "obstruction"
        elif keyword == "END" and len(words) > 1 and words[1] != "UNITS" and owner and owner.startswith("pin"):
            owner = None
        elif keyword == "END" and len(words) == 1 and owner == "obstruction":
            owner = None
        elif keyword == "LAYER" and owner:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and owner:
            values = [Decimal(word) for word in words[1:] if word != "MASK" and re.match(r"^-?[\d.]+$", word)]
            if words[1] == "MASK":
                values = values[1:]
            xs = [int(value * scale) for value in values[0::2]]
            ys = [int(value * scale) for value in values[1::2]]
            shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PATH", "VIA") and owner:
            raise ValueError(f"{path}: {keyword} geometry of {owner} is not read by this check")
    if not macro or size is None:
        raise ValueError(f"{path} has no macro with a SIZE")
    return macro, (int(size[0] * scale), int(size[1] * scale)), pins, shapes


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def open_area(region, rectangles):
    """Area of region that no rectangle covers."""
    parts = [(max(r[0], region[0]), max(r[1], region[1]), min(r[2], region[2]), min(r[3], region[3]))
             for r in rectangles if overlap(r, region)]
    xs = sorted({region[0], region[2]} | {value for part in parts for value in (part[0], part[2])})
    ys = sorted({region[1], region[3]} | {value for part in parts for value in (part[1], part[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(p[0] <= left and p[2] >= right and p[1] <= bottom and p[3] >= top for p in parts):
                area += (right - left) * (top - bottom)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", choices=("L", "rectangle"), default="L", help="the die's outline that the DEF must have")
    parser.add_argument("--blocked-layers", nargs="+", default=[], metavar="LAYER",
                        help="layers whose obstructions must cover the whole outline")
    args = parser.parse_args()

    try:
        units, outline, def_pins = read_def(args.def_file)
        macro, size, lef_pins, shapes = read_lef(args.lef, units)
        def_shapes = def_pin_shapes(args.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    box, holes = notch(outline)
    faults = []
    if (box[0], box[1]) != (0, 0) or size != (box[2], box[3]):
        faults.append(f"SIZE {size[0] / units:g} x {size[1] / units:g} um is not the die's box {box}")
    if args.outline == "L" and not holes:
        faults.append("the die area has no notch")
    if args.outline == "rectangle":
        if holes or len(outline) != 4:
            faults.append(f"the die area is no rectangle: {len(outline)} corners, {len(holes)} parts of its box left out")
        print(f"outline rectangle {box[2] / units:g} x {box[3] / units:g} um, SIZE {size[0] / units:g} x {size[1] / units:g} um")
    for hole in holes:
        print(f"notch {hole[0] / units:g} {hole[1] / units:g} {hole[2] / units:g} {hole[3] / units:g} um")
    for owner, layer, rectangle in shapes:
        for hole in holes:
            if overlap(rectangle, hole):
                faults.append(f"{owner} on {layer} lies in the notch: "
                              + " ".join(f"{value / units:g}" for value in rectangle))
        if rectangle[0] < box[0] or rectangle[1] < box[1] or rectangle[2] > box[2] or rectangle[3] > box[3]:
            faults.append(f"{owner} on {layer} reaches past the box: " + " ".join(f"{value / units:g}" for value in rectangle))

    # BLOCKED LAYERS
    # Each layer asked for must be closed over the whole outline, notch excepted.
    open_layers = []
    for layer in args.blocked_layers:
        rectangles = [rectangle for owner, other, rectangle in shapes if owner == "obstruction" and other == layer]
        area = sum(open_area(part, rectangles) for part in slabs(outline))
        if not rectangles:
            faults.append(f"no obstruction on {layer}")
            open_layers.append(layer)
        elif area:
            faults.append(f"obstructions on {layer} leave {area / units / units:g} um2 of the outline open")
            open_layers.append(layer)
    if args.blocked_layers:
        print(f"blocked layers: {len(args.blocked_layers) - len(open_layers)} of {len(args.blocked_layers)} closed over the outline"
              + (f", open: {' '.join(open_layers)}" if open_layers else ""))

    if def_pins != lef_pins:
        missing = sorted(def_pins - lef_pins)
        extra = sorted(lef_pins - def_pins)
        faults.append(f"pins differ from the DEF: {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}")

    # PIN SHAPES
    # Each pin shape of the abstract lies on a shape of the same pin and layer in the DEF, and each
    # DEF shape is covered in part, as the rails reaching below the die are clipped to the box.
    misplaced = []
    for pin in sorted(lef_pins & def_pins):
        ours = [(layer, rectangle) for owner, layer, rectangle in shapes if owner == f"pin {pin}"]
        theirs = def_shapes.get(pin, [])
        for layer, rectangle in ours:
            if not any(layer == other and overlap(rectangle, placed) for other, placed in theirs):
                misplaced.append(f"pin {pin} on {layer} at " + " ".join(f"{value / units:g}" for value in rectangle) + " is no shape of the DEF")
        for layer, placed in theirs:
            if not any(layer == other and overlap(rectangle, placed) for other, rectangle in ours):
                misplaced.append(f"DEF shape of pin {pin} on {layer} at " + " ".join(f"{value / units:g}" for value in placed) + " is not in the abstract")
    faults += misplaced
    print(f"pin shapes: {sum(len(def_shapes.get(pin, [])) for pin in def_pins)} in the DEF, {len(misplaced)} not matched")

    obstructions = sum(1 for owner, _, _ in shapes if owner == "obstruction")
    print(f"{macro}: {len(lef_pins)} pins, {len(shapes) - obstructions} pin shapes, {obstructions} obstruction shapes")
    for fault in faults[:20]:
        print(f"ABSTRACT FAIL: {fault}")
    if len(faults) > 20:
        print(f"ABSTRACT FAIL: {len(faults) - 20} more")
    if faults:
        return 1
    if args.outline == "rectangle":
        print("ABSTRACT PASS: the die's rectangle, every pin and its shapes as in the DEF")
    else:
        print("ABSTRACT PASS: no pin or obstruction in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
