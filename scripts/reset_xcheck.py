#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from sim_support import (SimulationError, Netlist, cell_models, declaration, macro_models,
                         run_simulation, simulator_template)

CONTROL_OUTPUTS = ["enq0_ready", "enq1_ready", "enq0_cell_valid", "enq1_cell_valid", "deq0_ready",
                   "deq1_ready", "evt0_valid", "evt1_valid", "rsp0_valid", "rsp1_valid", "csr_ack",
                   "csr_error"]

# reg_clk edges fall between core_clk edges, so that no crossing races in a zero-delay run
REGISTER_OFFSET_NS = 0.3


def rtl_ports(path, top):
    text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        raise SimulationError(f"{path}: no header of module {top}")
    header = re.sub(r"#\s*\(.*?\)\s*\(", "(", header.group(0), count=1, flags=re.S)
    ports = {}
    declarations = re.findall(r"\b(?:input|output|inout)\b[^,;)]*", header)
    for text in declarations:
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*", text)
        if not match:
            raise SimulationError(f"{path}: cannot read the port '{text.strip()}'")
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, (int(msb), int(lsb)) if msb is not None else None)
    if not ports:
        raise SimulationError(f"{path}: no ports")
    return ports


def testbench(top, ports, outputs, reset_cycles, cycles, first_check, periods):
    lines = ["`timescale 1ns/1ps", "", "module reset_xcheck_tb;", "",
             f"  localparam int OUTPUTS = {len(outputs)};",
             f"  localparam int RESET_CYCLES = {reset_cycles};",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam int FIRST_CHECK = {first_check};", "",
             "  logic core_clk = 1'b0;",
             "  logic reg_clk = 1'b0;",
             "  logic core_rst_n = 1'b0;",
             "  logic reg_rst_n = 1'b0;",
             f"  always #{periods['core_clk'] / 2} core_clk = ~core_clk;",
             "  initial begin",
             f"    #{REGISTER_OFFSET_NS};",
             f"    forever #{periods['reg_clk'] / 2} reg_clk = ~reg_clk;",
             "  end", ""]
    driven = {"core_clk", "reg_clk", "core_rst_n", "reg_rst_n"}
    connections = []
    for name, (direction, size) in ports.items():
        connections.append(f".{name}({name})")
        if name in driven:
            continue
        if direction == "input":
            lines.append(f"  logic {declaration(name, size)} = '0;")
        else:
            lines.append(f"  wire {declaration(name, size)};")
    lines += ["", f"  {top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    names = ", ".join(f'"{name}"' for name in outputs)
    lines += [f"  string names [OUTPUTS] = '{{{names}}};",
              "  logic unknown [OUTPUTS];",
              "  logic value [OUTPUTS];",
              "  int last_unknown [OUTPUTS];",
              "  int failures [OUTPUTS];",
              "  int first_failure [OUTPUTS];",
              "  int first_high [OUTPUTS];",
              "  int failed;", "",
              "  initial begin",
              "    for (int o = 0; o < OUTPUTS; o++) begin",
              "      last_unknown[o] = -RESET_CYCLES - 1;",
              "      first_high[o] = CYCLES + 1;",
              "      first_failure[o] = CYCLES + 1;",
              "    end",
              "    for (int cycle = -RESET_CYCLES; cycle <= CYCLES; cycle++) begin",
              "      @(negedge core_clk);",
              "      if (cycle == 0) begin",
              "        core_rst_n = 1'b1;",
              "        reg_rst_n = 1'b1;",
              "      end"]
    for index, name in enumerate(outputs):
        lines += [f"      unknown[{index}] = $isunknown({name});",
                  f"      value[{index}] = {name} === 1'b1;"]
    lines += ["      for (int o = 0; o < OUTPUTS; o++) begin",
              "        if (unknown[o]) last_unknown[o] = cycle;",
              "        if (unknown[o] && cycle >= FIRST_CHECK) begin",
              "          failures[o]++;",
              "          if (first_failure[o] > CYCLES) first_failure[o] = cycle;",
              "        end",
              "        if (value[o] && cycle >= 0 && first_high[o] > CYCLES) first_high[o] = cycle;",
              "      end",
              "    end"]
    lines += ["    for (int o = 0; o < OUTPUTS; o++) begin",
              "      $display(\"output %s unknown %0d first_unknown %0d known_from %0d first_high %0d\", names[o], failures[o], first_failure[o], last_unknown[o] + 1, first_high[o]);",
              "      if (failures[o] != 0) failed++;",
              "    end",
              "    if (failed != 0) $error(\"%0d outputs are unknown after reset\", failed);",
              "    $display(\"xcheck done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="check that the control outputs leave X after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path)
    source.add_argument("--rtl", type=Path, metavar="DESIGN_JSON")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=Path(__file__).resolve().parent.parent / "design.json",
                        help="clock periods")
    parser.add_argument("--output", action="append", default=None)
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--first-check", type=int, default=0)
    parser.add_argument("--models", type=Path, action="append", default=[])
    parser.add_argument("--simulator")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    outputs = arguments.output or CONTROL_OUTPUTS
    work = arguments.work.resolve()

    try:
        clocks = json.loads(arguments.design.read_text())["clocks"]
        periods = {clock["port"]: float(clock["period_ns"]) for clock in clocks}
        if not {"core_clk", "reg_clk"} <= set(periods):
            raise SimulationError(f"{arguments.design} gives no period for core_clk and reg_clk")
        template = simulator_template(arguments.simulator)
        if arguments.netlist:
            netlist = Netlist(arguments.netlist)
            top, ports = netlist.top, netlist.ports
            files = cell_models(netlist.flavours(), work) + macro_models(netlist.macros(), arguments.models) + [arguments.netlist]
        else:
            design = json.loads(arguments.rtl.read_text())
            base = arguments.rtl.resolve().parent
            top = design["top"]
            sources = [base / name for name in design["files"]]
            top_file = next((path for path in sources if path.stem == top), None)
            if top_file is None:
                raise SimulationError(f"no file {top}.sv among the design's files")
            ports = rtl_ports(top_file, top)
            flavours = {flavour for path in sources for flavour in re.findall(r"\w+_ASAP7_75t_(\w+)\b", path.read_text())}
            files = cell_models(flavours, work) + macro_models(design.get("macros", []), arguments.models) + sources
    except (OSError, KeyError, ValueError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1

    problems = []
    for name in ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n"]:
        if name not in ports or ports[name][0] != "input":
            problems.append(f"{top} has no input {name}")
    for name in outputs:
        if name not in ports or ports[name][0] != "output":
            problems.append(f"{top} has no output {name}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_xcheck_tb.sv"
    bench.write_text(testbench(top, ports, outputs, arguments.reset_cycles, arguments.cycles, arguments.first_check, periods))
    try:
        status, log, seconds, log_path = run_simulation(template, "reset_xcheck_tb", files + [bench], work,
                                                        "reset_xcheck", arguments.timeout)
    except (OSError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1

    results = {}
    for match in re.finditer(r"^output (\S+) unknown (\d+) first_unknown (\d+) known_from (-?\d+) first_high (\d+)", log, re.M):
        results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])

    print(f"reset low for {arguments.reset_cycles} core cycles, checked from cycle {arguments.first_check} "
          f"to {arguments.cycles} after the release")
    print(f"{'output':<16} {'known from':>10} {'first high':>10} {'unknown':>7} {'first X':>7}  result")
    failed = 0
    for name in outputs:
        if name not in results:
            print(f"{name:<16} {'-':>10} {'-':>10} {'-':>7} {'-':>7}  FAIL (no result)")
            failed += 1
            continue
        unknown, first_unknown, known_from, first_high = results[name]
        high = str(first_high) if first_high <= arguments.cycles else "never"
        verdict = "ok" if unknown == 0 else "FAIL"
        failed += unknown != 0
        first = str(first_unknown) if unknown else "-"
        print(f"{name:<16} {known_from:>10} {high:>10} {unknown:>7} {first:>7}  {verdict}")

    print(f"simulation {seconds:.0f} s, log {log_path}")
    if not re.search(r"^xcheck done", log, re.M):
        print(f"FAIL  the simulation ended early with status {status}")
        return 1
    if status != 0 and not failed:
        print(f"FAIL  the simulator exited with status {status}")
        return 1
    if failed:
        print(f"FAIL  {failed} of {len(outputs)} control outputs")
        return 1
    print(f"PASS  {len(outputs)} control outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
