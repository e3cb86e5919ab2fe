#!/usr/bin/env python3
"""Writes a copy of a chain file with the last 20 flops of chain 2 moved to the end of chain 3, so that the chains part by 40 flops."""

import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    chains = []
    for line in open(source):
        if line.startswith("chain "):
            chains.append([line.split(), []])
        elif line.startswith("  ") and chains:
            chains[-1][1].append(line.strip())
    moved = chains[2][1][-20:]
    chains[2][1] = chains[2][1][:-20]
    chains[3][1].extend(moved)
    with open(target, "w") as out:
        for header, flops in chains:
            out.write(" ".join(header[:4] + [str(len(flops))]) + "\n")
            for flop in flops:
                out.write(f"  {flop}\n")


if __name__ == "__main__":
    main()
