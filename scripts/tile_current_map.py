#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

DBU = 1000.0


def fail(message):
    sys.exit(f"tile_current_map.py: FAIL {message}")


# FEED POINTS
# The drop run's own script lists each feed point as a box on the pin layer, in database units.

def read_sources(path):
    with open(path) as handle:
        text = handle.read()
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        fail(f"{path}: no list of sources")
    boxes = [(layer, *(int(value) / DBU for value in corners))
             for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line.group(1))]
    if not boxes:
        fail(f"{path}: the list of sources holds no box")
    return boxes


def read_segments(path):
    segments = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            fail(f"{path}: not a current file of the drop solver")
        for number, row in enumerate(rows, 2):
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unread line: {','.join(row)}")
            segments.append((first, second, current))
    if not segments:
        fail(f"{path}: no segment")
    return segments


def inside(node, box):
    layer, x1, y1, x2, y2 = box
    margin = 0.5 / DBU
    return node[0] == layer and x1 - margin <= node[1] <= x2 + margin and y1 - margin <= node[2] <= y2 + margin


# Every segment at a feed point carries current away from it, since a feed point holds the
# highest potential of the net, so its current is the sum of those segments.
def feed_currents(boxes, segments):
    layers = {box[0] for box in boxes}
    candidates = {node for first, second, _ in segments for node in (first, second) if node[0] in layers}
    owner = {}
    for index, box in enumerate(boxes):
        found = [node for node in candidates if node not in owner and inside(node, box)]
        if not found:
            fail(f"feed point {index} on {box[0]} at ({box[1]:.3f}, {box[2]:.3f}) has no node of the grid")
        for node in found:
            owner[node] = index
    currents = [0.0] * len(boxes)
    for first, second, current in segments:
        first_owner = owner.get(first)
        second_owner = owner.get(second)
        if first_owner is not None and first_owner == second_owner:
            continue
        if first_owner is not None:
            currents[first_owner] += current
        if second_owner is not None:
            currents[second_owner] += current
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the tile's drop run")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as handle:
            power_mw = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"{args.run}/report.json: no power figure ({error})")
    expected = power_mw / 1000.0 / args.volts

    status = 0
    with open(args.out, "w") as out:
        out.write("net,x,y,current_a\n")
        for net in args.net:
            boxes = read_sources(f"{args.run}/ir/{net}.tcl")
            currents = feed_currents(boxes, read_segments(f"{args.run}/ir/{net}.current.csv"))
            total = sum(currents)
            error_pct = 100.0 * (total - expected) / expected
            mean = total / len(currents)
            verdict = "PASS" if abs(error_pct) <= args.tolerance_pct else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{verdict} {net}: {len(currents)} feed points carry {total * 1e3:.4f} mA, tile "
                  f"{expected * 1e3:.4f} mA ({power_mw:.4f} mW at {args.volts} V), {error_pct:+.3f}% "
                  f"against {args.tolerance_pct}%; largest {max(currents) * 1e3:.4f} mA, "
                  f"mean {mean * 1e3:.4f} mA, {max(currents) / mean:.2f} times the mean")
            for box, current in zip(boxes, currents):
                out.write(f"{net},{(box[1] + box[3]) / 2:.4f},{(box[2] + box[4]) / 2:.4f},{current:.6e}\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
