#!/usr/bin/env python3
"""Hold each receiver of the selected input ports to the supply that the netlist power intent gives it."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DOMAIN = re.compile(r"^create_power_domain\s+(\w+)\s.*-elements\s*\{\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


# Element lists run one name a line up to a closing brace; an escaped name stands in braces.
def read_domains(path):
    domains = {}
    current = None
    for line in open(path):
        text = line.strip()
        start = DOMAIN.match(text)
        if start:
            current = domains.setdefault(start.group(1), set())
        elif current is not None and text == "}":
            current = None
        elif current is not None and text:
            current.add(text.strip("{}").strip().lstrip("\\"))
    return domains


def read_receivers(path, ports):
    receivers = {port: [] for port in ports}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if net in receivers and pin not in ("VDD", "VSS"):
                receivers[net].append((name.lstrip("\\"), pin, pins.get("VDD")))
    return receivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="physical netlist, with supply pins")
    parser.add_argument("--upf", required=True, help="power intent of that netlist")
    parser.add_argument("--ports", required=True, nargs="+", help="input ports to check")
    parser.add_argument("--switched", required=True, help="regular expression of the ports received on the switched domain")
    parser.add_argument("--domain", default="PD_SW")
    parser.add_argument("--supply", default="VDD_SW")
    parser.add_argument("--always-on", default="VDD")
    args = parser.parse_args()

    try:
        domains = read_domains(args.upf)
        if args.domain not in domains:
            raise ValueError(f"{args.upf} has no element list for {args.domain}")
        members = domains[args.domain]
        receivers = read_receivers(args.netlist, args.ports)
    except (OSError, ValueError) as error:
        print(f"RECEIVERS FAIL: {error}")
        return 1

    faults = []
    counts = {True: 0, False: 0}
    for port in args.ports:
        switched = bool(re.search(args.switched, port))
        if not receivers[port]:
            faults.append(f"{port} has no receiver")
            continue
        for name, pin, supply in receivers[port]:
            wanted = args.supply if switched else args.always_on
            if supply != wanted or (name in members) != switched:
                faults.append(f"{port} is received by {name}/{pin} on {supply}"
                              f"{' in' if name in members else ' outside'} {args.domain}, expected {wanted}")
        counts[switched] += 1
    for fault in faults[:20]:
        print(f"RECEIVERS FAIL: {fault}")
    if faults:
        return 1
    print(f"RECEIVERS PASS: {len(args.ports)} ports, {counts[True]} received on {args.supply} in {args.domain}, "
          f"{counts[False]} on {args.always_on} outside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
