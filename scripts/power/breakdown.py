#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "handoff"))
import netlist  # noqa: E402

FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
GATE = re.compile(r"^ICGx\w*_ASAP7")
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")
EMPTY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7")

# UNITS
# Instance name patterns of each level's units, first match wins. Cells that match none are
# attributed through the netlist.
UNITS = {
    "tile": [
        ("input ports", r"g_input\[\d+\]\.u_input\."),
        ("allocator input stage", r"u_allocator\.g_input\[\d+\]\."),
        ("allocator output stage", r"u_allocator\.g_output\[\d+\]\."),
        ("allocator rest", r"u_allocator\."),
        ("output ports", r"g_output\[\d+\]\.u_output\."),
        ("register unit", r"u_regs\."),
    ],
    "top": [
        ("clamps", r"g_tile_port\[\d+\]\.u_port\.u_clamp_"),
        ("edge registers", r"g_edge\[\d+\]\."),
        ("link stages", r"g_link\[\d+\]\."),
        ("tile ports", r"g_tile_port\[\d+\]\."),
        ("APB slave and bridge", r"u_(apb_slave|cfg_bridge)\."),
        ("power controller", r"u_power_ctrl\."),
        ("age counter", r"u_age_counter\."),
        ("reset synchronizers", r"u_(core|apb)_reset_sync\."),
    ],
}

# Output ports of each level by unit; scan outputs are left unattributed
PORT_UNITS = {
    "tile": [
        ("input ports", r"in_credit\["),
        ("output ports", r"out_(valid|flit)\["),
        ("register unit", r"(cfg_rdata\[|cfg_ack$|idle$)"),
    ],
    "top": [
        ("edge registers", r"(cl|sl)_(req|rsp)_(valid|flit|credit)\["),
        ("APB slave and bridge", r"apb_"),
        ("power controller", r"xb_"),
    ],
}

CLOCK_UNIT = "clock network"
UNATTRIBUTED = "unattributed"


