#!/usr/bin/env python3
"""Check that the spare cells of a placed or routed layout are ready for a metal-only fix."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "MXR90": "FW", "MYR90": "FE", "R270": "E"}
KINDS = [("INV", "inverter"), ("NAND2", "NAND2"), ("NOR2", "NOR2"), ("AOI22", "AOI22"), ("OAI22", "OAI22"),
         ("XOR2", "XOR2"), ("BUF", "buffer"), ("SDFH", "scan flop"), ("TIEHI", "tie-high"), ("TIELO", "tie-low")]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
DOMAIN_CLOCK_GATE = "u_power.u_domain_clock_gate.u_icg"
CLAMP_PREFIX = "u_power.u_clamp_"
CHAIN_ENDS = re.compile(r"^(scan_out_gate_\d+|u_power\.u_clamp_scan_out\..*)$")
TABLE_KINDS = {"inv": "inverter", "nand": "NAND2", "nor": "NOR2", "aoi22": "AOI22", "oai22": "OAI22", "xor": "XOR2",
               "buf": "buffer", "flop": "scan flop", "clamp": "clamp"}


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def statements(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no {name} section")
        return [s.strip() for s in re.split(r";\s*$", match.group(1), flags=re.M) if s.strip()]

    design = {"components": {}, "nets": {}, "ports": {}, "groups": {}, "supplies": {}}
    for head in statements("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", head, re.S)
        if not match:
            raise ValueError(f"unparsed component: {head[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"][name] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                          place.group(4), place.group(1))
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")
    for head in statements("PINS"):
        match = re.match(r"- (\S+).*?\+ DIRECTION (\S+)", head, re.S)
        if match:
            design["ports"][unescape(match.group(1))] = match.group(2)
    for head in statements("NETS"):
        match = re.match(r"- (\S+)(.*)", head, re.S)
        if not match:
            raise ValueError(f"unparsed net: {head[:80]}")
        body = re.split(r"\s\+\s", match.group(2))[0]
        design["nets"][unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
    for head in statements("SPECIALNETS"):
        match = re.match(r"- (\S+)(.*)", head, re.S)
        if match:
            body = re.split(r"\s\+\s", match.group(2))[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
                if pin in ("VDD", "VSS"):
                    design["supplies"][(unescape(inst), pin)] = match.group(1)
    try:
        for head in statements("GROUPS"):
            match = re.match(r"- (\S+)(.*?)(?:\+ REGION (\S+)|$)", head, re.S)
            if match:
                design["groups"][match.group(1)] = {unescape(n) for n in match.group(2).split()}
    except ValueError:
        pass
    return design


def read_spares(path):
    spares = {}
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            spares[row["instance"]] = {"group": int(row["group"]), "master": row["master"], "x": float(row["x"]),
                                       "y": float(row["y"]), "orient": row["orient"], "domain": row["domain"]}
    if not spares:
        raise ValueError(f"{path} lists no spare cells")
    return spares


def read_used(path):
    """Pins of the spares that a fix uses, with the net each must be on."""
    wiring = defaultdict(dict)
    gates = {}
    ties = {}
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            name = row["instance"]
            if row["kind"] in ("tiehi", "tielo"):
                ties[name] = (row["kind"], row["group"], row["pin"], row["net"])
                continue
            if row["pin"] in wiring[name]:
                raise ValueError(f"{path} lists {name}/{row['pin']} twice")
            wiring[name][row["pin"]] = row["net"]
            gates[name] = (row["gate"], row["kind"], row["group"])
    if not wiring:
        raise ValueError(f"{path} lists no used spare")
    return wiring, gates, ties


class Netlist:
    def __init__(self, design, pins):
        self.design = design
        self.pins = pins
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            # An input port drives its net, and an output port loads it.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"].get(pin))
        # A net may still name a cell that a faulty layout lost, which the grid check reports.
        if inst not in self.design["components"]:
            return None
        master = self.design["components"][inst][0]
        return self.pins.get(master, {}).get(pin)

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if self.direction(inst, pin) == "INPUT":
                found.append((inst, pin))
        return found

    def master(self, inst):
        return self.design["components"][inst][0]

    def input_pins(self, inst):
        return [p for p, d in self.pins.get(self.master(inst), {}).items() if d == "INPUT"]

    def trace_up(self, net, limit=64):
        """Drivers from a net back through buffers and inverters, ending at the first other driver."""
        path = []
        for _ in range(limit):
            driver = self.driver(net)
            if driver is None:
                return path + [("undriven", net)]
            inst, pin = driver
            if inst == "PIN":
                return path + [("port", pin)]
            master = self.master(inst)
            if not PASS_THROUGH.match(master):
                return path + [(inst, pin)]
            path.append((inst, pin))
            inputs = self.input_pins(inst)
            net = self.pin_net.get((inst, inputs[0])) if inputs else None
            if net is None:
                return path + [("undriven", inst)]
        return path + [("too deep", net)]

    def trace_down(self, net, limit=64):
        """Final loads of a net, through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        while stack:
            current, depth = stack.pop()
            for inst, pin in self.loads(current):
                if inst != "PIN" and PASS_THROUGH.match(self.master(inst)) and depth < limit:
                    for output, direction in self.pins.get(self.master(inst), {}).items():
                        if direction == "OUTPUT" and (inst, output) in self.pin_net:
                            stack.append((self.pin_net[(inst, output)], depth + 1))
                else:
                    found.append((inst, pin))
        return found


