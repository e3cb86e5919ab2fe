#!/usr/bin/env python3
"""Checks that every hand-off view names its cell as given, and that none still names the flow's top module or another product's cell."""

import argparse
import os
import re
import sys

# Statements that carry the cell's name in each kind of view. A name that must only begin with the
# cell's name (a library per corner, a power state table) is marked as a prefix.
DECLARATIONS = {
    ".lef": [("macro", rb"^\s*MACRO\s+(\S+)", False), ("foreign", rb"^\s*FOREIGN\s+(\S+)", False)],
    ".lib": [("library", rb"^\s*library\s*\(\s*\"?([^\s\")]+)", True), ("cell", rb"^\s*cell\s*\(\s*\"?([^\s\")]+)", False)],
    ".v": [("module", rb"^\s*module\s+([^\s(;]+)", False)],
    ".upf": [("design top", rb"^\s*set_design_top\s+(\S+)", False), ("power state table", rb"^\s*create_pst\s+(\S+)", True)],
    ".sdc": [("design", rb"^\s*current_design\s+(\S+)", False)],
    ".spef": [("design", rb"^\*DESIGN\s+\"([^\"]*)\"", False)],
}


def gds_top_cells(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def old_name_lines(text, old_name, limit=3):
    """Lines that hold the old name as a whole word, with its count."""
    pattern = re.compile(rb"(?<![A-Za-z0-9_])" + re.escape(old_name.encode()) + rb"(?![A-Za-z0-9_])")
    found = []
    total = 0
    for match in pattern.finditer(text):
        total += 1
        if len(found) < limit:
            start = text.rfind(b"\n", 0, match.start()) + 1
            end = text.find(b"\n", match.end())
            line = text[start:end if end >= 0 else len(text)]
            excerpt = line.decode("latin-1").strip()
            found.append((text.count(b"\n", 0, match.start()) + 1, excerpt[:80]))
    return total, found


def check_file(path, name, old_names, faults):
    suffix = os.path.splitext(path)[1]
    text = open(path, "rb").read()
    shown = []
    if suffix == ".gds":
        tops = gds_top_cells(path)
        shown.append(f"top cell {' '.join(tops)}")
        if tops != [name]:
            faults.append(f"{path}: top cells are {tops}, not {name} alone")
    elif suffix in DECLARATIONS:
        for label, pattern, prefix in DECLARATIONS[suffix]:
            values = [value.decode("latin-1") for value in re.findall(pattern, text, re.M)]
            if not values:
                faults.append(f"{path}: no {label}")
            for value in sorted(set(values)):
                shown.append(f"{label} {value}")
                if not (value == name or (prefix and value.startswith(name + "_"))):
                    faults.append(f"{path}: {label} {value} is not {name}{' or a name that begins with it' if prefix else ''}")
    else:
        faults.append(f"{path}: no rule for a view of kind '{suffix}'")

    for old_name in old_names:
        total, lines = old_name_lines(text, old_name)
        for number, excerpt in lines:
            faults.append(f"{path}:{number}: names {old_name}: {excerpt}")
        if total > len(lines):
            faults.append(f"{path}: names {old_name} {total - len(lines)} more times")
        shown.append(f"{total} whole {old_name}")
    print(f"names {path}: {', '.join(shown)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the cell's name in the views")
    parser.add_argument("--old-name", dest="old_names", action="append", default=[], metavar="OLD_NAME",
                        help="a name that no view may hold as a whole word; may be given more than once")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    if args.name in args.old_names:
        parser.error(f"{args.name} is both the cell's name and an old name")

    faults = []
    for path in args.views:
        try:
            check_file(path, args.name, args.old_names, faults)
        except (OSError, RuntimeError) as error:
            faults.append(f"{path}: {error}")
    for fault in faults[:30]:
        print(f"NAMES FAIL: {fault}")
    if len(faults) > 30:
        print(f"NAMES FAIL: {len(faults) - 30} more")
    if faults:
        return 1
    print(f"NAMES PASS: {len(args.views)} views name {args.name}"
          + (f", and none names {' or '.join(args.old_names)}" if args.old_names else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
