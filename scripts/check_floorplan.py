#!/usr/bin/env python3
"""Hold a placed DEF, its synthesized netlist and the flow's settings to the floorplan targets of the L outline."""

import argparse
import os
import re
import sys
from pathlib import Path

START_LIMIT = 0.52
LEAST_HALO_UM = 1.0
EDGE_TOLERANCE_UM = 0.5
CORNER_REACH_UM = 20.0
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ("M8", "M9")
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

SIDES = [
    ("west edge", re.compile(r"^enq\d_")),
    ("notch, west-facing", re.compile(r"^deq\d_")),
    ("notch, south-facing", re.compile(r"^evt\d_")),
    ("east edge, south leg", re.compile(r"^rsp\d_")),
    ("south edge", re.compile(r"^(csr_|scan_|core_clk$|reg_clk$|core_rst_n$|reg_rst_n$)")),
]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# library sizes
def macro_sizes():
    root = os.environ.get("FLOW_HOME")
    if not root:
        sys.exit("error: FLOW_HOME is not set, so the kit's LEF cannot be found")
    sizes = {}
    for path in sorted((Path(root) / "platforms" / "asap7" / "lef").glob("*.lef")):
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


# placed design
def section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}", text, re.M | re.S)
    return match.group(0) if match else ""


def points(text, scale):
    return [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"die": points(re.search(r"DIEAREA[^;]*;", text).group(0), scale)}

    design["components"] = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not match:
            continue
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        design["components"].append({
            "name": match.group(1),
            "master": match.group(2),
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orientation": place.group(4) if place else None,
            "halo": tuple(float(v) / scale for v in halo.groups()) if halo else None,
        })

    design["pins"] = []
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        centre = None
        if layer and place:
            (x1, y1), (x2, y2) = points(layer.group(2), scale)
            dx, dy = (x1 + x2) / 2, (y1 + y2) / 2
            if place.group(4) in ("S", "FS"):
                dx, dy = -dx, -dy
            elif place.group(4) in ("E", "FE", "W", "FW"):
                dx, dy = (-dy, dx) if place.group(4) in ("W", "FW") else (dy, -dx)
            centre = (float(place.group(2)) / scale + dx, float(place.group(3)) / scale + dy)
        design["pins"].append({"name": match.group(1), "layer": layer.group(1) if layer else None, "centre": centre})

    design["blockages"] = []
    for entry in section(text, "BLOCKAGES").split(";"):
        kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", entry)
        box = points(entry, scale)
        if kind and len(box) == 2:
            design["blockages"].append((kind.group(2) or "PLACEMENT", box, "SOFT" in entry or "PARTIAL" in entry))

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * max(step_y, 1)) / scale))

    design["supply_layers"] = set(re.findall(r"\b(M\d+)\b", section(text, "SPECIALNETS")))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "NETS")))
    return design


def inside(point, box, margin=0.0):
    (x, y), ((x1, y1), (x2, y2)) = point, box
    return x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin


def overlap(a, b):
    width = min(a[1][0], b[1][0]) - max(a[0][0], b[0][0])
    height = min(a[1][1], b[1][1]) - max(a[0][1], b[0][1])
    return max(width, 0.0) * max(height, 0.0)


def area_of_l(design):
    (die_x1, die_y1), (die_x2, die_y2) = design["die"][0], design["die"][-1]
    notch_box = (((die_x1 + die_x2) / 2, (die_y1 + die_y2) / 2), (die_x2, die_y2))
    rows = design["rows"]
    core = ((min(r[0] for r in rows), min(r[1] for r in rows)), (max(r[2] for r in rows), max(r[3] for r in rows)))
    return (core[1][0] - core[0][0]) * (core[1][1] - core[0][1]) - overlap(core, notch_box)