def kind_of(master):
    for prefix, label in KINDS:
        if master.startswith(prefix):
            return label
    if master.startswith("AND2"):
        return "clamp"
    return None


def check(args):
    sizes, pins = read_lefs(args.lef)
    design = read_def(args.def_path)
    spares = read_spares(args.spares)
    netlist = Netlist(design, pins)
    components = design["components"]
    switched_group = design["groups"].get("VDD_SW", set())
    problems = []

    # FIX TABLE
    wiring, gates, used_ties = read_used(args.used) if args.used else ({}, {}, {})
    for name, (gate, kind, group) in sorted(gates.items()):
        if name not in spares:
            problems.append(f"used: {name} ({gate}) is not a spare of the grid")
            continue
        if TABLE_KINDS.get(kind) != kind_of(spares[name]["master"]):
            problems.append(f"used: {name} ({gate}) is a {kind_of(spares[name]['master'])}, the fix table has {kind}")
        if group != str(spares[name]["group"]):
            problems.append(f"used: {name} ({gate}) is in group {spares[name]['group']}, the fix table has {group}")

    # The ties of each used group keep their nets, which the fix freed and kept again.
    tie_kinds = {"tiehi": "tie-high", "tielo": "tie-low"}
    for name, (kind, group, pin, net) in sorted(used_ties.items()):
        if name not in spares:
            problems.append(f"used tie: {name} is not a spare of the grid")
            continue
        if tie_kinds[kind] != kind_of(spares[name]["master"]) or group != str(spares[name]["group"]):
            problems.append(f"used tie: {name} is a {kind_of(spares[name]['master'])} of group "
                            f"{spares[name]['group']}, the fix table has {kind} of group {group}")
        found = netlist.pin_net.get((name, pin))
        if found != net:
            problems.append(f"used tie: {name}/{pin} is on {found}, the fix table has {net}")

    # PLACE AND MASTER AGAINST THE GRID
    groups = defaultdict(list)
    for name, spare in spares.items():
        groups[spare["group"]].append(name)
        if name not in components:
            problems.append(f"missing: {name} of group {spare['group']} is not in the layout")
            continue
        master, x, y, orient, status = components[name]
        if master != spare["master"]:
            problems.append(f"changed master: {name} is {master}, the grid has {spare['master']}")
        if x is None or abs(x - spare["x"]) > 1e-3 or abs(y - spare["y"]) > 1e-3 or \
                orient != ORIENTS.get(spare["orient"], spare["orient"]):
            problems.append(f"moved: {name} is at ({x}, {y}) {orient}, the grid has ({spare['x']:.3f}, "
                            f"{spare['y']:.3f}) {ORIENTS.get(spare['orient'])}")
        if status != "FIXED":
            problems.append(f"not fixed: {name} is {status}")
        domain = "VDD_SW" if name in switched_group else "VDD"
        supply = design["supplies"].get((name, "VDD"))
        if domain != spare["domain"] or (supply is not None and supply != spare["domain"]):
            problems.append(f"domain: {name} belongs to {spare['domain']} but is in {domain} on {supply}")
    for name in components:
        if name.startswith("spare_") and name not in spares:
            problems.append(f"extra: {name} is not on the grid")

    # WIRING
    clamp_roots = set()
    for name, (master, *_rest) in components.items():
        if name.startswith(CLAMP_PREFIX) and master.startswith("AND2"):
            net = netlist.pin_net.get((name, "B"))
            if net:
                clamp_roots.add(netlist.trace_up(net)[-1])
    if len(clamp_roots) != 1:
        problems.append(f"clamp enable: the isolation clamps' enables come from {len(clamp_roots)} drivers")

    for number, names in sorted(groups.items()):
        present = [n for n in names if n in components]
        ties = {netlist.master(n)[:5]: n for n in present if netlist.master(n).startswith("TIE")}
        tie_nets = {}
        for prefix, tie in ties.items():
            output = "H" if prefix == "TIEHI" else "L"
            tie_nets[prefix] = netlist.pin_net.get((tie, output))
        for name in present:
            master = netlist.master(name)
            kind = kind_of(master)
            if master.startswith("TIE"):
                net = tie_nets[master[:5]]
                for inst, pin in netlist.loads(net) if net else []:
                    if inst not in names:
                        problems.append(f"tie load: {name} drives {inst}/{pin} outside its group")
                continue
            if name in wiring:
                check_used(netlist, name, wiring[name], spares[name]["domain"], tie_nets, problems)
                continue
            inputs = netlist.input_pins(name)
            outputs = [p for p, d in pins.get(master, {}).items() if d == "OUTPUT"]
            if kind == "scan flop":
                check_flop(netlist, name, spares[name]["domain"], tie_nets.get("TIELO"), problems)
                continue
            for pin in inputs:
                net = netlist.pin_net.get((name, pin))
                if net is None:
                    problems.append(f"floating input: {name}/{pin} has no net")
                    continue
                if kind == "clamp" and pin == "B":
                    root = netlist.trace_up(net)[-1]
                    if root not in clamp_roots:
                        problems.append(f"clamp enable: {name}/B comes from {root}, not from the clamp enable")
                elif net not in tie_nets.values():
                    problems.append(f"untied input: {name}/{pin} is on {net}, not on its group's tie")
            for pin in outputs:
                net = netlist.pin_net.get((name, pin))
                if net and netlist.loads(net):
                    problems.append(f"loaded output: {name}/{pin} drives {netlist.loads(net)[0]}")
    return spares, groups, design, sizes, problems, wiring, gates


