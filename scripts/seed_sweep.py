import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sim_support import SimulationError, cell_models, macro_models, run_simulation, simulator_template

ROOT = Path(__file__).resolve().parent.parent


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return sorted(set(seeds))


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# a run passes as sign-off judges it: exit 0, no BENCH FAIL, and BENCH PASS as the last line
def judge(status, text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return failure
    if status not in (0, None):
        return f"exit {status}: {lines[-1] if lines else 'no output'}"
    if not lines or lines[-1] != "BENCH PASS":
        return f"no BENCH PASS at the end: {lines[-1] if lines else 'empty log'}"
    return None


def bench_files(design_path, work):
    design = json.loads(design_path.read_text())
    base = design_path.resolve().parent
    bench = design["bench"]
    sources = [base / name for name in design["files"]]
    flavours = {flavour for path in sources if path.is_file()
                for flavour in re.findall(r"\w+_ASAP7_75t_(\w+)\b", path.read_text())}
    files = cell_models(flavours, work) + macro_models(design.get("macros") or [])
    files += sources + [base / name for name in bench["files"]]
    folders = [base / name for name in (design.get("inc") or []) + (bench.get("inc") or [])]
    return bench["top"], files, folders, bench["plusargs"], design["clocks"][0]["period_ns"]


def sweep_run(template, top, files, work, plusargs, seed, period, timeout):
    arguments = re.sub(r"\+seed=\S+", "", plusargs).split()
    command = f"{template} {' '.join(arguments)} +seed={seed} +period_ns={period}"
    name = f"{run_name(plusargs)},seed={seed}"
    folder = work / name.replace("=", "_").replace(",", "_")
    try:
        status, text, seconds, log = run_simulation(command, top, files, folder, "run", timeout)
    except (OSError, SimulationError) as error:
        return name, str(error), 0.0
    return name, judge(status, text), seconds


def judge_logs(paths):
    failed = 0
    for path in paths:
        try:
            reason = judge(None, Path(path).read_text(errors="replace"))
        except OSError as error:
            reason = f"cannot read the log ({error.strerror})"
        failed += reason is not None
        print(f"FAIL  {path}: {reason}" if reason else f"pass  {path}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="run every bench run from many seeds")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run beyond the design's list")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "seed_sweep")
    parser.add_argument("--simulator")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--judge", nargs="+", metavar="LOG", help="judge existing logs and run nothing")
    arguments = parser.parse_args()
    if arguments.judge:
        return judge_logs(arguments.judge)

    start = time.monotonic()
    work = arguments.work.resolve()
    try:
        seeds = seed_list(arguments.seeds)
        template = simulator_template(arguments.simulator)
        top, files, folders, runs, period = bench_files(arguments.design, work)
    except (OSError, KeyError, ValueError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1
    if folders:
        print(f"FAIL  include folders are not passed to the simulator: {' '.join(map(str, folders))}")
        return 1
    runs = runs + arguments.run

    # the simulator starts worker threads of its own, so the whole sweep is held to as many CPUs as jobs
    cpus = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    os.sched_setaffinity(0, cpus)
    jobs = [(plusargs, seed) for plusargs in runs for seed in seeds]
    print(f"{len(runs)} runs from {len(seeds)} seeds ({arguments.seeds}), {arguments.jobs} at a time on CPUs {cpus}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: sweep_run(template, top, files, work, job[0], job[1], period,
                                                      arguments.timeout), jobs))

    failures = [(name, reason) for name, reason, _ in results if reason]
    print(f"{'run':<24} {'passed':>6} {'failed':>6} {'slowest s':>9}")
    for plusargs in runs:
        mine = [result for result in results if result[0].startswith(run_name(plusargs) + ",seed=")]
        passed = sum(1 for result in mine if result[1] is None)
        slowest = max(result[2] for result in mine)
        print(f"{run_name(plusargs):<24} {passed:>6} {len(mine) - passed:>6} {slowest:>9.1f}")
    for name, reason in failures:
        print(f"FAIL  {name}: {reason}")
    seconds = time.monotonic() - start
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {len(jobs) - len(failures)} of {len(jobs)} runs passed in {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
