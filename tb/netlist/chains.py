#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND2 = re.compile(r"^AND2x")
MAX_HOPS = 64


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, module, macro, macro_chains):
        self.module = module
        self.macro = macro
        self.macro_chains = macro_chains or []
        outputs = ("scan_out", "out_valid", "out_flit", "in_credit", "cfg_rdata", "cfg_ack", "idle")
        self.graph = netlist.Graph(module, outputs)
        self.port_net = {}
        for target, source in module.assigns:
            self.port_net[target] = source

    def output_net(self, port_bit):
        return self.port_net.get(port_bit, port_bit)

    # Next chain element from a net: a scan flop's SI, a macro's scan input or the end
    # net, reached through buffers, inverters and (behind a macro) the clamps
    def step(self, net, end_net, through_clamp):
        found = []
        frontier = [(net, 0, [])]
        seen = set()
        while frontier:
            current, inversions, path = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                found.append(("end", None, None, inversions, path))
            for instance, pin in self.graph.loads.get(current, []):
                cell = instance.cell
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, pin, inversions, path))
                elif cell == self.macro and pin.startswith("scan_in["):
                    found.append(("macro", instance, pin, inversions, path))
                elif len(path) < MAX_HOPS and (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = instance.pins.get("Y")
                    if output:
                        extra = 1 if INVERTER.match(cell) else 0
                        frontier.append((output, inversions + extra, path + [instance.name]))
                elif through_clamp and len(path) < MAX_HOPS and AND2.match(cell) and pin in ("A", "B"):
                    output = instance.pins.get("Y")
                    if output:
                        frontier.append((output, inversions, path + [instance.name]))
        if len(found) != 1:
            where = ", ".join(f"{kind} {instance.name if instance else ''}" for kind, instance, *_ in found)
            raise ChainError(f"{len(found)} successors of net {net} ({where or 'none'})")
        return found[0]

    def trace(self, port):
        net = f"scan_in[{port}]"
        end_net = self.output_net(f"scan_out[{port}]")
        flops = 0
        inversions = 0
        macros = []
        through_clamp = False
        visited = set()
        while True:
            kind, instance, pin, extra, _ = self.step(net, end_net, through_clamp)
            inversions += extra
            if kind == "end":
                return {"port": port, "length": flops, "inversions": inversions,
                        "parity": inversions % 2, "macros": macros}
            if instance.name in visited:
                raise ChainError(f"chain {port} loops at {instance.name}")
            visited.add(instance.name)
            if kind == "flop":
                flops += 1
                inversions += 1
                net = instance.pins.get("QN")
                through_clamp = False
            else:
                chain = int(pin[len("scan_in["):-1])
                if chain >= len(self.macro_chains):
                    raise ChainError(f"no chain {chain} known for {instance.name}")
                inner = self.macro_chains[chain]
                flops += inner["length"]
                inversions += inner["inversions"]
                macros.append(f"{instance.name}/{chain}")
                net = instance.pins.get(f"scan_out[{chain}]")
                through_clamp = True
            if net is None:
                raise ChainError(f"chain {port} stops at {instance.name}")


def flow_lengths(log_path):
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("scan chains:"):
                return [int(value) for value in line.split(":")[1].split()]
    raise ChainError(f"no chain lengths in {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--macro", default="xb_tile")
    parser.add_argument("--macro-chains", help="chain file of the macro")
    parser.add_argument("--flow-log", help="placement log with the stitched chain lengths")
    parser.add_argument("--flow-first", type=int, default=0, help="first scan port that the log counts")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True, help="bench include with lengths and parities")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"chains: no module {arguments.top} in {arguments.netlist}")
    macro_chains = None
    if arguments.macro_chains:
        with open(arguments.macro_chains) as handle:
            macro_chains = json.load(handle)["chains"]

    tracer = Tracer(modules[arguments.top], arguments.macro, macro_chains)
    chains = []
    failed = False
    for port in range(arguments.ports):
        try:
            chains.append(tracer.trace(port))
        except ChainError as error:
            print(f"FAIL chain {port}: {error}")
            failed = True

    if arguments.flow_log and not failed:
        expected = flow_lengths(arguments.flow_log)
        traced = [chain["length"] for chain in chains[arguments.flow_first:]]
        if traced != expected:
            print(f"FAIL traced lengths {traced} differ from the placement report {expected}")
            failed = True

    if failed:
        sys.exit(1)

    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains}, handle, indent=1)
    with open(arguments.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        parities = ", ".join(str(chain["parity"]) for chain in chains)
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_PARITY [CHAINS] = '{{{parities}}};\n")

    lengths = [chain["length"] for chain in chains]
    print(f"chains: {len(chains)} traced, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    for chain in chains:
        print(f"  chain {chain['port']:2d}: {chain['length']:4d} flops, "
              f"{chain['inversions']:4d} inversions, parity {chain['parity']}")


if __name__ == "__main__":
    main()
