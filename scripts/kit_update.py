#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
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


def prepare(arguments):
    kit = platform()
    rules = arguments.rules or kit / "rcx_patterns.rules"
    layers = routing_layers(kit / "lef" / "asap7_tech_1x_201209.lef")
    scaled, counts = scale_rules(rules.read_text(), layers)
    estimate = scale_layer_rc((kit / "setRC.tcl").read_text())

    listing = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_cell_mix.py"), "--list-banned"],
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        raise KitError(f"the banned cells could not be derived: {listing.stderr.strip()}")

    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "rcx_patterns.rules").write_text(scaled)
    (folder / "layer_rc.tcl").write_text(estimate)
    (folder / "banned_cells.txt").write_text(listing.stdout)
    print(f"{rules} scaled into {folder / 'rcx_patterns.rules'}")
    for layer, count in counts.items():
        print(f"  {layer}  x{CAPACITANCE_SCALE[layer]:.2f}  {count['terms']:5} terms in {count['tables']:3} tables")
    print(f"{len(listing.stdout.split())} banned cells in {folder / 'banned_cells.txt'}")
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
    return 0


def main():
    parser = argparse.ArgumentParser(description="Timing and cells of the block under the kit update.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="write the updated rules, estimate values and banned cells")
    step.add_argument("folder", type=Path)
    step.add_argument("--rules", type=Path, help="extraction rules in place of the kit's")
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
