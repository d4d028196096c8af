#!/usr/bin/env python3
import argparse
import json
import os
import sys


def moved(path, source):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of release 1.1")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--runs", required=True,
                        help="bench runs, blank between runs, commas between a run's plusargs")
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)

    # FILES OF THE PATCHED COPY
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    design["model"] = moved(design["model"], args.source)
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit("design_files.py: %s is missing" % path)

    # RUN LIST
    runs = args.runs.split()
    if not runs:
        sys.exit("design_files.py: no bench runs given")
    bench["plusargs"] = [" ".join("+" + part for part in run.split(",")) for run in runs]

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
