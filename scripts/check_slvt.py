#!/usr/bin/env python3
"""Share of SLVT instances among the standard cells of a layout, against the specification's limit."""

import argparse
import re
import sys

EXCLUDED_CLASSES = {"SPACER", "WELLTAP"}
EXCLUDED_NAMES = ("FILLER", "DECAP", "TAPCELL")


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "CLASS":
                classes[name] = words[1:]
    return classes


def read_components(path):
    components = []
    declared = None
    inside = False
    statement = ""
    for line in open(path):
        if not inside:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if line.strip().startswith("END COMPONENTS"):
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"component not understood: {statement.strip()[:80]}")
            components.append((words[1], words[2]))
            statement = ""
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if statement.strip() or len(components) != declared:
        raise ValueError(f"{path} declares {declared} components, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    cells = 0
    slvt = 0
    unknown = sorted({master for _, master in components if master not in classes})
    if unknown:
        print(f"SLVT FAIL: {len(unknown)} masters without a LEF view, such as {unknown[0]}")
        return 1
    for name, master in components:
        kind = classes[master]
        if kind[0] != "CORE" or EXCLUDED_CLASSES & set(kind[1:]) or master.startswith(EXCLUDED_NAMES):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1

    if cells == 0:
        print(f"SLVT FAIL: no standard-cell instances in {args.def_file}")
        return 1
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {share:.1f} % of {cells} standard-cell instances are SLVT ({slvt}), limit {args.limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
