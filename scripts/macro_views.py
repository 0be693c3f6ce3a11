#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"]
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


class ViewError(Exception):
    pass


# liberty syntax
def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"unreadable text at offset {position}: {text[position:position + 20]!r}")
        position = match.end()
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield match.start(), match.end(), token
    if position != len(text):
        raise ViewError(f"unreadable text at offset {position}")


class Group:
    def __init__(self, kind, arguments, start):
        self.kind, self.arguments, self.start, self.end = kind, arguments, start, None
        self.attributes, self.groups = [], []

    def shape(self, dropped=()):
        """Everything the group states, with the dropped groups and attributes left out."""
        return (self.kind, tuple(self.arguments),
                tuple((name, value, start is None) for name, value, start, end in self.attributes if name not in dropped),
                tuple(group.shape(dropped) for group in self.groups if group.kind not in dropped))

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def parse(text):
    """The library group; attributes keep their text span, so that they can be cut out exactly."""
    stream = list(tokens(text))
    stack, root, index = [], None, 0
    while index < len(stream):
        start, end, token = stream[index]
        if token == "}":
            if not stack:
                raise ViewError(f"unbalanced '}}' at offset {start}")
            stack.pop().end = end
            index += 1
            if index < len(stream) and stream[index][2] == ";":
                index += 1
            continue
        name = token
        following = stream[index + 1][2] if index + 1 < len(stream) else None
        if following == ":":
            values, index = [], index + 2
            while index < len(stream) and stream[index][2] not in (";", "}"):
                values.append(stream[index][2])
                index += 1
            if not values:
                raise ViewError(f"attribute {name} has no value at offset {start}")
            finish = stream[index][1] if index < len(stream) and stream[index][2] == ";" else stream[index - 1][1]
            if index < len(stream) and stream[index][2] == ";":
                index += 1
            if not stack:
                raise ViewError(f"attribute {name} outside any group")
            stack[-1].attributes.append((name, " ".join(values), start, finish))
        elif following == "(":
            arguments, index = [], index + 2
            while index < len(stream) and stream[index][2] != ")":
                if stream[index][2] != ",":
                    arguments.append(stream[index][2])
                index += 1
            index += 1
            if index < len(stream) and stream[index][2] == "{":
                group = Group(name, arguments, start)
                if stack:
                    stack[-1].groups.append(group)
                elif root is None:
                    root = group
                else:
                    raise ViewError(f"a second library group at offset {start}")
                stack.append(group)
                index += 1
            else:
                if index < len(stream) and stream[index][2] == ";":
                    index += 1
                if not stack:
                    raise ViewError(f"statement {name} outside any group")
                stack[-1].attributes.append((name, " ".join(arguments), None, None))
        else:
            raise ViewError(f"unexpected {token!r} at offset {start}")
    if stack or root is None:
        raise ViewError("the file ends inside a group" if stack else "no library group found")
    return root


# power groups out
def strip_power(text):
    library = parse(text)
    spans, removed, owners = [], {name: 0 for name in POWER_GROUPS + POWER_ATTRIBUTES}, []
    for group in library.walk():
        if group.kind == "library":
            continue
        for sub in group.groups:
            if sub.kind in POWER_GROUPS:
                spans.append((sub.start, sub.end))
                removed[sub.kind] += 1
                if group.arguments and group.arguments[0] not in owners:
                    owners.append(group.arguments[0])
        if group.kind == "cell":
            for name, value, start, end in group.attributes:
                if name in POWER_ATTRIBUTES:
                    spans.append((start, end))
                    removed[name] += 1
    if not any(removed[name] for name in POWER_GROUPS):
        raise ViewError("no internal_power or leakage_power group found")
    kept, position = [], 0
    for start, end in sorted(spans):
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        if text[line_start:start].strip() == "" and text[end:line_end if line_end >= 0 else len(text)].strip() == "":
            start, end = line_start, line_end + 1 if line_end >= 0 else len(text)
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), library, removed, owners


def interface(library):
    """(pin, direction) and (pin, related pin, timing type) of every cell."""
    pins, arcs = [], []
    for cell in (group for group in library.groups if group.kind == "cell"):
        for pin in cell.walk():
            if pin.kind not in ("pin", "bus", "bundle"):
                continue
            name = f"{cell.arguments[0]}/{pin.arguments[0]}"
            direction = dict((attribute[0], attribute[1]) for attribute in pin.attributes).get("direction")
            pins.append((name, direction))
            for timing in (group for group in pin.groups if group.kind == "timing"):
                values = dict((attribute[0], attribute[1]) for attribute in timing.attributes)
                arcs.append((name, values.get("related_pin"), values.get("timing_type", "combinational")))
    return sorted(pins), sorted(arcs)


# read back by the timer
def timer_view(path, cell):
    script = f"read_liberty {{{path}}}\nreport_lib_cell {cell}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name], capture_output=True, text=True)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr or f"Cell {cell}" not in result.stdout:
        raise ViewError(f"the timer could not read {path}: {(result.stdout + result.stderr).strip()[-300:]}")
    # warnings name the file and line, which the cut moves
    return [re.sub(r"^(Warning \d+: )\S+ line \d+, ", r"\1", line) for line in result.stdout.splitlines() if not line.startswith("File ")]


def make_view(source, target, timer=True):
    text = source.read_text()
    stripped, original, removed, owners = strip_power(text)
    copy = parse(stripped)
    dropped = POWER_GROUPS + POWER_ATTRIBUTES
    if copy.shape() != original.shape(dropped):
        raise ViewError("the copy differs from the kit's view in more than its power")
    if interface(copy) != interface(original):
        raise ViewError("the copy's pins or arcs differ from the kit's view")
    left = [group.kind for group in copy.walk() if group.kind in POWER_GROUPS]
    left += [name for group in copy.walk() if group.kind == "cell" for name, *_ in group.attributes if name in POWER_ATTRIBUTES]
    if left:
        raise ViewError(f"power left in the copy: {', '.join(sorted(set(left)))}")
    target.write_text(stripped)
    cells = [group.arguments[0] for group in copy.groups if group.kind == "cell"]
    if timer:
        for cell in cells:
            if timer_view(target, cell) != timer_view(source, cell):
                raise ViewError(f"the timer reads {cell} differently from the kit's view")
    pins, arcs = interface(copy)
    return removed, owners, len(pins), len(arcs)


def main():
    parser = argparse.ArgumentParser(description="Copies of the memories' Liberty views without their power.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--lib", type=Path, action="append", help="a Liberty file in place of the kit's memories")
    parser.add_argument("--no-timer", action="store_true", help="leave out the read-back by the timer")
    arguments = parser.parse_args()

    if arguments.lib:
        sources = arguments.lib
    else:
        if not os.environ.get("FLOW_HOME"):
            print("error: FLOW_HOME is not set, so the kit cannot be found", file=sys.stderr)
            return 2
        sources = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM" / f"{name}.lib" for name in MACROS]
    if not arguments.no_timer and not shutil.which("sta"):
        print("error: the timer (sta) is not on PATH", file=sys.stderr)
        return 2

    arguments.folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for source in sources:
        target = arguments.folder / source.name
        try:
            removed, owners, pins, arcs = make_view(source, target, not arguments.no_timer)
        except (ViewError, OSError) as error:
            print(f"error: {source}: {error}", file=sys.stderr)
            target.unlink(missing_ok=True)
            failed = True
            continue
        counts = ", ".join(f"{number} {name}" for name, number in removed.items())
        print(f"{target}: removed {counts} (on {', '.join(owners)}); kept {pins} pins and {arcs} timing arcs")
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
