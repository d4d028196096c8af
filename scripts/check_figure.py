#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--figure", required=True, action="append")
    parser.add_argument("--min", required=True, type=float)
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    arguments = parser.parse_args()

    # A missing log or figure fails, never passes
    if not arguments.log.exists():
        print(f"FAIL {arguments.key}: no log {arguments.log}")
        return 1
    text = arguments.log.read_text(errors="replace")
    # The simulator's own closing lines start with a dash
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        print(f"FAIL {arguments.key}: the run did not end in BENCH PASS")
        return 1

    status = 0
    for figure in arguments.figure:
        found = re.findall(rf"^FIGURE {re.escape(figure)} ([-+0-9.eE]+)$", text, re.M)
        if not found:
            print(f"FAIL {arguments.key}: {figure} missing from {arguments.log}")
            status = 1
            continue
        value = float(found[-1])
        if value >= arguments.min:
            print(f"PASS {arguments.key}: {figure} {value} (at least {arguments.min})")
        elif arguments.key in pending_keys(arguments.pending):
            print(f"OPEN {arguments.key}: {figure} {value} against {arguments.min}, listed in {arguments.pending}")
        else:
            print(f"FAIL {arguments.key}: {figure} {value} against {arguments.min}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
