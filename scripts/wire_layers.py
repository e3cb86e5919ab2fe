#!/usr/bin/env python3
"""Write or compare the digest of a layout's metal: the routed and special wires and vias by layer.

Each routing segment of the DEF's NETS and SPECIALNETS sections is taken as one record of its net,
its layer, its width and shape where given, and its points; each via as a record of its net, its
name and its place. The digest holds, for every layer and every via, the count of records and a
SHA-256 over them in sorted order, so that a wire moved, added or taken away on one layer, or a
via moved, shows on that line and no other.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SECTIONS = ("SPECIALNETS", "NETS")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "NEW"}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    for statement in re.split(r";\s*$", match.group(1), flags=re.M):
        statement = statement.strip()
        if statement:
            yield statement


def segments(tokens):
    """Routing segments of one net statement: the tokens from ROUTED, FIXED, COVER or NEW to the next.
    A '+ SHAPE', '+ MASK' or '+ STYLE' stays in its segment; any other '+' ends the routing."""
    current = None
    for i, token in enumerate(tokens):
        if token in ROUTE_KEYS:
            if current:
                yield current
            current = [] if token != "SHIELD" else None
            continue
        if token == "+" and not (i + 1 < len(tokens) and tokens[i + 1] in {"SHAPE", "MASK", "STYLE"}):
            if current:
                yield current
            current = None
            continue
        if current is not None:
            current.append(token)
    if current:
        yield current


def records(segment, net, kind):
    """Wire and via records of one segment. A point may repeat a coordinate with '*'."""
    layer = segment[0]
    wire = [kind, net, layer]
    vias = []
    last = [None, None]
    i = 1
    while i < len(segment):
        token = segment[i]
        if token == "(":
            end = segment.index(")", i)
            values = segment[i + 1:end]
            point = [last[k] if values[k] == "*" else int(values[k]) for k in range(2)]
            wire.append(f"({point[0]} {point[1]}{' ' + values[2] if len(values) > 2 else ''})")
            last = point
            i = end + 1
        elif token == "RECT":
            end = segment.index(")", i)
            wire.append("RECT(" + " ".join(segment[i + 2:end]) + ")")
            i = end + 1
        elif re.fullmatch(r"-?\d+", token) or token in {"+", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE"} \
                or token.isupper() and i > 0 and segment[i - 1] in {"SHAPE", "MASK", "STYLE", "TAPERRULE"}:
            wire.append(token)
            i += 1
        else:
            vias.append((token, f"{kind} {net} {token} {last[0]} {last[1]}"))
            i += 1
    return layer, " ".join(wire), vias


def digest(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path} has no UNITS statement")
    by_key = defaultdict(list)
    for section in SECTIONS:
        kind = "special" if section == "SPECIALNETS" else "routed"
        for statement in statements(text, section):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if tokens[0] != "-":
                raise ValueError(f"unparsed {section} statement: {statement[:80]}")
            net = tokens[1]
            for segment in segments(tokens[2:]):
                layer, wire, vias = records(segment, net, kind)
                if len(wire.split()) > 3:
                    by_key[f"{kind} layer {layer}"].append(wire)
                for name, via in vias:
                    by_key[f"{kind} via {name}"].append(via)
    if not by_key:
        raise ValueError(f"{path} holds no wire")
    lines = []
    whole = hashlib.sha256()
    for key in sorted(by_key):
        hasher = hashlib.sha256()
        for record in sorted(by_key[key]):
            hasher.update(record.encode() + b"\n")
        whole.update(f"{key} {hasher.hexdigest()}\n".encode())
        lines.append(f"{key} {len(by_key[key])} {hasher.hexdigest()[:16]}")
    return [f"digest {whole.hexdigest()}"] + lines


def move_wire(path, out):
    """The first routed M2 wire of the NETS section with two full points moves 36 nm (one M2 track) north."""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not nets:
        print(f"WIRE LAYERS FAIL: {path} has no NETS section")
        return 1
    wire = re.compile(r"(ROUTED|NEW) M2 \( (\d+) (\d+) \) \( (\d+) \* \)")
    match = wire.search(text, nets.end())
    if not match:
        print(f"WIRE LAYERS FAIL: {path} has no routed M2 wire to move")
        return 1
    moved = f"{match.group(1)} M2 ( {match.group(2)} {int(match.group(3)) + 36} ) ( {match.group(4)} * )"
    with open(out, "w") as stream:
        stream.write(text[:match.start()] + moved + text[match.end():])
    print(f"moved: {match.group(0)} -> {moved}")
    print("expect routed layer M2")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="digest file to write")
    group.add_argument("--check", help="released digest to compare with")
    group.add_argument("--move-wire", metavar="DEF", help="write a copy of the DEF with one routed M2 wire moved by "
                       "one track, for the check's bad case, and print the line that must then differ")
    args = parser.parse_args()

    if args.move_wire:
        return move_wire(args.def_path, args.move_wire)

    try:
        lines = digest(args.def_path)
    except (OSError, ValueError) as error:
        print(f"WIRE LAYERS FAIL: {error}")
        return 1
    if args.write:
        with open(args.write, "w") as stream:
            stream.write(f"# Generated by scripts/wire_layers.py from {args.def_path}: count and SHA-256 of the "
                         "routed and special wires by layer and of the vias by name\n")
            stream.write("\n".join(lines) + "\n")
        print(f"wire layers: {len(lines) - 1} layers and vias, {lines[0]}")
        return 0

    try:
        released = [l.strip() for l in open(args.check) if l.strip() and not l.startswith("#")]
    except OSError as error:
        print(f"WIRE LAYERS FAIL: {error}")
        return 1
    if not any(l.startswith("digest ") for l in released):
        print(f"WIRE LAYERS FAIL: {args.check} holds no digest")
        return 1
    if released == lines:
        print(f"WIRE LAYERS PASS: {args.def_path} equals {args.check} ({len(lines) - 1} layers and vias)")
        return 0
    for line in sorted(set(released) ^ set(lines)):
        side = "released" if line in released else "rebuilt"
        print(f"wire layers: {side} only: {line}")
    print(f"WIRE LAYERS FAIL: {args.def_path} differs from {args.check}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
