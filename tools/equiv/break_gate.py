#!/usr/bin/env python3
import argparse
import re
import sys

# Cells of another function with the same pins and the same drive strengths
SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2", "AND2": "OR2", "OR2": "AND2"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", action="append", choices=sorted(SWAPS),
                        help="cell kinds to try in order, XOR2 first by default")
    args = parser.parse_args()
    kinds = args.cell or ["XOR2", "XNOR2", "AND2", "OR2"]

    with open(args.netlist) as source:
        lines = source.readlines()

    # First instance of the first kind that the netlist has
    for kind in kinds:
        pattern = re.compile(r"^(\s*)%s(x\d+f?_ASAP7_75t_\w+)(\s+\S+\s*\()" % kind)
        for number, line in enumerate(lines):
            match = pattern.match(line)
            if match:
                break
        else:
            continue
        lines[number] = match.group(1) + SWAPS[kind] + line[match.start(2):]
        print("%s: %s%s -> %s%s" % (match.group(3).strip(" ("), kind, match.group(2), SWAPS[kind], match.group(2)))
        break
    else:
        sys.exit("no cell of %s to change in %s" % (", ".join(kinds), args.netlist))

    with open(args.output, "w") as result:
        result.writelines(lines)


if __name__ == "__main__":
    main()
