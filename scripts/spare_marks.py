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
    args = parser.parse_args()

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
    for low, high, y, domain, clamp in groups.values():
        cx = (low + high) / 2 / SCALE
        cy = (args.die_height - y - 0.135) / SCALE
        colour = "magenta" if clamp else ("cyan" if domain == "VDD_SW" else "white")
        lines.append(f"stroke {colour}")
        lines.append(f"rectangle {cx - 6:.0f},{cy - 4:.0f} {cx + 6:.0f},{cy + 4:.0f}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
