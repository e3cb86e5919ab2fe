#!/usr/bin/env python3
"""Checks a block's LEF abstract against the outline and pins of its DEF."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        units, outline, def_pins = read_def(args.def_file)
        macro, size, lef_pins, shapes = read_lef(args.lef, units)
    except (OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    box, holes = notch(outline)
    faults = []
    if (box[0], box[1]) != (0, 0) or size != (box[2], box[3]):
        faults.append(f"SIZE {size[0] / units:g} x {size[1] / units:g} um is not the die's box {box}")
    if not holes:
        faults.append("the die area has no notch")
    for hole in holes:
        print(f"notch {hole[0] / units:g} {hole[1] / units:g} {hole[2] / units:g} {hole[3] / units:g} um")
    for owner, layer, rectangle in shapes:
        for hole in holes:
            if overlap(rectangle, hole):
                faults.append(f"{owner} on {layer} lies in the notch: "
                              + " ".join(f"{value / units:g}" for value in rectangle))
        if rectangle[0] < box[0] or rectangle[1] < box[1] or rectangle[2] > box[2] or rectangle[3] > box[3]:
            faults.append(f"{owner} on {layer} reaches past the box: " + " ".join(f"{value / units:g}" for value in rectangle))
    if def_pins != lef_pins:
        missing = sorted(def_pins - lef_pins)
        extra = sorted(lef_pins - def_pins)
        faults.append(f"pins differ from the DEF: {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}")

    obstructions = sum(1 for owner, _, _ in shapes if owner == "obstruction")
    print(f"{macro}: {len(lef_pins)} pins, {len(shapes) - obstructions} pin shapes, {obstructions} obstruction shapes")
    for fault in faults[:20]:
        print(f"ABSTRACT FAIL: {fault}")
    if len(faults) > 20:
        print(f"ABSTRACT FAIL: {len(faults) - 20} more")
    if faults:
        return 1
    print("ABSTRACT PASS: no pin or obstruction in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