# netlists
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.M | re.S):
        cells = modules[match.group(1)] = []
        for statement in match.group(2).split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise ValueError(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
            pins = {pin: net.strip().lstrip("\\").replace(" ", "") for pin, net in PIN.findall(instance.group(3))}
            cells.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def leaf_cells(path, sizes):
    modules = read_netlist(path)
    used = {master for cells in modules.values() for master, name, pins in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules")

    def walk(module, trail):
        for master, name, pins in modules[module]:
            if master in modules:
                yield from walk(master, trail + (master,))
            elif master not in sizes:
                raise ValueError(f"{path}: {master} has no LEF size")
            else:
                yield trail, module, master, name, pins

    cells = list(walk(tops[0], ()))
    if not cells:
        raise ValueError(f"{path}: no cells")
    return modules, cells


# pin sides of the interface
def side_of(name):
    return next((label for label, pattern in SIDES if pattern.match(name)), None)


def on_side(side, point, die):
    (die_x1, die_y1), (die_x2, die_y2) = die
    corner = ((die_x1 + die_x2) / 2, (die_y1 + die_y2) / 2)
    x, y = point
    near = lambda a, b: abs(a - b) <= EDGE_TOLERANCE_UM
    return {
        "west edge": near(x, die_x1),
        "east edge, south leg": near(x, die_x2) and y <= corner[1],
        "south edge": near(y, die_y1),
        "notch, west-facing": near(x, corner[0]) and corner[1] <= y <= corner[1] + CORNER_REACH_UM,
        "notch, south-facing": near(y, corner[1]) and corner[0] <= x <= corner[0] + CORNER_REACH_UM,
    }[side]


# checks
def check(design, sizes, flow, netlist, spares=None):
    results = []

    def record(name, passed, figure):
        results.append((name, passed, figure))

    (die_x1, die_y1), (die_x2, die_y2) = design["die"][0], design["die"][-1]
    die = ((die_x1, die_y1), (die_x2, die_y2))
    width, height = die_x2 - die_x1, die_y2 - die_y1
    record("outline is a 2:1 rectangle", len(design["die"]) == 2 and abs(width - 2 * height) < 0.01,
           f"{width:.2f} x {height:.2f} um")

    notch_box = ((die_x1 + width / 2, die_y1 + height / 2), (die_x2, die_y2))
    hard = [box for kind, box, soft in design["blockages"] if kind == "PLACEMENT" and not soft]
    covered = sum(overlap(box, notch_box) for box in hard)
    notch_area = (width / 2) * (height / 2)
    record("notch has a placement blockage", covered >= 0.999 * notch_area, f"{covered / notch_area:.1%} covered")
    blocked = sorted({kind for kind, box, soft in design["blockages"]
                      if kind != "PLACEMENT" and overlap(box, notch_box) >= 0.999 * notch_area}, key=layer_number)
    wanted = [f"M{level}" for level in range(1, 8)]
    record("notch obstructed on M1-M7", all(layer in blocked for layer in wanted), " ".join(blocked) or "none")

    rows = design["rows"]
    if not rows:
        record("rows present", False, "none")
        return results
    row_in_notch = sum(overlap((r[:2], r[2:]), notch_box) for r in rows)
    record("no rows in the notch", row_in_notch == 0.0, f"{row_in_notch:.1f} um2")

    area_l = area_of_l(design)
    cells = macros = 0.0
    unknown = set()
    standard = []
    memory_boxes = []
    for component in design["components"]:
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
            continue
        if size[2]:
            macros += size[0] * size[1]
            memory_boxes.append((component, size))
        elif not PHYSICAL.match(component["master"]):
            cells += size[0] * size[1]
            standard.append((component, size))
    if unknown:
        record("every master has a LEF size", False, ", ".join(sorted(unknown)[:5]))

    # starting and placed utilisation
    start_cells = sum(sizes[master][0] * sizes[master][1] for trail, module, master, name, pins in netlist
                      if not sizes[master][2] and not PHYSICAL.match(master))
    spare_cells = [c for c in (spares or {"components": []})["components"] if c["name"].startswith("spare_")]
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spare_cells)
    if spares is not None:
        record("spare cells placed", bool(spare_cells), f"{len(spare_cells)} cells, {spare_area:.1f} um2")
    start = (start_cells + spare_area + macros) / area_l
    record("starting utilisation of the L", start <= START_LIMIT,
           f"{start:.1%} ({start_cells:.0f} um2 cells + {spare_area:.0f} um2 spares + {macros:.0f} um2 memories "
           f"over {area_l:.0f} um2), at most {START_LIMIT:.0%}")
    utilisation = (cells + macros) / area_l
    record("placed utilisation of the L", None,
           f"{utilisation:.1%} ({cells:.0f} um2 cells + {macros:.0f} um2 memories over {area_l:.0f} um2)")

    record("memories placed", bool(memory_boxes) and all(c["at"] for c, s in memory_boxes), f"{len(memory_boxes)} memories")
    bad_orientation = [f"{c['name']} {c['orientation']}" for c, s in memory_boxes
                       if c["orientation"] not in ALLOWED_ORIENTATIONS]
    record("memory orientation R0 or MY", not bad_orientation, ", ".join(bad_orientation[:4]) or "all R0/MY")

    outside = []
    thin_halo = []
    keep_out_boxes = []
    for component, (w, h, block) in memory_boxes:
        if not component["at"]:
            continue
        x, y = component["at"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = ((x, y), (x + w, y + h))
        if not (inside(box[0], die) and inside(box[1], die)) or overlap(box, notch_box) > 0:
            outside.append(component["name"])
        halo = component["halo"]
        if not halo or min(halo) < LEAST_HALO_UM:
            thin_halo.append(component["name"])
            continue
        keep_out_boxes.append(((x - halo[0], y - halo[1]), (x + w + halo[2], y + h + halo[3])))
    record("memories inside the L", not outside, ", ".join(outside[:4]) or "all")
    record(f"keep-outs of {LEAST_HALO_UM:g} um or more", not thin_halo, ", ".join(thin_halo[:4]) or "all memories")

    intruders = 0
    for component, (w, h, block) in standard:
        if component["at"]:
            centre = (component["at"][0] + w / 2, component["at"][1] + h / 2)
            intruders += any(inside(centre, box) for box in keep_out_boxes)
    record("no cell in a keep-out", intruders == 0, f"{intruders} cells")

    misplaced = []
    for pin in design["pins"]:
        side = side_of(pin["name"])
        if side is None or pin["centre"] is None:
            misplaced.append(f"{pin['name']} (no side)" if side is None else f"{pin['name']} (unplaced)")
            continue
        x, y = pin["centre"]
        if not on_side(side, (x, y), die):
            misplaced.append(f"{pin['name']} at ({x:.2f}, {y:.2f}) not on the {side}")
    record("pins by edge", bool(design["pins"]) and not misplaced,
           "; ".join(misplaced[:4]) + (f" and {len(misplaced) - 4} more" if len(misplaced) > 4 else "")
           if misplaced else f"{len(design['pins'])} pins")

    pin_layers = {pin["layer"] for pin in design["pins"] if pin["layer"]}
    high_signals = sorted(l for l in pin_layers | design["signal_layers"] if (layer_number(l) or 0) > layer_number(SIGNAL_TOP))
    record(f"signal pins and wires up to {SIGNAL_TOP}", not high_signals, ", ".join(high_signals) or "none above")
    record("supplies on M8 and M9", all(l in design["supply_layers"] for l in SUPPLY_LAYERS),
           " ".join(sorted(design["supply_layers"], key=layer_number)) or "none")

    settings = flow_settings(flow)
    record(f"flow routes signals up to {SIGNAL_TOP}", settings["signal"] is not None and settings["signal"][1] == SIGNAL_TOP
           and layer_number(settings["signal"][0]) >= 1, "-".join(settings["signal"]) if settings["signal"] else "no set_routing_layers")
    record("flow's grid has M8 and M9 straps", all(l in settings["straps"] for l in SUPPLY_LAYERS),
           " ".join(sorted(settings["straps"], key=layer_number)) or "none")
    return results


def flow_settings(folder):
    signal = None
    straps = set()
    for path in sorted(folder.glob("*.tcl")):
        text = path.read_text()
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(M\d+)-(M\d+)", text):
            signal = (match.group(1), match.group(2))
        straps |= set(re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+(M\d+)", text))
    return {"signal": signal, "straps": straps}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed design")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist, for the starting utilisation")
    parser.add_argument("--spares", type=Path, help="design after the spare cells are placed, whose spares count in the start")
    parser.add_argument("--flow", type=Path, default=Path(__file__).resolve().parent.parent / "flow",
                        help="folder of the layout scripts")
    arguments = parser.parse_args()

    sizes = macro_sizes()
    try:
        netlist = leaf_cells(arguments.netlist, sizes)[1]
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")
    spares = read_def(arguments.spares) if arguments.spares else None
    results = check(read_def(arguments.def_file), sizes, arguments.flow, netlist, spares)
    for name, passed, figure in results:
        print(f"{'info' if passed is None else 'pass' if passed else 'FAIL'}  {name:34} {figure}")
    checked = [name for name, passed, figure in results if passed is not None]
    failed = [name for name, passed, figure in results if passed is not None and not passed]
    print(f"{arguments.def_file}: {'FAIL, ' + str(len(failed)) + ' of ' + str(len(checked)) if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
