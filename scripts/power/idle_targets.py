#!/usr/bin/env python3
import argparse
import json
import sys


def listed(pending, key):
    with open(pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs="+", required=True, help="KEY=FIGURES.json=LIMIT_MW")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failed = 0
    for entry in args.figures:
        try:
            key, path, limit = entry.split("=")
            with open(path) as handle:
                own = float(json.load(handle)["own_mw"])
            limit = float(limit)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {entry}: unreadable ({error})")
            failed += 1
            continue
        if own <= limit:
            print(f"PASS {key}: {own:.3f} mW, at most {limit:.3f}")
            continue
        reason = listed(args.pending, key)
        if reason is None:
            print(f"FAIL {key}: {own:.3f} mW, at most {limit:.3f}, and not in {args.pending}")
            failed += 1
        else:
            print(f"OPEN {key}: {own:.3f} mW, at most {limit:.3f}, listed: {reason[:100]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
