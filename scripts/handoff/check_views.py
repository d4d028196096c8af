#!/usr/bin/env python3
import argparse
import re
import sys

import layout

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}
UNITS_PS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
UNITS_FF = {"ff": 1.0, "pf": 1000.0}
GRID = 0.0005           # half a database unit at 1000 per micron


class Check:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, text):
        self.lines.append(text)

    def fail(self, text, items=()):
        self.failures += 1
        items = list(items)
        shown = ", ".join(str(item) for item in items[:8])
        more = f" and {len(items) - 8} more" if len(items) > 8 else ""
        self.lines.append(f"FAIL {text}" + (f": {shown}{more}" if items else ""))


def same(a, b):
    return abs(a - b) < GRID


def rounded(shape):
    layer, *box = shape
    return (layer,) + tuple(round(value, 3) for value in box)


def bus_bits(names):
    """Bit count and index range of every bus among pin names."""
    buses = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    return buses


def check_lef(check, macro, design):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    if macro.size is None or not (same(macro.size[0], width) and same(macro.size[1], height)):
        check.fail(f"LEF size {macro.size} differs from the layout's die {width:.3f} x {height:.3f}")
    else:
        check.say(f"size {width:.3f} x {height:.3f} um in both")

    signal = {name: pin for name, pin in design.pins.items() if not pin.special}
    power = {name: pin for name, pin in design.pins.items() if pin.special}
    lef_signal = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    lef_power = {name: pin for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND")}

    missing = sorted(set(signal) - set(lef_signal))
    extra = sorted(set(lef_signal) - set(signal))
    if missing:
        check.fail(f"layout pins missing from the LEF ({len(missing)})", missing)
    if extra:
        check.fail(f"LEF pins not in the layout ({len(extra)})", extra)
    if sorted(power) != sorted(lef_power):
        check.fail(f"supply pins differ: layout {sorted(power)}, LEF {sorted(lef_power)}")
    wrong_use = [name for name in set(power) & set(lef_power) if power[name].use != lef_power[name].use]
    if wrong_use:
        check.fail("supply pins with another use in the LEF", sorted(wrong_use))

    wrong_direction = []
    wrong_shape = []
    origin = (x1, y1)
    for name in sorted(set(signal) & set(lef_signal)):
        if DIRECTIONS.get(signal[name].direction) != DIRECTIONS.get(lef_signal[name].direction):
            wrong_direction.append(f"{name} ({signal[name].direction} in the layout, "
                                   f"{lef_signal[name].direction} in the LEF)")
        placed = sorted(rounded((layer, a - origin[0], b - origin[1], c - origin[0], d - origin[1]))
                        for layer, a, b, c, d in signal[name].shapes())
        drawn = sorted(rounded(shape) for shape in lef_signal[name].shapes)
        if placed != drawn:
            wrong_shape.append(f"{name} (layout {placed[:2]}, LEF {drawn[:2]})")
    if wrong_direction:
        check.fail(f"pins with another direction in the LEF ({len(wrong_direction)})", wrong_direction)
    if wrong_shape:
        check.fail(f"pins whose LEF shape differs in layer, place or size ({len(wrong_shape)})", wrong_shape)
    check.say(f"LEF: {len(lef_signal)} signal pins and {len(lef_power)} supply pins "
              f"({', '.join(sorted(lef_power))}) checked against the layout")
    return signal


def check_liberty(check, path, cell_name, signal):
    library = layout.read_liberty(path)
    cell = layout.liberty_cell(library, cell_name)
    pins, buses = layout.liberty_pins(library, cell)
    missing = sorted(set(signal) - set(pins))
    extra = sorted(set(pins) - set(signal))
    if missing:
        check.fail(f"{path}: layout pins missing ({len(missing)})", missing)
    if extra:
        check.fail(f"{path}: pins not in the layout ({len(extra)})", extra)

    wrong_direction = [f"{name} ({signal[name].direction} in the layout, {pins[name].attributes.get('direction')})"
                       for name in sorted(set(signal) & set(pins))
                       if DIRECTIONS.get(signal[name].direction) != pins[name].attributes.get("direction")]
    if wrong_direction:
        check.fail(f"{path}: pins with another direction ({len(wrong_direction)})", wrong_direction)

    layout_buses = bus_bits(signal)
    wrong_width = []
    for name, (first, last) in sorted(buses.items()):
        indices = sorted(layout_buses.get(name, []))
        expected = list(range(min(first, last), max(first, last) + 1))
        if indices != expected:
            wrong_width.append(f"{name}[{first}:{last}] ({len(indices)} bits in the layout)")
    for name in sorted(set(layout_buses) - set(buses)):
        wrong_width.append(f"{name} ({len(layout_buses[name])} bits in the layout, no bus)")
    if wrong_width:
        check.fail(f"{path}: buses of another width ({len(wrong_width)})", wrong_width)
    bits = sum(abs(first - last) + 1 for first, last in buses.values())
    check.say(f"{path}: {bits} pin bits in buses and {len(pins) - bits} single pins checked against the layout")
    return library, cell, pins


def arc_delay(library, pins, port, clock, edge, load):
    """Latest and earliest clock-to-output delay of a port at a load, from the rising clock edge."""
    time_scale = UNITS_PS.get(library.attributes.get("time_unit", "").replace('"', ""))
    if time_scale is None:
        raise layout.FormatError(f"unknown time unit {library.attributes.get('time_unit')}")
    unit = library.complex.get("capacitive_load_unit", ["1,ff"])[0].replace(" ", "").lower()
    amount, _, name = unit.partition(",")
    load_unit = float(amount) * UNITS_FF[name.strip('"')]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    # The output pin's own capacitance stands for the block's wire to its edge, and adds to the
    # load outside, as the chip's timer adds it.
    total = load / load_unit + float(pins[port].attributes.get("capacitance", 0.0))
    values = []
    for timing in pins[port].children("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "rising_edge":
            continue
        for group in timing.children(f"cell_{edge}"):
            table = layout.table(group, templates)
            inputs = {"total_output_net_capacitance": total, "input_net_transition": 0.0,
                      "related_pin_transition": 0.0}
            values.append(table.lookup(**inputs) * time_scale)
    if not values:
        raise layout.FormatError(f"no rising-edge arc from {clock} to {port}")
    return max(values), min(values)


def read_arrivals(path):
    arrivals = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "arrival" and len(words) == 6:
                arrivals[(words[1], words[2], words[3])] = float(words[4])
            else:
                raise layout.FormatError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not arrivals:
        raise layout.FormatError(f"{path}: no arrivals")
    return corner, arrivals


def check_arcs(check, library, pins, arrivals_path, clock, load, tolerance):
    corner, arrivals = read_arrivals(arrivals_path)
    check.say(f"clock to output at {corner}, {load} fF, against flat timing ({arrivals_path}):")
    check.say(f"  {'port':24} {'edge':5} {'delay':6} {'view':>9} {'flat':>9} {'difference':>11}")
    for (port, edge, delay), flat in sorted(arrivals.items()):
        if port not in pins:
            check.fail(f"{port} has no pin in the view")
            continue
        late, early = arc_delay(library, pins, port, clock, edge, load)
        view = late if delay == "max" else early
        difference = view - flat
        check.say(f"  {port:24} {edge:5} {delay:6} {view:9.1f} {flat:9.1f} {difference:+11.1f}")
        if abs(difference) > tolerance:
            check.fail(f"{port} {edge} {delay}: the view gives {view:.1f} ps, flat timing {flat:.1f} ps, "
                       f"more than {tolerance} ps apart")


def main():
    parser = argparse.ArgumentParser(description="Check a block's LEF and Liberty views against its layout")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a Liberty view, once for each corner")
    parser.add_argument("--arrivals", help="flat arrivals at some outputs, for the first --lib's corner")
    parser.add_argument("--clock", default="core_clk", help="the clock port of the arcs")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--report")
    args = parser.parse_args()

    check = Check()
    check.say(f"Views of {args.cell} against {args.def_file}")
    try:
        design = layout.read_def(args.def_file)
        macros = layout.read_lef(args.lef)
        if args.cell not in macros:
            raise layout.FormatError(f"{args.lef} has no macro {args.cell}")
        signal = check_lef(check, macros[args.cell], design)
        first = None
        for path in args.lib:
            result = check_liberty(check, path, args.cell, signal)
            first = first or result
        if args.arrivals:
            library, cell, pins = first
            check_arcs(check, library, pins, args.arrivals, args.clock, args.load, args.tolerance)
        else:
            check.fail("no flat arrivals given, so no arc was compared")
    except (OSError, KeyError, ValueError, layout.FormatError) as error:
        check.fail(f"cannot check: {error}")

    check.say("FAIL views" if check.failures else "PASS views")
    text = "\n".join(check.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
