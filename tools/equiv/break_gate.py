#!/usr/bin/env python3
import argparse
import re
import sys

# Cells of another function with the same pins and the same drive strengths
SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2", "AND2": "OR2", "OR2": "AND2"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", action="append", choices=sorted(SWAPS),
                        help="cell kinds to try in order, AND2 first by default")
    args = parser.parse_args()
    kinds = args.cell or ["AND2", "OR2", "XOR2", "XNOR2"]

    with open(args.netlist) as source:
        text = source.read()

    # Nets that feed a flip-flop's data pin
    data_nets = set()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match.start(1), cell, name, pins))
        if FLOP.match(cell) and "D" in pins:
            data_nets.add(pins["D"])

    # The first gate of the first kind whose output is a register's next state, so that the
    # changed function reaches a compared point in the same cycle
    for kind in kinds:
        pattern = re.compile(r"^%s(x\d+f?_ASAP7_75t_\w+)$" % kind)
        for start, cell, name, pins in instances:
            match = pattern.match(cell)
            if match and pins.get("Y") in data_nets:
                text = text[:start] + SWAPS[kind] + text[start + len(kind):]
                print("%s: %s%s -> %s%s, drives the D pin of a register on %s"
                      % (name, kind, match.group(1), SWAPS[kind], match.group(1), pins["Y"]))
                break
        else:
            continue
        break
    else:
        sys.exit("no cell of %s drives a register's D pin in %s" % (", ".join(kinds), args.netlist))

    with open(args.output, "w") as result:
        result.write(text)


if __name__ == "__main__":
    main()
