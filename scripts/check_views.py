#!/usr/bin/env python3
"""Hold the block's hand-off views to each other, to the interface's pin edges and to the L outline."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import on_side, side_of  # noqa: E402

EDGE_NAMES = {
    "west edge": "west",
    "south edge": "south",
    "east edge, south leg": "east",
    "notch, west-facing": "notch west",
    "notch, south-facing": "notch south",
}
SUPPLY_LAYER = "M9"
POSITION_TOLERANCE_UM = 0.001
NUMBER = r"-?\d+(?:\.\d+)?"


# outline of the floorplan
def floorplan_outline(flow):
    text = (flow / "floorplan.tcl").read_text()
    width = re.search(rf"^set width ({NUMBER})", text, re.M)
    height = re.search(rf"^set height ({NUMBER})", text, re.M)
    if not (width and height):
        sys.exit(f"error: {flow / 'floorplan.tcl'} sets no width and height")
    return float(width.group(1)), float(height.group(1))


def area(rect):
    return max(rect[2] - rect[0], 0.0) * max(rect[3] - rect[1], 0.0)


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


# views
def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        sys.exit(f"error: {path} holds no macro")
    body = macro.group(2)
    size = re.search(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})", body)
    view = {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": {}, "obstructions": []}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        view["pins"][pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(pin.group(2)),
        }
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        view["obstructions"] = shapes(obstruction.group(1))
    return view


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(v) for v in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            points = [float(v) for v in words[1:]]
            xs, ys = points[0::2], points[1::2]
            found.append((layer, (min(xs), min(ys), max(xs), max(ys)), "polygon"))
    return found


def read_liberty(path):
    text = path.read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)
    if not cell:
        sys.exit(f"error: {path} holds no cell")
    body = text[cell.end():]
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body):
        pins[match.group(1)] = match.group(2)
    supplies = set(re.findall(r"\bpg_pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", body))
    return {"name": cell.group(1), "pins": pins, "supplies": supplies}


def read_netlist(path, top):
    ports = {}
    with path.open() as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                kind, high, low, name = match.groups()
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    if not inside:
        sys.exit(f"error: {path} holds no module {top}")
    return ports


def read_pin_order(path):
    with path.open(newline="") as handle:
        return {row["port"]: row for row in csv.DictReader(handle)}


# checks
def check(lef, libraries, netlist, power_netlist, pin_order, outline):
    results = []

    def record(name, passed, figure):
        results.append((name, passed, figure))

    def listed(names, limit=4):
        names = sorted(names)
        return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")

    width, height = outline
    die = ((0.0, 0.0), (width, height))
    notch = (width / 2, height / 2, width, height)

    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    views = {"Liberty " + path.name: set(view["pins"]) for path, view in libraries}
    views["netlist"] = set(netlist)
    views["supply netlist"] = set(power_netlist) - set(supplies)
    views["pin order"] = set(pin_order)
    differences = []
    for label, names in views.items():
        if names != signals:
            missing, extra = signals - names, names - signals
            differences.append(f"{label}: " + "; ".join(
                part for part in (f"lacks {listed(missing)}" if missing else "",
                                  f"adds {listed(extra)}" if extra else "") if part))
    record("same ports in every view", bool(signals) and not differences,
           "; ".join(differences) if differences else f"{len(signals)} ports in {len(views) + 1} views")

    names = {view["name"] for path, view in libraries} | {lef["name"]}
    record("one cell name", len(names) == 1, ", ".join(sorted(names)))

    clashes = []
    for name in sorted(signals):
        directions = {lef["pins"][name]["direction"]}
        directions |= {view["pins"][name] for path, view in libraries if name in view["pins"]}
        directions |= {kind for kind in (netlist.get(name), power_netlist.get(name)) if kind}
        if len(directions) != 1:
            clashes.append(f"{name} {'/'.join(sorted(d or 'none' for d in directions))}")
    record("same direction in every view", not clashes, listed(clashes) if clashes else "all agree")

    supply_faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            supply_faults.append(f"{name} not a {use.lower()} pin of the LEF")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            supply_faults.append(f"{name} on {' '.join(sorted(layers)) or 'no layer'}")
        if power_netlist.get(name) != "inout":
            supply_faults.append(f"{name} not an inout of the supply netlist")
        for path, view in libraries:
            if view["supplies"] and name not in view["supplies"]:
                supply_faults.append(f"{name} not a pg_pin of {path.name}")
    extra_supplies = set(supplies) - {"VDD", "VSS"}
    if extra_supplies:
        supply_faults.append(f"other supplies {listed(extra_supplies)}")
    record(f"supply pins VDD and VSS on {SUPPLY_LAYER}", not supply_faults, "; ".join(supply_faults) or "VDD, VSS")

    size_ok = lef["size"] is not None and all(abs(a - b) < POSITION_TOLERANCE_UM for a, b in zip(lef["size"], outline))
    overlaps = [shape[1] for shape in lef["obstructions"] if shape[0] == "OVERLAP"]
    inside = all(overlap(rect, (0, 0, width, height)) - overlap(rect, notch) >= area(rect) - 1e-6 for rect in overlaps)
    disjoint = all(overlap(a, b) < 1e-9 for index, a in enumerate(overlaps) for b in overlaps[index + 1:])
    polygons = [shape for shape in lef["obstructions"] if len(shape) > 2]
    covered = sum(area(rect) for rect in overlaps)
    target = width * height - area(notch)
    record("outline is the L", size_ok and bool(overlaps) and inside and disjoint and not polygons
           and abs(covered - target) < 1e-3,
           f"SIZE {' x '.join(f'{v:g}' for v in lef['size']) if lef['size'] else 'none'}, "
           f"OVERLAP {covered:.1f} of {target:.1f} um2 in {len(overlaps)} rectangles"
           + ("" if inside else ", some outside the L") + ("" if disjoint else ", overlapping")
           + (", polygons unchecked" if polygons else ""))

    in_notch = sorted({shape[0] for shape in lef["obstructions"] if shape[0] != "OVERLAP"
                       and overlap(shape[1], notch) > 1e-9})
    pins_in_notch = sorted(name for name, pin in lef["pins"].items()
                           if any(overlap(shape[1], notch) > 1e-9 for shape in pin["shapes"]))
    blocked_layers = {shape[0] for shape in lef["obstructions"] if shape[0] != "OVERLAP"}
    record("notch free of the block", bool(blocked_layers) and not in_notch and not pins_in_notch,
           "; ".join(part for part in (f"obstructions on {' '.join(in_notch)}" if in_notch else "",
                                        f"pins {listed(pins_in_notch)}" if pins_in_notch else "") if part)
           or f"{len(blocked_layers)} layers obstructed in the L only")

    misplaced = []
    for name in sorted(signals):
        side = side_of(name)
        shapes_of = lef["pins"][name]["shapes"]
        if side is None or not shapes_of:
            misplaced.append(f"{name} (no side)" if side is None else f"{name} (no shape)")
            continue
        rect = shapes_of[0][1]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if not on_side(side, centre, die):
            misplaced.append(f"{name} at ({centre[0]:.3f}, {centre[1]:.3f}) not on the {side}")
        order = pin_order.get(name)
        if order and order["edge"] != EDGE_NAMES[side]:
            misplaced.append(f"{name} listed on the {order['edge']} edge, not the {EDGE_NAMES[side]}")
    record("pins on their interface edge", bool(signals) and not misplaced,
           listed(misplaced, 3) if misplaced else f"{len(signals)} pins")

    mismatched = []
    for name in sorted(signals & set(pin_order)):
        row, shapes_of = pin_order[name], lef["pins"][name]["shapes"]
        rect = shapes_of[0][1] if shapes_of else (0, 0, 0, 0)
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        position = (float(row["x_um"]), float(row["y_um"]))
        if not shapes_of or row["layer"] != shapes_of[0][0] or \
                max(abs(a - b) for a, b in zip(centre, position)) > POSITION_TOLERANCE_UM:
            mismatched.append(f"{name} {row['layer']} ({row['x_um']}, {row['y_um']})")
    edges = {}
    for name, row in pin_order.items():
        edges.setdefault(row["edge"], []).append(int(row["order"]))
    gaps = [edge for edge, orders in edges.items() if sorted(orders) != list(range(1, len(orders) + 1))]
    record("pin order matches the LEF", not mismatched and not gaps,
           "; ".join(part for part in (listed(mismatched, 3) if mismatched else "",
                                        f"orders not 1 to n on {', '.join(sorted(gaps))}" if gaps else "") if part)
           or f"{len(pin_order)} pins on {len(edges)} edges")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="abstract of the block")
    parser.add_argument("--liberty", type=Path, action="append", required=True, help="timing view, one a corner")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist without supply pins")
    parser.add_argument("--power-netlist", type=Path, required=True, help="netlist with supply pins")
    parser.add_argument("--pins", type=Path, required=True, help="pin order")
    parser.add_argument("--flow", type=Path, default=Path(__file__).resolve().parent.parent / "flow",
                        help="folder of the layout scripts, whose floorplan gives the outline")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    libraries = [(path, read_liberty(path)) for path in arguments.liberty]
    results = check(lef, libraries, read_netlist(arguments.netlist, lef["name"]),
                    read_netlist(arguments.power_netlist, lef["name"]), read_pin_order(arguments.pins),
                    floorplan_outline(arguments.flow))
    for name, passed, figure in results:
        print(f"{'pass' if passed else 'FAIL'}  {name:34} {figure}")
    failed = [name for name, passed, figure in results if not passed]
    print(f"{arguments.lef.parent}: {'FAIL, ' + str(len(failed)) + ' of ' + str(len(results)) if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
