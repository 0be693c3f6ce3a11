#!/usr/bin/env python3
"""Hold a netlist or placed DEF to the Vt mix and to the later kit update's bans.

The banned cells are derived from the installed ASAP7 Liberty: AOI and OAI cells with a
group of three or more inputs in one stack, and single-drive SLVT flip-flops.
"""

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.28
STACK_LIMIT = 0.01
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def liberty_folder():
    root = os.environ.get("FLOW_HOME")
    if not root:
        sys.exit("error: FLOW_HOME is not set, so the kit's Liberty cannot be found")
    return Path(root) / "platforms" / "asap7" / "lib" / "NLDM"


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells_of(text):
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def vt_of(cell):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", cell)
    return VT_SUFFIX.get(match.group(1)) if match else None


# liberty boolean functions
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: not inner(values)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function: {expression}")
            result = inner
        elif re.match(r"[A-Za-z_]\w*$", token):
            result = lambda values, name=token: values[name]
        else:
            raise ValueError(f"unexpected '{token}' in function: {expression}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and (peek() in "*&!(" or re.match(r"[A-Za-z_]", peek())):
            if peek() in "*&":
                take()
            terms.append(primary())
        return lambda values: all(term(values) for term in terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return lambda values: sum(bool(term(values)) for term in terms) % 2 == 1

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda values: any(term(values) for term in terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in function: {expression}")
    return result


def stack_groups(cell, body):
    """Input groups of an AOI or OAI cell, checked against its Liberty function."""
    inputs = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input", body)
    outputs = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
    if len(outputs) != 1:
        raise ValueError(f"{cell}: expected one output with a function")
    groups = {}
    for pin in inputs:
        groups.setdefault(re.match(r"[A-Za-z]+", pin).group(0), []).append(pin)
    function = parse_function(outputs[0][1])
    inverting_and = cell.startswith("AOI")
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if inverting_and:
            expected = not any(all(values[p] for p in pins) for pins in groups.values())
        else:
            expected = not all(any(values[p] for p in pins) for pins in groups.values())
        if bool(function(values)) != expected:
            raise ValueError(f"{cell}: its function is not an {'AOI' if inverting_and else 'OAI'} of groups {groups}")
    return [len(pins) for pins in groups.values()]


def banned_cells(folder):
    banned = set()
    for path in sorted(folder.glob("asap7sc7p5t_[AO][OA]_*_SS_nldm_*.lib*")):
        for cell, body in cells_of(read_text(path)):
            if re.match(r"(AOI|OAI)\d", cell) and max(stack_groups(cell, body)) >= 3:
                banned.add(cell)
    for path in sorted(folder.glob("asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib")):
        for cell, body in cells_of(read_text(path)):
            if re.search(r"\bff\s*\(", body) and re.search(r"x1_ASAP7", cell):
                banned.add(cell)
    if not any(cell.startswith(("AOI", "OAI")) for cell in banned):
        sys.exit(f"error: no AOI or OAI cell with a three-input stack found in {folder}")
    if not any(vt_of(cell) == "SLVT" for cell in banned):
        sys.exit(f"error: no single-drive SLVT flip-flop found in {folder}")
    return banned


# instances of the design
def instances(path):
    text = read_text(path)
    if path.suffix in (".def", ".gz") and "COMPONENTS" in text:
        section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
        return [m.group(1) for m in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section, re.M)]
    found = []
    for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if statement.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.append(statement.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", type=Path, help="synthesized Verilog or placed DEF")
    parser.add_argument("--list-banned", action="store_true", help="print the banned cells, one a line")
    parser.add_argument("--banned", type=Path, help="a list printed by --list-banned, in place of the kit")
    arguments = parser.parse_args()

    if arguments.banned:
        banned = set(arguments.banned.read_text().split())
        if not banned:
            sys.exit(f"error: {arguments.banned} lists no cell")
    else:
        banned = banned_cells(liberty_folder())
    if arguments.list_banned:
        print("\n".join(sorted(banned)))
        return 0
    if arguments.design is None:
        parser.error("name a netlist or DEF")

    masters = [m for m in instances(arguments.design) if vt_of(m) and not PHYSICAL.match(m)]
    if not masters:
        print(f"FAIL: no standard cell found in {arguments.design}")
        return 1
    counts = Counter(vt_of(m) for m in masters)
    stacks = sum(1 for m in masters if m in banned and m.startswith(("AOI", "OAI")))
    slow_flops = Counter(m for m in masters if m in banned and vt_of(m) == "SLVT")
    total = len(masters)

    rows = [
        ("SLVT share", f"{counts['SLVT'] / total:.2%}", f"<= {SLVT_LIMIT:.0%}", counts["SLVT"] <= SLVT_LIMIT * total),
        ("three-stack AOI/OAI", f"{stacks / total:.2%} ({stacks})", f"<= {STACK_LIMIT:.0%}", stacks <= STACK_LIMIT * total),
        ("x1 SLVT flops", str(sum(slow_flops.values())), "0", not slow_flops),
    ]
    print(f"{arguments.design}: {total} standard cells, " + ", ".join(f"{vt} {n}" for vt, n in sorted(counts.items())))
    for name, figure, limit, passed in rows:
        print(f"{'pass' if passed else 'FAIL'}  {name:22} {figure:>14}  {limit}")
    for cell, number in sorted(slow_flops.items()):
        print(f"      {cell} x {number}")
    return 0 if all(row[3] for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
