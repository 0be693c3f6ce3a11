import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sim_support import SimulationError, cell_models, macro_models

ROOT = Path(__file__).resolve().parent.parent


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return sorted(set(seeds))


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# the simulator's own report after $finish, which is not the bench's output
SIMULATOR_LINE = re.compile(r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


# a run passes as sign-off judges it: exit 0, no BENCH FAIL, and BENCH PASS as the last line
def judge(status, text):
    lines = [line.strip() for line in text.splitlines() if line.strip() and not SIMULATOR_LINE.match(line)]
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


# the bench as the sign-off command builds it, reused while its command and sources are unchanged
def build_bench(verilator, top, files, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise SimulationError(f"missing source files: {' '.join(missing)}")
    listing = folder / "bench.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--top-module", top,
               "-Mdir", str(folder / "obj"), "-o", "bench", "-f", str(listing)]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    binary = folder / "obj" / "bench"
    stamp = folder / "bench.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    stamp.unlink(missing_ok=True)
    log = folder / "build.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        raise SimulationError(f"bench build cannot start: {error.strerror}")
    if result.returncode != 0 or not binary.is_file():
        raise SimulationError(f"bench build failed with exit {result.returncode}, see {log}")
    stamp.write_text(digest.hexdigest())
    return binary


def sweep_run(binary, work, plusargs, seed, period, timeout):
    arguments = re.sub(r"\+seed=\S+", "", plusargs).split()
    command = [str(binary), *arguments, f"+seed={seed}", f"+period_ns={period}"]
    name = f"{run_name(plusargs)},seed={seed}"
    log = work / (name.replace("=", "_").replace(",", "_") + ".log")
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, f"stopped after {timeout} s, see {log}", timeout, log
    except OSError as error:
        return name, f"cannot start: {error.strerror}", 0.0, log
    return name, judge(result.returncode, log.read_text(errors="replace")), time.monotonic() - start, log


def sweep(binary, work, jobs, runs, seeds, period, timeout):
    work.mkdir(parents=True, exist_ok=True)
    tasks = [(plusargs, seed) for plusargs in runs for seed in seeds]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: sweep_run(binary, work, task[0], task[1], period, timeout), tasks))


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
    parser = argparse.ArgumentParser(description="run every bench run from many seeds on the sign-off bench's simulator")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run beyond the design's list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "seed_sweep")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--build-threads", type=int, default=4)
    parser.add_argument("--bench", type=Path, help="a bench already built, run instead of building one")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--judge", nargs="+", metavar="LOG", help="judge existing logs and run nothing")
    arguments = parser.parse_args()
    if arguments.judge:
        return judge_logs(arguments.judge)

    start = time.monotonic()
    work = arguments.work.resolve()
    try:
        seeds = seed_list(arguments.seeds)
        top, files, folders, runs, period = bench_files(arguments.design, work)
        if folders:
            raise SimulationError(f"include folders are not passed to the bench build: {' '.join(map(str, folders))}")
        binary = arguments.bench or build_bench(arguments.verilator, top, files, work / "bench",
                                                arguments.build_threads)
    except (OSError, KeyError, ValueError, SimulationError) as error:
        print(f"FAIL  {error}")
        return 1
    runs = runs + arguments.run

    # every bench process is held to as many CPUs as jobs
    cpus = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    os.sched_setaffinity(0, cpus)
    print(f"{len(runs)} runs from {len(seeds)} seeds ({arguments.seeds}), {arguments.jobs} at a time on CPUs {cpus}")
    results = sweep(binary, work / "logs", arguments.jobs, runs, seeds, period, arguments.timeout)

    failures = [(name, reason) for name, reason, _, _ in results if reason]
    print(f"{'run':<32} {'passed':>6} {'failed':>6} {'slowest s':>9}")
    for plusargs in runs:
        mine = [result for result in results if result[0].startswith(run_name(plusargs) + ",seed=")]
        passed = sum(1 for result in mine if result[1] is None)
        slowest = max(result[2] for result in mine)
        print(f"{run_name(plusargs):<32} {passed:>6} {len(mine) - passed:>6} {slowest:>9.1f}")
    for name, reason in failures:
        print(f"FAIL  {name}: {reason}")
    seconds = time.monotonic() - start
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {len(results) - len(failures)} of {len(results)} runs passed in {seconds:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
