#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_cell_mix  # noqa: E402

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"LVT": "_L", "SLVT": "_SL"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.05, "M6": 1.05, "M7": 1.05}
HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
RUNS = [("installed", "SS"), ("updated", "SS"), ("installed", "FF"), ("updated", "FF")]


class KitError(Exception):
    pass


def platform():
    root = os.environ.get("FLOW_HOME")
    if not root:
        raise KitError("FLOW_HOME is not set, so the kit cannot be found")
    return Path(root) / "platforms" / "asap7"


def routing_layers(lef):
    """Routing layer names in order, so that OpenRCX's metal N is the Nth."""
    names = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", lef.read_text(), re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            names.append(name)
    if not names:
        raise KitError(f"{lef} has no routing layer")
    return names


# extraction rules
# Each row of a capacitance table is (spacing, coupling, fringe, resistance). A RESOVER table
# gives resistance against the spacings on either side and holds no capacitance, though its
# third column is not always zero, so it is copied as it stands.
def scale_rules(text, layers):
    lines = text.splitlines(keepends=True)
    output = []
    counts = {name: {"tables": 0, "terms": 0} for name in CAPACITANCE_SCALE}
    kind, layer, expected, rows = None, None, None, 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        header = HEADER.match(line)
        if header:
            index = int(header.group(1))
            if index > len(layers):
                raise KitError(f"line {number}: metal {index} is above the LEF's {len(layers)} routing layers")
            layer = layers[index - 1]
            kind = "resistance" if header.group(2) == "RESOVER" else "capacitance"
        elif fields[:2] == ["DIST", "count"]:
            if layer is None:
                raise KitError(f"line {number}: a table before any metal header")
            expected, rows = int(fields[2]), 0
            if kind == "capacitance" and layer in counts and expected:
                counts[layer]["tables"] += 1
        elif fields[:2] == ["END", "DIST"]:
            if expected is None or rows != expected:
                raise KitError(f"line {number}: the table on {layer} has {rows} rows, its header says {expected}")
            expected = None
        elif expected is not None:
            if len(fields) != 4:
                raise KitError(f"line {number}: a table row needs four numbers: {line.strip()}")
            values = [float(field) for field in fields]
            rows += 1
            if kind == "capacitance" and layer in counts:
                scale = CAPACITANCE_SCALE[layer]
                for column in (1, 2):
                    if values[column] != 0:
                        fields[column] = f"{values[column] * scale:.6g}"
                        counts[layer]["terms"] += 1
                line = " ".join(fields) + "\n"
        output.append(line)
    if expected is not None:
        raise KitError(f"the last table on {layer} has no END DIST")
    missing = [name for name, count in counts.items() if count["terms"] == 0]
    if missing:
        raise KitError(f"no capacitance table found for {', '.join(missing)}")
    return "".join(output), counts


# estimate values
def scale_layer_rc(text):
    lines, found = [], set()
    for match in re.finditer(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", text, re.M):
        layer, resistance, capacitance = match.groups()
        if layer in CAPACITANCE_SCALE:
            found.add(layer)
            scaled = float(capacitance) * CAPACITANCE_SCALE[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {scaled:.5E}\n")
    missing = sorted(set(CAPACITANCE_SCALE) - found)
    if missing:
        raise KitError(f"setRC.tcl gives no capacitance for {', '.join(missing)}")
    return "".join(lines)


# liberty without the banned cells
GROUP_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]', re.S)
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*$')


def cell_spans(text):
    """(name, start, end) of each cell group, from the start of its line to the end of its closing line."""
    spans, depth, cell = [], 0, None
    for token in GROUP_TOKEN.finditer(text):
        mark = token.group(0)
        if mark == "{":
            if depth == 1:
                line_start = text.rfind("\n", 0, token.start()) + 1
                header = CELL_HEADER.search(text, line_start, token.start())
                if header:
                    cell = (header.group(1), line_start)
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"a closing brace at offset {token.start()} has no group")
            if depth == 1 and cell:
                line_end = text.find("\n", token.end())
                spans.append((cell[0], cell[1], len(text) if line_end < 0 else line_end + 1))
                cell = None
    if depth != 0:
        raise KitError("the file ends inside a group")
    return spans


def strip_cells(text, banned):
    kept, removed, position = [], [], 0
    for name, start, end in cell_spans(text):
        if name in banned:
            kept.append(text[position:start])
            removed.append(name)
            position = end
    kept.append(text[position:])
    return "".join(kept), removed


