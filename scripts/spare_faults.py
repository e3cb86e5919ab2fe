#!/usr/bin/env python3
"""Write a copy of a layout DEF with one fault of its spare cells, as a bad case for the checks."""

import argparse
import csv
import re
import sys

CASES = {
    "floating": "floating input: spare_005_nand0/A",
    "missing": "missing: spare_007_",
    "moved": "moved: spare_009_xor",
}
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", choices=sorted(CASES) + list(USED_CASES), required=True)
    parser.add_argument("--used", help="the fix table of used spares, which the used-* cases need")
    parser.add_argument("--out", required=True)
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
    print(f"expect {CASES.get(args.case) or expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
