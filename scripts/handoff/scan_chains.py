#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
AND2 = re.compile(r"^AND2x\w*_ASAP7")
GATE = re.compile(r"^ICGx\w*_ASAP7")
TILES = ("u_req_s1_0", "u_req_s1_1", "u_req_s2_0", "u_req_s2_1",
         "u_rsp_s1_0", "u_rsp_s1_1", "u_rsp_s2_0", "u_rsp_s2_1")
LIMIT = 100000


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, scan_out):
        self.scan_out = scan_out
        self.scan_in = None
        self.flops = []         # (level path, instance) from scan_in to scan_out
        self.inversions = 0
        self.clocks = set()
        self.enables = set()
        self.tiles = []         # (instance, tile chain) in shift order


class Level:
    """One module of a netlist, with the tracing of its scan paths."""

    def __init__(self, module, macros):
        self.module = module
        self.graph = netlist.Graph(module, macros)
        self.cache = {}

    def through(self, net, stop_at_gate=True):
        """The port, or (instance, pin), that drives a net through buffers and inverters."""
        inversions = 0
        for _ in range(LIMIT):
            if net is None:
                return ("constant", None), inversions
            if net in self.graph.inputs:
                return ("port", net), inversions
            driver = self.graph.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            instance, pin = driver
            if BUFFER.match(instance.cell):
                net = self.graph.net_of(instance, "A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = self.graph.net_of(instance, "A")
            elif GATE.match(instance.cell) and not stop_at_gate:
                net = self.graph.net_of(instance, "CLK")
            else:
                return ("pin", (instance, pin)), inversions
        raise ChainError(f"a loop of buffers behind {net}")

    def source_port(self, net, clock=False):
        """Input port behind a clock or enable net, or a description of what else drives it."""
        found, _ = self.through(net, stop_at_gate=not clock)
        kind, where = found
        if kind == "port":
            return where
        if kind == "pin":
            instance, pin = where
            return f"{instance.cell} {instance.name}/{pin}"
        return f"{kind} {where}"

    def trace(self, port, sub_levels):
        """Chain that ends at an output port bit, traced back to an input port bit."""
        chain = Chain(port)
        net = self.graph.port_net(port)
        reverse = []
        for _ in range(LIMIT):
            found, inversions = self.through(net)
            chain.inversions += inversions
            kind, where = found
            if kind == "port":
                chain.scan_in = where
                break
            if kind != "pin":
                what = "a constant" if kind == "constant" else f"an undriven net, {where}"
                raise ChainError(f"{port}: the chain reaches {what}")
            instance, pin = where
            if SCAN_FLOP.match(instance.cell):
                if pin not in ("Q", "QN"):
                    raise ChainError(f"{port}: the chain leaves {instance.name} on {pin}")
                chain.inversions += pin == "QN"
                reverse.append(("", instance.name))
                chain.clocks.add(self.source_port(self.graph.net_of(instance, "CLK"), clock=True))
                chain.enables.add(self.source_port(self.graph.net_of(instance, "SE")))
                net = self.graph.net_of(instance, "SI")
            elif AND2.match(instance.cell):
                net = self.clamp_input(instance, port)
            elif instance.cell in sub_levels:
                match = re.match(r"^scan_out\[(\d+)\]$", pin)
                if not match:
                    raise ChainError(f"{port}: the chain leaves {instance.name} on {pin}")
                inner = sub_levels[instance.cell].chains[pin]
                reverse.extend((instance.name, name) for _, name in reversed(inner.flops))
                chain.inversions += inner.inversions
                clock = self.source_port(self.graph.net_of(instance, inner_clock(inner, pin)), clock=True)
                chain.clocks.add(clock)
                chain.enables.add(self.source_port(self.graph.net_of(instance, "scan_en")))
                chain.tiles.insert(0, (instance.name, int(match.group(1)), int(inner.scan_in[8:-1])))
                net = self.graph.net_of(instance, inner.scan_in)
            else:
                raise ChainError(f"{port}: the chain passes {instance.cell} {instance.name}/{pin}")
        else:
            raise ChainError(f"{port}: no end after {LIMIT} steps")
        chain.flops = list(reversed(reverse))
        return chain

    def clamp_input(self, instance, port):
        """Data input of a scan clamp, whose other input is test_mode."""
        data = []
        for pin in ("A", "B"):
            net = self.graph.net_of(instance, pin)
            if self.source_port(net) != "test_mode":
                data.append(net)
        if len(data) != 1:
            raise ChainError(f"{port}: {instance.name} is not a clamp with test_mode on one input")
        return data[0]


def inner_clock(inner, pin):
    if len(inner.clocks) != 1:
        raise ChainError(f"tile chain {pin} has clocks {sorted(inner.clocks)}")
    return next(iter(inner.clocks))


class Design:
    def __init__(self, module, macros):
        self.level = Level(module, macros)
        self.chains = {}


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise netlist.NetlistError(f"expected one top module, found {tops or 'none'}")
    return modules[tops[0]]


def trace_design(module, macros, sub_levels):
    design = Design(module, macros)
    for port in module.port_bits("output"):
        if port.startswith("scan_out["):
            design.chains[port] = design.level.trace(port, sub_levels)
    return design


def check_design(name, design, sub_levels, problems):
    module = design.level.module
    on_chain = {}
    for chain in design.chains.values():
        for path, flop in chain.flops:
            if not path:
                if flop in on_chain:
                    problems.append(f"{name}: {flop} is on {on_chain[flop]} and {chain.scan_out}")
                on_chain[flop] = chain.scan_out
    scan_flops = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    plain = [instance.name for instance in module.instances if FLOP.match(instance.cell)
             and not SCAN_FLOP.match(instance.cell)]
    off = sorted(set(scan_flops) - set(on_chain))
    if off:
        problems.append(f"{name}: {len(off)} scan flops on no chain, such as {', '.join(off[:3])}")
    for port, chain in sorted(design.chains.items(), key=lambda item: port_index(item[0])):
        if len(chain.clocks) != 1:
            problems.append(f"{name}: {port} mixes clocks {sorted(chain.clocks)}")
        if chain.enables != {"scan_en"}:
            problems.append(f"{name}: {port} has shift enables from {sorted(chain.enables)}")
        if port_index(chain.scan_in) != port_index(port):
            problems.append(f"{name}: {port} starts at {chain.scan_in}")
        if not chain.flops:
            problems.append(f"{name}: {port} holds no flop")
        for path, flop in chain.flops[-1:]:
            if re.search(r"_sync\.stage1\b", flop):
                problems.append(f"{name}: {port} ends on the synchronizer stage {flop}")
    return len(scan_flops), plain


def port_index(port):
    match = re.search(r"\[(\d+)\]$", port or "")
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a block, traced from its scan outputs through "
                                                 "the SI and Q or QN connections of its netlists")
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--top", help="the top's final netlist, which holds the tiles")
    parser.add_argument("--table", required=True, help="chain table to write (CSV)")
    args = parser.parse_args()

    problems = []
    rows = []
    try:
        tile_modules = netlist.read(args.tile)
        tile_module = top_module(tile_modules)
        tile = trace_design(tile_module, tile_modules, {})
        tile_scan, tile_plain = check_design(tile_module.name, tile, {}, problems)
        lengths = [len(chain.flops) for chain in tile.chains.values()]
        print(f"{tile_module.name}: {len(tile.chains)} chains, {sum(lengths)} of {tile_scan} scan flops, "
              f"lengths {min(lengths)} to {max(lengths)}, {len(tile_plain)} flops without scan")
        design, name = tile, tile_module.name
        if args.top:
            top_modules = netlist.read(args.top)
            top = top_module(top_modules)
            design = trace_design(top, {**tile_modules, **top_modules}, {tile_module.name: tile})
            name = top.name
            top_scan, top_plain = check_design(top.name, design, {tile_module.name: tile}, problems)
            for port, chain in design.chains.items():
                index = port_index(port)
                expected = [(TILES[index // 8], index % 8, index % 8)] if index < 64 else []
                if chain.tiles != expected:
                    problems.append(f"{top.name}: {port} passes {chain.tiles or 'no tile'}, expected "
                                    f"{expected or 'no tile'}")
            own = [sum(1 for path, _ in chain.flops if not path) for chain in design.chains.values()]
            total = [len(chain.flops) for chain in design.chains.values()]
            print(f"{top.name}: {len(design.chains)} chains, {sum(own)} of {top_scan} top scan flops, "
                  f"{sum(total)} flops in all, lengths {min(total)} to {max(total)}; "
                  f"{len(top_plain)} top flops without scan: {', '.join(sorted(top_plain))}")
    except (OSError, ValueError, KeyError, netlist.NetlistError, ChainError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    for port, chain in sorted(design.chains.items(), key=lambda item: port_index(item[0])):
        tiles = " ".join(f"{instance}:{inner}" for instance, inner, _ in chain.tiles)
        rows.append([port_index(port), chain.scan_in, port, ",".join(sorted(chain.clocks)),
                     len(chain.flops), sum(1 for path, _ in chain.flops if not path), tiles or "-",
                     "yes" if chain.inversions % 2 else "no",
                     chain.flops[0][0] + "/" + chain.flops[0][1] if chain.flops[0][0] else chain.flops[0][1],
                     chain.flops[-1][0] + "/" + chain.flops[-1][1] if chain.flops[-1][0] else chain.flops[-1][1]])
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "clock", "length", "top_flops", "tile_chain",
                         "inverting", "first_flop", "last_flop"])
        writer.writerows(rows)

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"FAIL scan chains of {name}" if problems else f"PASS scan chains of {name}: {len(rows)} chains")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