def kit_libraries(folder, corner):
    found = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            paths = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(paths) != 1:
                raise KitError(f"{folder} has {len(paths)} Liberty files for {group} {flavour} at {corner}, not one")
            found.append(paths[0])
    return found


def derive_liberty(folder, banned):
    """{corner: [(file name, text, removed cells)]}, each banned cell of the flavours read gone at every corner,
    and the facts of every cell at the first corner."""
    expected = {name for name in banned if name.endswith(tuple(FLAVOURS.values()))}
    derived, facts = {}, {}
    for corner in CORNERS:
        derived[corner], removed = [], set()
        for path in kit_libraries(folder, corner):
            original = check_cell_mix.read_text(path)
            if corner == CORNERS[0]:
                facts.update(cell_facts(original))
            text, names = strip_cells(original, banned)
            removed.update(names)
            derived[corner].append((path.name.removesuffix(".gz"), text, names))
        missing = sorted(expected - removed)
        if missing:
            raise KitError(f"{corner}: {len(missing)} banned cells are not in its Liberty, the first {missing[0]}")
    return derived, facts


# replacements of the banned cells
def cell_facts(text):
    facts = {}
    for name, body in check_cell_mix.cells_of(text):
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        inputs = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input", body)
        outputs = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
        storage = [" ".join(sorted(" ".join(line.split()) for line in group.split(";") if line.strip()))
                   for group in re.findall(r"\b(?:ff|latch|statetable)\s*\([^)]*\)\s*\{([^{}]*)\}", body)]
        facts[name] = {"area": float(area.group(1)) if area else 0.0, "inputs": inputs,
                       "outputs": dict(outputs), "storage": storage}
    return facts


def truth_table(function, inputs):
    evaluate = check_cell_mix.parse_function(function)
    return tuple(bool(evaluate(dict(zip(inputs, bits)))) for bits in itertools.product((False, True), repeat=len(inputs)))


def pin_groups(inputs):
    groups = {}
    for pin in inputs:
        groups.setdefault(re.match(r"[A-Za-z]+", pin).group(0), []).append(pin)
    return list(groups.values())


def stack_table(groups, inverting_and, inputs):
    """Truth table of an AOI (or OAI) over groups of pins, in the order of inputs."""
    rows = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if inverting_and:
            rows.append(not any(all(values[p] for p in pins) for pins in groups))
        else:
            rows.append(not all(any(values[p] for p in pins) for pins in groups))
    return tuple(rows)


def fractional(name):
    """Drives under one (xp33) or between whole steps (x1p5), which the flow's placement bars."""
    return bool(re.search(r"x\d*p\d+_ASAP7", name))


def single_output(facts, name):
    outputs = facts[name]["outputs"]
    return next(iter(outputs.items())) if len(outputs) == 1 and not facts[name]["storage"] else None


def preference(facts, name):
    return (fractional(name), facts[name]["area"], name)


def find_stack(facts, allowed, sizes, inverting_and, suffix):
    """Smallest allowed cell, whole drives first, that is an AOI or OAI (a NOR or NAND where every group is one pin) over groups of these
    sizes, with the map from the target's pins, named by group and place, to its own."""
    best = None
    for name in allowed:
        output = single_output(facts, name)
        if not name.endswith(suffix) or not output:
            continue
        groups = pin_groups(facts[name]["inputs"])
        if sorted(len(pins) for pins in groups) != sorted(sizes):
            continue
        ordered = sorted(groups, key=len, reverse=True)
        target = sorted(range(len(sizes)), key=lambda index: sizes[index], reverse=True)
        mapping = {(index, place): pin for index, pins in zip(target, ordered) for place, pin in enumerate(pins)}
        inputs = facts[name]["inputs"]
        if truth_table(output[1], inputs) != stack_table(ordered, inverting_and, inputs):
            continue
        if best is None or preference(facts, name) < preference(facts, best[0]):
            best = (name, mapping, output[0])
    return best


def find_gate(facts, allowed, size, conjunction, suffix):
    """Smallest allowed AND (or OR) cell of this many inputs, whole drives first."""
    best = None
    for name in allowed:
        output = single_output(facts, name)
        inputs = facts[name]["inputs"]
        if not name.endswith(suffix) or not output or len(inputs) != size:
            continue
        expected = tuple((all if conjunction else any)(bits) for bits in itertools.product((False, True), repeat=size))
        if truth_table(output[1], inputs) == expected and (best is None or preference(facts, name) < preference(facts, best)):
            best = name
    return best


