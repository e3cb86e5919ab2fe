#!/usr/bin/env python3
"""Write a copy of a layout DEF with one fault of its spare cells, as a bad case for the checks."""

import argparse
import re
import sys

CASES = {
    "floating": "floating input: spare_005_nand0/A",
    "missing": "missing: spare_007_",
    "moved": "moved: spare_009_xor",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    if args.case == "floating":
        changed = re.sub(r" \( spare_005_nand0 A \)", "", text, count=1)
    elif args.case == "missing":
        changed = re.sub(r"^\s*- spare_007_\S+ .*?;\n", "", text, flags=re.M)
    else:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        def shift(match):
            return f"{match.group(1)}( {int(match.group(2)) + 10 * 54 * units // 1000} {match.group(3)} )"

        changed = re.sub(r"(- spare_009_xor \S+ .*?\+ (?:FIXED|PLACED) )\( (\d+) (\d+) \)", shift, text, count=1)
    if changed == text:
        print(f"spare fault {args.case}: nothing to change in {args.def_path}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(changed)
    print(f"expect {CASES[args.case]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
