#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tkinter
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "netlist"))
import netlist  # noqa: E402

CLAMP = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
CONE_LIMIT = 64


def register_name(instance):
    return instance.name.lstrip("\\").split("$")[0]


# POWER INTENT
# The UPF is run in a Tcl interpreter, as a UPF tool reads it, with each command recording
# its arguments. A command or option that is not listed here stops the check.
UPF_OPTIONS = {
    "upf_version": ({}, set()),
    "create_power_domain": ({"-elements", "-supply"}, {"-include_scope"}),
    "create_supply_port": ({"-domain", "-direction"}, set()),
    "create_supply_net": ({"-domain"}, {"-reuse"}),
    "connect_supply_net": ({"-ports", "-pins"}, set()),
    "set_domain_supply_net": ({"-primary_power_net", "-primary_ground_net"}, set()),
    "add_port_state": ({"-state"}, set()),
    "create_pst": ({"-supplies"}, set()),
    "add_pst_state": ({"-pst", "-state"}, set()),
    "set_isolation": ({"-domain", "-elements", "-applies_to", "-clamp_value", "-isolation_power_net",
                       "-isolation_ground_net", "-isolation_signal", "-isolation_sense", "-location"}, set()),
}
REPEATED = {"-state"}


class PowerIntent:
    def __init__(self, path):
        self.domains = {}           # name -> {"elements": [...], "power": net}
        self.net_ports = {}         # supply net -> supply ports
        self.port_states = {}       # supply port -> [(state, value)]
        self.strategies = []        # (name, options)
        self.error = None
        self.tcl = tkinter.Tcl()
        for command in UPF_OPTIONS:
            self.tcl.createcommand(command, self.recorder(command))
        try:
            self.tcl.eval(f"source {{{path}}}")
        except tkinter.TclError as error:
            line = self.tcl.eval("set errorInfo").splitlines()
            sys.exit(f"FAIL cannot read {path}: {self.error or error}\n  " + "\n  ".join(line[-3:]))

    # Tcl sees only that a command failed, so the reason is kept here
    def recorder(self, command):
        def record(*words):
            try:
                positional, options = self.options(command, words)
                getattr(self, "on_" + command, lambda *_: None)(positional, options)
            except Exception as error:
                self.error = f"{command}: {error!r}" if not isinstance(error, ValueError) else str(error)
                raise
        return record

    def options(self, command, words):
        valued, flags = UPF_OPTIONS[command]
        positional, options = [], {}
        index = 0
        while index < len(words):
            word = words[index]
            if word in flags:
                options[word] = True
            elif word in valued:
                if index + 1 >= len(words):
                    raise ValueError(f"{command}: {word} has no value")
                index += 1
                if word in REPEATED:
                    options.setdefault(word, []).append(words[index])
                else:
                    options[word] = words[index]
            elif word.startswith("-"):
                raise ValueError(f"{command}: option {word} is not read by this check")
            else:
                positional.append(word)
            index += 1
        return positional, options

    def split(self, text):
        return list(self.tcl.splitlist(text))

    def on_create_power_domain(self, positional, options):
        self.domains[positional[0]] = {"elements": self.split(options.get("-elements", "")),
                                       "include_scope": options.get("-include_scope", False), "power": None}

    def on_connect_supply_net(self, positional, options):
        self.net_ports.setdefault(positional[0], []).extend(self.split(options.get("-ports", "")))

    def on_set_domain_supply_net(self, positional, options):
        self.domains[positional[0]]["power"] = options.get("-primary_power_net")

    def on_add_port_state(self, positional, options):
        for state in options.get("-state", []):
            self.port_states.setdefault(positional[0], []).append(tuple(self.split(state)))

    def on_set_isolation(self, positional, options):
        self.strategies.append((positional[0], options))

    # A domain is switched when a port that feeds its primary power net has an off state
    def switched(self, domain):
        net = self.domains[domain]["power"]
        for port in self.net_ports.get(net, []):
            if any(len(state) > 1 and state[1] == "off" for state in self.port_states.get(port, [])):
                return True
        return False


