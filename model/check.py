#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

TIME_LIMIT = 300


def properties(text):
    found = []
    for kind, name in re.findall(r'^(invariant|liveness)\s+"([^"]+)"', text, re.M):
        found.append(f"{kind} {name}")
    for name in re.findall(r'\b(?:error|assert\b[^"\n]*)\s*"([^"]+)"', text):
        found.append(f"assertion {name}")
    return found


def set_constant(text, name, value):
    pattern = re.compile(rf"^(\s*{name}:\s*)[^;]+;", re.M)
    if not pattern.search(text):
        sys.exit(f"{name} is not a constant of the model")
    return pattern.sub(rf"\g<1>{value};", text)


def first_error(log):
    match = re.search(r'liveness property "([^"]+)" violated', log)
    if match:
        return f"liveness {match.group(1)} violated"
    match = re.search(r"error trace for the error:\s*\n\s*(.+)", log)
    if not match:
        return "error"
    message = match.group(1).strip()
    return re.sub(r"^(Assertion failed:\s*)?\S+:\d+\.\d+-\d+:\s*", "", message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--without", help="switch a fix off and expect the model to fail")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--read", metavar="LOG", help="judge a saved run output instead of running")
    parser.add_argument("--covers", action="store_true", help="fail unless every cover is hit")
    arguments = parser.parse_args()

    if arguments.read:
        return judge(pathlib.Path(arguments.read).stem, pathlib.Path(arguments.read).read_text(),
                     0, arguments.without, 0.0, "", covers=arguments.covers)

    if shutil.which("rumur") is None:
        print("rumur is not installed (Debian package rumur)")
        return 1

    source = pathlib.Path(arguments.model)
    text = source.read_text()
    name = source.stem
    for setting in arguments.set:
        constant, value = setting.split("=")
        text = set_constant(text, constant, value)
        name = f"{name}_{constant.lower()}_{value}"
    if arguments.without:
        text = set_constant(text, arguments.without, "false")
        name = f"{name}_without_{arguments.without.lower()}"
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    (build / f"{name}.m").write_text(text)

    # GENERATE AND COMPILE
    try:
        subprocess.run(["rumur", "--quiet", "--threads", str(arguments.threads),
                    "--deadlock-detection", "stuck", "--pack-state", "off",
                    "--set-capacity", str(256 << 20),
                        "--output", str(build / f"{name}.c"), str(build / f"{name}.m")], check=True)
        subprocess.run(["cc", "-O2", "-mcx16", "-o", str(build / name), str(build / f"{name}.c"),
                        "-lpthread"], check=True)
    except subprocess.CalledProcessError as failure:
        print(f"{name}: FAIL, {failure.cmd[0]} exited with {failure.returncode}")
        return 1

    # RUN
    start = time.monotonic()
    try:
        run = subprocess.run([str(build / name)], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"{name}: did not finish within {TIME_LIMIT} s")
        return 1
    seconds = time.monotonic() - start
    log = run.stdout + run.stderr
    (build / f"{name}.log").write_text(log)
    return judge(name, log, run.returncode, arguments.without, seconds, text, build, arguments.covers)


def judge(name, log, code, without, seconds, text, build=None, covers=False):
    # A run counts only with its state count and one of the two verdicts. Rumur counts a cover
    # that was never hit as an error without a trace: that alone is no error of the model here,
    # and it fails the run only where every cover must be hit.
    counts = re.search(r"(\d+) states, (\d+) rules fired", log)
    hit = re.findall(r'cover "([^"]+)" hit (\d+) times', log)
    missed = re.findall(r'cover "([^"]+)" not hit', log)
    errors = re.search(r"(\d+) error\(s\) found", log)
    clean = "No error found" in log or (bool(missed) and errors is not None and int(errors.group(1)) == len(missed))
    traced = "error trace for the error" in log or re.search(r'liveness property "[^"]+" violated', log)
    if not counts or clean == bool(traced):
        print(f"{name}: FAIL, the run's output can't be read")
        return 1
    size = f"{counts.group(1)} states, {counts.group(2)} rules, {seconds:.0f} s"
    passed = (code == 0 or missed) and clean
    if passed and covers and missed:
        print(f"{name}: FAIL, cover not hit: {', '.join(missed)} ({size})")
        return 1

    # REPORT
    if without:
        if passed:
            print(f"{name}: FAIL, no error found without {without} ({size})")
            return 1
        print(f"{name}: found without {without}: {first_error(log)} ({size})")
        return 0
    if not passed:
        print(f"{name}: FAIL, {first_error(log)} ({size}), trace in {build / name if build else name}.log")
        return 1
    print(f"{name}: no error ({size})")
    for checked in properties(text):
        print(f"  checked {checked}")
    for cover, times in hit:
        print(f"  covered {cover}: {times} times")
    for cover in missed:
        print(f"  not covered {cover}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
