#!/usr/bin/env python3
import argparse
import sys


def read_slack(path):
    slack = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 3 or words[0] not in ("max", "min"):
                sys.exit("worse_paths.py: %s line %d is not 'max|min PIN SLACK': %s" % (path, number, line.rstrip()))
            slack[(words[0], words[1])] = float(words[2])
    if not slack:
        sys.exit("worse_paths.py: %s has no endpoint" % path)
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="ps below the released slack that counts as the same")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_slack(args.before)
    after = read_slack(args.after)
    missing = sorted(set(before) - set(after))
    if missing:
        sys.exit("worse_paths.py: %d released endpoints are not timed after the ECO, the first %s %s"
                 % (len(missing), *missing[0]))

    # Worse than released and below the level's margin
    margin = {"max": args.setup_margin, "min": args.hold_margin}
    worse = []
    for key, slack in sorted(after.items()):
        if key in before and slack < before[key] - args.tolerance and slack < margin[key[0]]:
            worse.append((key[0], key[1], before[key], slack))

    with open(args.out, "w") as out:
        for kind, pin, released, slack in worse:
            out.write("%s %s %.2f %.2f\n" % (kind, pin, released, slack))
    for kind in ("max", "min"):
        print("%s: %d endpoints, worst %.2f ps released, %.2f ps after the ECO"
              % ("setup" if kind == "max" else "hold", sum(1 for key in after if key[0] == kind),
                 min(value for key, value in before.items() if key[0] == kind),
                 min(value for key, value in after.items() if key[0] == kind)))
    if worse:
        for kind, pin, released, slack in worse[:10]:
            print("worse %s %s: %.2f -> %.2f ps" % (kind, pin, released, slack))
        print("FAIL %d endpoints are left worse than released by more than %.2f ps and below the margin, see %s"
              % (len(worse), args.tolerance, args.out))
        sys.exit(1)
    print("PASS no endpoint is left worse than released by more than %.2f ps below the margin" % args.tolerance)


if __name__ == "__main__":
    main()
