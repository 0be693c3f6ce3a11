#!/usr/bin/env python3
"""Cut the router's abstract of the block to its L outline, so that the notch is free for a neighbour."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"


def nanometres(value):
    return round(float(value) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# outline
def outline(width, height):
    """The die less its north-east quarter, as two rectangles, and the notch."""
    notch = (width // 2, height // 2, width, height)
    return subtract((0, 0, width, height), notch), notch


def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    low, high = max(y1, cy1), min(y2, cy2)
    pieces = [
        (x1, y1, x2, low),
        (x1, high, x2, y2),
        (x1, low, max(x1, cx1), high),
        (min(x2, cx2), low, x2, high),
    ]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def edges_of(width, height):
    """The six edges of the L, as (x1, y1, x2, y2) with x1 <= x2 and y1 <= y2."""
    half_x, half_y = width // 2, height // 2
    return [(0, 0, width, 0), (width, 0, width, half_y), (half_x, half_y, width, half_y),
            (half_x, half_y, half_x, height), (0, height, half_x, height), (0, 0, 0, height)]


def gap_to(rect, edge):
    x1, y1, x2, y2 = rect
    ex1, ey1, ex2, ey2 = edge
    if ex1 == ex2:
        if not (ey1 <= (y1 + y2) / 2 <= ey2):
            return None
        return min(abs(ex1 - x1), abs(ex1 - x2)) if not (x1 <= ex1 <= x2) else 0
    if not (ex1 <= (x1 + x2) / 2 <= ex2):
        return None
    return min(abs(ey1 - y1), abs(ey1 - y2)) if not (y1 <= ey1 <= y2) else 0


def slot(rect, edge, clearance):
    """A clear path on the pin's layer from a pin that stands back from the outline to its edge."""
    x1, y1, x2, y2 = rect
    ex1, ey1, ex2, ey2 = edge
    if ex1 == ex2:
        return (min(x2, ex1), y1 - clearance, max(x1, ex1), y2 + clearance)
    return (x1 - clearance, min(y2, ey1), x2 + clearance, max(y1, ey1))


# technology
def spacings(tech_lef):
    found = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", tech_lef.read_text(), re.M | re.S):
        spacing = re.search(rf"^\s*SPACING\s+({NUMBER})\s*;", match.group(2), re.M)
        if spacing:
            found[match.group(1)] = nanometres(spacing.group(1))
    return found


# abstract
def read_pins(text):
    pins = []
    for match in re.finditer(r"^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((match.group(1), use.group(1) if use else "SIGNAL", layer,
                             tuple(nanometres(v) for v in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                sys.exit(f"abstract: pin {match.group(1)} has a polygon, which this script does not cut")
    return pins


def read_obstructions(body):
    layers = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT":
            layers[layer].append(tuple(nanometres(v) for v in words[1:5]))
        else:
            sys.exit(f"abstract: obstruction line '{line.strip()}' is not a layer or a rectangle")
    return layers


def rewrite(text, tech):
    size = re.search(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})", text)
    width, height = nanometres(size.group(1)), nanometres(size.group(2))
    shape, notch = outline(width, height)
    edges = edges_of(width, height)

    cuts = {}
    for name, use, layer, rect in read_pins(text):
        if use in ("POWER", "GROUND"):
            continue
        gaps = [(gap_to(rect, edge), edge) for edge in edges]
        gaps = [(gap, edge) for gap, edge in gaps if gap is not None]
        if not gaps:
            sys.exit(f"abstract: pin {name} lies off every edge of the L")
        gap, edge = min(gaps)
        if gap > 0:
            cuts.setdefault(layer, []).append(slot(rect, edge, tech.get(layer, 0)))

    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*\n", text, re.M | re.S)
    if not obstruction:
        sys.exit("abstract: no obstructions")
    layers = read_obstructions(obstruction.group(1))

    lines = ["  OBS", "    LAYER OVERLAP ;"]
    lines += [f"      RECT {' '.join(microns(v) for v in rect)} ;" for rect in shape]
    for layer, rects in layers.items():
        for cut in [notch] + cuts.get(layer, []):
            rects = [piece for rect in rects for piece in subtract(rect, cut)]
        if rects:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"      RECT {' '.join(microns(v) for v in rect)} ;" for rect in sorted(rects)]
    lines.append("  END")
    return text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", type=Path, help="the router's abstract, with every used layer blocked")
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.write_text(rewrite(arguments.abstract.read_text(), spacings(arguments.tech)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