# NETLIST CHECK
class Checker:
    def __init__(self, module, macro, macro_outputs):
        self.module = module
        self.macro = macro
        self.macro_outputs = set(macro_outputs)
        self.graph = netlist.Graph(module, tuple(self.macro_outputs))
        self.cones = {}
        self.registers = {register_name(instance) for instance in module.instances
                          if SEQUENTIAL.match(instance.cell)}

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
                found.add(f"macro output {instance.name}/{pin}")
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

    # Every output bit of every switched instance, with the strategy that covers it
    def check(self, coverage, expected):
        tiles = {instance.name.lstrip("\\"): instance for instance in self.module.instances
                 if instance.cell == self.macro}
        problems = []
        counts = Counter()
        for name, ports in coverage.items():
            tile = tiles.get(name)
            if tile is None:
                problems.append((name, "-", f"no instance {name} of {self.macro} in the netlist"))
                continue
            for pin, net in sorted(tile.pins.items()):
                if pin.split("[")[0] not in self.macro_outputs:
                    continue
                counts["outputs"] += 1
                strategy = ports.get(pin.split("[")[0])
                if net is None:
                    counts["open"] += 1
                    continue
                if net in self.module.ports:
                    problems.append((name, pin, f"drives port {net} directly"))
                    continue
                for load, load_pin in self.graph.loads.get(net, []):
                    problems.extend((name, pin, text) for text in
                                    self.check_load(load, load_pin, net, strategy, expected[strategy]))
                    counts["loads"] += 1
                for target, source in self.module.assigns:
                    if source == net:
                        problems.append((name, pin, f"assigned to {target}"))
        for name in sorted(set(tiles) - set(coverage)):
            problems.append((name, "-", f"{self.macro} instance {name} is in no switched power domain"))
        return counts, problems

    def check_load(self, load, load_pin, net, strategy, expected):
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
            return [f"clamp {load.name} enable differs from {strategy}: missing {missing}, extra {extra}"]
        return []


# Problems grouped by the cell that a tile output reaches and by the kind of fault
def problem_kind(text):
    match = re.search(r"reaches (\w+?)(x\w+)?_ASAP7_75t_\w+ \\?([A-Za-z_]*)", text)
    if match:
        return f"tile output reaches {match.group(1)} ({match.group(3) or 'unnamed'}), not a clamp"
    match = re.search(r"enable differs from (\S+):", text)
    if match:
        return f"clamp enable differs from the isolation signal of {re.sub(r'[0-9]+', '#', match.group(1))}"
    return re.sub(r"\S*\d\S*", "#", text)


# ISOLATION STRATEGIES
# Each strategy's enable is traced in the elaborated RTL to the registers and ports behind it,
# because synthesis renames the nets, or in the netlist where it keeps the name. Those must be
# always-on registers or the test override, and each of them must still be in the netlist.
def netlist_net(checker, signal):
    flat = signal.replace("/", ".")
    for name in (signal, flat, "\\" + flat):
        if name in checker.graph.driver or name in checker.module.ports or name in checker.graph.alias:
            return name
    return None


