#!/usr/bin/env python3
"""Write a copy of the 512-underlying derivative's placed DEF or bump list with one floorplan fault."""

import argparse
import os
import re
import sys

# Each case names the item of the floorplan check that must fail; {macro} is the macro it moves.
CASES = {
    "macro-lifted": ("def", "FAIL south edge east group"),
    "macro-flipped": ("def", "FAIL orientation {macro}"),
    "channel-narrow": ("def", "FAIL bank channels west group"),
    "link-edge": ("def", "FAIL link pins"),
    "link-order": ("def", "FAIL link order"),
    "lane-outside": ("def", "FAIL VDD_SW group"),
    "bump-net": ("bumps", "FAIL bump nets"),
    "bump-dropped": ("bumps", "FAIL bump count"),
    "feed-moved": ("bumps", "FAIL feed points"),
}


def first_macro(text, bank, master):
    """The first macro of a bank and master, in name order, as the layout names it."""
    names = sorted(re.findall(rf"^\s*- (u_bank{bank}\S+) {master} ", text, re.M))
    if not names:
        raise ValueError(f"no {master} of bank {bank} in the layout")
    return names[0]


def move_component(text, name, change):
    pattern = rf"(^\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED|FIRM) )\( (-?\d+) (-?\d+) \) (\S+)"
    return re.sub(pattern, lambda m: m.group(1) + change(int(m.group(2)), int(m.group(3)), m.group(4)), text,
                  count=1, flags=re.M)


def pin_place(text, name):
    return re.search(rf"^\s*- {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)


def set_pin(text, name, x, y):
    match = pin_place(text, name)
    return text[:match.start(1)] + f"{x} {y}" + text[match.end(2):]


def def_fault(case, text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    macro = ""
    if case == "macro-lifted":
        # Bank 2's first 128x64 rises 1 um, still clear of the 256x64 above it.
        macro = first_macro(text, 2, "fakeregfile_128x64")
        changed = move_component(text, macro, lambda x, y, o: f"( {x} {y + units} ) {o}")
    elif case == "macro-flipped":
        macro = first_macro(text, 0, "fakeram_256x64")
        changed = move_component(text, macro, lambda x, y, o: f"( {x} {y} ) S")
    elif case == "channel-narrow":
        # Bank 0's west column moves 2 um east, into its own channel.
        names = [first_macro(text, 0, "fakeram_256x64"), first_macro(text, 0, "fakeregfile_128x64")]
        changed = text
        for name in names:
            changed = move_component(changed, name, lambda x, y, o: f"( {x + 2 * units} {y} ) {o}")
        macro = names[0]
    elif case == "link-edge":
        changed = set_pin(text, "link5_valid", width - 96 * units // 1000, height // 2)
    elif case == "link-order":
        first, second = pin_place(text, "link1_data[0]"), pin_place(text, "link6_data[0]")
        changed = set_pin(text, "link1_data[0]", second.group(1), second.group(2))
        changed = set_pin(changed, "link6_data[0]", first.group(1), first.group(2))
    elif case == "lane-outside":
        section = re.search(r"^GROUPS \d+ ;\n.*?^END GROUPS", text, re.S | re.M)
        member = re.search(r" (u_lane5\S+)", section.group(0))
        start = section.start() + member.start()
        changed = text[:start] + text[start + len(member.group(0)):]
    else:
        raise ValueError(case)
    return changed, macro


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
    if case == "feed-moved":
        # The first VDD site's feed points move 2 um east, off their M9 straps.
        site = next(s for s in sites if s[0] == "VDD")
        changed = []
        for line in lines:
            fields = line.rstrip("\n").split(",")
            if tuple(fields[:3]) == site:
                fields[4] = f"{float(fields[4]) + 2.0:.3f}"
                line = ",".join(fields) + "\n"
            changed.append(line)
        return changed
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
    macro = ""
    try:
        if kind == "def":
            text = open(args.def_path).read()
            changed, macro = def_fault(args.case, text)
        else:
            text = open(args.bumps).readlines()
            changed = bump_fault(args.case, text)
    except (OSError, AttributeError, StopIteration, IndexError, ValueError) as error:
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
    print(f"expect {expect.format(macro=macro)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