def check_used(netlist, name, wiring, domain, tie_nets, problems):
    """A used spare has every pin of the fix table on its net, and its other pins as a spare has them."""
    master = netlist.master(name)
    pins = netlist.pins.get(master, {})
    for pin, net in sorted(wiring.items()):
        if pin not in pins:
            problems.append(f"used pin: {name} ({master}) has no pin {pin}")
            continue
        found = netlist.pin_net.get((name, pin))
        if found != net:
            problems.append(f"used pin: {name}/{pin} is on {found}, the fix table has {net}")
    for pin, direction in sorted(pins.items()):
        if pin in wiring:
            continue
        net = netlist.pin_net.get((name, pin))
        if direction == "INPUT" and (net is None or net not in tie_nets.values()):
            problems.append(f"untied input: {name}/{pin} is on {net}, not in the fix table nor on its group's tie")
        elif direction == "OUTPUT" and net and netlist.loads(net):
            problems.append(f"loaded output: {name}/{pin} is not in the fix table and drives {netlist.loads(net)[0]}")
    if kind_of(master) == "scan flop":
        check_flop(netlist, name, domain, None, problems, used=True)


def check_flop(netlist, name, domain, tie_net, problems, used=False):
    pin_net = netlist.pin_net
    if not used and (pin_net.get((name, "D")) is None or pin_net.get((name, "D")) != tie_net):
        problems.append(f"flop data: {name}/D is not on its group's tie-low")
    clock = pin_net.get((name, "CLK"))
    if clock is None:
        problems.append(f"floating input: {name}/CLK has no net")
    else:
        path = netlist.trace_up(clock)
        root = path[-1]
        if domain == "VDD_SW":
            good = root == (DOMAIN_CLOCK_GATE, "GCLK")
        else:
            good = root == ("port", "core_clk")
        if not good:
            problems.append(f"flop clock: {name}/CLK comes from {root}, not from an ungated leaf of {domain}")
    enable = pin_net.get((name, "SE"))
    if enable is None or netlist.trace_up(enable)[-1] != ("port", "scan_en"):
        problems.append(f"flop scan enable: {name}/SE is not on the scan_en tree")
    scan_in = pin_net.get((name, "SI"))
    source = netlist.trace_up(scan_in)[-1] if scan_in else ("undriven", None)
    if not (source[0] == "port" and source[1].startswith("scan_in")) and \
            not (source[0] in netlist.design["components"] and netlist.master(source[0]).startswith("SDF")):
        problems.append(f"flop scan input: {name}/SI comes from {source}, not from a chain")
    output = pin_net.get((name, "QN"))
    loads = netlist.trace_down(output) if output else []
    chain = [load for load in loads if load[1] == "SI" or CHAIN_ENDS.match(load[0])]
    if used:
        # A used flop keeps its place in the chain, so its output drives the fix's logic and one scan input.
        if len(chain) != 1:
            problems.append(f"flop output: {name}/QN drives {len(chain)} scan inputs, not the next one alone")
    elif len(loads) != 1 or not chain:
        problems.append(f"flop output: {name}/QN drives {loads[:3]}, not the next scan input alone")


