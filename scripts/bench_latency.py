#!/usr/bin/env python3
"""Tabulate the latency and rate figures of testbench logs, holding the latencies to the interface's bounds."""

import argparse
import re
import sys
from pathlib import Path

# name, bound kind, bound
# The rates are shown only, since the sign-off command judges them as goals.
BOUNDS = [
    ("dequeue_hit_latency_edges", "at most", 6),
    ("enqueue_hit_latency_edges", "at most", 3),
]
SHOWN = re.compile(r"(_latency_edges|_per_cycle)$")
FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$")


def read_figures(paths):
    figures = {}
    for path in paths:
        text = sys.stdin.read() if str(path) == "-" else path.read_text(errors="replace")
        for line in text.splitlines():
            match = FIGURE.match(line.strip())
            if match and SHOWN.search(match.group(1)):
                figures.setdefault(match.group(1), []).append((float(match.group(2)), str(path)))
    return figures


def worst(values, kind):
    if kind == "at most":
        return max(values)
    return min(values)


def check(figures):
    rows = []
    for name, kind, bound in BOUNDS:
        if name not in figures:
            rows.append((name, f"{kind} {bound:g}", "missing", "", False))
            continue
        value, source = worst(figures[name], kind)
        passed = value <= bound if kind == "at most" else value >= bound
        rows.append((name, f"{kind} {bound:g}", f"{value:g}", source, passed))
    bounded = {name for name, kind, bound in BOUNDS}
    for name in sorted(figures):
        if name not in bounded:
            value, source = min(figures[name])
            rows.append((name, "", f"{value:g}", source, None))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, nargs="+", help="testbench standard output, or - for standard input")
    arguments = parser.parse_args()

    for path in arguments.logs:
        if str(path) != "-" and not path.is_file():
            print(f"error: no log at {path}", file=sys.stderr)
            return 2

    rows = check(read_figures(arguments.logs))
    print(f"      {'figure':40} {'bound':14} {'value':8} log")
    for name, bound, value, source, passed in rows:
        verdict = "    " if passed is None else ("pass" if passed else "FAIL")
        print(f"{verdict}  {name:40} {bound:14} {value:8} {source}")
    failed = [row for row in rows if row[4] is False]
    print(f"{len(failed)} of {len(BOUNDS)} bounded figures failed" if failed else "all bounded figures pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
