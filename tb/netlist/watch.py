#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

REGISTER = re.compile(r"^(SDFH|DFFHQN)")
CLOCK_GATE = re.compile(r"^ICG")
WATCHED_PINS = {"register": ("D", "QN"), "clock gate": ("ENA",)}


def reference(scope, net):
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", default="u_dut")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"watch: no module {arguments.top} in {arguments.netlist}")

    watched = []
    counts = {"register": 0, "clock gate": 0}
    for instance in modules[arguments.top].instances:
        if REGISTER.match(instance.cell):
            kind = "register"
        elif CLOCK_GATE.match(instance.cell):
            kind = "clock gate"
        else:
            continue
        counts[kind] += 1
        for pin in WATCHED_PINS[kind]:
            net = instance.pins.get(pin)
            if net is not None:
                watched.append((reference(arguments.scope, net), f"{instance.name.lstrip(chr(92))}/{pin}"))

    if counts["register"] == 0:
        sys.exit(f"watch: no register in {arguments.top}")

    with open(arguments.output, "w") as handle:
        handle.write(f"localparam int WATCHED = {len(watched)};\n\n")
        handle.write("wire [WATCHED-1:0] watched = {\n")
        handle.write(",\n".join(f"    {net}" for net, _ in reversed(watched)))
        handle.write("\n};\n\n")
        handle.write("localparam string WATCHED_NAME [WATCHED] = '{\n")
        handle.write(",\n".join(f'    "{name}"' for _, name in watched))
        handle.write("\n};\n\n")
        handle.write("function automatic string watched_name(int index);\n")
        handle.write("    return WATCHED_NAME[index];\n")
        handle.write("endfunction\n")
    print(f"watch: {counts['register']} registers, {counts['clock gate']} clock gates, {len(watched)} nets")


if __name__ == "__main__":
    main()
