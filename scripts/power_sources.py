#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
LAYER = "M9"
PITCH = 50.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class SourceError(Exception):
    pass


# routed DEF
def read_def(path):
    units, die, notch, straps = None, None, [], {rail: [] for rail in RAILS}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(float(x), float(y)) for x, y in POINT.findall(line)]
                if len(points) != 2:
                    raise SourceError("only a rectangular DIEAREA is read; the notch comes from the M9 obstructions")
                die = (*points[0], *points[1])
            elif words[0] in ("BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "BLOCKAGES" and words[:3] == ["-", "LAYER", LAYER]:
                notch.extend(rectangles(line))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+(\d+)\s+(.*)", line)
                if net in straps and match and match.group(1) == LAYER:
                    points = path_points(match.group(3))
                    for start, end in zip(points, points[1:]):
                        straps[net].append(segment(start, end, float(match.group(2))))
                elif net in straps and re.search(rf"\+\s*RECT\s+{LAYER}\b", line):
                    straps[net].extend(rectangles(line))
    if units is None or die is None:
        raise SourceError(f"{path} gives no UNITS or DIEAREA")
    scale = 1.0 / units
    return ([value * scale for value in die], [[value * scale for value in box] for box in notch],
            {rail: [[value * scale for value in box] for box in boxes] for rail, boxes in straps.items()})


def rectangles(line):
    points = [(float(x), float(y)) for x, y in POINT.findall(line)]
    return [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])) for a, b in zip(points[::2], points[1::2])]


def path_points(text):
    """The points of a wire path, where * repeats the previous coordinate."""
    points = []
    for x, y in POINT.findall(text):
        previous = points[-1] if points else None
        if previous is None and "*" in (x, y):
            raise SourceError(f"a path starts with '*': {text.strip()}")
        points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
    return points


def segment(start, end, width):
    """A special wire's box; its ends are flush with the points, as the grid's stripes are written."""
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise SourceError(f"a diagonal {LAYER} wire from {start} to {end}")
    half = width / 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# bump grid
# Each rail's points lie 50 um apart. Along a row the rails alternate every 25 um, and every
# second row starts with the other rail, which gives the checkerboard of a bump array.
def bump_points(die, rail):
    left, bottom, right, top = die
    rows = max(1, round((top - bottom) / PITCH))
    columns = max(1, round((right - left) / (PITCH / 2)))
    row_start = bottom + (top - bottom - (rows - 1) * PITCH) / 2
    column_start = left + (right - left - (columns - 1) * PITCH / 2) / 2
    for row in range(rows):
        for column in range(columns):
            if (row + column + RAILS.index(rail)) % 2 == 0:
                yield column_start + column * PITCH / 2, row_start + row * PITCH


def snap(x, y, boxes):
    """The nearest point on the centre line of the nearest strap."""
    best = None
    for box in boxes:
        vertical = box[3] - box[1] >= box[2] - box[0]
        half = min(box[2] - box[0], box[3] - box[1]) / 2
        if vertical:
            point = ((box[0] + box[2]) / 2, min(max(y, box[1] + half), box[3] - half))
        else:
            point = (min(max(x, box[0] + half), box[2] - half), (box[1] + box[3]) / 2)
        distance = (point[0] - x) ** 2 + (point[1] - y) ** 2
        if best is None or distance < best[0]:
            best = (distance, point)
    return best[1]


def sources(path):
    die, notch, straps = read_def(path)
    if not notch:
        raise SourceError(f"{path} has no {LAYER} obstruction, so the notch is not known")
    found = {}
    for rail in RAILS:
        boxes = straps[rail]
        if not boxes:
            raise SourceError(f"{rail} has no {LAYER} strap")
        points = []
        for x, y in bump_points(die, rail):
            if any(inside(x, y, cut) for cut in notch):
                continue
            x, y = (round(value, 3) for value in snap(x, y, boxes))
            if inside(x, y, die) and not any(inside(x, y, cut) for cut in notch) and (x, y) not in points:
                points.append((x, y))
        if not points:
            raise SourceError(f"{rail} gets no feed point")
        found[rail] = points
    return found


def toml(found, path):
    lines = [f"# written by scripts/power_sources.py from {path}; run it again after the grid changes", "", "[power]"]
    for rail, points in found.items():
        rows = ",\n".join(f'    ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{rail} = [\n{rows},\n]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=f"Feed points of the supplies on the {LAYER} straps, on a bump grid.")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--name", help="the DEF's path as the file names it; default as given")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", type=Path, help="write the TOML into this file")
    action.add_argument("--check", type=Path, help="compare this file with what the DEF gives")
    arguments = parser.parse_args()
    try:
        found = sources(arguments.def_file)
    except (SourceError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    text = toml(found, arguments.name or arguments.def_file)
    counts = ", ".join(f"{rail} {len(points)}" for rail, points in found.items())
    if arguments.check:
        if not arguments.check.exists():
            print(f"error: {arguments.check} is missing", file=sys.stderr)
            return 2
        if arguments.check.read_text() != text:
            print(f"FAIL  {arguments.check} differs from the points of {arguments.def_file} ({counts})")
            return 1
        print(f"pass  {arguments.check} matches {arguments.def_file} ({counts})")
    elif arguments.write:
        arguments.write.write_text(text)
        print(f"{arguments.write}: {counts} points")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
