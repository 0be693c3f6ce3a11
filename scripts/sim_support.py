import os
import re
import shlex
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_SUFFIX = "_ASAP7_75t_R"


class SimulationError(Exception):
    pass


# simulator command line
# The template lives in tools/tools.mk with {top} and {files} left for the caller, so that
# nothing here depends on which simulator runs.
def simulator_template(given=None):
    if given:
        return given
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", str(ROOT), "-f", "tools/tools.mk",
         "--eval", "print-simulate: ; @printf '%s\\n' '$(simulate)'", "print-simulate"],
        capture_output=True, text=True)
    template = result.stdout.strip()
    if result.returncode != 0 or not template:
        raise SimulationError("no simulator command in tools/tools.mk (variable 'simulate')")
    return template


def run_simulation(template, top, files, work, name, timeout):
    work.mkdir(parents=True, exist_ok=True)
    listing = work / f"{name}.f"
    listing.write_text("".join(f"{Path(f).resolve()}\n" for f in files))
    missing = [str(f) for f in files if not Path(f).is_file()]
    if missing:
        raise SimulationError(f"missing source files: {' '.join(missing)}")
    command = template.format(top=top, files=shlex.quote(str(listing)))
    log = work / f"{name}.log"
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, shell=True, cwd=work, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"simulation stopped after {timeout} s, see {log}")
    return result.returncode, log.read_text(errors="replace"), time.monotonic() - start, log


# kit models
def kit_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog"
    if not folder.is_dir():
        raise SimulationError(f"no kit models in {folder}")
    return folder


def cell_models(suffixes, work):
    # The kit models only the R flavour. Every flavour has the same function, so each
    # flavour the netlist uses gets a renamed copy. The UDPs are guarded by the kit's own
    # ifdefs and are read once.
    source = kit_folder() / "stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*.v"))
    if not originals or not (source / "empty.v").is_file():
        raise SimulationError(f"kit cell models incomplete in {source}")
    originals.append(source / "empty.v")
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for suffix in sorted(suffixes):
        for path in originals:
            target = folder / f"{path.stem}_{suffix}.v"
            text = re.sub(rf"{KIT_SUFFIX}\b", f"_ASAP7_75t_{suffix}", path.read_text())
            target.write_text(text)
            files.append(target)
    return files


def macro_models(names, folders=()):
    files = []
    for name in sorted(names):
        candidates = [Path(folder) / f"{name}.v" for folder in folders]
        candidates += [ROOT / "model" / f"{name}.v", kit_folder() / f"{name}.v"]
        found = next((path for path in candidates if path.is_file()), None)
        if found is None:
            raise SimulationError(f"no simulation model for {name}")
        files.append(found)
    return files


# netlists
def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = list(re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S))
        if not modules:
            raise SimulationError(f"{path}: no module")
        match = modules[-1]
        self.top = match.group(1)
        self.ports = {}
        self.instances = {}
        self.assigns = []
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if statement:
                self.read_statement(path, statement)

    def read_statement(self, path, statement):
        port = re.fullmatch(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", statement, re.S)
        if port:
            kind, msb, lsb, names = port.groups()
            if kind != "wire":
                for name in names.split(","):
                    width = (int(msb), int(lsb)) if msb is not None else None
                    self.ports[net_name(name)] = (kind, width)
            return
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if assign:
            self.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            return
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise SimulationError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        self.instances[net_name(name)] = (cell, pins)

    def cells(self):
        return {cell for cell, _ in self.instances.values()}

    def flavours(self):
        return {match.group(1) for cell in self.cells() for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match}

    def macros(self):
        return {cell for cell in self.cells() if "_ASAP7_75t_" not in cell}


def declaration(name, width):
    return f"[{width[0]}:{width[1]}] {name}" if width else name