def distances(spares, design, sizes, used=()):
    """Largest distance from any logic cell to the nearest free spare of each kind, in its own domain."""
    switched_group = design["groups"].get("VDD_SW", set())
    centers = defaultdict(list)
    for name, spare in spares.items():
        if name in design["components"] and name not in used:
            master, x, y, *_rest = design["components"][name]
            width, height = sizes.get(master, (0.0, 0.0))
            centers[(kind_of(master), spare["domain"])].append((x + width / 2, y + height / 2))
    cells = defaultdict(list)
    for name, (master, x, y, *_rest) in design["components"].items():
        if name.startswith("spare_") or PHYSICAL.match(master) or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cells["VDD_SW" if name in switched_group else "VDD"].append((x + width / 2, y + height / 2))
    largest = {}
    for domain, points in cells.items():
        points = numpy.array(points)
        for _prefix, kind in KINDS:
            if (kind, domain) in centers:
                spare_points = numpy.array(centers[(kind, domain)])
                nearest = numpy.full(len(points), numpy.inf)
                for px, py in spare_points:
                    nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - px, points[:, 1] - py))
                largest[(kind, domain)] = float(nearest.max())
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the grid that the placement script wrote")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", help="where to list the groups")
    parser.add_argument("--used", help="the spares that a metal-only fix uses, pin by pin, as its stage wrote them")
    parser.add_argument("--max-distance", type=float, help="fail where a logic cell lies farther than this, in um, "
                        "from the nearest spare of a kind in its domain")
    args = parser.parse_args()

    try:
        spares, groups, design, sizes, problems, wiring, gates = check(args)
        largest = distances(spares, design, sizes, wiring) if not problems else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"SPARES FAIL: {error}")
        return 1

    cells = defaultdict(int)
    area = 0.0
    domains = defaultdict(int)
    for name, spare in spares.items():
        cells[kind_of(spare["master"])] += 1
        width, height = sizes.get(spare["master"], (0.0, 0.0))
        area += width * height
    for number, names in groups.items():
        domains[spares[names[0]]["domain"] + (" clamp" if any(kind_of(spares[n]["master"]) == "clamp"
                                                               for n in names) else "")] += 1
    print(f"spares: {len(groups)} groups, {domains['VDD']} always-on, {domains['VDD_SW']} in VDD_SW, "
          f"{domains['VDD clamp']} spare clamp groups; {len(spares)} cells, {area:.1f} um2")
    print("spares: cells by kind " + ", ".join(f"{kind} {cells[kind]}" for _p, kind in KINDS + [("", "clamp")]))

    # USED AND LEFT
    if args.used:
        taken = defaultdict(int)
        left = defaultdict(int)
        for name, spare in spares.items():
            if name in wiring:
                taken[kind_of(spare["master"])] += 1
            else:
                left[(kind_of(spare["master"]), spare["domain"])] += 1
        used_groups = sorted({spares[n]["group"] for n in wiring if n in spares})
        print(f"spares: the fix uses {len(wiring)} cells in {len(used_groups)} groups, "
              + ", ".join(f"{kind} {taken[kind]}" for _p, kind in KINDS + [("", "clamp")] if taken[kind]))
        flops = [f"{gates[n][0]} {n} (group {spares[n]['group']})" for n in sorted(wiring)
                 if n in spares and kind_of(spares[n]["master"]) == "scan flop"]
        print("spares: used flops " + (", ".join(flops) if flops else "none"))
        for domain, label in (("VDD", "always-on"), ("VDD_SW", "in VDD_SW")):
            print(f"spares: left {label} " + ", ".join(f"{kind} {left[(kind, domain)]}"
                                                       for _p, kind in KINDS + [("", "clamp")]))
    free = "free " if args.used else ""
    for _prefix, kind in KINDS:
        if (kind, "VDD") in largest:
            print(f"spares: nearest {free}{kind} at most {largest[(kind, 'VDD')]:.1f} um from an always-on cell, "
                  f"{largest.get((kind, 'VDD_SW'), float('nan')):.1f} um in VDD_SW")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("# Generated by scripts/check_spares.py: spare groups as found in the layout\n")
            stream.write("group,domain,x,y,cells" + (",used\n" if args.used else "\n"))
            for number, names in sorted(groups.items()):
                first = spares[names[0]]
                stream.write(f"{number},{first['domain']},{first['x']:.3f},{first['y']:.3f},{len(names)}")
                stream.write(f",{sum(n in wiring for n in names)}\n" if args.used else "\n")

    if args.max_distance is not None:
        if not largest and not problems:
            problems.append("no distance could be measured")
        for (kind, domain), distance in sorted(largest.items()):
            if distance > args.max_distance:
                problems.append(f"distance: a {domain} cell lies {distance:.1f} um from the nearest {kind}, "
                                f"over {args.max_distance:.1f} um")
    if problems:
        for problem in problems[:30]:
            print(f"spares: {problem}")
        print(f"SPARES FAIL: {len(problems)} problems in {args.def_path}")
        return 1
    if args.used:
        print(f"SPARES PASS: {len(spares)} spare cells in {len(groups)} groups in place, {len(wiring)} wired as "
              f"{args.used} gives and {len(spares) - len(wiring)} tied and wired as spares in {args.def_path}")
        return 0
    print(f"SPARES PASS: {len(spares)} spare cells in {len(groups)} groups in place, tied and wired in {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
