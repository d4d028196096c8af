#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
REGISTER_OUTPUTS = ("QN", "Q")

# The bridge's response has no reset: it loads where the acknowledge rises and must stay as it is
# across a core reset, while an acknowledge can still be crossing. The APB slave reads it only on
# that acknowledge, so it may be unknown until the first access.
UNRESET_DATA = ("u_cfg_bridge.response_rdata_q", "u_cfg_bridge.response_error_q")


def unreset(register):
    return register.split("[")[0] in UNRESET_DATA


def reference(scope, net):
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


# NETLIST
# Flop outputs of the top module. The tiles' flops sit in their own module, and their cell
# models leave them unknown after the unknown clock of a rail loss. A clock gate's enable is
# left out, because it can only harm the flops behind it, which are watched.
def from_netlist(path, top, scope):
    modules = netlist.read(path)
    if top not in modules:
        sys.exit(f"watch: no module {top} in {path}")

    watched = []
    counts = {"register": 0, "unreset data register": 0}
    for instance in modules[top].instances:
        if not REGISTER.match(instance.cell):
            continue
        pins = [pin for pin in REGISTER_OUTPUTS if instance.pins.get(pin)]
        if not pins:
            sys.exit(f"watch: register {instance.name} drives no net")
        register = instance.name.lstrip("\\").split("$")[0]
        if unreset(register):
            counts["unreset data register"] += 1
            continue
        counts["register"] += 1
        for pin in pins:
            watched.append((reference(scope, instance.pins[pin]), f"{register}/{pin}"))
    return watched, [], counts


# RTL
# The design as elaborated without optimization. Every flip-flop outside the switched macros
# is watched, and every one inside them is listed so that the bench can make it unknown when
# the rail is removed.
def walk(design, module_name, path, macros, found, inside=None):
    for cell_name, cell in design.modules[module_name]["cells"].items():
        kind = cell["type"]
        if kind in netlist.SEQUENTIAL_CELLS:
            for bit in cell["connections"]["Q"]:
                variable = design.register_variable(module_name, bit)
                if variable is None:
                    sys.exit(f"watch: a register bit in {module_name} has no name")
                found.append((inside, path, variable))
        elif kind in design.modules:
            child_inside = inside
            if inside is None and kind in macros:
                child_inside = f"{path}{cell_name}"
            walk(design, kind, f"{path}{cell_name}.", macros, found, child_inside)
        elif kind.startswith("$") and kind.endswith(("ff", "ffe", "latch")):
            sys.exit(f"watch: no rule for the register cell {kind} in {module_name}")


def from_rtl(path, top, scope, macros):
    design = netlist.Design(path)
    if top not in design.modules:
        sys.exit(f"watch: no module {top} in {path}")

    found = []
    walk(design, top, "", set(macros), found)

    watched = []
    variables = {}
    counts = {"register": 0, "unreset data register": 0, "macro register": 0}
    for inside, prefix, (name, index, width) in found:
        selected = f"{name}[{index}]" if width > 1 else name
        if inside is None and unreset(f"{prefix}{name}"):
            counts["unreset data register"] += 1
        elif inside is None:
            counts["register"] += 1
            watched.append((f"{scope}.{prefix}{selected}", f"{prefix}{selected}"))
        else:
            counts["macro register"] += 1
            variables.setdefault(f"{scope}.{prefix}{name}", (width, set()))[1].add(index)
    if counts["register"] == 0 or counts["macro register"] == 0:
        sys.exit(f"watch: {counts['register']} registers in {top}, {counts['macro register']} in the macros")

    assignments = []
    for variable, (width, indices) in sorted(variables.items()):
        if len(indices) == width:
            assignments.append(f"{variable} = 'x;")
        else:
            assignments.extend(f"{variable}[{index}] = 1'bx;" for index in sorted(indices))
    return watched, assignments, counts


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="netlist of the top")
    source.add_argument("--rtl-json", help="elaborated RTL in JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="switched module, RTL only")
    parser.add_argument("--scope", default="u_dut")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.netlist:
        watched, assignments, counts = from_netlist(arguments.netlist, arguments.top, arguments.scope)
    else:
        if not arguments.macro:
            sys.exit("watch: the RTL needs --macro for the switched modules")
        watched, assignments, counts = from_rtl(arguments.rtl_json, arguments.top, arguments.scope, arguments.macro)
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
        handle.write("endfunction\n\n")
        handle.write(f"localparam int MACRO_REGISTERS = {len(assignments)};\n\n")
        handle.write("task automatic corrupt_macros();\n")
        handle.write("".join(f"    {line}\n" for line in assignments))
        handle.write("endtask\n")
    print("watch: " + ", ".join(f"{number} {kind}s" for kind, number in counts.items())
          + f", {len(watched)} nets watched")


if __name__ == "__main__":
    main()
