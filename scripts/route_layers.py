#!/usr/bin/env python3
"""Compare the routed wires of two DEFs of one design net by net and layer by layer, for a mask order."""

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SEGMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


# TECHNOLOGY
def read_lef(path):
    """Routing and cut layers in process order, and the layers of each fixed via."""
    layers = []
    kinds = {}
    vias = {}
    layer = via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] in ("ROUTING", "CUT") and layer not in kinds:
                layers.append(layer)
                kinds[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append(words[1].rstrip(";"))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    if not layers:
        raise ValueError(f"{path} defines no routing or cut layer")
    return layers, kinds, vias


def via_layers(names, kinds):
    """Bottom metal, cut and top metal of a via from the layers it draws on."""
    metals = [n for n in names if kinds.get(n) == "ROUTING"]
    cuts = [n for n in names if kinds.get(n) == "CUT"]
    if len(set(cuts)) != 1 or len(set(metals)) != 2:
        raise ValueError(f"a via on layers {' '.join(names)} has no single cut between two metals")
    return tuple(sorted(set(metals), key=list(kinds).index)) + (cuts[0],)


# DEF
def section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        if required:
            raise ValueError(f"{path} has no {name} section")
        return ""
    return match.group(1)


def statements(body, path, name):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        if match.group(1) in found:
            raise ValueError(f"{path}: {name} lists {match.group(1)} twice")
        found[match.group(1)] = match.group(2)
    leftover = re.sub(r"^\s*- \S+.*?;\s*$", "", body, flags=re.S | re.M)
    if leftover.strip():
        raise ValueError(f"{path}: {name} holds a statement that does not parse: {leftover.strip()[:80]}")
    return found


class Design:
    def __init__(self, path, layers, kinds, lef_vias):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ValueError(f"{path} has no UNITS DISTANCE MICRONS")
        self.path = path
        self.units = int(units.group(1))
        self.kinds = kinds
        self.vias = {name: via_layers(names, kinds) for name, names in lef_vias.items()}
        for name, body in statements(section(text, "VIAS", path, required=False), path, "VIAS").items():
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            names = rule.groups() if rule else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", body)
            self.vias[name] = via_layers(list(names), kinds)
        self.nets = {}
        for kind in ("SPECIALNETS", "NETS"):
            for name, body in statements(section(text, kind, path), path, kind).items():
                self.nets[(kind, name)] = body

    def digest(self, key):
        return hashlib.sha1(self.nets[key].encode()).digest()


def wiring(body, design, where):
    """Shapes of one net by layer: wires as (key, length), via landings and cuts, and patches."""
    tokens = TOKEN.findall(body)
    shapes = defaultdict(Counter)
    lengths = {}
    special = where[0] == "SPECIALNETS"
    position = 0

    def fail(message):
        raise ValueError(f"{design.path}: {where[0]} {where[1]}: {message} near token {position}")

    def point(index, last):
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        if len(values) not in (2, 3):
            fail("a point needs two coordinates")
        x = last[0] if values[0] == "*" and last else int(values[0])
        y = last[1] if values[1] == "*" and last else int(values[1])
        return (x, y), values[2:], index + 1

    def add_via(name, at, orient, array):
        if name not in design.vias:
            fail(f"via {name} is not defined")
        bottom, top, cut = design.vias[name]
        count = array[0] * array[1] if array else 1
        key = ("via", name, at, orient, array)
        for layer in (bottom, cut, top):
            shapes[layer][key] += count
        return bottom, top

    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        option = tokens[position + 1] if position + 1 < len(tokens) else ""
        position += 2
        if option in ("RECT", "POLYGON"):
            layer = tokens[position]
            end = position + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            shapes[layer][(option.lower(), layer, " ".join(tokens[position + 1:end]))] += 1
            position = end
            continue
        if option == "VIA":
            name = tokens[position]
            position += 1
            orient = "N"
            if position < len(tokens) and tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            while position < len(tokens) and tokens[position] == "(":
                at, _extension, position = point(position, None)
                add_via(name, at, orient, None)
            continue
        if option not in ROUTE_KINDS:
            continue

        # WIRING
        while position < len(tokens):
            layer = tokens[position]
            if design.kinds.get(layer) != "ROUTING":
                fail(f"{layer} is not a routing layer")
            position += 1
            width = None
            while position < len(tokens) and tokens[position] not in ("(", "NEW", ";"):
                word = tokens[position]
                if word == "+" and tokens[position + 1] in SEGMENT_OPTIONS:
                    position += 3
                elif special and width is None and re.fullmatch(r"\d+", word):
                    width = int(word)
                    position += 1
                elif word == "TAPER":
                    position += 1
                elif word in ("TAPERRULE", "MASK", "STYLE"):
                    position += 2
                else:
                    break
            last = None
            while position < len(tokens):
                word = tokens[position]
                if word == "(":
                    at, extension, position = point(position, last)
                    if last is not None:
                        ends = tuple(sorted((last, at)))
                        key = ("wire", layer, width, ends, tuple(extension))
                        shapes[layer][key] += 1
                        lengths[key] = abs(at[0] - last[0]) + abs(at[1] - last[1])
                    last = at
                elif word == "RECT":
                    if last is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                        fail("a patch needs a point before it and four offsets")
                    offsets = tuple(int(v) for v in tokens[position + 2:position + 6])
                    shapes[layer][("patch", layer, last, offsets)] += 1
                    position += 7
                elif word == "VIRTUAL":
                    last, _extension, position = point(position + 1, last)
                elif word == "MASK":
                    position += 2
                elif word in ("NEW", ";", "+"):
                    break
                else:
                    if last is None:
                        fail(f"via {word} has no point")
                    position += 1
                    orient = "N"
                    if position < len(tokens) and tokens[position] in ORIENTS:
                        orient = tokens[position]
                        position += 1
                    array = None
                    if position < len(tokens) and tokens[position] == "DO":
                        array = tuple(int(tokens[position + i]) for i in (1, 3, 5, 6))
                        position += 7
                    bottom, top = add_via(word, last, orient, array)
                    layer = top if layer == bottom else bottom
            if position < len(tokens) and tokens[position] == "NEW":
                position += 1
                continue
            break
    return shapes, lengths


# COMPARISON
def compare(before, after, layers):
    summary = {layer: {"nets": [], "added": 0, "removed": 0, "vias added": 0, "vias removed": 0} for layer in layers}
    totals = {layer: [0, 0] for layer in layers}
    names = sorted(set(before.nets) | set(after.nets), key=lambda key: (key[0] != "SPECIALNETS", key[1]))
    changed_nets = 0
    for key in names:
        old_digest = before.digest(key) if key in before.nets else None
        new_digest = after.digest(key) if key in after.nets else None
        old, old_lengths = wiring(before.nets.get(key, ""), before, key)
        if old_digest == new_digest:
            new, new_lengths = old, old_lengths
        else:
            new, new_lengths = wiring(after.nets.get(key, ""), after, key)
        for index, (shapes, lengths) in enumerate(((old, old_lengths), (new, new_lengths))):
            for layer, counter in shapes.items():
                if layer not in totals:
                    raise ValueError(f"{key[1]} has shapes on {layer}, which the technology does not list")
                if key[0] == "NETS":
                    totals[layer][index] += sum(lengths.get(shape, 0) * count for shape, count in counter.items())
        if old_digest == new_digest:
            continue
        touched = False
        for layer in layers:
            added = new.get(layer, Counter()) - old.get(layer, Counter())
            removed = old.get(layer, Counter()) - new.get(layer, Counter())
            if not added and not removed:
                continue
            touched = True
            entry = summary[layer]
            entry["nets"].append(key[1])
            entry["added"] += sum(new_lengths.get(shape, 0) * count for shape, count in added.items())
            entry["removed"] += sum(old_lengths.get(shape, 0) * count for shape, count in removed.items())
            entry["vias added"] += sum(count for shape, count in added.items() if shape[0] == "via")
            entry["vias removed"] += sum(count for shape, count in removed.items() if shape[0] == "via")
        changed_nets += touched
    return summary, totals, changed_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the technology LEF, for the layers and its vias")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layers, kinds, lef_vias = read_lef(args.lef)
        before = Design(args.before, layers, kinds, lef_vias)
        after = Design(args.after, layers, kinds, lef_vias)
        if before.units != after.units:
            raise ValueError(f"the DEFs have {before.units} and {after.units} units to the micron")
        summary, totals, changed_nets = compare(before, after, layers)
    except (OSError, ValueError, IndexError) as error:
        print(f"ROUTE LAYERS FAIL: {error}")
        return 1

    units = before.units
    changed = [layer for layer in layers if summary[layer]["nets"]]
    unchanged = [layer for layer in layers if not summary[layer]["nets"]]
    lines = [f"# Generated by scripts/route_layers.py from {args.before} (before) and {args.after} (after)",
             f"# Routed wires of NETS and SPECIALNETS by layer, lengths in um; vias are counted on their cut layer",
             f"# and, as landings, on the metal layers above and below it. The last two columns give the signal",
             f"# wire length of NETS on the layer before and after.",
             f"{'layer':<6} {'kind':<5} {'nets':>5} {'added um':>10} {'removed um':>10} {'vias added':>10} "
             f"{'vias removed':>12} {'before um':>11} {'after um':>11}"]
    for layer in layers:
        entry = summary[layer]
        kind = "metal" if kinds[layer] == "ROUTING" else "via"
        lines.append(f"{layer:<6} {kind:<5} {len(entry['nets']):>5} {entry['added'] / units:>10.3f} "
                     f"{entry['removed'] / units:>10.3f} {entry['vias added']:>10} {entry['vias removed']:>12} "
                     f"{totals[layer][0] / units:>11.1f} {totals[layer][1] / units:>11.1f}")
    lines.append("")
    lines.append(f"nets changed: {changed_nets}")
    lines.append("layers changed: " + (" ".join(changed) if changed else "none"))
    lines.append("layers unchanged: " + (" ".join(unchanged) if unchanged else "none"))
    for layer in changed:
        lines.append(f"nets changed on {layer}: " + " ".join(summary[layer]["nets"]))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print(f"route layers: {changed_nets} nets changed; layers changed: {' '.join(changed) if changed else 'none'}; "
          f"unchanged: {' '.join(unchanged) if unchanged else 'none'}; report in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
