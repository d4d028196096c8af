#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

OPERATORS = {
    "<=": lambda value, bound: value <= bound,
    ">=": lambda value, bound: value >= bound,
    "==": lambda value, bound: value == bound,
}


class Figures:
    def __init__(self):
        self.values = {}
        self.notes = []
        self.sessions = []
        self.errors = []

    def read_summary(self, prefix, path):
        file = Path(path)
        if not file.is_file():
            self.errors.append(f"{prefix}: {path} is missing")
            return
        lines = file.read_text().splitlines()
        if not lines or lines[-1] != "end":
            self.errors.append(f"{prefix}: {path} is incomplete (no closing line)")
        for number, line in enumerate(lines, 1):
            kind, _, rest = line.partition(" ")
            if kind == "figure":
                name, _, text = rest.partition(" ")
                try:
                    self.values[f"{prefix}_{name}"] = float(text)
                except ValueError:
                    self.errors.append(f"{prefix}: {path} line {number} has no number: {line}")
            elif kind == "note":
                self.notes.append(f"{prefix}: {rest}")
            elif line != "end":
                self.errors.append(f"{prefix}: {path} line {number} not understood: {line}")
        runtime = self.values.get(f"{prefix}_runtime_s")
        memory = self.values.get(f"{prefix}_peak_memory_mb")
        if runtime is not None and memory is not None:
            self.sessions.append((prefix, runtime, memory))

    def read_router_drc(self, prefix, path):
        # The router's report holds one block per violation, opened by its type
        file = Path(path)
        if not file.is_file():
            self.errors.append(f"{prefix}: router DRC report {path} is missing")
            return
        count = 0
        kinds = {}
        for number, line in enumerate(file.read_text().splitlines(), 1):
            text = line.strip()
            if text.startswith("violation type:"):
                count += 1
                kind = text.split(":", 1)[1].strip()
                kinds[kind] = kinds.get(kind, 0) + 1
            elif text.startswith(("srcs:", "bbox")) or not text:
                continue
            else:
                self.errors.append(f"{prefix}: {path} line {number} not understood: {text}")
                return
        self.values[f"{prefix}_drc_violations"] = float(count)
        for kind, number in sorted(kinds.items(), key=lambda item: -item[1])[:8]:
            self.notes.append(f"{prefix}: router DRC {number} x {kind}")

    def derive(self, name, expression):
        names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
        missing = sorted(names - set(self.values))
        if missing:
            self.errors.append(f"{name}: no figure {', '.join(missing)}")
            return
        try:
            value = eval(expression, {"__builtins__": {}}, dict(self.values))
        except ZeroDivisionError:
            self.errors.append(f"{name}: division by zero in {expression}")
            return
        self.values[name] = float(value)


def pending_keys(path):
    keys = set()
    file = Path(path)
    if not file.is_file():
        return keys
    for line in file.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--text", action="append", default=[], help="line printed under the title")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--summary", action="append", default=[], metavar="PREFIX=FILE")
    parser.add_argument("--router-drc", action="append", default=[], metavar="PREFIX=FILE")
    parser.add_argument("--derive", action="append", default=[], metavar="NAME=EXPRESSION")
    parser.add_argument("--rule", action="append", nargs=4, default=[],
                        metavar=("KEY", "FIGURE", "OPERATOR", "BOUND"))
    parser.add_argument("--show", action="append", default=[], metavar="FIGURE")
    parser.add_argument("--notes", type=int, default=60, help="notes kept per report")
    parser.add_argument("--note-filter", default="", help="keep only notes that match")
    arguments = parser.parse_args()

    figures = Figures()
    for item in arguments.summary:
        prefix, _, path = item.partition("=")
        figures.read_summary(prefix, path)
    for item in arguments.router_drc:
        prefix, _, path = item.partition("=")
        figures.read_router_drc(prefix, path)
    for item in arguments.derive:
        name, _, expression = item.partition("=")
        figures.derive(name, expression)

    pending = pending_keys(arguments.pending)
    rows = []
    misses = 0
    for key, name, operator, bound_text in arguments.rule:
        bound = float(bound_text)
        value = figures.values.get(name)
        if value is None or math.isnan(value):
            result = "ERROR"
            figures.errors.append(f"{key}: no figure {name}")
        elif OPERATORS[operator](value, bound):
            result = "PASS"
        elif key in pending:
            result = "OPEN"
        else:
            result = "MISS"
            misses += 1
        shown = "-" if value is None else f"{value:.1f}"
        rows.append((key, name, shown, f"{operator} {bound_text}", result))

    lines = [arguments.title, ""] + arguments.text + ([""] if arguments.text else [])
    lines.append(f"{'Check':<30} {'Figure':<38} {'Value':>10}  {'Bound':<10} Result")
    for key, name, shown, bound, result in rows:
        lines.append(f"{key:<30} {name:<38} {shown:>10}  {bound:<10} {result}")
    if arguments.show:
        lines += ["", "Other figures"]
        for name in arguments.show:
            value = figures.values.get(name)
            lines.append(f"  {name:<40} {'-' if value is None else f'{value:.2f}'}")
    if figures.errors:
        lines += ["", "Errors"] + [f"  {error}" for error in figures.errors]
    notes = [note for note in figures.notes if re.search(arguments.note_filter, note)]
    if notes and arguments.notes:
        lines += ["", "Notes"] + [f"  {note}" for note in notes[:arguments.notes]]
        if len(notes) > arguments.notes:
            lines.append(f"  ({len(notes) - arguments.notes} more in the summaries)")
    if figures.sessions:
        lines += ["", "Sessions"]
        for prefix, runtime, memory in figures.sessions:
            lines.append(f"  {prefix:<20} {runtime:8.1f} s {memory:8.0f} MB")

    opened = sum(1 for row in rows if row[4] == "OPEN")
    if figures.errors:
        verdict = f"FAIL ({len(figures.errors)} errors, {misses} misses)"
    elif misses:
        verdict = f"FAIL ({misses} misses)"
    elif opened:
        verdict = f"OPEN ({opened} listed in {arguments.pending})"
    else:
        verdict = "PASS"
    lines += ["", f"Result: {verdict}"]

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if figures.errors or misses else 0


if __name__ == "__main__":
    sys.exit(main())
