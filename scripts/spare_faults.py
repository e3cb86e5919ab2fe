#!/usr/bin/env python3
"""Write a copy of a layout DEF with one fault of its spare cells, as a bad case for the checks."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

CASES = {
    "floating": "floating input: spare_005_nand0/A",
    "missing": "missing: spare_007_",
    "moved": "moved: spare_009_xor",
    "distance": "distance: a VDD cell lies",
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
SWITCHED = re.compile(r"^u_lane[4-7][./]")
USED_CASES = ("used-pin", "used-moved")


def shift_component(text, name):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + 10 * 54 * units // 1000} {match.group(3)} )"

    return re.sub(rf"(- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) )\( (\d+) (\d+) \)", shift, text, count=1)


def used_flop(path):
    """The data pin of the first flop that the fix table uses, and the net it must be on."""
    with open(path) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            if row["kind"] == "flop" and row["pin"] == "D":
                return row["instance"], row["net"]
    raise ValueError(f"{path} lists no used flop")


def read_grid(path):
    with open(path) as stream:
        lines = stream.readlines()
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows:
        raise ValueError(f"{path} lists no spare cells")
    return lines, rows


def drop_near(text, rows, reach):
    """Drop every spare group that has a cell within reach of one always-on logic cell.

    The cell is the first in the layout whose dropped groups leave every other spare flop's chain
    neighbours in place, so that the spare check finds nothing wrong but the distance."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    places = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M)

    neighbours = defaultdict(set)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    for statement in nets.group(1).split(";\n"):
        flops = re.findall(r"\( (spare_\d+_flop) (?:SI|QN) \)", statement)
        for flop in flops:
            neighbours[flop].update(f for f in flops if f != flop)

    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append((row["instance"], float(row["x"]), float(row["y"])))
    for name, master, x, y in places:
        if not name.startswith("u_") or SWITCHED.match(name) or PHYSICAL.match(master):
            continue
        x, y = int(x) / units, int(y) / units
        dropped = {number for number, cells in groups.items()
                   if any(math.hypot(cx - x, cy - y) <= reach for _name, cx, cy in cells)}
        names = {cell for number in dropped for cell, _x, _y in groups[number]}
        if dropped and all(neighbours[cell] <= names for cell in names if cell.endswith("_flop")):
            break
    else:
        raise ValueError("no logic cell found whose nearest groups can be dropped alone")

    changed = section.group(1)
    for cell in names:
        changed = re.sub(rf"^\s*- {re.escape(cell)} .*?;\n", "", changed, count=1, flags=re.M)
    print(f"spare fault distance: groups {' '.join(sorted(dropped, key=int))} dropped, every cell of them within "
          f"{reach:.1f} um of {name} at ({x:.3f}, {y:.3f})")
    return text[:section.start(1)] + changed + text[section.end(1):], names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", choices=sorted(CASES) + list(USED_CASES), required=True)
    parser.add_argument("--used", help="the fix table of used spares, which the used-* cases need")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="the spare grid, which the distance case needs")
    parser.add_argument("--spares-out", help="where to write the grid that goes with the faulty layout")
    parser.add_argument("--max-distance", type=float, default=12.0, help="the distance limit, in um, that the "
                        "distance case must break")
    args = parser.parse_args()

    text = open(args.def_path).read()
    if args.case in USED_CASES:
        if not args.used:
            print(f"spare fault {args.case}: needs --used")
            return 1
        try:
            flop, net = used_flop(args.used)
        except (OSError, ValueError, KeyError) as error:
            print(f"spare fault {args.case}: {error}")
            return 1

    if args.case == "floating":
        changed = re.sub(r" \( spare_005_nand0 A \)", "", text, count=1)
    elif args.case == "missing":
        changed = re.sub(r"^\s*- spare_007_\S+ .*?;\n", "", text, flags=re.M)
    elif args.case == "moved":
        changed = shift_component(text, "spare_009_xor")
    elif args.case == "distance":
        if not args.spares or not args.spares_out:
            print("spare fault distance: needs --spares and --spares-out")
            return 1
        # Centres lie up to 1.5 um from the places that the grid gives, so the groups go a margin farther.
        try:
            lines, rows = read_grid(args.spares)
            changed, dropped = drop_near(text, rows, args.max_distance + 3.0)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            print(f"spare fault distance: {error}")
            return 1
    elif args.case == "used-moved":
        changed = shift_component(text, flop)
        expect = f"moved: {flop} is at"
    else:
        # The flop's data pin goes back onto its group's tie-low, as if the fix had left it there.
        tie = flop.rsplit("_", 1)[0] + "_tielo"
        tie_net = re.search(rf"^\s*- (\S+) [^;]*?\( {tie} L \)", text, re.M)
        changed = text
        if tie_net and len(re.findall(rf"\( {flop} D \)", text)) == 1:
            changed = re.sub(rf" \( {flop} D \)", "", text)
            changed = changed.replace(f"( {tie} L )", f"( {tie} L ) ( {flop} D )", 1)
            expect = f"used pin: {flop}/D is on {tie_net.group(1)}, the fix table has {net}"
    if changed == text:
        print(f"spare fault {args.case}: nothing to change in {args.def_path}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(changed)
    if args.spares_out:
        if not args.spares:
            print(f"spare fault {args.case}: --spares-out needs --spares")
            return 1
        if args.case != "distance":
            lines, dropped = open(args.spares).readlines(), set()
        with open(args.spares_out, "w") as stream:
            for line in lines:
                fields = line.split(",")
                if len(fields) < 2 or fields[1] not in dropped:
                    stream.write(line)
    print(f"expect {CASES.get(args.case) or expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
