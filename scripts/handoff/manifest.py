#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

MANIFEST = "MANIFEST.sha256"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != MANIFEST:
                found.append(path)
    return sorted(found)


def write(folder):
    listed = files(folder)
    empty = [path for path in listed if os.path.getsize(os.path.join(folder, path)) == 0]
    if empty:
        print(f"FAIL manifest: empty files {', '.join(empty)}")
        return 1
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        for path in listed:
            handle.write(f"{digest(os.path.join(folder, path))}  {path}\n")
    print(f"manifest: {len(listed)} files in {os.path.join(folder, MANIFEST)}")
    return 0


def check(folder):
    problems = []
    listed = {}
    try:
        with open(os.path.join(folder, MANIFEST)) as handle:
            for number, line in enumerate(handle, 1):
                value, separator, path = line.rstrip("\n").partition("  ")
                if not separator or len(value) != 64:
                    problems.append(f"line {number} cannot be read")
                    continue
                listed[path] = value
    except OSError as error:
        print(f"FAIL manifest: {error}")
        return 1
    present = set(files(folder))
    for path in sorted(set(listed) - present):
        problems.append(f"{path}: missing")
    for path in sorted(present - set(listed)):
        problems.append(f"{path}: not in the manifest")
    for path in sorted(set(listed) & present):
        if digest(os.path.join(folder, path)) != listed[path]:
            problems.append(f"{path}: sha256 differs")
    for problem in problems:
        print(f"FAIL manifest: {problem}")
    if not problems:
        print(f"PASS manifest: {len(listed)} files match")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the sha256 manifest of a release folder")
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("folder")
    args = parser.parse_args()
    return write(args.folder) if args.action == "write" else check(args.folder)


if __name__ == "__main__":
    sys.exit(main())
