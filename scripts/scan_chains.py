#!/usr/bin/env python3
"""Read the chain file that the flow writes and print each chain's length as a simulator plusarg."""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        header = HEADER.match(text)
        if header:
            chain, scan_in, scan_out, length = (int(value) for value in header.groups())
            if not chain == scan_in == scan_out or chain in chains:
                raise ValueError(f"{path}:{number}: chain {chain} on ports {scan_in} and {scan_out}")
            current = chain
            chains[chain] = {"length": length, "flops": []}
        elif current is not None and text.startswith("  ") and len(text.split()) == 1:
            chains[current]["flops"].append(text.strip())
        else:
            raise ValueError(f"{path}:{number}: line not understood: {text[:80]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file")
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chain_file)
        if sorted(chains) != list(range(args.count)):
            raise ValueError(f"{args.chain_file}: chains {sorted(chains)}, expected 0 to {args.count - 1}")
        for chain, entry in sorted(chains.items()):
            if entry["length"] != len(entry["flops"]) or entry["length"] == 0:
                raise ValueError(f"{args.chain_file}: chain {chain} lists {len(entry['flops'])} flops "
                                 f"against a length of {entry['length']}")
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}", file=sys.stderr)
        return 1

    print(" ".join(f"+chain_length{chain}={entry['length']}" for chain, entry in sorted(chains.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
