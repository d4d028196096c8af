#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "netlist"))
import netlist  # noqa: E402

TILES = ["u_req_s1_0", "u_req_s1_1", "u_req_s2_0", "u_req_s2_1",
         "u_rsp_s1_0", "u_rsp_s1_1", "u_rsp_s2_0", "u_rsp_s2_1"]
CLAMP = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDFH|DFF|DHL|DLL|ICG|ASYNC)")
CONE_LIMIT = 64


def register_name(instance):
    return instance.name.lstrip("\\").split("$")[0]


class Checker:
    def __init__(self, module, macro, macro_outputs, enable_sources):
        self.module = module
        self.macro = macro
        self.macro_outputs = set(macro_outputs)
        self.graph = netlist.Graph(module, tuple(self.macro_outputs))
        self.enable_sources = enable_sources
        self.cones = {}

    # Registers and ports that a net depends on through combinational cells
    def sources(self, net):
        if net in self.cones:
            return self.cones[net]
        found = set()
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if len(visited) > CONE_LIMIT:
                found.add("cone larger than %d nets" % CONE_LIMIT)
                break
            if current is None:
                continue
            if current in self.graph.alias:
                pending.append(self.graph.alias[current])
                continue
            driver = self.graph.driver.get(current)
            if driver is None:
                found.add("port " + current.split("[")[0])
                continue
            instance, pin = driver
            if instance.cell == self.macro:
                found.add(f"tile output {instance.name}/{pin}")
            elif SEQUENTIAL.match(instance.cell):
                found.add("register " + register_name(instance))
            elif instance.cell.startswith(("TIEHI", "TIELO")):
                found.add("constant")
            else:
                for input_pin, input_net in instance.pins.items():
                    if not netlist.is_output(instance, input_pin):
                        pending.append(input_net)
        self.cones[net] = frozenset(found)
        return self.cones[net]

    def check(self):
        tiles = {instance.name: instance for instance in self.module.instances if instance.cell == self.macro}
        problems = []
        counts = Counter()
        for index, name in enumerate(TILES):
            tile = tiles.get(name)
            if tile is None:
                problems.append((name, "-", f"no instance {name} of {self.macro}"))
                continue
            expected = self.enable_sources(index)
            for pin, net in sorted(tile.pins.items()):
                if pin.split("[")[0] not in self.macro_outputs:
                    continue
                counts["outputs"] += 1
                if net is None:
                    counts["open"] += 1
                    continue
                if net in self.module.ports:
                    problems.append((name, pin, f"drives port {net} directly"))
                    continue
                for load, load_pin in self.graph.loads.get(net, []):
                    problems.extend((name, pin, text) for text in self.check_load(load, load_pin, net, expected))
                    counts["loads"] += 1
                for target, source in self.module.assigns:
                    if source == net:
                        problems.append((name, pin, f"assigned to {target}"))
        return counts, problems

    def check_load(self, load, load_pin, net, expected):
        if load.cell == self.macro:
            return [f"reaches tile {load.name}/{load_pin} without a clamp"]
        if not CLAMP.match(load.cell):
            return [f"reaches {load.cell} {load.name}/{load_pin}, not a clamp"]
        other_pin = "B" if load_pin == "A" else "A"
        other = load.pins.get(other_pin)
        if other == net:
            return [f"clamp {load.name} has the tile output on both inputs"]
        sources = self.sources(other)
        if sources != expected:
            missing = sorted(expected - sources)
            extra = sorted(sources - expected)
            return [f"clamp {load.name} enable differs: missing {missing}, extra {extra}"]
        return []


# Problems grouped by the cell that a tile output reaches and by the kind of fault
def problem_kind(text):
    match = re.search(r"reaches (\w+?)(x\w+)?_ASAP7_75t_\w+ \\?([A-Za-z_]*)", text)
    if match:
        return f"tile output reaches {match.group(1)} ({match.group(3) or 'unnamed'}), not a clamp"
    if "enable differs" in text:
        return "clamp enable has other sources than the tile's own"
    return re.sub(r"\S*\d\S*", "#", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--macro-netlist", required=True, help="netlist that declares the tile's ports")
    parser.add_argument("--top", default="pathein_xbar")
    parser.add_argument("--macro", default="xb_tile")
    parser.add_argument("--show", type=int, default=20, help="problems listed")
    parser.add_argument("--report", help="file for the whole list")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"FAIL no module {arguments.top} in {arguments.netlist}")
    macro_modules = netlist.read(arguments.macro_netlist)
    if arguments.macro not in macro_modules:
        sys.exit(f"FAIL no module {arguments.macro} in {arguments.macro_netlist}")
    macro_outputs = [name for name, direction in macro_modules[arguments.macro].ports.items()
                     if direction == "output"]

    # Clamp enable of tile n: its own clamps_open register, the synchronized power good and test_mode
    def enable_sources(index):
        return frozenset({f"register u_power_ctrl.clamps_open_q[{index}]",
                          "register u_power_ctrl.u_power_good_sync.stage2",
                          "port test_mode"})

    checker = Checker(modules[arguments.top], arguments.macro, macro_outputs, enable_sources)
    counts, problems = checker.check()

    kinds = Counter(problem_kind(text) for _, _, text in problems)
    print(f"clamps: {counts['outputs']} tile output pins, {counts['loads']} loads, "
          f"{counts['open']} unconnected, {len(problems)} problems")
    for kind, number in kinds.most_common():
        print(f"  {number:6d}  {kind}")
    for tile, pin, text in problems[:arguments.show]:
        print(f"  {tile}/{pin}: {text}")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for tile, pin, text in problems:
                handle.write(f"{tile}/{pin}: {text}\n")

    if counts["outputs"] == 0 or counts["loads"] == 0:
        print("FAIL no tile output was checked")
        sys.exit(1)
    if problems:
        print("FAIL tile outputs reach always-on logic without a clamp")
        sys.exit(1)
    print("PASS every tile output enters the top through a clamp")


if __name__ == "__main__":
    main()
