#!/usr/bin/env python3
"""Standard-cell area of the synthesized netlist by unit and class of cell, its starting
utilisation of the L, and the cells that the layout adds up to the routed netlist.
Areas are LEF sizes. Multiplexers are the AND-OR and OR-AND cells (AO*, OA*, so AOI* and
OAI* too). Flop inverters are inverters whose input is a flip-flop output in the same module."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PHYSICAL, area_of_l, leaf_cells, macro_sizes, read_def  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SWAPPED = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
FLOP_OUTPUTS = ("Q", "QN")
CLASSES = ["flops", "flop inverters", "multiplexers", "clock gates", "other logic"]

UNITS = {
    "qm_head_cache": "head cache",
    "qm_dequeue": "dequeue pipelines",
    "qm_tail_cache": "tail cache",
    "qm_enqueue": "enqueue pipelines",
    "qm_allocator": "allocator",
    "qm_bank": "banks and crossbar",
    "qm_crossbar": "banks and crossbar",
    "qm_queue_state": "queue state",
    "qm_events": "events, register port, counters",
    "qm_csr": "events, register port, counters",
    "qm_csr_core": "events, register port, counters",
}
UNIT_ORDER = list(dict.fromkeys(UNITS.values())) + ["top"]

# cells that the layout adds, by the names that the flow gives them
ADDED = [
    ("endcaps", re.compile(r"^PHY_EDGE_ROW_")),
    ("taps", re.compile(r"^TAP_TAPCELL_ROW_")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers and inverters", re.compile(r"^(rebuffer|load_slew|max_cap)\d+$")),
    ("remapped logic", re.compile(r"^remap\d+$")),
    ("clock-tree buffers", re.compile(r"^clkbuf_")),
    ("register clock delay", re.compile(r"^reg_clk_delay\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("scan lock-up latch", re.compile(r"^scan_lockup")),
    ("fill", re.compile(r"^FILLER_")),
]


def swap_of(master):
    match = SWAPPED.match(master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def class_of(master, pins, flop_nets):
    if FLOP.match(master):
        return "flops"
    if master.startswith("INV") and pins.get("A") in flop_nets:
        return "flop inverters"
    if master.startswith(("AO", "OA")):
        return "multiplexers"
    if master.startswith("ICG"):
        return "clock gates"
    return "other logic"


def flop_nets_of(modules):
    return {module: {pins[pin] for master, name, pins in cells if FLOP.match(master) for pin in FLOP_OUTPUTS if pins.get(pin)}
            for module, cells in modules.items()}


def unit_of(trail):
    for module in trail:
        base = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)
        if base in UNITS:
            return UNITS[base]
    return "top"


def standard(cells, sizes):
    return [cell for cell in cells if not sizes[cell[2]][2] and not PHYSICAL.match(cell[2])]


def area(sizes, master):
    width, height, block = sizes[master]
    return width * height


# plain tables
def table(title, header, rows):
    text = [header] + [[f"{v:,.2f}" if isinstance(v, float) else f"{v:,}" if isinstance(v, int) else v for v in row]
                       for row in rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    print(f"\n{title}")
    for row in text:
        print("  " + "  ".join(v.ljust(w) if i == 0 else v.rjust(w) for i, (v, w) in enumerate(zip(row, widths))))


def read_placed(path, sizes):
    try:
        design = read_def(path)
    except AttributeError:
        raise ValueError(f"{path}: no units or die area, so not a DEF")
    if not design["rows"]:
        raise ValueError(f"{path}: no rows")
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if unknown:
        raise ValueError(f"{path}: {', '.join(unknown[:3])} have no LEF size")
    return design


def report(arguments, sizes):
    design = read_placed(arguments.placed, sizes)
    synth_modules, synth_cells = leaf_cells(arguments.synth, sizes)
    unit_modules, unit_cells = leaf_cells(arguments.units, sizes)
    final_cells = leaf_cells(arguments.final, sizes)[1]
    if all(unit_of(trail) == "top" for trail, module, master, name, pins in unit_cells):
        raise ValueError(f"{arguments.units}: no unit modules, so the units were not kept apart")

    area_l = area_of_l(design)
    memories = [c["master"] for c in design["components"] if sizes[c["master"]][2]]
    memory_area = sum(area(sizes, master) for master in memories)
    placed = [c["master"] for c in design["components"] if not sizes[c["master"]][2] and not PHYSICAL.match(c["master"])]
    placed_area = sum(area(sizes, master) for master in placed)
    synth = standard(synth_cells, sizes)
    synth_area = sum(area(sizes, c[2]) for c in synth)
    swapped_area = sum(area(sizes, swap_of(c[2])) for c in synth)
    final = standard(final_cells, sizes)
    final_area = sum(area(sizes, c[2]) for c in final)

    # starting utilisation
    start = (synth_area + memory_area) / area_l
    table("starting utilisation of the L", ["netlist", "cells", "area um2", "of the L"], [
        ["synthesized, standard cells", len(synth), synth_area, ""],
        ["memories", len(memories), memory_area, ""],
        ["start", "", synth_area + memory_area, f"{start:.1%}"],
        ["start with scan flops swapped", "", swapped_area + memory_area, f"{(swapped_area + memory_area) / area_l:.1%}"],
        ["placed, standard cells", len(placed), placed_area, f"{(placed_area + memory_area) / area_l:.1%}"],
        ["routed, standard cells", len(final), final_area, f"{(final_area + memory_area) / area_l:.1%}"],
        ["area of the L", "", area_l, ""],
    ])
    for label, cells in [("synthesized", synth_area), ("scan swapped", swapped_area)]:
        recover = cells + memory_area - arguments.target * area_l
        verdict = (f"recover {recover:,.2f} um2 ({recover / cells:.1%} of the cells)" if recover > 0
                   else f"within it by {-recover:,.2f} um2")
        print(f"  start at {arguments.target:.0%}, {label} cells: {verdict}")

    # cells by class
    flop_nets = flop_nets_of(synth_modules)
    rows = {name: [0, 0.0, 0.0] for name in CLASSES}
    for trail, module, master, name, pins in synth:
        row = rows[class_of(master, pins, flop_nets[module])]
        row[0] += 1
        row[1] += area(sizes, master)
        row[2] += area(sizes, swap_of(master))
    table("synthesized cells by class", ["class", "cells", "area um2", "after scan swap"],
          [[name, *rows[name]] for name in CLASSES] + [["all", len(synth), synth_area, swapped_area]])
    print("  multiplexers: AND-OR and OR-AND cells, AO* and OA* (AOI* and OAI* among them)")
    print("  flop inverters: INV* whose input is a flop's Q or QN")

    # cells by unit
    unit_nets = flop_nets_of(unit_modules)
    units = defaultdict(lambda: defaultdict(float))
    for trail, module, master, name, pins in standard(unit_cells, sizes):
        unit = units[unit_of(trail)]
        unit["cells"] += 1
        unit["area"] += area(sizes, master)
        unit[class_of(master, pins, unit_nets[module])] += area(sizes, master)
        unit["swap"] += area(sizes, swap_of(master)) - area(sizes, master)
    columns = ["cells", "area", "flops", "flops swapped", *CLASSES[1:]]
    rows = [[unit, int(units[unit]["cells"]), units[unit]["area"], units[unit]["flops"],
             units[unit]["flops"] + units[unit]["swap"], *(units[unit][name] for name in CLASSES[1:])]
            for unit in UNIT_ORDER if unit in units]
    totals = [sum(row[i] for row in rows) for i in range(1, len(columns) + 1)]
    table("standard-cell area by unit, um2 (units kept apart)", ["unit", *columns], rows + [["all", *totals]])

    # cells the layout adds
    before = {name: master for trail, module, master, name, pins in synth_cells}
    after = {name: master for trail, module, master, name, pins in final_cells}
    added = {label: [0, 0.0] for label, pattern in ADDED + [("tie cells", None), ("other", None)]}
    for name, master in after.items():
        if name in before:
            continue
        label = next((label for label, pattern in ADDED if pattern.match(name)), None)
        label = label or ("tie cells" if master.startswith("TIE") else "other")
        added[label][0] += 1
        added[label][1] += area(sizes, master)
    removed = [master for name, master in before.items() if name not in after]
    swaps = [master for name, master in before.items() if name in after and swap_of(master) != master]
    resized = [(swap_of(master), after[name]) for name, master in before.items()
               if name in after and after[name] != swap_of(master)]
    rows = [[label, count, size] for label, (count, size) in added.items() if count]
    rows += [["removed", -len(removed), -sum(area(sizes, master) for master in removed)],
             ["scan swap", len(swaps), sum(area(sizes, swap_of(master)) - area(sizes, master) for master in swaps)],
             ["timing resizes", len(resized), sum(area(sizes, new) - area(sizes, old) for old, new in resized)]]
    table("cells the layout adds, synthesized to routed netlist", ["kind", "cells", "area um2"], rows)
    print(f"  standard cells without taps and fill: {synth_area:,.2f} um2 synthesized, {final_area:,.2f} um2 routed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--units", type=Path, required=True, help="netlist of the units kept apart")
    parser.add_argument("--placed", type=Path, required=True, help="placed DEF, for the rows and memories")
    parser.add_argument("--final", type=Path, required=True, help="routed netlist")
    parser.add_argument("--target", type=float, default=0.52, help="starting utilisation to reach")
    arguments = parser.parse_args()

    for path in (arguments.synth, arguments.units, arguments.placed, arguments.final):
        if not path.is_file():
            sys.exit(f"error: {path} not found")
    try:
        report(arguments, macro_sizes())
    except ValueError as error:
        sys.exit(f"error: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
