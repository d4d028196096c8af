#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LINE = re.compile(r"(\S+) ([0-9.]+) % ([0-9.]+) mV (\d+) sources, power x([0-9.]+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--net", required=True, action="append")
    parser.add_argument("--max", required=True, type=float, help="worst drop in percent of the supply")
    parser.add_argument("--key", required=True)
    arguments = parser.parse_args()

    # A missing report, an unread line or a missing net fails, never passes
    if not arguments.report.exists():
        print(f"FAIL {arguments.key}: no report {arguments.report}")
        return 1
    drops = {}
    for number, line in enumerate(arguments.report.read_text(errors="replace").splitlines(), 1):
        match = LINE.fullmatch(line.strip())
        if not match:
            print(f"FAIL {arguments.key}: {arguments.report}:{number}: unread line: {line.strip()}")
            return 1
        drops[match.group(1)] = (float(match.group(2)), match.group(5))

    status = 0
    for net in arguments.net:
        if net not in drops:
            print(f"FAIL {arguments.key}: {net} missing from {arguments.report}")
            status = 1
            continue
        percent, scale = drops[net]
        verdict = "PASS" if percent <= arguments.max else "FAIL"
        print(f"{verdict} {arguments.key}: {net} {percent:.2f}% at x{scale} power (at most {arguments.max}%)")
        if verdict == "FAIL":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