def replacement(name, facts, allowed):
    """Parts (cell, {own pin: pin of the banned cell or :N for a new net}) that together do what the banned cell does."""
    suffix = "_" + name.rsplit("_", 1)[1]
    cell = facts[name]
    signature = (sorted(cell["inputs"]), cell["outputs"], cell["storage"])
    twins = [other for other in allowed
             if (sorted(facts[other]["inputs"]), facts[other]["outputs"], facts[other]["storage"]) == signature]
    if twins:
        # the same footprint first, then the flow's register flavour
        choice = min(twins, key=lambda other: (facts[other]["area"] != cell["area"], not other.endswith("_L"),
                                               facts[other]["area"], other))
        pins = cell["inputs"] + list(cell["outputs"])
        return [(choice, {pin: pin for pin in pins})]
    if not re.match(r"(AOI|OAI)\d", name):
        raise KitError(f"{name}: no allowed cell does the same")
    inverting_and = name.startswith("AOI")
    groups = pin_groups(cell["inputs"])
    parts, sizes, sources = [], [], []
    for pins in groups:
        if len(pins) >= 3:
            gate = find_gate(facts, allowed, len(pins), inverting_and, suffix)
            if gate is None:
                raise KitError(f"{name}: no allowed {'AND' if inverting_and else 'OR'} of {len(pins)} inputs")
            net = f":{len(parts) + 1}"
            gate_output = next(iter(facts[gate]["outputs"]))
            parts.append((gate, {**dict(zip(facts[gate]["inputs"], pins)), gate_output: net}))
            sizes.append(1)
            sources.append([net])
        else:
            sizes.append(len(pins))
            sources.append(pins)
    found = find_stack(facts, allowed, sizes, inverting_and, suffix)
    if found is None:
        raise KitError(f"{name}: no allowed cell takes its groups of {sizes}")
    stack, mapping, stack_output = found
    connections = {pin: sources[index][place] for (index, place), pin in mapping.items()}
    connections[stack_output] = next(iter(cell["outputs"]))
    parts.append((stack, connections))
    return parts


def replacement_table(facts, banned):
    allowed = sorted(name for name in facts if name not in banned)
    table = {}
    for name in sorted(facts):
        if name in banned:
            table[name] = replacement(name, facts, allowed)
    return table


def format_table(table):
    lines = []
    for name, parts in table.items():
        cells = [" ".join([cell] + [f"{pin}={net}" for pin, net in connections.items()]) for cell, connections in parts]
        lines.append(f"{name} " + " ; ".join(cells) + "\n")
    return "".join(lines)


