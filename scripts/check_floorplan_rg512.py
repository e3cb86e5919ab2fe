#!/usr/bin/env python3
"""Hold the placed 512-underlying derivative and its outline settings to its floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

from check_floorplan import (MIN_CHANNEL, SIGNAL_LAYERS, SWITCHED, TARGET_UTILIZATION, UTILIZATION_BAND, Check,
                             check_scan_chains, read_chains, read_config, read_def, read_lef_sizes, read_spares,
                             unescape)
from check_floorplan_wide import columns_of, expand, overlaps, read_bumps, read_layout, read_limit

FROZEN_OUTLINE = {"DIE_WIDTH": 271.836, "DIE_HEIGHT": 128.25}
MACRO_ORIENTS = {"N": "R0, pins west", "FN": "MY, pins east"}
RAM = "fakeram_256x64"
REGFILE = "fakeregfile_128x64"
HORIZONTAL_LAYERS = {"M4", "M6"}
VERTICAL_LAYERS = {"M5", "M7"}
TRACK = 0.048
STRAP_PITCH = 5.4
STRAP_PHASE = (1.25, 6.25)
PAD_MARGIN = 4.0
SITE_ROUNDING = 0.05
SOUTH_PORTS = re.compile(r"^(reg_clk|reg_rst_n|csr_|core_clk|core_rst_n|sw_off_req|sw_off_ack|test_mode|scan_)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
GROUPS = {"west": "01", "east": "23"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--limits", required=True, help="the locked limits, which give the largest die area")
    args = parser.parse_args()

    check = Check()
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        layout = read_layout(args.def_file)
        settings = read_config(args.config)
        chains = read_chains(args.chains)
        bump_sites = read_bumps(args.bumps)
        spare_names, switched_spares = read_spares(args.spares)
        area_limit = read_limit(args.limits, "die_area_um2")
        width_setting = float(settings["DIE_WIDTH"])
        height_setting = float(settings["DIE_HEIGHT"])
        die_setting = [float(v) for v in expand(settings, "DIE_AREA").split()]
        core_setting = [float(v) for v in expand(settings, "CORE_AREA").split()]
        region_setting = (float(settings["SWITCHED_WIDTH"]), float(settings["SWITCHED_HEIGHT"]))
        bump_origin = [float(v) for v in settings["BUMP_ORIGIN"].split()]
        bump_pitch = float(settings["BUMP_PITCH"])
        bump_grid = (int(settings["BUMP_COLUMNS"]), int(settings["BUMP_ROWS"]))
        pad = float(settings["BUMP_PAD"])
        vss_parity = int(settings["BUMP_VSS_PARITY"])
        bank_channel = float(settings["BANK_CHANNEL"])
        group_settings = {"west": float(settings["WEST_GROUP_X"]), "east": float(settings["EAST_GROUP_X"])}
        north_band = float(settings["NORTH_BAND"])
    except (OSError, ValueError, KeyError, AttributeError, IndexError, tomllib.TOMLDecodeError) as error:
        check.expect(False, "input", f"{type(error).__name__}: {error}")
        print("FAILED: the inputs could not be read")
        return 1
    if not spare_names:
        check.expect(False, "input", f"{args.spares} lists no spare cells")
        print("FAILED: the inputs could not be read")
        return 1

    def switched(name):
        return bool(SWITCHED.match(name)) or name in switched_spares

    components = design["components"]
    unknown = sorted({c[0] for c in components.values() if c[0] not in sizes})
    check.expect(not unknown, "masters",
                 f"{len(unknown)} masters without a LEF size" + (f" ({' '.join(unknown[:3])})" if unknown else ""))
    unlisted = [n for n in components if n.startswith("spare_") and n not in spare_names]
    check.expect(not unlisted, "spare grid",
                 f"{len(spare_names)} spares listed, {len(unlisted)} in the layout without a grid entry")

    # OUTLINE
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    rectangle = len(xs) == 2 and len(ys) == 2 and xs[0] == 0 and ys[0] == 0
    width, height = xs[-1], ys[-1]
    check.expect(rectangle, "outline", f"rectangle {width:.3f} x {height:.3f} um from the origin, {width / height:.2f}:1"
                 if rectangle else f"{len(die)} points, not a rectangle from the origin")
    check.expect(abs(width - width_setting) < 1e-3 and abs(height - height_setting) < 1e-3
                 and die_setting == [0.0, 0.0, width_setting, height_setting], "outline settings",
                 f"DIE_WIDTH {width_setting:g}, DIE_HEIGHT {height_setting:g}, "
                 f"DIE_AREA {' '.join(f'{v:g}' for v in die_setting)}")
    check.expect(all(abs(v - {"DIE_WIDTH": width, "DIE_HEIGHT": height}[k]) < 1e-3 for k, v in FROZEN_OUTLINE.items()),
                 "frozen outline", f"{width:.3f} x {height:.3f} um against the frozen "
                 f"{FROZEN_OUTLINE['DIE_WIDTH']} x {FROZEN_OUTLINE['DIE_HEIGHT']} um")
    die_area = width * height
    check.expect(die_area <= area_limit, "die area", f"{die_area:.0f} um2, at most {area_limit:.0f} um2")

    # ROWS
    rows = layout["rows"]
    row_ys = sorted({y for _x, y, _w, _s in rows})
    row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0.0)
    site_width = min((s for *_rest, s in rows), default=0.0)
    rows_box = (min((x for x, *_rest in rows), default=0.0), min(row_ys, default=0.0),
                max((x + w for x, _y, w, _s in rows), default=0.0), max(row_ys, default=0.0) + row_height)
    check.expect(bool(rows) and abs(rows_box[0] - site_width) < 1e-3 and abs(rows_box[2] - (width - site_width)) < 1e-3
                 and abs(rows_box[1] - row_height) < 1e-3 and abs(rows_box[3] - (height - row_height)) < 1e-3,
                 "row clearance", f"rows' box {rows_box[0]:.3f} to {rows_box[2]:.3f} x {rows_box[1]:.3f} to "
                 f"{rows_box[3]:.3f} um, a site of {site_width:.3f} and a row of {row_height:.3f} um in from the outline")
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(rows_box, core_setting)) and len(core_setting) == 4,
                 "core settings", f"CORE_AREA {' '.join(f'{v:g}' for v in core_setting)}")

    # UTILIZATION
    area = 0.0
    spare_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master.startswith(("FILLER", "DECAP")) or master not in sizes:
            continue
        w, h = sizes[master]
        area += w * h
        if name in spare_names:
            spare_area += w * h
    utilization = 100 * area / die_area
    check.expect(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1], "utilization",
                 f"{utilization:.1f} % of {die_area:.0f} um2 (target {TARGET_UTILIZATION:.0f} %, band "
                 f"{UTILIZATION_BAND[0]:.0f} to {UTILIZATION_BAND[1]:.0f} %), "
                 f"{100 * (area - spare_area) / die_area:.1f} % without the {spare_area:.1f} um2 of spares")

    # MACROS
    macros = {n: c for n, c in components.items() if c[0].startswith("fake")}
    check.expect(len(macros) == 16 and sorted({c[0] for c in macros.values()}) == [RAM, REGFILE], "macro count",
                 f"{len(macros)}, of {' '.join(sorted({c[0] for c in macros.values()}))}")
    boxes = {n: (x, y, x + sizes[m][0], y + sizes[m][1]) for n, (m, x, y, o) in macros.items() if m in sizes}
    for name, (master, x, y, orient) in sorted(macros.items()):
        x0, y0, x1, y1 = boxes[name]
        check.expect(orient in MACRO_ORIENTS, f"orientation {name}", f"{orient} ({MACRO_ORIENTS.get(orient, 'illegal')})")
        inside = x0 >= site_width - 1e-6 and x1 <= width - site_width + 1e-6 and \
            y0 >= row_height - 1e-6 and y1 <= height - row_height + 1e-6
        check.expect(inside, f"inside {name}",
                     f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), a site and a row in from the outline")
        west = orient == "N"
        pin_x = x0 if west else x1
        reach = (pin_x - MIN_CHANNEL, pin_x) if west else (pin_x, pin_x + MIN_CHANNEL)
        blocked = reach[0] < 0 or reach[1] > width or any(
            other != name and b[0] < reach[1] and b[2] > reach[0] and b[1] < y1 and b[3] > y0
            for other, b in boxes.items())
        check.expect(not blocked, f"pin channel {name}",
                     f"pins on the {'west' if west else 'east'} edge, {MIN_CHANNEL:.0f} um free")
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    check.expect(not overlapping, "macro overlap", f"{len(overlapping)} pairs overlap"
                 + (f", {overlapping[0][0]} and {overlapping[0][1]}" if overlapping else ""))

    # MACRO GROUPS
    # Each bank's two columns, a 256x64 over a 128x64, face each other across the bank's channel, the
    # west one in MY and the east one in R0, and the two banks of a group stand back to back.
    column_width = max(sizes.get(RAM, (0.0, 0.0))[0], sizes.get(REGFILE, (0.0, 0.0))[0])
    group_width = 4 * column_width + 2 * bank_channel
    group_boxes = {}
    for group, banks in GROUPS.items():
        members = {n: b for n, b in boxes.items() if re.match(rf"u_bank[{banks}][./]", n)}
        if len(members) != 8:
            check.expect(False, f"{group} group", f"{len(members)} macros of banks {banks[0]} and {banks[1]}, not 8")
            continue
        box = (min(b[0] for b in members.values()), min(b[1] for b in members.values()),
               max(b[2] for b in members.values()), max(b[3] for b in members.values()))
        group_boxes[group] = box
        check.expect(abs(box[2] - box[0] - group_width) < 1e-3 and abs(box[0] - group_settings[group]) < 1e-3,
                     f"{group} group", f"banks {banks[0]} and {banks[1]}, x {box[0]:.3f} to {box[2]:.3f}, "
                     f"y {box[1]:.3f} to {box[3]:.3f} um, {box[2] - box[0]:.2f} um wide against {group_width:.2f}, "
                     f"from {group_settings[group]:g} um as set")
        columns = columns_of(members)
        lowest = [members[c[0]][1] for c in columns]
        check.expect(all(row_height - 1e-6 <= y <= row_height + TRACK + 1e-6 for y in lowest), f"south edge {group} group",
                     f"{len(columns)} columns start at y {' '.join(f'{y:.3f}' for y in lowest)} um, "
                     f"the first row at {row_height:.3f} um")
        band = height - row_height - box[3]
        check.expect(band >= north_band, f"north band {group} group",
                     f"{band:.1f} um of rows north of the columns, at least {north_band:g} um")

        def stack(column):
            return [(n[6], macros[n][0], macros[n][3]) for n in column]

        expected = [[(bank, REGFILE, orient), (bank, RAM, orient)] for bank in banks for orient in ("FN", "N")]
        arranged = len(columns) == 4 and all(stack(c) == e for c, e in zip(columns, expected))
        check.expect(arranged, f"columns {group} group", " | ".join(
            " over ".join(f"bank {bank} {master[4:]} {orient}" for bank, master, orient in reversed(stack(column)))
            for column in columns))
        if len(columns) == 4:
            edges = [(min(members[n][0] for n in c), max(members[n][2] for n in c)) for c in columns]
            channels = [edges[1][0] - edges[0][1], edges[3][0] - edges[2][1]]
            check.expect(all(abs(c - bank_channel) < 1e-3 and c >= MIN_CHANNEL for c in channels), f"bank channels {group} group",
                         f"{channels[0]:.3f} and {channels[1]:.3f} um between each bank's columns (BANK_CHANNEL {bank_channel:g})")
            check.expect(abs(edges[2][0] - edges[1][1]) < 1e-3, f"banks back to back {group} group",
                         f"the banks' columns meet at x {edges[1][1]:.3f} and {edges[2][0]:.3f} um")
    if len(group_boxes) == 2:
        check.expect(group_boxes["west"][2] < group_boxes["east"][0], "group order",
                     f"banks 0 and 1 end at {group_boxes['west'][2]:.3f} um, "
                     f"banks 2 and 3 start at {group_boxes['east'][0]:.3f} um")
        pitches = (group_boxes["east"][0] - group_boxes["west"][0]) / STRAP_PITCH
        check.expect(abs(pitches - round(pitches)) < 1e-3, "strap pitch",
                     f"the groups stand {pitches:.3f} strap pitches of {STRAP_PITCH:g} um apart")

    # SWITCHED REGION
    region = design["regions"].get("VDD_SW")
    members = {unescape(n) for n in design["groups"].get("VDD_SW", ([], None))[0]}
    if region is None:
        check.expect(False, "VDD_SW region", "not in the layout")
        region = [0.0, 0.0, 0.0, 0.0]
    else:
        check.expect(region[0] <= site_width + 1e-6 and region[1] <= row_height + 1e-6, "VDD_SW region",
                     f"({region[0]:.3f}, {region[1]:.3f}) to ({region[2]:.3f}, {region[3]:.3f}) um, at the south-west corner")
        size = (region[2], region[3] - region[1])
        check.expect(all(abs(a - b) < 1e-3 for a, b in zip(size, region_setting)), "VDD_SW size",
                     f"{size[0]:.2f} x {size[1]:.2f} um against {region_setting[0]:.2f} x {region_setting[1]:.2f}")
        check.expect(layout["region_type"] == "FENCE", "VDD_SW exclusive", f"region type {layout['region_type']}")
        if "west" in group_boxes:
            check.expect(region[2] < group_boxes["west"][0], "VDD_SW west of the groups",
                         f"region ends at {region[2]:.3f} um, the west group starts at {group_boxes['west'][0]:.3f} um")
    lane_cells = {n for n in components if SWITCHED.match(n)}
    check.expect(bool(lane_cells) and lane_cells <= members, "VDD_SW group",
                 f"{len(lane_cells & members)} of {len(lane_cells)} lane 4 to 7 cells")
    switched_members = {n for n in members if n in switched_spares}
    buffers = {n for n in members - lane_cells - switched_members
               if n in components and not n.startswith(("u_", "spare_")) and BUFFERS.match(components[n][0])}
    others = sorted(members - lane_cells - switched_members - buffers)
    check.expect(not others, "VDD_SW members",
                 f"{len(lane_cells & members)} lane cells, {len(switched_members)} VDD_SW spares, {len(buffers)} buffers "
                 f"of the flow and {len(others)} other cells" + (f" ({' '.join(others[:3])})" if others else ""))
    spares_in = {n for n in components if n in switched_spares}
    check.expect(spares_in <= members, "VDD_SW spares",
                 f"{len(spares_in & members)} of {len(spares_in)} region spare cells in the group")
    outside = [n for n in members if n in components and not (
        region[0] <= components[n][1] <= region[2] and region[1] <= components[n][2] <= region[3])]
    check.expect(not outside, "VDD_SW placement", f"{len(outside)} group cells outside the region")
    intruders = [n for n, (m, x, y, o) in components.items() if n not in members and not PHYSICAL.match(m)
                 and region[0] <= x < region[2] and region[1] <= y < region[3]]
    taps = sum(1 for n, (m, x, y, o) in components.items() if m.startswith("TAPCELL")
               and region[0] <= x < region[2] and region[1] <= y < region[3])
    check.expect(not intruders, "VDD_SW keep-out", f"{len(intruders)} other cells in the region, besides {taps} tap cells"
                 + (f" ({' '.join(intruders[:3])})" if intruders else ""))

    # PINS
    pins = design["pins"]
    lanes = {n: p for n, p in pins.items() if re.match(r"lane\d_", n)}
    links = {n: p for n, p in pins.items() if re.match(r"link\d_", n)}
    south = {n: p for n, p in pins.items() if SOUTH_PORTS.match(n)}
    stray = sorted(set(pins) - set(lanes) - set(links) - set(south))
    check.expect(not stray and len(pins) == layout["ports"], "pin groups",
                 f"{len(lanes)} lane, {len(links)} link and {len(south)} south pins, {len(stray)} others, "
                 f"{len(pins)} placed of {layout['ports']} signal ports" + (f" ({' '.join(stray[:3])})" if stray else ""))
    wrong_layer = [n for n, (layer, x, y) in pins.items() if layer not in SIGNAL_LAYERS]
    check.expect(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins above M7")

    def edge(x, y):
        if x < 1.0 or x > width - 1.0:
            return "west" if x < 1.0 else "east"
        if y < 1.0 or y > height - 1.0:
            return "south" if y < 1.0 else "north"
        return "inside"

    sides = defaultdict(int)
    for name, (layer, x, y) in pins.items():
        sides[edge(x, y)] += 1
    check.expect(sides["east"] == 0 and sides["inside"] == 0, "pin sides",
                 ", ".join(f"{side} {sides[side]}" for side in ("west", "north", "south", "east", "inside")))

    lane_y = defaultdict(list)
    misses = []
    for name, (layer, x, y) in lanes.items():
        lane_y[int(name[4])].append(y)
        if edge(x, y) != "west" or y > height / 2 or layer not in HORIZONTAL_LAYERS:
            misses.append(name)
    check.expect(not misses and len(lane_y) == 8, "lane pins",
                 f"{len(lanes) - len(misses)} of {len(lanes)} on the west edge's south part on M4 or M6"
                 + (f" ({misses[0]} at {lanes[misses[0]][1]:.2f}, {lanes[misses[0]][2]:.2f})" if misses else ""))
    if len(lane_y) == 8:
        switched_top = max(max(lane_y[n]) for n in range(4, 8))
        check.expect(switched_top < min(min(lane_y[n]) for n in range(4)), "lane order", "lanes 4 to 7 south of lanes 0 to 3")
        check.expect(region[1] <= min(min(lane_y[n]) for n in range(4, 8)) and switched_top <= region[3], "switched lanes",
                     f"lanes 4 to 7 from {min(min(lane_y[n]) for n in range(4, 8)):.1f} to {switched_top:.1f} um, "
                     f"the region from {region[1]:.1f} to {region[3]:.1f} um")
        lane_low = min(min(v) for v in lane_y.values())
        lane_high = max(max(v) for v in lane_y.values())
        check.expect(lane_high - lane_low < 50.0, "lane span",
                     f"{lane_high - lane_low:.1f} um of the west edge, from {lane_low:.1f} to {lane_high:.1f} um")

    link_x = defaultdict(list)
    misses = []
    for name, (layer, x, y) in links.items():
        link_x[int(name[4])].append(x)
        if edge(x, y) != "north" or x < width / 2 or layer not in VERTICAL_LAYERS:
            misses.append(name)
    check.expect(not misses and sorted(link_x) == list(range(8)), "link pins",
                 f"{len(links) - len(misses)} of {len(links)} on the north edge's east part on M5 or M7"
                 + (f" ({misses[0]} at {links[misses[0]][1]:.2f}, {links[misses[0]][2]:.2f})" if misses else ""))
    if sorted(link_x) == list(range(8)):
        spans = [(min(link_x[n]), max(link_x[n])) for n in range(8)]
        disorder = [n for n in range(7) if spans[n][1] >= spans[n + 1][0]]
        check.expect(not disorder, "link order", "links 0 to 7 west to east, "
                     + " ".join(f"{low:.1f}-{high:.1f}" for low, high in spans)
                     + (f"; link {disorder[0]} reaches past link {disorder[0] + 1}" if disorder else ""))

    between = (group_boxes["west"][2], group_boxes["east"][0]) if len(group_boxes) == 2 else (region[2], width)
    misses = [n for n, (layer, x, y) in south.items()
              if edge(x, y) != "south" or not between[0] < x < between[1] or layer not in VERTICAL_LAYERS]
    south_x = [x for layer, x, y in south.values()]
    check.expect(not misses and bool(south), "south pins",
                 f"{len(south) - len(misses)} of {len(south)} on the south edge between the macro groups on M5 or M7, "
                 f"from {min(south_x, default=0):.1f} to {max(south_x, default=0):.1f} um"
                 + (f" ({misses[0]})" if misses else ""))

    # BUMPS
    half = pad / 2
    count = bump_grid[0] * bump_grid[1]
    nets = {site: {net for net, _x, _y in points} for site, points in bump_sites.items()}
    mixed = [site for site, found in nets.items() if len(found) != 1]
    check.expect(len(bump_sites) == count and not mixed, "bump count",
                 f"{len(bump_sites)} sites against {bump_grid[0]} x {bump_grid[1]}, {len(mixed)} with more than one net")
    site_net = {site: min(found) for site, found in nets.items()}
    index = {}
    for site in bump_sites:
        i = (site[0] - bump_origin[0]) / bump_pitch
        j = (site[1] - bump_origin[1]) / bump_pitch
        if abs(i - round(i)) * bump_pitch <= SITE_ROUNDING + 1e-6 and abs(j - round(j)) * bump_pitch <= SITE_ROUNDING + 1e-6:
            index[site] = (round(i), round(j))
    on_grid = len(index) == len(bump_sites) and set(index.values()) <= {(i, j) for i in range(bump_grid[0])
                                                                        for j in range(bump_grid[1])}
    check.expect(on_grid, "bump grid", f"{len(index)} of {len(bump_sites)} sites on the {bump_pitch:g} um grid from "
                 f"({bump_origin[0]:g}, {bump_origin[1]:g}) um")
    margins = [min(x - half - rows_box[0], y - half - rows_box[1], rows_box[2] - x - half, rows_box[3] - y - half)
               for x, y in bump_sites]
    check.expect(bool(margins) and min(margins) >= -SITE_ROUNDING, "bump pads",
                 f"every {pad:g} um pad inside the rows' box, {min(margins, default=0):.2f} um clear at the least")
    phase = [abs((x - STRAP_PHASE[0] + STRAP_PHASE[1] / 2) % STRAP_PHASE[1] - STRAP_PHASE[1] / 2) for x, _y in bump_sites]
    check.expect(bool(phase) and max(phase) <= SITE_ROUNDING + 1e-6, "bump phase",
                 f"columns at {' '.join(f'{x:g}' for x in sorted({x for x, _y in bump_sites}))} um, at most "
                 f"{max(phase, default=0):.2f} um off {STRAP_PHASE[0]:g} + k x {STRAP_PHASE[1]:g} um as written")
    counts = defaultdict(int)
    for net in site_net.values():
        counts[net] += 1
    check.expect(counts["VSS"] >= counts["VDD"] and counts["VDD_SW"] == 1, "bump nets",
                 f"VSS {counts['VSS']}, VDD {counts['VDD']}, VDD_SW {counts['VDD_SW']}")
    parity = {(sum(index[s]) % 2, site_net[s]) for s in index if site_net[s] != "VDD_SW"}
    check.expect(parity == {(vss_parity, "VSS"), (1 - vss_parity, "VDD")}, "checkerboard",
                 " ".join(f"(i + j) {'even' if p == 0 else 'odd'} {net}" for p, net in sorted(parity))
                 + f", VSS on the {'odd' if vss_parity else 'even'} squares as set")
    for group, box in sorted(group_boxes.items()):
        over = sorted({site_net[s] for s in bump_sites if box[0] <= s[0] <= box[2] and box[1] <= s[1] <= box[3]})
        check.expect("VDD" in over and "VSS" in over, f"bumps over the {group} group", " ".join(over) or "none")
    switched_sites = [s for s, net in site_net.items() if net == "VDD_SW"]
    inner = [min(x - half - region[0], y - half - region[1], region[2] - x - half, region[3] - y - half)
             for x, y in switched_sites]
    check.expect(len(switched_sites) == 1 and inner[0] >= PAD_MARGIN - SITE_ROUNDING, "VDD_SW bump",
                 f"{len(switched_sites)} site" + (f" at ({switched_sites[0][0]:g}, {switched_sites[0][1]:g}), its pad "
                                                  f"{inner[0]:.2f} um inside the region" if switched_sites else ""))
    straddling = [s for s, net in site_net.items() if net != "VDD_SW" and s[0] - half < region[2] and s[1] - half < region[3]]
    check.expect(not straddling, "VDD_SW bump keep-out", f"{len(straddling)} other pads reach into the region")
    stripes = layout["stripes"]
    feeds = [(site, net, x, y) for site, points in bump_sites.items() for net, x, y in points]
    loose = [(site, net, x, y) for site, net, x, y in feeds
             if abs(x - site[0]) > half + SITE_ROUNDING or abs(y - site[1]) > half + SITE_ROUNDING
             or not any(abs(x - sx) <= w / 2 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for sx, w, y0, y1 in stripes.get(net, []))]
    check.expect(bool(feeds) and not loose, "feed points",
                 f"{len(feeds) - len(loose)} of {len(feeds)} on an M9 strap of their net under their pad"
                 + (f"; {loose[0][1]} at ({loose[0][2]:g}, {loose[0][3]:g}) is not" if loose else ""))

    # ROUTING LAYERS
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7", "routing layers",
                 f"signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    if layout["wire_layers"]:
        check.expect(layout["wire_layers"] <= SIGNAL_LAYERS, "signal wires",
                     f"routed on {' '.join(sorted(layout['wire_layers']))}")
    check.expect({"M8", "M9"} <= design["special_layers"], "supply mesh", "M8 and M9 carry the supply")

    # SCAN CHAINS
    domains = {c: {switched(f) for f in flops} for c, flops in chains.items()}
    mixed_chains = [c for c, found in domains.items() if len(found) > 1]
    check.expect(not mixed_chains, "chain domains",
                 f"VDD_SW chains {' '.join(str(c) for c, d in sorted(domains.items()) if d == {True}) or 'none'}, "
                 f"{len(mixed_chains)} chains mixing the domains")
    check_scan_chains(check, design, chains, switched, switched_spares)

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check: stopped by {type(error).__name__}: {error}")
        print("FAILED: the check did not finish")
        sys.exit(1)
