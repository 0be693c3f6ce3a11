#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from sim_support import (SimulationError, Netlist, cell_models, declaration, macro_models,
                         run_simulation, simulator_template)

SHIFT_PERIOD_NS = 10
RESET_CYCLES = 4
TAIL_CYCLES = 8


def kind(cell):
    base = cell.split("_ASAP7_75t_")[0]
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    return None


OUTPUT_PIN = {"buffer": "Y", "inverter": "Y", "flop": "QN", "latch": "Q"}
INPUT_PIN = {"buffer": "A", "inverter": "A", "flop": "SI", "latch": "D"}


# chain list
def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\S+)\s+length\s+(\d+)\s*", line)
        if header:
            chains.append({"chain": int(header.group(1)), "scan_in": header.group(2),
                           "scan_out": header.group(3), "length": int(header.group(4)), "members": []})
        elif line[:1].isspace() and chains and len(line.split()) == 1:
            chains[-1]["members"].append(line.strip().replace("\\", ""))
        else:
            raise SimulationError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise SimulationError(f"{path}: no chains")
    return chains


# chains as the netlist wires them
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            role = kind(cell)
            if role and INPUT_PIN[role] in pins:
                self.loads.setdefault(pins[INPUT_PIN[role]], []).append((name, role))
        for target, source in netlist.assigns:
            self.loads.setdefault(source, []).append((target, "assign"))

    def next_stages(self, net, scan_outputs):
        ends = []
        seen = {net}
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, inverters = pending.pop()
            if net in scan_outputs:
                ends.append(("port", net, inversions, inverters))
            for name, role in self.loads.get(net, []):
                if role in ("flop", "latch"):
                    ends.append((role, name, inversions, inverters))
                    continue
                output = name if role == "assign" else self.netlist.instances[name][1].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    step = 1 if role == "inverter" else 0
                    pending.append((output, inversions ^ step, inverters + step))
        return ends

    def trace(self, scan_in, scan_outputs):
        members, problems = [], []
        inversions, inverters, flops = 0, 0, 0
        net = scan_in
        while True:
            ends = self.next_stages(net, scan_outputs)
            if len(ends) != 1:
                where = members[-1] if members else scan_in
                found = ", ".join(f"{role} {name}" for role, name, _, _ in ends) or "nothing"
                problems.append(f"after {where} the chain reaches {found}")
                return members, flops, inversions, inverters, problems, None
            role, name, parity, count = ends[0]
            inversions ^= parity
            inverters += count
            if role == "port":
                return members, flops, inversions, inverters, problems, name
            if name in members:
                problems.append(f"the chain loops at {name}")
                return members, flops, inversions, inverters, problems, None
            members.append(name)
            if role == "flop":
                flops += 1
                inversions ^= 1
            net = self.netlist.instances[name][1].get(OUTPUT_PIN[role])
            if net is None:
                problems.append(f"{name} drives nothing")
                return members, flops, inversions, inverters, problems, None


def compare(listed, traced):
    for index, (expected, found) in enumerate(zip(listed, traced)):
        if expected != found:
            return f"stage {index} is {found} in the netlist, {expected} in the list"
    if len(listed) != len(traced):
        return f"{len(traced)} stages in the netlist, {len(listed)} in the list"
    return None


# patterns
def pattern(chain, seed):
    bits = [0, 0, 1, 1] * 4
    walking = [0] * 16
    walking[chain % 16] = 1
    draw = random.Random(seed * 1000 + chain)
    return bits + walking + [draw.randint(0, 1) for _ in range(32)]


def literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def testbench(netlist, chains, clocks, resets, enable):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    count = len(chains)
    width = len(chains[0]["pattern"])
    cycles = max(chain["length"] for chain in chains) + width + TAIL_CYCLES
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int CYCLES = {cycles};",
              f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
              f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain['invert']) for chain in chains)}}};",
              f"  localparam logic [{width - 1}:0] PATTERN [CHAINS] = '{{{', '.join(literal(chain['pattern']) for chain in chains)}}};",
              "",
              "  logic clock = 1'b0;",
              "  logic reset_n = 1'b0;",
              f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;", ""]

    connections = []
    for name, (direction, size) in netlist.ports.items():
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in resets:
            connections.append(f".{name}(reset_n)")
        elif name == enable:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            lines.append(f"  logic {declaration(name, size)} = '0;")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire {declaration(name, size)};")
            connections.append(f".{name}({name})")
    lines += ["", f"  {netlist.top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    lines += ["  logic observed [CHAINS];",
              "  int checked [CHAINS];",
              "  int mismatches [CHAINS];",
              "  int unknown [CHAINS];",
              "  int first [CHAINS];",
              "  int failed;", "",
              "  initial begin",
              f"    repeat ({RESET_CYCLES}) @(negedge clock);",
              "    reset_n = 1'b1;",
              "    for (int c = 0; c < CHAINS; c++) first[c] = -1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clock);"]
    lines += [f"      observed[{index}] = {chain['scan_out']};" for index, chain in enumerate(chains)]
    lines += ["      for (int c = 0; c < CHAINS; c++) begin",
              "        int position;",
              "        logic expected;",
              "        position = cycle - LENGTH[c];",
              "        if (position < 0) continue;",
              "        expected = (position < $bits(PATTERN[c]) ? PATTERN[c][position] : 1'b0) ^ INVERT[c];",
              "        checked[c]++;",
              "        if ($isunknown(observed[c])) unknown[c]++;",
              "        if (observed[c] !== expected) begin",
              "          mismatches[c]++;",
              "          if (first[c] < 0) first[c] = cycle;",
              "        end",
              "      end",
              "      if (cycle < $bits(PATTERN[0])) begin"]
    lines += [f"        {chain['scan_in']} = PATTERN[{index}][cycle];" for index, chain in enumerate(chains)]
    lines += ["      end else begin"]
    lines += [f"        {chain['scan_in']} = 1'b0;" for chain in chains]
    lines += ["      end",
              "    end",
              "    for (int c = 0; c < CHAINS; c++) begin",
              "      $display(\"flush %0d checked %0d mismatches %0d unknown %0d first %0d\", c, checked[c], mismatches[c], unknown[c], first[c]);",
              "      if (mismatches[c] != 0) failed++;",
              "    end",
              "    if (failed != 0) $error(\"scan flush failed on %0d chains\", failed);",
              "    $display(\"flush done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--reset", action="append", default=None)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["core_clk", "reg_clk"]
    resets = arguments.reset or ["core_rst_n", "reg_rst_n"]

    try:
        netlist = Netlist(arguments.netlist)
        chains = read_chains(arguments.chains)
        template = simulator_template(arguments.simulator)
    except (OSError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    for name in clocks + resets + [arguments.enable]:
        if name not in netlist.ports:
            failures.append(f"no port {name} in {netlist.top}")

    # structure
    scan_outputs = {chain["scan_out"] for chain in chains}
    tracer = Tracer(netlist)
    on_chains = set()
    for chain in chains:
        members, flops, inversions, inverters, problems, end = tracer.trace(chain["scan_in"], scan_outputs)
        if end is not None and end != chain["scan_out"]:
            problems.append(f"the chain ends at {end}, not {chain['scan_out']}")
        difference = compare(chain["members"], members)
        if difference:
            problems.append(difference)
        listed_flops = sum(1 for name in chain["members"]
                           if name in netlist.instances and kind(netlist.instances[name][0]) == "flop")
        unknown_names = [name for name in chain["members"] if name not in netlist.instances]
        if unknown_names:
            problems.append(f"{len(unknown_names)} listed stages are not in the netlist, such as {unknown_names[0]}")
        if listed_flops != chain["length"]:
            problems.append(f"the list gives length {chain['length']} for {listed_flops} scan flops")
        on_chains.update(members)

        # without a complete trace the listed flops alone set the polarity
        chain["invert"] = inversions if end is not None else listed_flops % 2
        chain["traced"] = flops
        chain["inverters"] = inverters
        chain["problems"] = problems
        chain["pattern"] = pattern(chain["chain"], arguments.seed)
    for chain in chains:
        if chain["scan_in"].split("[")[0] not in netlist.ports or chain["scan_out"].split("[")[0] not in netlist.ports:
            failures.append(f"chain {chain['chain']} names a port that {netlist.top} does not have")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    # simulation
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_flush_tb.sv"
    bench.write_text(testbench(netlist, chains, clocks, resets, arguments.enable))
    try:
        files = cell_models(netlist.flavours(), work) + macro_models(netlist.macros())
        files += [arguments.netlist, bench]
        status, log, seconds, log_path = run_simulation(template, "scan_flush_tb", files, work, "scan_flush", arguments.timeout)
    except (OSError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1

    results = {}
    for match in re.finditer(r"^flush (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)", log, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])

    print(f"{'chain':>5} {'length':>6} {'traced':>6} {'inverters':>9} {'polarity':>8} {'checked':>7} {'mismatches':>10} {'unknown':>7}  result")
    failed = 0
    for index, chain in enumerate(chains):
        checked, mismatches, unknown, first = results.get(index, (0, 0, 0, -1))
        polarity = "inverted" if chain["invert"] else "true"
        problems = list(chain["problems"])
        if index not in results:
            problems.append("no result from the testbench")
        elif checked == 0:
            problems.append("nothing was checked")
        elif mismatches:
            problems.append(f"{mismatches} of {checked} cycles differ from cycle {first} on ({unknown} unknown)")
        verdict = "ok" if not problems else "FAIL"
        failed += bool(problems)
        print(f"{chain['chain']:>5} {chain['length']:>6} {chain['traced']:>6} {chain['inverters']:>9} {polarity:>8} "
              f"{checked:>7} {mismatches:>10} {unknown:>7}  {verdict}")
        for problem in problems:
            print(f"      chain {chain['chain']}: {problem}")

    # a spare flop drives nothing, so it is kept out of the chains and out of this count
    loaded = {source for _, source in netlist.assigns} | set(netlist.ports)
    for cell, pins in netlist.instances.values():
        role = kind(cell)
        loaded.update(net for pin, net in pins.items() if role != "flop" or pin not in ("Q", "QN"))
    loose = []
    spares = []
    for name, (cell, pins) in netlist.instances.items():
        if kind(cell) != "flop" or name in on_chains:
            continue
        nets = [pins.get(pin) for pin in ("Q", "QN") if pins.get(pin)]
        if any(net in loaded or net.split("[")[0] in netlist.ports for net in nets):
            loose.append(name)
        else:
            spares.append(name)
    if spares:
        print(f"note: {len(spares)} scan flops drive nothing and are left off the chains as spares, such as {spares[0]}")
    if loose:
        print(f"FAIL  {len(loose)} scan flops are on no chain, such as {loose[0]}")
        failed += 1

    print(f"simulation {seconds:.0f} s, log {log_path}")
    if not re.search(r"^flush done", log, re.M):
        print(f"FAIL  the simulation ended early with status {status}")
        return 1
    if status != 0 and not failed:
        print(f"FAIL  the simulator exited with status {status}")
        return 1
    if failed:
        print("FAIL  scan flush")
        return 1
    print(f"PASS  {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
