#!/usr/bin/env python3
"""Write a copy of the wide derivative's placed DEF or bump list with one floorplan fault."""

import argparse
import os
import re
import sys

CASES = {
    "macro-lifted": ("def", "FAIL south edge east group"),
    "macro-flipped": ("def", "FAIL orientation u_bank0.u_closed_ram.u_macro"),
    "link-edge": ("def", "FAIL link pins"),
    "link-order": ("def", "FAIL link order"),
    "lane-outside": ("def", "FAIL VDD_SW group"),
    "bump-net": ("bumps", "FAIL bump nets"),
    "bump-dropped": ("bumps", "FAIL bump count"),
}


def move_component(text, name, change):
    pattern = rf"(^\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED|FIRM) )\( (-?\d+) (-?\d+) \) (\S+)"
    return re.sub(pattern, lambda m: m.group(1) + change(int(m.group(2)), int(m.group(3)), m.group(4)), text,
                  count=1, flags=re.M)


def pin_place(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    return match


def set_pin(text, name, x, y):
    match = pin_place(text, name)
    return text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]


def def_fault(case, text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    if case == "macro-lifted":
        # The middle column's lower 64x64 rises 5 um, still clear of the one above it.
        return move_component(text, "u_bank3.u_window_ram.u_macro", lambda x, y, o: f"( {x} {y + 5 * units} ) {o}")
    if case == "macro-flipped":
        return move_component(text, "u_bank0.u_closed_ram.u_macro", lambda x, y, o: f"( {x} {y} ) S")
    if case == "link-edge":
        return set_pin(text, "link5_valid", width - 96 * units // 1000, height // 2)
    if case == "link-order":
        first, second = pin_place(text, "link1_data[0]"), pin_place(text, "link6_data[0]")
        changed = set_pin(text, "link1_data[0]", second.group(1), second.group(2))
        return set_pin(changed, "link6_data[0]", first.group(1), first.group(2))
    if case == "lane-outside":
        section = re.search(r"^GROUPS \d+ ;\n.*?^END GROUPS", text, re.S | re.M)
        member = re.search(r" (u_lane5\S+)", section.group(0))
        start = section.start() + member.start()
        return text[:start] + text[start + len(member.group(0)):]
    raise ValueError(case)


def bump_fault(case, lines):
    points = [line for line in lines if re.match(r"(VDD|VSS|VDD_SW),", line)]
    sites = []
    for line in points:
        site = tuple(line.split(",")[:3])
        if site not in sites:
            sites.append(site)
    if case == "bump-net":
        # The first VSS site takes VDD.
        site = next(s for s in sites if s[0] == "VSS")
        return [("VDD" + line[3:]) if tuple(line.split(",")[:3]) == site else line for line in lines]
    if case == "bump-dropped":
        return [line for line in lines if tuple(line.split(",")[:3]) != sites[-1]]
    raise ValueError(case)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--out", required=True, help="folder for placed.def and bumps.csv of the case")
    args = parser.parse_args()

    kind, expect = CASES[args.case]
    os.makedirs(args.out, exist_ok=True)
    outputs = {"def": os.path.join(args.out, "placed.def"), "bumps": os.path.join(args.out, "bumps.csv")}
    inputs = {"def": args.def_path, "bumps": args.bumps}
    try:
        if kind == "def":
            text = open(args.def_path).read()
            changed = def_fault(args.case, text)
        else:
            text = open(args.bumps).readlines()
            changed = bump_fault(args.case, text)
    except (OSError, AttributeError, StopIteration, IndexError) as error:
        print(f"floorplan fault {args.case}: {type(error).__name__} {error}")
        return 1
    if changed == text:
        print(f"floorplan fault {args.case}: nothing to change in {inputs[kind]}")
        return 1
    with open(outputs[kind], "w") as stream:
        stream.write(changed if kind == "def" else "".join(changed))
    other = "bumps" if kind == "def" else "def"
    if os.path.lexists(outputs[other]):
        os.remove(outputs[other])
    os.symlink(os.path.abspath(inputs[other]), outputs[other])
    print(f"expect {expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
