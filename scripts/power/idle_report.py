#!/usr/bin/env python3
import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power(path):
    """Internal, switching, leakage and total power of each group, in mW."""
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 5:
                try:
                    groups[words[0]] = [float(value) * 1e3 for value in words[1:5]]
                except ValueError:
                    raise ValueError(f"{path}: unreadable line {line.strip()!r}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Idle power of one level from the power report of its window")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True, help="the power report")
    parser.add_argument("--log", required=True, help="log of the power session")
    parser.add_argument("--window", required=True, help="log of the window check")
    parser.add_argument("--json", help="figures as JSON")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            log = handle.read()
        with open(args.window) as handle:
            window = handle.read()
        if "SCRIPT FINISHED" not in log:
            raise ValueError(f"{args.log}: the power session did not finish")
        annotated = re.search(r"^ANNOTATED (\d+) pins", log, re.M)
        missing = re.search(r"^MISSING (\d+) nets(.*)$", log, re.M)
        if not annotated or not missing:
            raise ValueError(f"{args.log}: no annotation count")
        if int(missing.group(1)):
            raise ValueError(f"{args.log}: {missing.group(1)} nets of the dump are not in the layout:{missing.group(2)}")
        passed = re.search(r"^PASS idle window .*?: (\d+) cycles", window, re.M)
        if not passed:
            raise ValueError(f"{args.window}: the window check did not pass")
        groups = read_power(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL idle power {args.name}: {error}")
        return 1

    own = groups["Total"][3] - groups["Macro"][3]
    leakage = groups["Total"][2] - groups["Macro"][2]
    figures = {"name": args.name, "cycles": int(passed.group(1)), "annotated_pins": int(annotated.group(1)),
               "own_mw": own, "clock_mw": groups["Clock"][3], "sequential_mw": groups["Sequential"][3],
               "combinational_mw": groups["Combinational"][3], "leakage_mw": leakage,
               "macro_mw": groups["Macro"][3]}
    print(f"idle power {args.name}: {own:.3f} mW over {figures['cycles']} cycles "
          f"({figures['annotated_pins']} pins annotated)")
    for label, key in (("clock network", "clock_mw"), ("registers", "sequential_mw"),
                       ("combinational", "combinational_mw"), ("leakage, in the groups above", "leakage_mw")):
        print(f"  {label:30} {figures[key]:8.3f} mW")
    if figures["macro_mw"]:
        print(f"  {'macros, not counted':30} {figures['macro_mw']:8.3f} mW")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    print(f"PASS idle power {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