def prepare(arguments):
    kit = platform()
    rules = arguments.rules or kit / "rcx_patterns.rules"
    liberty = arguments.liberty or kit / "lib" / "NLDM"
    layers = routing_layers(kit / "lef" / "asap7_tech_1x_201209.lef")
    scaled, counts = scale_rules(rules.read_text(), layers)
    estimate = scale_layer_rc((kit / "setRC.tcl").read_text())

    # banned cells from the kit's names and functions
    try:
        banned = check_cell_mix.banned_cells(liberty)
    except SystemExit as error:
        raise KitError(f"the banned cells could not be derived: {error}")
    derived, facts = derive_liberty(liberty, banned)
    table = replacement_table(facts, banned)

    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    for corner, files in derived.items():
        (folder / "lib" / corner).mkdir(parents=True, exist_ok=True)
        for name, text, _ in files:
            (folder / "lib" / corner / name).write_text(text)
    (folder / "replacements.txt").write_text(format_table(table))
    (folder / "layer_rc.tcl").write_text(estimate)
    (folder / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    (folder / "rcx_patterns.rules").write_text(scaled)
    print(f"{rules} scaled into {folder / 'rcx_patterns.rules'}")
    for layer, count in counts.items():
        print(f"  {layer}  x{CAPACITANCE_SCALE[layer]:.2f}  {count['terms']:5} terms in {count['tables']:3} tables")
    print(f"{len(banned)} banned cells in {folder / 'banned_cells.txt'}")
    for corner, files in derived.items():
        removed = sum(len(names) for _, _, names in files)
        print(f"  {corner}  {removed} cells taken out of {len(files)} Liberty files in {folder / 'lib' / corner}")
    print(f"{len(table)} replacements in {folder / 'replacements.txt'}")
    return 0


# timing of both kits
def read_run(folder):
    path = folder / "timing.txt"
    if not path.exists():
        raise KitError(f"{path} is missing")
    text = path.read_text()
    figures = {}
    for key, pattern in [("setup_ws", r"^worst slack max\s+(\S+)"), ("setup_tns", r"^tns max\s+(\S+)"),
                         ("hold_ws", r"^worst slack min\s+(\S+)"), ("hold_tns", r"^tns min\s+(\S+)"),
                         ("banned", r"^banned instances\s+(\d+)")]:
        match = re.search(pattern, text, re.M)
        if not match:
            raise KitError(f"{path} has no line for {key}")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise KitError(f"{path}: {match.group(0)!r} is no number")
    figures["masters"] = re.findall(r"^banned master\s+(\S+)\s+(\d+)", text, re.M)
    for side in ("setup", "hold"):
        paths = folder / f"{side}_paths.txt"
        if not paths.exists():
            raise KitError(f"{paths} is missing")
        match = re.search(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack", paths.read_text(), re.M | re.S)
        if not match:
            raise KitError(f"{paths} shows no path")
        figures[f"{side}_path"] = f"{match.group(1)} to {match.group(2)}, {float(match.group(3)):.1f} ps"
    return figures


def report(arguments):
    runs = {(rules, corner): read_run(arguments.folder / f"{rules}_{corner}") for rules, corner in RUNS}
    rows = [("setup slack at SS (ps)", "SS", "setup_ws"), ("setup TNS at SS (ps)", "SS", "setup_tns"),
            ("hold slack at SS (ps)", "SS", "hold_ws"), ("hold TNS at SS (ps)", "SS", "hold_tns"),
            ("setup slack at FF (ps)", "FF", "setup_ws"), ("hold slack at FF (ps)", "FF", "hold_ws"),
            ("hold TNS at FF (ps)", "FF", "hold_tns")]
    lines = [f"{'figure':24} {'installed kit':>14} {'updated kit':>14} {'change':>9}"]
    for label, corner, key in rows:
        before, after = runs[("installed", corner)][key], runs[("updated", corner)][key]
        lines.append(f"{label:24} {before:14.1f} {after:14.1f} {after - before:9.1f}")
    updated = runs[("updated", "SS")]
    lines.append(f"{'banned instances':24} {runs[('installed', 'SS')]['banned']:14.0f} {updated['banned']:14.0f}")
    for master, number in updated["masters"]:
        lines.append(f"  {master} x {number}")
    lines.append("")
    lines.append(f"worst setup path at SS, updated kit: {updated['setup_path']}")
    lines.append(f"worst hold path at FF, updated kit: {runs[('updated', 'FF')]['hold_path']}")

    # the updated kit against zero slack
    verdicts = [("setup at SS, updated kit", updated["setup_ws"] >= 0, f"{updated['setup_ws']:.1f} ps"),
                ("hold at SS, updated kit", updated["hold_ws"] >= 0, f"{updated['hold_ws']:.1f} ps"),
                ("hold at FF, updated kit", runs[("updated", "FF")]["hold_ws"] >= 0, f"{runs[('updated', 'FF')]['hold_ws']:.1f} ps"),
                ("banned instances", updated["banned"] == 0, f"{updated['banned']:.0f}")]
    lines.append("")
    for name, passed, figure in verdicts:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:26} {figure}")
    text = "\n".join(lines) + "\n"
    (arguments.folder / "summary.txt").write_text(text)
    print(text, end="")
    return 0 if all(passed for name, passed, figure in verdicts) else 1


def main():
    parser = argparse.ArgumentParser(description="Timing and cells of the block under the kit update.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="write the updated Liberty, rules, estimate values, banned cells and their replacements")
    step.add_argument("folder", type=Path)
    step.add_argument("--rules", type=Path, help="extraction rules in place of the kit's")
    step.add_argument("--liberty", type=Path, help="a folder of Liberty files in place of the kit's")
    step.set_defaults(run=prepare)
    step = steps.add_parser("report", help="compare the timing runs of both kits")
    step.add_argument("folder", type=Path)
    step.set_defaults(run=report)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (KitError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
