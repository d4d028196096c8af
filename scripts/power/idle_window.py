#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCALE = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class WindowError(Exception):
    pass


def bits_of(value):
    """Bits of a value line, without the leading b."""
    return value[1:] if value[:1] in "bB" else value


def main():
    parser = argparse.ArgumentParser(description="Cut one idle window of one scope out of a value dump, "
                                                 "after checking that no valid input of the block is high in it")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted scope of the block, as in the dump")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--valid", action="append", required=True, help="a valid input of the block")
    parser.add_argument("--hold", action="append", default=[], metavar="NAME=VALUE",
                        help="a signal of the block that must keep VALUE through the window")
    parser.add_argument("--clock", required=True, help="clock of the block, for the cycle count")
    parser.add_argument("--activity", required=True, help="Tcl file of the window's activity of every net bit")
    args = parser.parse_args()

    label = f"{args.scope} {args.from_ns:.1f} to {args.to_ns:.1f} ns"
    try:
        if not os.path.isfile(args.vcd):
            raise WindowError(f"no activity file {args.vcd}")
        if not args.from_ns < args.to_ns:
            raise WindowError(f"the window {label} is empty")
        held = {}
        for item in args.hold:
            name, _, value = item.partition("=")
            if not value:
                raise WindowError(f"--hold wants NAME=VALUE, not {item!r}")
            held[name] = value
        cycles, traffic, broken, start_unknown, nets = cut(args, held)
    except (OSError, WindowError) as error:
        print(f"FAIL idle window: {error}")
        return 1

    if traffic:
        for line in traffic[:10]:
            print(f"  {line}")
        print(f"FAIL idle window: traffic in the window {label}, {len(traffic)} valid events")
        return 1
    if broken:
        for line in broken[:10]:
            print(f"  {line}")
        print(f"FAIL idle window: the block is not on and out of reset through {label}")
        return 1
    print(f"PASS idle window {label}: {cycles} cycles of {args.clock}, no valid input high, "
          f"{start_unknown} bits unknown at the start, {nets} net bits written to {args.activity}")
    return 0


def expand(line):
    """Bit names of one $var line."""
    words = line.split()
    width, name = int(words[2]), words[4]
    if len(words) > 6 and words[5].startswith("["):
        match = re.match(r"\[(-?\d+):(-?\d+)\]", words[5])
        if match:
            msb, lsb = int(match.group(1)), int(match.group(2))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [f"{name}{words[5]}"]
    if width != 1:
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
    return [name]


def widen(value, width):
    bits = bits_of(value)
    if len(bits) < width:
        bits = (bits[0] if bits[0] in "xXzZ" else "0") * (width - len(bits)) + bits
    return bits


def cut(args, held):
    scope = args.scope.split(".")
    unit = None
    variables = {}
    names = {}
    depth = []
    with open(args.vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:-1]) if words[-1] == "$end" and len(words) > 2 else next(handle).strip()
                match = re.match(r"(\d+)\s*(\w+)", text)
                if not match or match.group(2) not in SCALE:
                    raise WindowError(f"{args.vcd}: unreadable time scale {text!r}")
                unit = int(match.group(1)) * SCALE[match.group(2)]
            elif words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var" and depth == scope:
                code, name = words[3], words[4]
                variables.setdefault(code, []).extend(expand(line))
                names.setdefault(name, []).append(code)
            elif words[0] == "$enddefinitions":
                break
        if unit is None:
            raise WindowError(f"{args.vcd}: no time scale")
        if not variables:
            raise WindowError(f"{args.vcd}: no variable in the scope {args.scope}")
        for name in args.valid + list(held) + [args.clock]:
            if name not in names:
                raise WindowError(f"{args.vcd}: no signal {name} in the scope {args.scope}")

        valid_codes = {code: name for name in args.valid for code in names[name]}
        held_codes = {code: (name, held[name]) for name in held for code in names[name]}
        clock_codes = set(names[args.clock])
        values = {}
        toggles = {}
        high = {}
        since = {}
        traffic = []
        broken = []
        cycles = 0
        first_time = None
        time = 0.0
        inside = False
        start_unknown = 0

        def open_window():
            nonlocal start_unknown
            for code, bits_names in variables.items():
                bits = widen(values.get(code, "x"), len(bits_names))
                values[code] = bits
                toggles[code] = [0] * len(bits)
                high[code] = [0.0] * len(bits)
                since[code] = args.from_ns
                start_unknown += sum(1 for bit in bits if bit in "xXzZ")
                if code in valid_codes and "1" in bits:
                    traffic.append(f"{valid_codes[code]} = {bits} at the window's start")
                if code in held_codes and bits.lstrip("0") != held_codes[code][1].lstrip("0"):
                    broken.append(f"{held_codes[code][0]} = {bits} at the window's start")

        def settle(code, bits, now):
            old = values[code]
            counts = toggles[code]
            times = high[code]
            last = since[code]
            for index, (before, after) in enumerate(zip(old, bits)):
                if before == "1":
                    times[index] += now - last
                if before != after and before in "01" and after in "01":
                    counts[index] += 1
            since[code] = now
            values[code] = bits

        for line in handle:
            first = line[:1]
            if first == "#":
                time = int(line[1:]) * unit
                if first_time is None:
                    first_time = time
                if not inside and time > args.from_ns:
                    if first_time > args.from_ns:
                        raise WindowError(f"{args.vcd} starts at {first_time:.1f} ns, after the window's start")
                    open_window()
                    inside = True
                if time > args.to_ns:
                    break
                continue
            if first in "bBrR":
                value, code = line.split()
            elif first in "01xzXZ":
                value, code = first, line[1:].strip()
            else:
                continue
            if code not in variables:
                continue
            if not inside:
                values[code] = value
                continue
            previous = values[code]
            bits = widen(value, len(variables[code]))
            if code in clock_codes and bits == "1" and previous == "0":
                cycles += 1
            if code in valid_codes and bits != previous:
                traffic.append(f"{valid_codes[code]} = {bits} at {time:.3f} ns")
            if code in held_codes and bits.lstrip("0") != held_codes[code][1].lstrip("0"):
                broken.append(f"{held_codes[code][0]} = {bits} at {time:.3f} ns")
            settle(code, bits, time)
        else:
            raise WindowError(f"{args.vcd} ends at {time:.1f} ns, before the window's end")

    # ACTIVITY
    # Density in transitions per ns and the share of the window spent high, one line a net bit
    length = args.to_ns - args.from_ns
    count = 0
    with open(args.activity + ".new", "w") as out:
        for code, bits_names in variables.items():
            settle(code, values[code], args.to_ns)
            for index, name in enumerate(bits_names):
                escaped = name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
                out.write(f"annotate {{{escaped}}} {toggles[code][index] / length:.6g} "
                          f"{high[code][index] / length:.6g}\n")
                count += 1
    os.replace(args.activity + ".new", args.activity)
    return cycles, traffic, broken, start_unknown, count


if __name__ == "__main__":
    sys.exit(main())