def read_strategies(intent, design, arguments, macro_outputs, checker):
    netlist_registers = checker.registers
    netlist_ports = set(checker.module.ports)
    failures = []
    switched = [name for name in intent.domains if intent.switched(name)]
    if not switched:
        failures.append("no power domain of the UPF has a supply with an off state")
    elements = {element: domain for domain in switched for element in intent.domains[domain]["elements"]}

    coverage = {element: {} for element in elements}
    expected = {}
    for name, options in intent.strategies:
        domain = options.get("-domain")
        if domain not in switched:
            failures.append(f"strategy {name}: domain {domain} is not a switched domain")
            continue
        form = (options.get("-clamp_value"), options.get("-isolation_sense"), options.get("-location"),
                options.get("-applies_to", "outputs"))
        if form != ("0", "low", "parent", "outputs"):
            failures.append(f"strategy {name}: clamp value, sense, location and direction {form} are not "
                            "those of the AND clamps in the top (0, low, parent, outputs)")
            continue

        signal = options.get("-isolation_signal", "")
        found = design.find_net(arguments.top, signal.replace("/", "."))
        if found is not None:
            context, bits = found
            if len(bits) != 1:
                failures.append(f"strategy {name}: isolation signal {signal} has {len(bits)} bits")
                continue
            sources = design.sources(context, bits[0], macros=(arguments.macro,))
        elif netlist_net(checker, signal) is not None:
            sources = checker.sources(netlist_net(checker, signal))
        else:
            failures.append(f"strategy {name}: isolation signal {signal} is missing from the RTL and the netlist")
            continue
        expected[name] = sources
        for source in sorted(sources):
            kind, _, what = source.partition(" ")
            if kind == "register" and what not in netlist_registers:
                failures.append(f"strategy {name}: isolation signal {signal} comes from register {what}, "
                                "which is missing from the netlist")
            elif kind == "port" and what != arguments.test_override:
                failures.append(f"strategy {name}: isolation signal {signal} comes from port {what}, "
                                f"which is not the test override {arguments.test_override}")
            elif kind == "port" and what not in netlist_ports:
                failures.append(f"strategy {name}: port {what} is missing from the netlist")
            elif kind not in ("register", "port"):
                failures.append(f"strategy {name}: isolation signal {signal} comes from {source}, "
                                "not from an always-on register or the test override")

        for element in intent.split(options.get("-elements", "")):
            instance, _, port = element.partition("/")
            if elements.get(instance) != domain:
                failures.append(f"strategy {name}: element {element} is not in domain {domain}")
                continue
            ports = [port] if port else sorted(macro_outputs)
            for covered in ports:
                if covered not in macro_outputs:
                    failures.append(f"strategy {name}: {covered} is not an output of {arguments.macro}")
                elif covered in coverage[instance]:
                    failures.append(f"{instance}/{covered} is in strategies {coverage[instance][covered]} "
                                    f"and {name}")
                else:
                    coverage[instance][covered] = name

    for instance, ports in sorted(coverage.items()):
        for port in sorted(set(macro_outputs) - set(ports)):
            failures.append(f"no isolation strategy covers {instance}/{port}")
    return coverage, expected, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--macro-netlist", required=True, help="netlist that declares the tile's ports")
    parser.add_argument("--upf", required=True, help="power intent of the top")
    parser.add_argument("--rtl-json", required=True, help="elaborated RTL in JSON")
    parser.add_argument("--top", default="pathein_xbar")
    parser.add_argument("--macro", default="xb_tile")
    parser.add_argument("--test-override", default="test_mode", help="port that may open every clamp")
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
    design = netlist.Design(arguments.rtl_json)
    if arguments.top not in design.modules:
        sys.exit(f"FAIL no module {arguments.top} in {arguments.rtl_json}")

    intent = PowerIntent(arguments.upf)
    checker = Checker(modules[arguments.top], arguments.macro, macro_outputs)
    coverage, expected, failures = read_strategies(intent, design, arguments, macro_outputs, checker)
    print(f"upf: {len(intent.domains)} power domains, {len(coverage)} switched instances, "
          f"{len(intent.strategies)} isolation strategies")
    for name in sorted(expected):
        print(f"  {name}: {', '.join(sorted(expected[name]))}")
    if failures:
        for text in failures[:arguments.show]:
            print(f"  {text}")
        print(f"FAIL the power intent does not match the design ({len(failures)} problems)")
        sys.exit(1)

    counts, problems = checker.check(coverage, expected)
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
    print("PASS every tile output enters the top through a clamp of its isolation strategy")


if __name__ == "__main__":
    main()
