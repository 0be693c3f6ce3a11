#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = [
    ("head entry", r"^u_head_side\.u_head_cache\.g_entry"),
    ("head cache, shared parts", r"^u_head_side\.u_head_cache\."),
    ("head side, other", r"^u_head_side\."),
    ("tail cache", r"^u_tail_side\.u_tail_cache\."),
    ("allocator", r"^u_tail_side\.u_allocator\."),
    ("tail side, other", r"^u_tail_side\."),
    ("CSR counters", r"^u_csr_core\.u_counter"),
    ("register port", r"^u_csr"),
    ("memories", r"^u_bank\[\d+\]\.u_\w+_ram\."),
    ("banks", r"^u_bank"),
    ("inferred clock gates", r"^clockgate\$"),
]


def unit_of(pin):
    for name, pattern in UNITS:
        if re.search(pattern, pin):
            return name
    if "/" not in pin:
        return "ports"
    return "other"


def path_class(start, end):
    if "/" not in end:
        return "port output"
    if "/" not in start:
        return "port input"
    if "u_macro/" in start:
        return "memory output"
    if "u_macro/" in end:
        return "memory input"
    if end.endswith("/ENA") or end.endswith("/SE"):
        return "clock-gate enable"
    return "register to register"


def read_slacks(path, kind):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}: cannot read the line '{line[:120]}'")
        rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        raise ValueError(f"{path}: no {kind} slack lines")
    return rows


def table(rows, key):
    groups = defaultdict(list)
    for slack, end, start in rows:
        groups[key(start, end)].append(slack)
    lines = [f"{'group':28} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8} {'endpoints':>10}"]
    for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        failing = [slack for slack in slacks if slack < 0]
        lines.append(f"{name:28} {min(slacks):9.1f} {sum(failing):11.1f} {len(failing):8d} {len(slacks):10d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="endpoint slack of a timing run by unit and by path class")
    parser.add_argument("tsv", type=Path, help="the timing run's table of endpoint slacks")
    parser.add_argument("--kind", choices=["max", "min"], default="max")
    arguments = parser.parse_args()
    try:
        rows = read_slacks(arguments.tsv, arguments.kind)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    failing = [row for row in rows if row[0] < 0]
    print(f"{arguments.kind}: WNS {min(row[0] for row in rows):.1f} ps, TNS {sum(row[0] for row in failing):.1f} ps, "
          f"{len(failing)} failing of {len(rows)} endpoints")
    print()
    print("\n".join(table(rows, lambda start, end: unit_of(end))))
    print()
    print("\n".join(table(rows, path_class)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
