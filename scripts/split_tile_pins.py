#!/usr/bin/env python3
import argparse
import csv
import re
import sys

DBU = 1000
RECT = re.compile(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*")


def to_dbu(text):
    return round(float(text) * DBU)


def microns(value):
    return f"{value / DBU:.3f}"


def read_contacts(path, nets):
    contacts = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["net", "instance", "x", "y"]:
            sys.exit(f"{path}: header is not net,instance,x,y")
        for row in reader:
            if row["net"] not in nets:
                continue
            point = (to_dbu(row["x"]), to_dbu(row["y"]))
            contacts.setdefault(row["instance"], {net: set() for net in nets})[row["net"]].add(point)
    if not contacts:
        sys.exit(f"{path}: no contact of {' or '.join(nets)}")
    return contacts


def read_macro(lines, macro, nets, layer, path):
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        sys.exit(f"{path}: no MACRO {macro}")
    end = next((index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", macro]), None)
    if end is None:
        sys.exit(f"{path}: MACRO {macro} has no END")

    # Strips of each net, and the PORT lines that hold them
    strips = {net: [] for net in nets}
    ports = {}
    pin = None
    current_layer = None
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin in strips and words[:1] == ["PORT"]:
            ports.setdefault(pin, [index, None])
        elif pin in strips and words == ["END"]:
            ports[pin][1] = index
        elif pin in strips and words[:1] == ["LAYER"]:
            current_layer = words[1]
        elif pin in strips and words[:1] == ["RECT"]:
            match = RECT.fullmatch(lines[index])
            if not match or current_layer != layer:
                sys.exit(f"{path}:{index + 1}: {pin} shape is not a plain {layer} RECT")
            rect = tuple(to_dbu(value) for value in match.groups())
            if rect[2] - rect[0] <= rect[3] - rect[1]:
                sys.exit(f"{path}:{index + 1}: {pin} shape is not a horizontal strip")
            strips[pin].append(rect)
    for net in nets:
        if not strips[net] or ports.get(net, [None, None])[1] is None:
            sys.exit(f"{path}: {net} of {macro} has no {layer} strips")
    return start, end, strips, ports


def cut_strips(strips, points, label):
    """One piece per contact, cut halfway between neighbouring contacts."""
    pieces = []
    faults = []
    placed = set()
    for x1, y1, x2, y2 in strips:
        xs = sorted({x for x, y in points if x1 <= x <= x2 and y1 <= y <= y2})
        placed.update((x, y) for x, y in points if x1 <= x <= x2 and y1 <= y <= y2)
        if not xs:
            faults.append(f"{label}: strip at y {microns(y1)} to {microns(y2)} has no contact")
            continue
        edges = [x1] + [(left + right) // 2 for left, right in zip(xs, xs[1:])] + [x2]
        pieces += [(low, y1, high, y2) for low, high in zip(edges, edges[1:])]
    for x, y in sorted(points - placed):
        faults.append(f"{label}: contact ({microns(x)}, {microns(y)}) lies on no strip")
    return pieces, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--contacts", required=True, help="net,instance,x,y with x and y in the tile's own frame")
    parser.add_argument("--macro", default="xb_tile")
    parser.add_argument("--nets", nargs="+", default=["VDD_XB", "VSS"])
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-def", required=True)
    args = parser.parse_args()

    contacts = read_contacts(args.contacts, args.nets)
    with open(args.lef) as file:
        lines = file.read().splitlines()
    start, end, strips, ports = read_macro(lines, args.macro, args.nets, args.layer, args.lef)

    # INSTANCES OF THE TILE
    # The top's straps land at other points on a tile placed flipped, so the instances are grouped by
    # their contacts and each group gets a macro of its own.
    with open(args.def_file) as file:
        def_lines = file.read().splitlines()
    component = re.compile(rf"(\s*-\s+)(\S+)(\s+){re.escape(args.macro)}(\s)")
    in_components = False
    tile_lines = {}
    for index, line in enumerate(def_lines):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            match = component.match(line)
            if match:
                tile_lines[match.group(2)] = index
    if not tile_lines:
        sys.exit(f"{args.def_file}: no instance of {args.macro}")
    missing = sorted(set(tile_lines) - set(contacts))
    stray = sorted(set(contacts) - set(tile_lines))
    if missing or stray:
        sys.exit(f"instances without contacts: {missing}, contacts of unknown instances: {stray}")

    groups = {}
    for instance in sorted(tile_lines):
        key = tuple(frozenset(contacts[instance][net]) for net in args.nets)
        groups.setdefault(key, []).append(instance)

    # CUT AT THE CONTACTS
    macros = []
    faults = []
    for number, (key, instances) in enumerate(groups.items()):
        name = f"{args.macro}_{number}"
        pieces = {}
        for net, points in zip(args.nets, key):
            pieces[net], found = cut_strips(strips[net], set(points), f"{name} ({instances[0]}) {net}")
            faults += found
        macros.append((name, instances, pieces))
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}", file=sys.stderr)
        sys.exit(f"{len(faults)} faults, no abstract written")

    # WRITE THE ABSTRACT
    # The drawn power pins keep their names for the top's connections but lose their shapes, which
    # move to one pin per piece.
    insert = next((index for index in range(start, end) if lines[index].split()[:1] == ["OBS"]), end)
    dropped = set()
    for net in args.nets:
        first, last = ports[net]
        dropped.update(range(first, last + 1))
    with open(args.out_lef, "w") as file:
        file.write(f"# Generated by scripts/split_tile_pins.py from {args.lef} and {args.contacts}\n")
        file.writelines(line + "\n" for line in lines[:start])
        for name, instances, pieces in macros:
            for index in range(start, end + 1):
                line = lines[index]
                if index in dropped:
                    continue
                if index in (start, end):
                    line = line.replace(args.macro, name)
                if index == insert:
                    for net in args.nets:
                        use = "GROUND" if net.startswith("VSS") else "POWER"
                        for count, (x1, y1, x2, y2) in enumerate(pieces[net]):
                            file.write(f"  PIN {net}_P{count}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                                       f"      LAYER {args.layer} ;\n        RECT  {microns(x1)} {microns(y1)} "
                                       f"{microns(x2)} {microns(y2)} ;\n    END\n  END {net}_P{count}\n")
                file.write(line + "\n")
        file.writelines(line + "\n" for line in lines[end + 1:])

    with open(args.out_def, "w") as file:
        for name, instances, pieces in macros:
            for instance in instances:
                index = tile_lines[instance]
                def_lines[index] = component.sub(rf"\g<1>\g<2>\g<3>{name}\g<4>", def_lines[index], count=1)
        file.writelines(line + "\n" for line in def_lines)

    for name, instances, pieces in macros:
        counts = ", ".join(f"{net} {len(pieces[net])} pieces" for net in args.nets)
        print(f"{name}: {counts} for {' '.join(instances)}")


if __name__ == "__main__":
    main()
