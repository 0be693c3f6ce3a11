#!/usr/bin/env python3
"""Hold an ECO's DEF to its frozen start: few standard cells changed, no banned cell left,
and memories, pins and outline where they were."""

import argparse
import re
import sys
from pathlib import Path

CHANGE_LIMIT = 0.06
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        sys.exit(f"error: {path} has no {name} section")
    return [" ".join(entry.split()) for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    text = Path(path).read_text()
    outline = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not outline:
        sys.exit(f"error: {path} has no DIEAREA")
    components = {}
    for entry in section(text, "COMPONENTS", path):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"error: {path}: a component entry reads '{entry[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[fields[1]] = (fields[2], place.groups()[1:] if place else None)
    pins = {}
    for entry in section(text, "PINS", path):
        name = entry.split()[1]
        pins[name] = entry
    return " ".join(outline.group(1).split()), components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", type=Path, help="DEF of the frozen layout")
    parser.add_argument("eco", type=Path, help="DEF after the ECO")
    parser.add_argument("--banned", type=Path, required=True, help="banned cells, one a line")
    arguments = parser.parse_args()

    banned = set(arguments.banned.read_text().split())
    if not banned:
        sys.exit(f"error: {arguments.banned} lists no cell")
    frozen_outline, frozen, frozen_pins = read_def(arguments.frozen)
    eco_outline, eco, eco_pins = read_def(arguments.eco)

    def standard(components):
        return {name: value for name, value in components.items()
                if STANDARD_CELL.search(value[0]) and not PHYSICAL.match(value[0])}

    before, after = standard(frozen), standard(eco)
    if not before:
        sys.exit(f"error: {arguments.frozen} has no standard cell")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])
    changed = len(added) + len(removed) + len(set(resized) | set(moved))
    share = changed / len(before)

    memories = sorted(name for name, value in frozen.items() if not STANDARD_CELL.search(value[0]))
    memories_moved = [name for name in memories if eco.get(name) != frozen[name]]
    pins_moved = sorted(name for name in set(frozen_pins) | set(eco_pins) if frozen_pins.get(name) != eco_pins.get(name))
    banned_left = sorted(name for name, value in eco.items() if value[0] in banned)

    print(f"{arguments.eco} against {arguments.frozen}: {len(before)} standard cells in the frozen layout")
    rows = [("added", len(added)), ("removed", len(removed)), ("resized", len(resized)), ("moved", len(moved))]
    for label, count in rows:
        print(f"      {label:22} {count:8}  {count / len(before):8.3%}")
    checks = [
        ("standard cells changed", f"{changed} ({share:.3%})", f"<= {CHANGE_LIMIT:.0%}", share <= CHANGE_LIMIT),
        ("banned instances", str(len(banned_left)), "0", not banned_left),
        ("memories moved", f"{len(memories_moved)} of {len(memories)}", "0", not memories_moved),
        ("pins moved", f"{len(pins_moved)} of {len(frozen_pins)}", "0", not pins_moved),
        ("outline", "same" if frozen_outline == eco_outline else "changed", "same", frozen_outline == eco_outline),
    ]
    for name, figure, limit, passed in checks:
        print(f"{'pass' if passed else 'FAIL'}  {name:22} {figure:>16}  {limit}")
    for label, names in [("banned", banned_left), ("memory", memories_moved), ("pin", pins_moved)]:
        for name in names[:10]:
            print(f"      {label} {name}")
    return 0 if all(check[3] for check in checks) else 1


if __name__ == "__main__":
    sys.exit(main())
