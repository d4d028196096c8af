#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)")
AND2 = re.compile(r"^AND2x")


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"mutate: no instance {name}")
    end = text.find(");", match.end())
    return match.start(), end + 2


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\.%s\s*\([^)]*\)" % re.escape(pin), f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"mutate: no pin {pin} on {name}")
    return text[:start] + body + text[end:]


# The clamp that a tile output reaches, through any buffers in between
def find_clamp(module, tile, pin):
    graph = netlist.Graph(module, ("scan_out", "out_valid", "out_flit", "in_credit", "cfg_rdata", "cfg_ack", "idle"))
    instance = next((item for item in module.instances if item.name == tile), None)
    if instance is None or pin not in instance.pins:
        sys.exit(f"mutate: no pin {tile}/{pin}")
    net = instance.pins[pin]
    for _ in range(16):
        loads = graph.loads.get(net, [])
        clamps = [(load, load_pin) for load, load_pin in loads if AND2.match(load.cell)]
        if clamps:
            return clamps[0]
        buffers = [load for load, load_pin in loads if BUFFER.match(load.cell)]
        if not buffers:
            break
        net = buffers[0].pins["Y"]
    sys.exit(f"mutate: no clamp found behind {tile}/{pin}")


def remove_clamp(text, module, tile, pin):
    clamp, data_pin = find_clamp(module, tile, pin)
    start, end = instance_span(text, clamp.name)
    data_net = clamp.pins[data_pin]
    output_net = clamp.pins["Y"]
    body = f" BUFx2_ASAP7_75t_R {clamp.name} (.A({data_net}),\n    .Y({output_net}));"
    print(f"mutate: clamp {clamp.name} behind {tile}/{pin} replaced by a buffer")
    return text[:start] + "\n" + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--remove-clamp", metavar="TILE/PIN")
    parser.add_argument("--set-pin", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="INSTANCE is a regular expression; the first match is changed")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    module = netlist.read(arguments.netlist)[arguments.top]

    if arguments.remove_clamp:
        tile, pin = arguments.remove_clamp.split("/", 1)
        text = remove_clamp(text, module, tile, pin)
    if arguments.set_pin:
        pattern, pin, value = arguments.set_pin
        instance = next((item for item in module.instances if re.search(pattern, item.name)), None)
        if instance is None:
            sys.exit(f"mutate: no instance matches {pattern}")
        text = set_pin(text, instance.name, pin, value)
        print(f"mutate: {instance.name}/{pin} set to '{value}'")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
