#!/usr/bin/env python3
"""Write the drawing that marks each spare group on a picture of the die at 0.25 um a pixel."""

import argparse
import csv
import sys

SCALE = 0.25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="a fix's list of used spares, whose groups are marked in yellow")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as stream:
            used = {row["group"] for row in csv.DictReader(line for line in stream if not line.startswith("#"))}
        if not used:
            print(f"spare marks: {args.used} lists no used spares")
            return 1

    groups = {}
    with open(args.spares) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            x, y = float(row["x"]), float(row["y"])
            low, high, _y, domain, clamp = groups.get(row["group"], (x, x, y, row["domain"], False))
            groups[row["group"]] = (min(low, x), max(high, x), y, domain, clamp or row["master"].startswith("AND2"))
    if not groups:
        print(f"spare marks: {args.spares} lists no spares")
        return 1
    lines = ["fill none", "stroke-width 2"]
    for group, (low, high, y, domain, clamp) in groups.items():
        cx = (low + high) / 2 / SCALE
        cy = (args.die_height - y - 0.135) / SCALE
        colour = "magenta" if clamp else ("cyan" if domain == "VDD_SW" else "white")
        if group in used:
            lines.append("stroke yellow")
            lines.append("stroke-width 5")
            lines.append(f"rectangle {cx - 9:.0f},{cy - 7:.0f} {cx + 9:.0f},{cy + 7:.0f}")
            lines.append("stroke-width 2")
            continue
        lines.append(f"stroke {colour}")
        lines.append(f"rectangle {cx - 6:.0f},{cy - 4:.0f} {cx + 6:.0f},{cy + 4:.0f}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
