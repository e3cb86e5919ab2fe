#!/usr/bin/env python3
"""Copy one source file with one line changed, as a test case gives it, and point a file list at the copy."""

import argparse
import os
import sys


def read_case(path):
    case = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.rstrip("\n").partition(" ")
        case[key] = value.strip()
    for key in ("compare", "file", "from", "to", "expect"):
        if key not in case:
            raise ValueError(f"{path} has no '{key}' line")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--files", required=True, help="file list, rewritten in place")
    parser.add_argument("--out", required=True, help="folder of the changed copy")
    args = parser.parse_args()

    case = read_case(args.case)
    lines = open(case["file"]).read().split("\n")
    found = [number for number, line in enumerate(lines) if line.strip() == case["from"]]
    if len(found) != 1:
        sys.exit(f"plant_change: {case['file']} holds the line of {args.case} {len(found)} times, not once")
    number = found[0]
    indent = lines[number][: len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + case["to"]

    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(case["file"]))
    with open(copy, "w") as stream:
        stream.write("\n".join(lines))

    files = open(args.files).read().split()
    if case["file"] not in files:
        sys.exit(f"plant_change: {case['file']} is not in {args.files}")
    with open(args.files, "w") as stream:
        stream.write("\n".join(copy if name == case["file"] else name for name in files) + "\n")

    print(f"planted in {case['file']} line {number + 1}: {case['to']}")


if __name__ == "__main__":
    main()
