#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

LAYER = "M7"
TRACK_WIDTH = 0.032
SPACING = 0.032


def fail(message):
    sys.exit(f"m7_usage.py: FAIL {message}")


# DEF READING

def read_def(path, tile_master, tile_size):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    gcells = dict(re.findall(r"GCELLGRID ([XY]) 0 DO \d+ STEP (\d+)", text))
    tracks = re.search(rf"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text)
    if not (units and die and tracks and "X" in gcells and "Y" in gcells):
        fail(f"{path}: no UNITS, DIEAREA, GCELLGRID or {LAYER} TRACKS line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    gcell = (int(gcells["X"]) / scale, int(gcells["Y"]) / scale)
    start, count, step = (int(value) for value in tracks.groups())
    track_x = [(start + index * step) / scale for index in range(count)]

    tiles = {}
    for name, x, y in re.findall(rf"^\s*- (\S+) {tile_master} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) \S+ ;",
                                 text, re.M):
        x, y = int(x) / scale, int(y) / scale
        tiles[name] = (x, y, x + tile_size[0], y + tile_size[1])
    if not tiles:
        fail(f"{path}: no instance of {tile_master}")

    straps = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no SPECIALNETS section")
    for net_block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = net_block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                rf"{LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", net_block):
            if x2 not in ("*", x1):
                continue
            half = int(width) / scale / 2
            straps.append((net, int(x1) / scale - half, int(x1) / scale + half))
    if not straps:
        fail(f"{path}: no {LAYER} straps")
    return die, gcell, track_x, tiles, straps


def read_guides(path, gcell):
    columns = defaultdict(int)
    boxes = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] != LAYER:
                continue
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
            column = int(round(x1 / gcell[0]))
            for row in range(int(round(y1 / gcell[1])), int(round(y2 / gcell[1]))):
                columns[(column, row)] += 1
            boxes += 1
    if not boxes:
        fail(f"{path}: no {LAYER} guide")
    return columns


# REGIONS

def region_of(x, y, tiles, die):
    for name, (x1, y1, x2, y2) in tiles.items():
        if x1 <= x < x2 and y1 <= y < y2:
            return "tile rows"
    tile_x1 = min(box[0] for box in tiles.values())
    tile_x2 = max(box[2] for box in tiles.values())
    tile_y1 = min(box[1] for box in tiles.values())
    tile_y2 = max(box[3] for box in tiles.values())
    if not (tile_x1 <= x < tile_x2 and tile_y1 <= y < tile_y2):
        return "edges"
    inside_column = any(box[0] <= x < box[2] for box in tiles.values())
    return "row channels" if inside_column else "central channel"


def free_tracks(track_x, straps, low, high):
    blocked_margin = TRACK_WIDTH / 2 + SPACING
    free = 0
    for x in track_x:
        if not low <= x < high:
            continue
        if any(left - blocked_margin < x < right + blocked_margin for _, left, right in straps):
            continue
        free += 1
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--tile-master", default="xb_tile")
    parser.add_argument("--tile-size", nargs=2, type=float, default=(156.978, 50.22))
    args = parser.parse_args()

    die, gcell, track_x, tiles, straps = read_def(args.def_file, args.tile_master, args.tile_size)
    demand = read_guides(args.guide, gcell)

    columns = int(die[2] / gcell[0]) + 1
    rows = int(die[3] / gcell[1]) + 1
    capacity = [free_tracks(track_x, straps, column * gcell[0], (column + 1) * gcell[0])
                for column in range(columns)]
    all_tracks = [free_tracks(track_x, [], column * gcell[0], (column + 1) * gcell[0])
                  for column in range(columns)]

    # Usage is demand over free tracks, gcell by gcell, and over each horizontal cut of a region
    totals = defaultdict(lambda: [0, 0, 0, 0])
    cuts = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for column in range(columns):
        for row in range(rows):
            x = (column + 0.5) * gcell[0]
            y = (row + 0.5) * gcell[1]
            if x >= die[2] or y >= die[3]:
                continue
            region = region_of(x, y, tiles, die)
            used = demand.get((column, row), 0)
            total = totals[region]
            total[0] += used
            total[1] += capacity[column]
            total[2] += all_tracks[column]
            total[3] += max(0, used - capacity[column])
            cut = cuts[region][row]
            cut[0] += used
            cut[1] += capacity[column]

    strap_nets = defaultdict(int)
    for net, _, _ in straps:
        strap_nets[net] += 1
    print(f"{LAYER} straps: " + ", ".join(f"{net} {count}" for net, count in sorted(strap_nets.items())))
    print(f"gcell {gcell[0]:.3f} um, {len(track_x)} {LAYER} tracks, {len(demand)} gcells with {LAYER} guides")
    print(f"{'region':16s} {'tracks':>8s} {'free':>8s} {'used':>8s} {'usage':>7s} {'worst cut':>10s} {'over':>6s}")
    for region in ("tile rows", "row channels", "central channel", "edges"):
        used, free, tracks, over = totals[region]
        if not free:
            fail(f"no free {LAYER} track in region {region}")
        worst = max(cut[0] / cut[1] for cut in cuts[region].values() if cut[1])
        print(f"{region:16s} {tracks:8d} {free:8d} {used:8d} {100 * used / free:6.1f}% {100 * worst:9.1f}% {over:6d}")


if __name__ == "__main__":
    main()
