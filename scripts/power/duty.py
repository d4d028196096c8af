#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import clock_gating  # noqa: E402

TILES = ["u_req_s1_0", "u_req_s1_1", "u_req_s2_0", "u_req_s2_1", "u_rsp_s1_0", "u_rsp_s1_1", "u_rsp_s2_0",
         "u_rsp_s2_1"]
MEASURED_TILE = "u_req_s1_0"


class DutyError(Exception):
    pass


def var_bank(scope, name, ranged):
    path = ".".join(scope + [name])
    bank = re.sub(r"\[\d+\]", "[*]", path)
    return bank + "[*]" if ranged else bank


class Window:
    def __init__(self, start_ns, end_ns):
        self.start = start_ns
        self.end = end_ns


def read_vcd(path, root, window, clocks):
    """Changed cycles of every variable below root, counted against the rising edges of each clock.

    Returns (edges by clock, {(instance, bank, var id): set of cycles}, variables by id).
    """
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    variables = {}
    clock_ids = {}
    unit = None
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                match = re.match(r"(\d+)\s*(\w+)", text)
                if not match or match.group(2) not in scale:
                    raise DutyError(f"{path}: unreadable time scale {text!r}")
                unit = int(match.group(1)) * scale[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                ranged = len(words) > 6 and words[5].startswith("[")
                full = ".".join(scope + [name])
                for label, clock in clocks.items():
                    if full == clock:
                        clock_ids[code] = label
                if len(scope) < len(root) or scope[:len(root)] != root:
                    continue
                variables.setdefault(code, []).append((scope[len(root):], name, ranged))
            elif words[0] == "$enddefinitions":
                break
        if unit is None:
            raise DutyError(f"{path}: no time scale")
        missing = [label for label in clocks if label not in clock_ids.values()]
        if missing:
            raise DutyError(f"{path}: no clock {', '.join(clocks[label] for label in missing)}")

        edges = {label: 0 for label in clocks}
        changes = {}
        clock_value = {code: "x" for code in clock_ids}
        values = {}
        block = []
        rose = []
        time = 0.0
        started = False

        def close_block():
            for label in rose:
                edges[label] += 1
            for code in block:
                changes.setdefault(code, {label: set() for label in clocks})
                for label in clocks:
                    changes[code][label].add(edges[label])

        for line in handle:
            first = line[:1]
            if first == "#":
                if started:
                    close_block()
                block = []
                rose = []
                time = int(line[1:]) * unit
                started = window.start < time <= window.end
                if time > window.end:
                    break
                continue
            if first == "b" or first == "r":
                value, code = line[1:].split()
            elif first in "01xzXZ":
                value, code = first, line[1:].strip()
            else:
                continue
            if code in clock_ids:
                if started and value == "1" and clock_value[code] == "0":
                    rose.append(clock_ids[code])
                clock_value[code] = value
            if code in variables:
                if started and values.get(code) is not None and values[code] != value:
                    block.append(code)
                values[code] = value
        else:
            if started:
                close_block()
        if time < window.end:
            raise DutyError(f"{path}: ends at {time:.1f} ns, before the window's end at {window.end:.1f} ns")
    return edges, changes, variables


def bank_duties(level, variables, changes, edges, instances, clock_of_bank):
    """Duty of each bank of a level: the copy mean and the bank as one, by instance."""
    by_bank = {}
    for code, names in variables.items():
        for scope, name, ranged in names:
            instance = ""
            if instances:
                if not scope or scope[0] not in instances:
                    continue
                instance, scope = scope[0], scope[1:]
            elif scope and scope[0] in TILES:
                continue
            bank = var_bank(scope, name, ranged)
            if bank not in level.banks:
                continue
            copy = ".".join(scope + [name])
            by_bank.setdefault((instance, bank), {}).setdefault(copy, []).append(code)
    result = {}
    for (instance, bank), copies in by_bank.items():
        clock = clock_of_bank(bank)
        cycles = edges[clock]
        if not cycles:
            raise DutyError(f"no rising edge of {clock} in the window")
        every = set()
        fractions = []
        for codes in copies.values():
            changed = set()
            for code in codes:
                changed |= changes.get(code, {}).get(clock, set())
            every |= changed
            fractions.append(len(changed) / cycles)
        result[(instance, bank)] = {"copy": sum(fractions) / len(fractions), "bank": len(every) / cycles,
                                    "copies": len(copies), "clock": clock, "cycles": cycles}
    return result


def main():
    parser = argparse.ArgumentParser(description="Enable duty of every register bank from an RTL value dump")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--window", action="append", required=True, metavar="NAME=VCD:START:END",
                        help="a named window of a dump, in ns")
    parser.add_argument("--scope", default="pathein_xbar_tb.dut", help="scope of the top in the dumps")
    parser.add_argument("--report", help="report file, besides standard output")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    try:
        tile = clock_gating.Level("tile", args.tile_netlist, {})
        top = clock_gating.Level("top", args.top_netlist, tile.modules)
        windows = []
        for item in args.window:
            match = re.match(r"^([\w-]+)=(.+):([\d.]+):([\d.]+)$", item)
            if not match:
                raise DutyError(f"--window wants NAME=VCD:START:END, not {item!r}")
            name, path, start, end = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
            if not start < end:
                raise DutyError(f"window {name} starts at {start} ns and ends at {end} ns")
            if not os.path.isfile(path):
                raise DutyError(f"window {name}: no dump {path}")
            windows.append((name, path, Window(start, end)))
    except (OSError, ValueError, DutyError, clock_gating.netlist.NetlistError) as error:
        print(f"FAIL enable duty: {error}")
        return 1

    root = args.scope.split(".")
    clocks = {"core_clk": f"{args.scope}.core_clk", "apb_clk": f"{args.scope}.apb_clk"}
    for name in TILES:
        clocks[name] = f"{args.scope}.{name}.clk"

    def top_clock(bank):
        roots = top.banks[bank]["roots"]
        return "apb_clk" if roots == {"apb_clk"} else "core_clk"

    figures = {}
    problems = []
    for name, path, window in windows:
        try:
            edges, changes, variables = read_vcd(path, root, window, clocks)
        except (OSError, ValueError, DutyError) as error:
            print(f"FAIL enable duty: {error}")
            return 1

        # Each tile counts against its own clock, which the top gates only while the fabric is off
        tile_duty = {}
        for instance in TILES:
            try:
                part = bank_duties(tile, variables, changes, edges, [instance], lambda bank, i=instance: i)
            except DutyError as error:
                print(f"FAIL enable duty: window {name}: {error}")
                return 1
            tile_duty.update(part)
        try:
            top_duty = bank_duties(top, variables, changes, edges, [], top_clock)
        except DutyError as error:
            print(f"FAIL enable duty: window {name}: {error}")
            return 1
        figures[name] = {"tile": tile_duty, "top": top_duty, "edges": edges, "window": (window.start, window.end)}
        for bank in tile.banks:
            for instance in TILES:
                if (instance, bank) not in tile_duty:
                    problems.append(f"{name}: no value of the tile bank {bank} in {instance}")
        for bank in top.banks:
            if ("", bank) not in top_duty:
                problems.append(f"{name}: no value of the top bank {bank}")

    # TABLES
    names = [name for name, _, _ in windows]
    out = ["Enable duty by register bank", ""]
    for name, path, window in windows:
        edges = figures[name]["edges"]
        out.append(f"window {name}: {path}, {window.start:.1f} to {window.end:.1f} ns, "
                   f"{edges[MEASURED_TILE]} cycles of {MEASURED_TILE}, {edges['core_clk']} of core_clk, "
                   f"{edges['apb_clk']} of apb_clk")
    out.append("")
    out.append("Duty is the share of cycles in which a copy of the bank changes, as the mean over its copies,")
    out.append(f"and for the bank as one. Tile figures are of {MEASURED_TILE}, with the largest over the eight tiles.")
    out.append("Rows are sorted by flops times (1 - copy duty) in the first window.")
    tables = {}
    for label, level in (("tile", tile), ("top", top)):
        rows = []
        for bank, info in level.banks.items():
            flops = info["gated"] + info["ungated"]
            state = "gated" if not info["ungated"] else ("partly" if info["gated"] else "ungated")
            row = {"bank": bank, "flops": flops, "state": state}
            for name in names:
                duty = figures[name][label]
                if label == "tile":
                    own = duty.get((MEASURED_TILE, bank))
                    others = [duty[(instance, bank)]["copy"] for instance in TILES if (instance, bank) in duty]
                    row[name] = None if own is None else {"copy": own["copy"], "bank": own["bank"],
                                                          "most": max(others)}
                else:
                    own = duty.get(("", bank))
                    row[name] = None if own is None else {"copy": own["copy"], "bank": own["bank"],
                                                          "clock": own["clock"]}
            rows.append(row)
        first = names[0]
        rows.sort(key=lambda row: -row["flops"] * (1 - (row[first]["copy"] if row[first] else 1)))
        tables[label] = rows
        out.append("")
        out.append(f"{label}: {level.module.name}, {level.flops} flops, {level.gated} behind a gate")
        header = f"  {'bank':52} {'flops':>5} {'state':>7}"
        for name in names:
            header += f" {name + ' copy':>14} {'bank':>6}" + (f" {'most':>6}" if label == "tile" else "")
        header += f" {'saved flops':>11}"
        out.append(header)
        for row in rows:
            line = f"  {row['bank']:52} {row['flops']:>5} {row['state']:>7}"
            for name in names:
                value = row[name]
                if value is None:
                    line += f" {'-':>14} {'-':>6}" + (f" {'-':>6}" if label == "tile" else "")
                    continue
                line += f" {100 * value['copy']:13.1f}% {100 * value['bank']:5.1f}%"
                if label == "tile":
                    line += f" {100 * value['most']:5.1f}%"
            value = row[first]
            line += f" {row['flops'] * (1 - value['copy']) if value else 0:11.1f}"
            out.append(line)
    out.append("")
    for problem in problems:
        out.append(f"FAIL {problem}")
    out.append("FAIL enable duty" if problems else "PASS enable duty: every bank of both levels has a value in every window")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"windows": {name: {"vcd": path, "start_ns": window.start, "end_ns": window.end,
                                          "edges": figures[name]["edges"]} for name, path, window in windows},
                       "tables": tables}, handle, indent=1)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
