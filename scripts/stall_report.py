import argparse
import re
import sys
from pathlib import Path

from seed_sweep import ROOT, bench_files, build_bench, seed_list, sweep
from sim_support import SimulationError

PROBE = ROOT / "tb" / "qm_stall_probe.sv"
CAUSES = ["release", "open", "row", "miss", "order", "idle", "other"]
RUNS = ["+test=workload", "+test=shallow"]


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", text, re.M)}


def stall_window(text):
    match = re.search(r"^STALL window 0 (.*)$", text, re.M)
    if not match:
        return None
    words = match.group(1).split()
    return {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}


def table(title, rows):
    heads = ["seed", "enq", "deq", "shallow", "cycles", "short"] + CAUSES
    print(title)
    print(" ".join(f"{head:>7}" for head in heads))
    for row in rows:
        print(" ".join(f"{value:>7.3f}" if isinstance(value, float) else f"{value:>7}" for value in row))


def main():
    parser = argparse.ArgumentParser(description="stall causes of the workload and shallow runs, by seed")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--seeds", default="1-16")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "stall_report")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build-threads", type=int, default=4)
    parser.add_argument("--bench", type=Path, help="a bench already built with the probe, run instead of building one")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    try:
        seeds = seed_list(arguments.seeds)
        top, files, _, _, period = bench_files(arguments.design, work)
        binary = arguments.bench or build_bench(arguments.verilator, top, files + [PROBE], work / "bench",
                                                arguments.build_threads)
    except (OSError, KeyError, ValueError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1
    results = sweep(binary, work / "logs", arguments.jobs, RUNS, seeds, period, 300)

    logs = {name: log.read_text(errors="replace") if log.is_file() else "" for name, _, _, log in results}
    failed = [(name, reason) for name, reason, _, _ in results if reason]
    rows = {"workload": [], "shallow": []}
    for seed in seeds:
        workload = logs[f"test=workload,seed={seed}"]
        shallow = logs[f"test=shallow,seed={seed}"]
        rates = [figures(workload).get("enqueue_cells_per_cycle"), figures(workload).get("dequeue_cells_per_cycle"),
                 figures(shallow).get("shallow_dequeue_cells_per_cycle")]
        rates = ["-" if rate is None else rate for rate in rates]
        for run, text in [("workload", workload), ("shallow", shallow)]:
            window = stall_window(text)
            if window is None:
                failed.append((f"test={run},seed={seed}", "no STALL line from the probe"))
                window = {}
            rows[run].append([seed] + rates + [window.get("cycles", "-"), window.get("short", "-")]
                             + [window.get(cause, "-") for cause in CAUSES])
    table("workload, measured window: cycles with fewer than two dequeues taken, by cause", rows["workload"])
    print()
    table("shallow, measured window", rows["shallow"])
    for name, reason in failed:
        print(f"FAIL  {name}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
