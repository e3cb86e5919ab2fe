#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 52.0
UTILIZATION_BAND = (49.0, 56.0)
ASPECT = 1.1
NOTCH_SHARE = 0.30
FROZEN_OUTLINE = {"DIE_WIDTH": 200.88, "DIE_HEIGHT": 182.52, "NOTCH_WIDTH": 109.62, "NOTCH_HEIGHT": 100.44}
MIN_CHANNEL = 6.0
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
MACRO_ORIENTS = {"N", "FN"}
SWITCHED = re.compile(r"^u_lane[4-7][./]")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
    design = {"die": [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)],
              "components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "blockages": [],
              "special_layers": set()}

    def statements(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return [s.strip() for s in re.split(r";\s*$", match.group(1), flags=re.M)] if match else []

    for head in statements("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", head, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
    for head in statements("PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", head, re.S)
        if match and "USE SIGNAL" in head:
            name, layer, x, y = match.groups()
            design["pins"][unescape(name)] = (layer, int(x) / units, int(y) / units)
    for head in statements("NETS"):
        match = re.match(r"- (\S+)(.*)", head, re.S)
        if match:
            connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            design["nets"][unescape(match.group(1))] = [(unescape(a), b) for a, b in connections]
    for head in statements("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d)", head))
    for head in statements("REGIONS"):
        match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
        if match:
            design["regions"][match.group(1)] = [int(v) / units for v in match.groups()[1:]]
    for head in statements("GROUPS"):
        match = re.match(r"- (\S+)(.*?)\+ REGION (\S+)", head, re.S)
        if match:
            design["groups"][match.group(1)] = (match.group(2).split(), match.group(3))
    for head in statements("BLOCKAGES"):
        match = re.match(r"- (LAYER|PLACEMENT) ?(\S*)", head)
        if match:
            design["blockages"].append((match.group(1), match.group(2)))
    return design


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"export (\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        elif words and current is not None:
            chains[current].append(unescape(words[0]))
    return chains


def read_spares(path):
    """Names of the spare cells, and of those in the VDD_SW region, which are members of that domain."""
    spare_names = set()
    switched_spares = set()
    for line in open(path):
        parts = line.strip().split(",")
        if len(parts) == 7 and parts[1].startswith("spare_"):
            spare_names.add(parts[1])
            if parts[6] == "VDD_SW":
                switched_spares.add(parts[1])
    return spare_names, switched_spares


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail):
        print(f"{'PASS' if condition else 'FAIL'} {label}: {detail}")
        if not condition:
            self.failures += 1


