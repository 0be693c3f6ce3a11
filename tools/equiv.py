#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def libraries():
    folder = Path(os.environ["FLOW_HOME"]).resolve() / "platforms" / "asap7" / "lib" / "NLDM"
    cells = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            cells += sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        cells.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    macros = [folder / f"{name}.lib" for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")]
    return cells + macros


# ports that only the layout drives
def without_outputs(text, names):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for name in names:
        header = re.sub(rf",\s*\b{name}\b(?=\s*$)|\b{name}\b\s*,\s*", "", header)
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{name}\s*;", rf"\1wire\2 {name};", body, flags=re.M)
        if count != 1:
            sys.exit(f"error: the netlist has no output {name}")
    return header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="working folder, made anew")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True, help="inner stages of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, as NAME=VALUE")
    parser.add_argument("--added-output", action="append", default=[], help="output that only the netlist drives")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=900, help="wall seconds")
    parser.add_argument("rtl", nargs="+", type=Path)
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    folder = arguments.folder.resolve()
    inputs = folder / "in"
    shutil.rmtree(folder, ignore_errors=True)
    inputs.mkdir(parents=True)

    try:
        shutil.copytree(arguments.stages.resolve(), inputs / "stages", copy_function=os.link)
    except OSError:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(arguments.stages.resolve(), inputs / "stages")

    netlist = without_outputs(arguments.netlist.read_text(), arguments.added_output)
    (inputs / "netlist.v").write_text(netlist)

    # reference
    command = ["gatesyn", "ref", "--top", arguments.top, "--threads", str(arguments.threads)]
    for library in libraries():
        command += ["--lib", str(library)]
    for name in arguments.added_output:
        command += ["--remove-port", name]
    command += ["--findings", str(inputs / "reference.findings"), "-o", str(inputs / "reference.v")]
    command += [str(path.resolve()) for path in arguments.rtl]
    print(" ".join(command[:2]), "...", flush=True)
    if subprocess.run(command).returncode != 0:
        sys.exit("error: the reference was not written")

    # Where the reference reads x (an index past the end of an array, say), synthesis took any
    # value, so such an x is a don't-care.
    findings = (inputs / "reference.findings").read_text().splitlines()
    open_values = any(line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries())}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]

    # several clocks, so pulses on clocks and resets go unchecked
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    if arguments.hold:
        holds = ", ".join(hold.replace("=", ": ") for hold in arguments.hold)
        job.append(f"constants: {{{holds}}}")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    print("eqcheck --config job.yaml in", folder, flush=True)
    return subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder).returncode


if __name__ == "__main__":
    sys.exit(main())
