#!/usr/bin/env python3
import argparse
import csv
import sys

import layout

EDGE_GAP = 0.001        # um between a pin and the die edge that still counts as on it
BUMP_GAP = 20.0         # um; feed points of one bump column or row lie closer than this


def edge_of(box, die):
    layer, x1, y1, x2, y2 = box
    sides = []
    if y1 <= die[1] + EDGE_GAP:
        sides.append("south")
    if y2 >= die[3] - EDGE_GAP:
        sides.append("north")
    if x1 <= die[0] + EDGE_GAP:
        sides.append("west")
    if x2 >= die[2] - EDGE_GAP:
        sides.append("east")
    return "+".join(sides) or "inside"


def pin_rows(design):
    rows = []
    for name in sorted(design.pins, key=port_order):
        pin = design.pins[name]
        shapes = pin.shapes()
        if not shapes:
            raise layout.FormatError(f"pin {name} has no shape")
        if pin.special:
            layers = sorted({shape[0] for shape in shapes})
            rows.append([name, pin.direction.lower(), pin.use.lower(), "+".join(layers), "", "", "", "", "-",
                         len(shapes)])
            continue
        if len(shapes) != 1:
            raise layout.FormatError(f"signal pin {name} has {len(shapes)} shapes")
        box = shapes[0]
        layer, x1, y1, x2, y2 = box
        rows.append([name, pin.direction.lower(), pin.use.lower(), layer, f"{(x1 + x2) / 2:.3f}",
                     f"{(y1 + y2) / 2:.3f}", f"{x2 - x1:.3f}", f"{y2 - y1:.3f}", edge_of(box, design.die), 1])
    return rows


def port_order(name):
    if "[" in name:
        base, _, index = name.partition("[")
        return (base, int(index.rstrip("]")))
    return (name, -1)


def clusters(values):
    """Groups of nearby values, each as the sorted distinct values it holds."""
    groups = []
    for value in sorted(set(values)):
        if groups and value - groups[-1][-1] < BUMP_GAP:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def bump_rows(path, die, pitch, pad):
    """One row for each bump, from the feed points that the floorplan writes under each pad.

    Bumps stand on a grid of the given pitch centred on the die. The feed points of each bump
    column and row form one cluster, so the clusters give the grid's size, and every point must
    lie under the pad of the grid bump nearest to it."""
    points = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["net", "layer", "x", "y"]:
            raise layout.FormatError(f"{path}: expected the header net,layer,x,y, not {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 4:
                raise layout.FormatError(f"{path}:{number}: cannot read {row}")
            points.append((row[0], row[1], float(row[2]), float(row[3])))
    if not points:
        raise layout.FormatError(f"{path}: no feed points")

    columns = len(clusters([point[2] for point in points]))
    rows = len(clusters([point[3] for point in points]))
    x0 = (die[0] + die[2] - (columns - 1) * pitch) / 2
    y0 = (die[1] + die[3] - (rows - 1) * pitch) / 2
    bumps = {}
    for net, layer, x, y in points:
        column = round((x - x0) / pitch)
        row = round((y - y0) / pitch)
        bump_x = x0 + column * pitch
        bump_y = y0 + row * pitch
        if not (0 <= column < columns and 0 <= row < rows) or abs(x - bump_x) > pad / 2 or abs(y - bump_y) > pad / 2:
            raise layout.FormatError(f"{path}: the {net} point at ({x}, {y}) lies under no pad of the "
                                     f"{columns} x {rows} grid")
        bump = bumps.setdefault((row, column), {"net": net, "layer": layer, "x": bump_x, "y": bump_y, "points": 0})
        if bump["net"] != net:
            raise layout.FormatError(f"bump in row {row}, column {column} has points of {bump['net']} and {net}")
        bump["points"] += 1
    if len(bumps) != rows * columns:
        raise layout.FormatError(f"{path}: {len(bumps)} of the {columns} x {rows} bumps have feed points")
    table = []
    for (row, column), bump in sorted(bumps.items()):
        table.append([f"B{row}_{column}", bump["net"], bump["layer"], f"{bump['x']:.3f}", f"{bump['y']:.3f}",
                      bump["points"]])
    return table


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block from its DEF, and its bump table")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="pin table to write (CSV)")
    parser.add_argument("--bumps-in", help="feed points of the bumps, from the floorplan")
    parser.add_argument("--bumps", help="bump table to write (CSV)")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="um")
    parser.add_argument("--bump-pad", type=float, default=16.0, help="um")
    args = parser.parse_args()

    try:
        design = layout.read_def(args.def_file)
        rows = pin_rows(design)
        bumps = bump_rows(args.bumps_in, design.die, args.bump_pitch, args.bump_pad) if args.bumps_in else None
    except (OSError, ValueError, layout.FormatError) as error:
        print(f"FAIL pin table: {error}")
        return 1

    with open(args.pins, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um", "edge", "shapes"])
        writer.writerows(rows)
    edges = {}
    for row in rows:
        if row[8] != "-":
            edges[row[8]] = edges.get(row[8], 0) + 1
    die = design.die
    print(f"pins: {len(rows)} ports of {design.design}, {len(rows) - sum(edges.values())} of them supplies, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; "
          + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))

    if bumps is not None:
        if not args.bumps:
            print("FAIL pin table: --bumps-in needs --bumps")
            return 1
        with open(args.bumps, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["bump", "net", "layer", "x_um", "y_um", "feed_points"])
            writer.writerows(bumps)
        nets = {}
        for bump in bumps:
            nets[bump[1]] = nets.get(bump[1], 0) + 1
        print(f"bumps: {len(bumps)}; " + ", ".join(f"{count} {net}" for net, count in sorted(nets.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
