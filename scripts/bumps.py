#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

TOP_NETS = ("VDD", "VDD_XB", "VSS")
TILE_NETS = ("VDD_XB", "VSS")
BUMP_LAYER = "M9"
STRAP_LAYER = "M7"
PIN_LAYER = "M6"


def fail(message):
    sys.exit(f"bumps.py: {message}")


# DEF READING

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path}: no DIEAREA line")
    die = [int(value) / scale for value in die.groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1)):
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)

    wires = defaultdict(list)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no SPECIALNETS section")
    for block in section.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)([^()]*)\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 block):
            layer, width, _, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                continue
            wires[(net, layer)].append(tuple(value / scale for value in box))
    return die, components, wires


# LEF READING

def read_tile_lef(path, master):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {master}\b(.*?)^END {master}\b", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO {master}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    if not size:
        fail(f"{path}: {master} has no SIZE")
    pins = defaultdict(list)
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(1), re.S | re.M):
        name, body = pin.groups()
        if name not in TILE_NETS:
            continue
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                pins[name].append(tuple(float(value) for value in words[1:5]))
    return float(size.group(1)), float(size.group(2)), pins


# TOP SOURCES

def top_sources(bumps_path, wires):
    points = defaultdict(list)
    with open(bumps_path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{bumps_path}: no bumps")
    for row in rows:
        net, layer = row["net"], row["layer"]
        x, y = float(row["x"]), float(row["y"])
        if net not in TOP_NETS or layer != BUMP_LAYER:
            fail(f"{bumps_path}: unexpected row {row}")
        # Every point must lie on a strap of its own net, or sign-off feeds nothing there.
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in wires[(net, layer)]):
            fail(f"{bumps_path}: ({x}, {y}) is on no {net} strap on {layer}")
        points[net].append((x, y))
    for net in TOP_NETS:
        if not points[net]:
            fail(f"{bumps_path}: no bump carries {net}")
    return points


# TILE SOURCES

def to_block(box, placement, width, height):
    x0, y0, orientation = placement
    x1, y1, x2, y2 = box
    if orientation in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orientation in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x0 + x1, y0 + y1, x0 + x2, y0 + y2)


def to_tile(x, placement, width):
    x0, _, orientation = placement
    return width - (x - x0) if orientation in ("FN", "S") else x - x0


def tile_sources(instance, components, wires, width, height, pins):
    master, x0, y0, orientation = components[instance]
    placement = (x0, y0, orientation)
    points = defaultdict(list)
    for net in TILE_NETS:
        straps = [box for box in wires[(net, STRAP_LAYER)] if box[3] - box[1] > box[2] - box[0]]
        for pin in pins[net]:
            pin_box = to_block(pin, placement, width, height)
            pin_y = (pin[1] + pin[3]) / 2
            block_y = (pin_box[1] + pin_box[3]) / 2
            for strap in straps:
                strap_x = (strap[0] + strap[2]) / 2
                if strap[0] < pin_box[0] or strap[2] > pin_box[2]:
                    continue
                if not strap[1] <= block_y <= strap[3]:
                    continue
                points[net].append((round(to_tile(strap_x, placement, width), 3), pin_y))
        points[net] = sorted(set(points[net]), key=lambda point: (point[1], point[0]))
        if not points[net]:
            fail(f"no {STRAP_LAYER} strap of {net} reaches a pin of {instance}")
    return points


# OUTPUT

def write_sources(path, header, layer, points, nets):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("[power.sources]\n")
        for net in nets:
            handle.write(f"{net} = [\n")
            for x, y in points[net]:
                handle.write(f'    ["{layer}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--tile", default="u_req_s1_0", help="tile instance whose contacts feed the tile's run")
    parser.add_argument("--top-out", default="signoff/pathein_xbar_sources.toml")
    parser.add_argument("--tile-out", default="signoff/xb_tile_sources.toml")
    args = parser.parse_args()

    top_dir = f"{args.build}/pathein_xbar"
    die, components, wires = read_def(f"{top_dir}/floorplan.def")
    if args.tile not in components:
        fail(f"no instance {args.tile} in {top_dir}/floorplan.def")
    master = components[args.tile][0]
    width, height, pins = read_tile_lef(f"{args.build}/xb_tile/views/xb_tile.lef", master)

    bumps = top_sources(f"{top_dir}/bumps.csv", wires)
    counts = ", ".join(f"{len(bumps[net])} {net}" for net in TOP_NETS)
    write_sources(args.top_out, [
        "Generated by scripts/bumps.py from the top floorplan's bump table (bumps.csv).",
        f"Feed points on each bump's own {BUMP_LAYER} strap under its pad: {counts}.",
        f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um.",
    ], BUMP_LAYER, bumps, TOP_NETS)

    # The two columns of tiles sit at different phases of the M7 straps, so the tile's run takes
    # the contacts of one tile, and the others' offsets are printed.
    feeds = tile_sources(args.tile, components, wires, width, height, pins)
    counts = ", ".join(f"{len(feeds[net])} {net}" for net in TILE_NETS)
    write_sources(args.tile_out, [
        "Generated by scripts/bumps.py from the top floorplan (floorplan.def) and the tile's abstract.",
        f"Contacts of the top's {STRAP_LAYER} straps on the {PIN_LAYER} pins of {args.tile}: {counts}.",
        f"Tile {width:.3f} x {height:.3f} um.",
    ], PIN_LAYER, feeds, TILE_NETS)

    for instance in sorted(name for name, component in components.items() if component[0] == master):
        other = tile_sources(instance, components, wires, width, height, pins)
        shift = max(min((abs(x - fx) for fx, fy in feeds[net] if fy == y), default=height)
                    for net in TILE_NETS for x, y in other[net])
        print(f"{instance}: {sum(len(other[net]) for net in TILE_NETS)} contacts, "
              f"at most {shift:.3f} um from those of {args.tile}")


if __name__ == "__main__":
    main()