def unit_by_name(rules, name):
    for unit, pattern in rules:
        if pattern.match(name):
            return unit
    return None


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:6] != wanted:
            raise ValueError(f"{path}: header {header} is not {wanted}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not power:
        raise ValueError(f"{path}: no instances")
    return power


class Attribution:
    def __init__(self, level, module, graph, macros):
        self.level = level
        self.graph = graph
        self.macros = macros
        self.rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
        self.port_rules = [(unit, re.compile(pattern)) for unit, pattern in PORT_UNITS[level]]
        self.units = [unit for unit, _ in UNITS[level]] + [CLOCK_UNIT]
        self.instances = {instance.name: instance for instance in module.instances}
        self.clock = self.clock_network(module)
        self.named = {}
        for instance in module.instances:
            if instance.name in self.clock:
                continue
            unit = unit_by_name(self.rules, instance.name)
            if unit:
                self.named[instance.name] = unit
        self.endpoint_bit = {}
        self.unit_mask = {unit: 0 for unit in self.units}
        self.reach_of_net = {}

    def clock_network(self, module):
        """Buffers, inverters and gates driven from a clock port through clock pins only."""
        clock_ports = []
        for instance in module.instances:
            if FLOP.match(instance.cell) and "CLK" in instance.pins:
                net = self.graph.net_of(instance, "CLK")
                while net is not None and net in self.graph.driver:
                    driver, _ = self.graph.driver[net]
                    if GATE.match(driver.cell):
                        net = self.graph.net_of(driver, "CLK")
                    elif THROUGH.match(driver.cell):
                        net = self.graph.net_of(driver, "A")
                    else:
                        break
                if net in self.graph.inputs:
                    clock_ports.append(net)
        members = set()
        pending = sorted(set(clock_ports))
        seen = set(pending)
        while pending:
            net = pending.pop()
            for instance, pin in self.graph.loads.get(net, []):
                through = (GATE.match(instance.cell) and pin == "CLK") or (THROUGH.match(instance.cell) and pin == "A")
                if not through:
                    continue
                members.add(instance.name)
                for out_pin in instance.pins:
                    if self.graph.is_output(instance, out_pin):
                        out_net = self.graph.net_of(instance, out_pin)
                        if out_net is not None and out_net not in seen:
                            seen.add(out_net)
                            pending.append(out_net)
        return members

    def endpoint(self, key, unit):
        if unit is None:
            unit = UNATTRIBUTED
            self.unit_mask.setdefault(unit, 0)
        bit = self.endpoint_bit.get(key)
        if bit is None:
            bit = 1 << len(self.endpoint_bit)
            self.endpoint_bit[key] = bit
            self.unit_mask[unit] |= bit
        return bit

    def gated_unit(self, gate):
        """Unit of a clock gate by its own name, else of the first named register behind it."""
        unit = unit_by_name(self.rules, gate.name)
        if unit:
            return unit
        pending = [self.graph.net_of(gate, "GCLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.graph.loads.get(net, []):
                if instance.name in self.named:
                    return self.named[instance.name]
                if THROUGH.match(instance.cell) or GATE.match(instance.cell):
                    pending.append(self.graph.net_of(instance, "Y" if "Y" in instance.pins else "GCLK"))
        return None

    def driver_unit(self, net):
        """Unit of the register or named cell behind a chain of buffers and inverters."""
        while net is not None and net in self.graph.driver:
            instance, _ = self.graph.driver[net]
            if instance.name in self.named:
                return self.named[instance.name]
            if THROUGH.match(instance.cell):
                net = self.graph.net_of(instance, "A")
                continue
            return None
        return None

    def reach(self, net):
        """Endpoints (registers, named cells, gate enables, ports) that a net's forward cone reaches."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.reach_of_net and self.reach_of_net[current] is not None:
                stack.pop()
                continue
            if current not in self.reach_of_net:
                self.reach_of_net[current] = None
                waiting = [out for out in self.fanout_nets(current) if out not in self.reach_of_net]
                if waiting:
                    stack.extend(waiting)
                    continue
            # A net seen again while its cone is open is a loop through unnamed registers
            mask = 0
            for instance, pin in self.graph.loads.get(current, []):
                mask |= self.load_mask(instance, pin)
            port = self.output_nets.get(current)
            if port is not None:
                mask |= self.endpoint(("port", port), unit_by_name(self.port_rules, port))
            self.reach_of_net[current] = mask
            stack.pop()
        return self.reach_of_net[net]

    def fanout_nets(self, net):
        nets = []
        for instance, pin in self.graph.loads.get(net, []):
            if self.is_transparent(instance):
                for out_pin in instance.pins:
                    if self.graph.is_output(instance, out_pin):
                        out_net = self.graph.net_of(instance, out_pin)
                        if out_net is not None:
                            nets.append(out_net)
        return nets

    def is_transparent(self, instance):
        if instance.name in self.clock or instance.name in self.named:
            return False
        if not netlist.is_kit_cell(instance.cell) or GATE.match(instance.cell):
            return False
        return True

    def load_mask(self, instance, pin):
        if GATE.match(instance.cell) and pin != "CLK":
            return self.endpoint(("gate", instance.name), self.gated_unit(instance))
        if instance.name in self.clock:
            return 0
        if instance.name in self.named:
            return self.endpoint(("cell", instance.name), self.named[instance.name])
        if not netlist.is_kit_cell(instance.cell):
            unit = self.driver_unit(self.graph.net_of(instance, pin))
            return self.endpoint(("macro", instance.name, pin), unit or "tile ports")
        # The scan input is no functional endpoint; through it a cone would reach the next flop
        # of the chain, whatever unit that is in.
        if FLOP.match(instance.cell) and pin in ("CLK", "SI"):
            return 0
        mask = 0
        for out_pin in instance.pins:
            if self.graph.is_output(instance, out_pin):
                out_net = self.graph.net_of(instance, out_pin)
                if out_net is not None:
                    value = self.reach_of_net.get(out_net)
                    mask |= value or 0
        return mask

    def shares(self, instance):
        """Unit shares of one instance, and how it was attributed."""
        if instance.name in self.clock:
            return {CLOCK_UNIT: 1.0}, "clock"
        if instance.name in self.named:
            return {self.named[instance.name]: 1.0}, "name"
        mask = 0
        for pin in instance.pins:
            if self.graph.is_output(instance, pin):
                net = self.graph.net_of(instance, pin)
                if net is not None:
                    mask |= self.reach(net)
        total = bin(mask).count("1")
        if not total:
            return {UNATTRIBUTED: 1.0}, "none"
        shares = {}
        for unit, unit_mask in self.unit_mask.items():
            count = bin(mask & unit_mask).count("1")
            if count:
                shares[unit] = count / total
        return shares, "cone"


def main():
    parser = argparse.ArgumentParser(description="Power of one level by sign-off group and by unit")
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json and power/")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--macro-netlist", action="append", default=[], help="netlist of a macro, for pin directions")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--report", help="report file, besides standard output")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        groups = {}
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "leakage_power_mw", "macro_power_mw"):
            if key not in figures:
                raise ValueError(f"{args.signoff}/report.json has no figure {key}")
            groups[key] = float(figures[key])
        power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
        macros = {}
        for path in args.macro_netlist:
            macros.update(netlist.read(path))
        modules = netlist.read(args.netlist)
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise netlist.NetlistError(f"expected one top module, found {tops or 'none'}")
        module = modules[tops[0]]
        graph = netlist.Graph(module, {**macros, **modules})
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    attribution = Attribution(args.level, module, graph, macros)
    attribution.output_nets = {graph.resolve(bit): bit for bit in module.port_bits("output")}
    sys.setrecursionlimit(10000)

    # ATTRIBUTION
    problems = []
    units = {}
    methods = {}
    own_total = 0.0
    macro_total = 0.0
    names = {instance.name for instance in module.instances}
    for name in power:
        if name not in names:
            problems.append(f"instance {name} of the power table is not in the netlist")
    if len(problems) > 5:
        problems = problems[:5] + [f"and {len(problems) - 5} more"]
    for instance in module.instances:
        if instance.name not in power:
            if not EMPTY.match(instance.cell):
                problems.append(f"no power for {instance.name} ({instance.cell})")
            continue
        cell, internal, switching, leakage, total = power[instance.name]
        if not netlist.is_kit_cell(instance.cell):
            macro_total += total
            continue
        own_total += total
        if EMPTY.match(instance.cell) and total == 0.0:
            continue
        shares, method = attribution.shares(instance)
        kind = "registers" if FLOP.match(instance.cell) else "logic"
        entry = methods.setdefault(method, [0, 0.0])
        entry[0] += 1
        entry[1] += total
        for unit, share in shares.items():
            row = units.setdefault(unit, {"registers": 0.0, "logic": 0.0, "leakage": 0.0, "cells": 0.0})
            row[kind] += total * share
            row["leakage"] += leakage * share
            row["cells"] += share

    own_signoff = groups["power_mw"] - groups["macro_power_mw"]
    if abs(own_total * 1e3 - own_signoff) > 0.001 * own_signoff:
        problems.append(f"the instances sum to {own_total * 1e3:.3f} mW, sign-off's own cells to {own_signoff:.3f} mW")

    # REPORT
    out = [f"Power by group and unit, {args.level} {module.name}",
           f"sign-off run {args.signoff}", f"netlist {args.netlist}", ""]
    out.append("Groups (sign-off's figures; leakage is part of the three groups above it)")
    rows = [("clock network", groups["clock_power_mw"]), ("registers", groups["sequential_power_mw"]),
            ("combinational", groups["combinational_power_mw"]), ("leakage", groups["leakage_power_mw"])]
    for label, value in rows:
        out.append(f"  {label:24} {value:8.3f} mW {100 * value / own_signoff:6.1f}%")
    out.append(f"  {'own cells':24} {own_signoff:8.3f} mW")
    if groups["macro_power_mw"]:
        out.append(f"  {'macros':24} {groups['macro_power_mw']:8.3f} mW")
        out.append(f"  {'total':24} {groups['power_mw']:8.3f} mW")
    out.append("")
    out.append("Units (mW; registers are the flops of the unit, logic every other cell)")
    out.append(f"  {'unit':24} {'registers':>9} {'logic':>9} {'total':>9} {'share':>7} {'leakage':>8} {'cells':>8}")
    order = attribution.units + [UNATTRIBUTED]
    result_units = {}
    for unit in order:
        row = units.get(unit)
        if row is None:
            continue
        total = row["registers"] + row["logic"]
        result_units[unit] = {key: value * (1e3 if key != "cells" else 1) for key, value in row.items()}
        out.append(f"  {unit:24} {row['registers'] * 1e3:9.3f} {row['logic'] * 1e3:9.3f} {total * 1e3:9.3f} "
                   f"{100 * total / own_total:6.1f}% {row['leakage'] * 1e3:8.4f} {row['cells']:8.0f}")
    out.append(f"  {'sum':24} {'':9} {'':9} {own_total * 1e3:9.3f}")
    out.append("")
    out.append("Attribution of cells with power")
    labels = {"clock": "clock network, traced from the clock ports", "name": "by instance name",
              "cone": "by the forward cone, split by the endpoints reached", "none": "no endpoint reached"}
    for method in ("name", "clock", "cone", "none"):
        count, total = methods.get(method, [0, 0.0])
        out.append(f"  {labels[method]:52} {count:7} cells {total * 1e3:8.3f} mW {100 * total / own_total:5.1f}%")
    unattributed = units.get(UNATTRIBUTED, {"registers": 0.0, "logic": 0.0})
    unattributed_mw = (unattributed["registers"] + unattributed["logic"]) * 1e3
    out.append(f"  unattributed share {unattributed_mw:.3f} mW ({100 * unattributed_mw / (own_total * 1e3):.2f}%)")
    out.append("")
    for problem in problems:
        out.append(f"FAIL {problem}")
    out.append("FAIL power breakdown" if problems else "PASS power breakdown")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"level": args.level, "groups_mw": groups, "own_mw": own_total * 1e3, "units_mw": result_units,
                       "methods": {key: {"cells": value[0], "mw": value[1] * 1e3} for key, value in methods.items()},
                       "unattributed_mw": unattributed_mw}, handle, indent=1)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