def check_scan_chains(check, design, chains, switched, switched_spares):
    check.expect(sorted(chains) == list(range(8)), "chain count", f"{len(chains)}")
    scan_flops = {n for n, c in design["components"].items() if c[0].startswith("SDF")}
    chained = [f for flops in chains.values() for f in flops]
    check.expect(len(chained) == len(set(chained)) and set(chained) == scan_flops, "chain cover",
                 f"{len(set(chained))} of {len(scan_flops)} scan flops, each once")
    check.expect(all(switched(f) for f in chains.get(1, [])), "switched chain",
                 f"chain 1 holds only flops of lanes 4 to 7 and {sum(f in switched_spares for f in chains.get(1, []))} VDD_SW spares")
    check.expect(not any(switched(f) for c in chains if c != 1 for f in chains[c]), "always-on chains",
                 "no flop of the VDD_SW domain outside chain 1")
    lengths = [len(chains[c]) for c in range(2, 8)]
    check.expect(max(lengths) - min(lengths) <= 1, "chain balance", f"chains 2 to 7: {lengths}")
    ends = [c for c in chains if chains[c] and "first_stage" in chains[c][-1]]
    check.expect(not ends, "chain ends", f"{len(ends)} chains end on a synchronizer's first stage")
    # A link may pass through repair buffers, or pairs of inverters, between QN and SI.
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    components = design["components"]

    def reached(inst):
        found = set()
        queue = [(net_of.get((inst, "QN")), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net is None or (net, inversions) in seen:
                continue
            seen.add((net, inversions))
            for load, pin in design["nets"][net]:
                master = components[load][0] if load in components else ""
                if pin == "SI" and inversions % 2 == 0:
                    found.add(load)
                elif pin == "A" and master.startswith(("BUF", "HB")):
                    queue.append((net_of.get((load, "Y")), inversions))
                elif pin == "A" and master.startswith(("INV", "CKINV")):
                    queue.append((net_of.get((load, "Y")), inversions + 1))
        return found

    broken = 0
    for c, flops in chains.items():
        for previous, flop in zip(flops, flops[1:]):
            if flop not in reached(previous):
                broken += 1
    check.expect(broken == 0, "chain links", f"{broken} links missing in the netlist")

    enabled = set()
    queue = [net_of.get(("PIN", "scan_en"))]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in design["nets"][net]:
            master = components[load][0] if load in components else ""
            if pin == "SE":
                enabled.add(load)
            elif pin == "A" and master.startswith("BUF"):
                queue.append(net_of.get((load, "Y")))
    # The inferred clock gates take scan_en as their test enable too.
    gates = {c for c in enabled if components[c][0].startswith("ICG")}
    check.expect(enabled - gates == scan_flops, "scan enable",
                 f"{len(enabled & scan_flops)} of {len(scan_flops)} SE pins reached from scan_en, and {len(gates)} clock gates")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--spares", help="the spare grid of the placement script")
    args = parser.parse_args()

    check = Check()
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)

    spare_names, switched_spares = read_spares(args.spares) if args.spares else (set(), set())
    unlisted = [n for n in design["components"] if n.startswith("spare_") and n not in spare_names]
    check.expect(not unlisted, "spare grid", f"{len(spare_names)} spares listed, {len(unlisted)} in the layout without a grid entry")

    def switched(name):
        return bool(SWITCHED.match(name)) or name in switched_spares

    # OUTLINE
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    check.expect(len(die) == 6 and len(xs) == 3 and len(ys) == 3, "outline", f"{len(die)} corners")
    width, height = xs[-1], ys[-1]
    arm_width, arm_height = xs[1], ys[1]
    notch = (width - arm_width) * (height - arm_height)
    box = width * height
    l_area = box - notch
    check.expect(abs(width / height - ASPECT) < 0.02, "aspect", f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")
    check.expect((arm_width, height) in die and (width, arm_height) in die, "notch corner",
                 f"inner corner at ({arm_width:.2f}, {arm_height:.2f})")
    check.expect(abs(notch / box - NOTCH_SHARE) < 0.015, "notch share", f"{100 * notch / box:.1f} % of the box")
    drawn = {"DIE_WIDTH": width, "DIE_HEIGHT": height, "NOTCH_WIDTH": width - arm_width, "NOTCH_HEIGHT": height - arm_height}
    check.expect(all(abs(drawn[k] - v) < 1e-3 for k, v in FROZEN_OUTLINE.items()), "frozen outline",
                 f"box {width:.2f} x {height:.2f} um, notch {width - arm_width:.2f} x {height - arm_height:.2f} um")

    def in_notch(x, y):
        return x > arm_width + 1e-6 and y > arm_height + 1e-6

    # UTILIZATION OF THE L
    area = 0.0
    spare_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        area += w * h
        if name in spare_names:
            spare_area += w * h
    utilization = 100 * area / l_area
    check.expect(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1], "utilization",
                 f"{utilization:.1f} % of {l_area:.0f} um2 (target {TARGET_UTILIZATION:.0f} %), "
                 f"{100 * (area - spare_area) / l_area:.1f} % without the {spare_area:.1f} um2 of spares")

    # KEEP-OUTS
    inside = [n for n, (m, x, y, o) in design["components"].items() if in_notch(x, y)]
    check.expect(not inside, "notch empty", f"{len(inside)} instances in the notch")
    layers = {layer for kind, layer in design["blockages"] if kind == "LAYER"}
    placement = [kind for kind, _ in design["blockages"] if kind == "PLACEMENT"]
    check.expect({f"M{n}" for n in range(1, 10)} <= layers and placement, "notch blockages",
                 f"placement {len(placement)}, routing on {' '.join(sorted(layers))}")

    # MACROS
    macros = {n: c for n, c in design["components"].items() if c[0].startswith("fake")}
    check.expect(len(macros) == 12, "macro count", f"{len(macros)}")
    boxes = {n: (x, y, x + sizes[m][0], y + sizes[m][1]) for n, (m, x, y, o) in macros.items()}
    for name, (master, x, y, orient) in sorted(macros.items()):
        x0, y0, x1, y1 = boxes[name]
        check.expect(orient in MACRO_ORIENTS, f"orientation {name}", orient)
        legal = x0 >= 0 and y0 >= 0 and x1 <= width and y1 <= height and not in_notch(x1, y1)
        check.expect(legal, f"inside die {name}", f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
        west = orient == "N"
        pin_x = x0 if west else x1
        reach = (pin_x - MIN_CHANNEL, pin_x) if west else (pin_x, pin_x + MIN_CHANNEL)
        blocked = reach[0] < 0 or reach[1] > width or any(
            other != name and b[0] < reach[1] and b[2] > reach[0] and b[1] < y1 and b[3] > y0
            for other, b in boxes.items())
        check.expect(not blocked, f"pin channel {name}",
                     f"pins on the {'west' if west else 'east'} edge, {MIN_CHANNEL:.0f} um free")
    bank_arms = {bank: ("west" if bank in "01" else "south") for bank in "0123"}
    for name, (x0, y0, x1, y1) in boxes.items():
        bank = re.match(r"u_bank(\d)", name).group(1)
        if bank_arms[bank] == "west":
            check.expect(x1 <= arm_width and y0 >= arm_height, f"bank {bank} place {name}", "north of the west arm")
        else:
            check.expect(y1 <= arm_height and x0 >= arm_width, f"bank {bank} place {name}", "east of the south arm")

    # PINS
    region = design["regions"].get("VDD_SW")
    pins = design["pins"]
    wrong_layer = [n for n, (layer, x, y) in pins.items() if layer not in SIGNAL_LAYERS]
    check.expect(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins above M7")
    lane_y = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        match = re.match(r"lane(\d)_", name)
        if match:
            lane_y[int(match.group(1))].append(y)
            if x > 1.0:
                check.expect(False, f"lane pin {name}", f"not on the west edge ({x:.2f}, {y:.2f})")
    check.expect(max(max(lane_y[n]) for n in range(4, 8)) < min(min(lane_y[n]) for n in range(4)),
                 "lane order", "lanes 4 to 7 at the south end of the west edge")
    lane_low = min(min(v) for v in lane_y.values())
    lane_high = max(max(v) for v in lane_y.values())
    check.expect(lane_high - lane_low < 50.0, "lane span",
                 f"{lane_high - lane_low:.1f} um of the west edge, from {lane_low:.1f} to {lane_high:.1f} um")
    link_misses = []
    for name, (layer, x, y) in pins.items():
        match = re.match(r"link(\d)_", name)
        if match:
            link = int(match.group(1))
            on_vertical = abs(x - arm_width) < 1.0 and y >= arm_height
            on_horizontal = abs(y - arm_height) < 1.0 and x >= arm_width
            if not (on_vertical if link < 4 else on_horizontal):
                link_misses.append(name)
    check.expect(not link_misses, "link pins", f"{len(link_misses)} off their notch edge")
    south = [n for n in pins if re.match(r"(csr_|core_|reg_|scan_|test_mode|sw_off)", n)]
    south_misses = [n for n in south if pins[n][2] > 1.0 or pins[n][1] < region[2]]
    check.expect(not south_misses, "south pins", f"{len(south) - len(south_misses)} of {len(south)} on the south edge east of VDD_SW")

    # SWITCHED REGION
    # The region starts at the rows, which stand clear of the outline by a site and half a row.
    check.expect(region is not None and region[0] < 0.1 and region[1] < 0.27, "VDD_SW region",
                 f"{region}, at the south-west corner")
    members, _ = design["groups"].get("VDD_SW", ([], None))
    members = set(unescape(m) for m in members)
    lane_cells = {n for n in design["components"] if SWITCHED.match(n)}
    check.expect(lane_cells <= members, "VDD_SW group", f"{len(lane_cells & members)} of {len(lane_cells)} lane 4 to 7 cells")
    spares_in = {n for n in design["components"] if n in switched_spares}
    spares_out = {n for n in design["components"] if n in spare_names - switched_spares}
    check.expect(spares_in <= members and not spares_out & members, "VDD_SW spares",
                 f"{len(spares_in & members)} of {len(spares_in)} region spare cells in the group, "
                 f"{len(spares_out & members)} always-on spare cells in it")
    outside = [n for n in members if n in design["components"] and not (
        region[0] <= design["components"][n][1] <= region[2] and region[1] <= design["components"][n][2] <= region[3])]
    check.expect(not outside, "VDD_SW placement", f"{len(outside)} group cells outside the region")
    bump_sites = set()
    for line in open(args.bumps):
        parts = line.strip().split(",")
        if len(parts) == 6 and parts[0] in ("VDD", "VSS", "VDD_SW"):
            bump_sites.add((parts[0], float(parts[1]), float(parts[2])))
    switched_sites = [s for s in bump_sites if s[0] == "VDD_SW" and region[0] + 8 <= s[1] <= region[2] - 8 and region[1] + 8 <= s[2] <= region[3] - 8]
    check.expect(1 <= len(switched_sites) <= 2, "VDD_SW bumps", f"{len(switched_sites)} inside the region")
    check.expect(8 <= len(bump_sites) <= 12, "bump count", f"{len(bump_sites)} sites")

    # ROUTING LAYERS
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "routing layers",
                 f"signals up to {settings.get('MAX_ROUTING_LAYER')}")
    check.expect({"M8", "M9"} <= design["special_layers"], "supply mesh", "M8 and M9 carry the supply")
    check.expect(all(settings.get(k) == f"{v:.2f}" for k, v in FROZEN_OUTLINE.items()), "flow outline",
                 " ".join(f"{k} {settings.get(k)}" for k in FROZEN_OUTLINE))

    # SCAN CHAINS
    check_scan_chains(check, design, read_chains(args.chains), switched, switched_spares)

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
