#!/usr/bin/env python3
"""Compare endpoint slacks on the flow's extraction with those on sign-off's."""
import statistics
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}: unparsed line: {line}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


folder = Path(sys.argv[1])
for corner, check in (("slow", "setup"), ("fast", "hold")):
    flow = read_slacks(folder / f"flow_func_{corner}.txt")
    signoff = read_slacks(folder / f"signoff_func_{corner}.txt")
    common = sorted(set(flow) & set(signoff), key=lambda name: flow[name])
    if not common:
        sys.exit(f"{corner}: no endpoint in both lists")
    gaps = [signoff[name] - flow[name] for name in common]
    worst = min(common, key=lambda name: signoff[name] - flow[name])
    print(f"gap func {corner} {check}: {len(common)} endpoints, sign-off minus flow "
          f"min {min(gaps):+.1f} median {statistics.median(gaps):+.1f} max {max(gaps):+.1f} ps; "
          f"worst flow {flow[common[0]]:+.1f} ps at {common[0]} (sign-off {signoff[common[0]]:+.1f}); "
          f"largest loss at {worst} ({flow[worst]:+.1f} to {signoff[worst]:+.1f})")
