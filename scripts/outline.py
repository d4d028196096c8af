#!/usr/bin/env python3
"""Tile and block outline at the starting utilization, from the synthesized netlists."""

import argparse
import math
import re
import sys

SITE = 0.054
ROW = 0.27
TRACK_M5 = 0.048

# Tile die margin around its core, and the top's keep-outs
TILE_MARGIN = 1.08
HALO_X = 2 * SITE
HALO_Y = ROW
PIN_KEEPOUT = 2.16
TRACK_ROWS = 0.8

SCAN_TWIN = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def fail(text):
    print(f"FAIL outline: {text}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_netlist(path, sizes, skip):
    """Cell area, scan area added by the swap, and the port bit count of the netlist's module."""
    cell_area = 0.0
    scan_added = 0.0
    cells = 0
    ports = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            port = PORT.match(line)
            if port:
                if port.group(2):
                    ports += abs(int(port.group(3)) - int(port.group(4))) + 1
                else:
                    ports += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in keywords:
                continue
            master = match.group(1)
            if master in skip:
                continue
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            cell_area += sizes[master]
            cells += 1
            twin = SCAN_TWIN.match(master)
            if twin:
                name = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
                if name not in sizes:
                    fail(f"no LEF size for {name}")
                scan_added += sizes[name] - sizes[master]
    if cells == 0 or ports == 0:
        fail(f"{path}: no cells or no ports read")
    return cell_area, scan_added, ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--side-channel", type=float, default=12.0)
    parser.add_argument("--central-channel", type=float, default=10.9)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--tile-rows", type=int, default=178)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)

    # TILE CORE
    tile_cells, tile_scan, tile_ports, tile_count = read_netlist(args.tile_netlist, sizes, set())
    tile_buffers = (tile_ports - 1) * sizes["BUFx3_ASAP7_75t_R"]
    tile_area = tile_cells + tile_scan + tile_buffers
    tile_core_area = tile_area / args.utilization

    # TOP CELLS
    top_cells, top_scan, top_ports, top_count = read_netlist(args.top_netlist, sizes, {"xb_tile"})
    top_buffers = top_ports * sizes["BUFx2_ASAP7_75t_R"]
    top_area = top_cells + top_scan + top_buffers
    row_target = top_area / args.utilization

    side_sites = int(math.floor(args.side_channel / SITE))
    center_sites = int(math.floor(args.central_channel / SITE))

    # BLOCK OUTLINE
    # The crossbar's wires run east and west over the whole tile, so the tile keeps at least
    # 178 rows: at 176 rows and 62.0% its global route overflowed, at 178 rows and 61.4% and
    # at 180 rows and 61.3% it routed with no violation. The tile width and the central
    # channel are swept by site, the channel from the asked width to a micrometre more and
    # below the 12 um that no channel may pass. The tile's core height follows from its area,
    # the block height from the 1.5:1 outline, and the top's rows are what the tiles and
    # their keep-outs leave. The chosen pair brings both levels nearest the target, and of
    # equals it is the one with the narrower central channel.
    best = None
    center_low = center_sites
    center_high = min(center_sites + int(round(1.0 / SITE)), int(math.floor(11.9 / SITE)))
    for core_sites in range(1800, 4000):
        core_width = core_sites * SITE
        core_rows = 2 * int(math.ceil(tile_core_area / core_width / ROW / 2))
        if core_rows < args.tile_rows:
            continue
        tile_width = core_width + 2 * TILE_MARGIN
        tile_height = core_rows * ROW + 2 * TILE_MARGIN
        tile_sites = int(math.ceil(tile_width / SITE - 1e-9))
        tile_rows = int(math.ceil(tile_height / ROW - 1e-9))
        # place_macro puts a tile on the routing tracks, off the row grid, which costs most
        # tiles one more row. The floorplans of two outlines lost 0.8 rows a tile on average.
        keepout = (tile_sites * SITE + 2 * HALO_X) * ((tile_rows + TRACK_ROWS) * ROW + 2 * HALO_Y)
        for center in range(center_low, center_high + 1):
            die_width = (2 * tile_sites + center + 2 * side_sites) * SITE
            row_count = int(round(die_width / args.aspect / ROW))
            die_height = row_count * ROW
            spare_rows = row_count - 4 * tile_rows
            if spare_rows <= 0:
                continue
            row_width = 2 * tile_sites * SITE
            row_area = row_width * die_height - 8 * keepout - PIN_KEEPOUT * row_width
            if row_area <= 0:
                continue
            tile_share = tile_area / (core_sites * SITE * core_rows * ROW)
            top_share = top_area / row_area
            error = (round(max(abs(top_share - args.utilization), abs(tile_share - args.utilization)), 4),
                     center - center_sites)
            if best is None or error < best["error"]:
                best = dict(error=error, core_sites=core_sites, core_rows=core_rows,
                            tile_width=tile_width, tile_height=tile_height, tile_sites=tile_sites,
                            tile_rows=tile_rows, die_width=die_width, die_height=die_height,
                            row_count=row_count, spare_rows=spare_rows, row_area=row_area,
                            center_sites=center)
    if best is None:
        fail("no tile width gives an outline")

    tile_util = tile_area / (best["core_sites"] * SITE * best["core_rows"] * ROW)
    top_util = top_area / best["row_area"]
    east_west = best["spare_rows"] * ROW - 4 * (ROW + 2 * HALO_Y) - PIN_KEEPOUT
    lines = [
        "# Generated by scripts/outline.py from the synthesized netlists of both levels.",
        f"set outline_tile_core_sites {best['core_sites']}",
        f"set outline_tile_core_rows {best['core_rows']}",
        f"set outline_side_sites {side_sites}",
        f"set outline_center_sites {best['center_sites']}",
        f"set outline_row_count {best['row_count']}",
        "",
        f"# tile cells {tile_cells:.1f} um2, scan {tile_scan:.1f} um2, port buffers {tile_buffers:.1f} um2, "
        f"{tile_util * 100:.1f}% of a {best['core_sites'] * SITE:.3f} x {best['core_rows'] * ROW:.3f} um core",
        f"# tile die {best['tile_width']:.3f} x {best['tile_height']:.3f} um",
        f"# top cells {top_cells:.1f} um2, scan {top_scan:.1f} um2, port buffers {top_buffers:.1f} um2, "
        f"{top_util * 100:.1f}% of {best['row_area']:.1f} um2 of rows",
        f"# block die {best['die_width']:.3f} x {best['die_height']:.3f} um, "
        f"central channel {best['center_sites'] * SITE:.3f} um, "
        f"{best['die_width'] * best['die_height']:.0f} um2",
        f"# height left for east-west wiring {east_west:.2f} um",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[7:]))


if __name__ == "__main__":
    main()
