#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        matches = list(MODULE.finditer(text))
        for index, match in enumerate(matches):
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():text.find("endmodule", match.end(), end)]
            ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            missing = [name for name in ports if name not in directions]
            if missing:
                sys.exit(f"flavours: {match.group(1)} has ports without direction: {missing}")
            cells[match.group(1)] = [(name, directions[name]) for name in ports]
    return cells


# The platform models only the RVT cells. Every flavour has the same logic, so each
# LVT and SLVT cell becomes a shell around its RVT twin.
def shell(base, flavour, ports):
    names = ", ".join(name for name, _ in ports)
    header = f" ({names})" if ports else ""
    lines = [f"module {base}_ASAP7_75t_{flavour}{header};"]
    for name, direction in ports:
        lines.append(f"    {direction} {name};")
    if ports:
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        lines.append(f"    {base}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    cells = read_cells(arguments.models)
    if len(cells) < 100:
        sys.exit(f"flavours: only {len(cells)} cells found in the models")

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for base in sorted(cells):
            for flavour in ("L", "SL"):
                handle.write(shell(base, flavour, cells[base]) + "\n\n")
    print(f"flavours: {len(cells)} cells, {2 * len(cells)} shells")


if __name__ == "__main__":
    main()
