import json
import re
import shutil
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tests" / "port_cases"
BENCH = ROOT / "tests" / "qm_port_cases_tb.sv"
CASES = ("tail_victim", "head_miss_stream", "deq_cells_status3", "head_miss_pair", "entry_drain", "matched_in_step")
# head_miss_pair and entry_drain have no defect patch, so the restored-defect test leaves them out
DEFECT_CASES = ("tail_victim", "head_miss_stream", "deq_cells_status3", "matched_in_step")


def design_sources(root):
    design = json.loads((ROOT / "design.json").read_text())
    models = [ROOT / "model" / f"{name}.v" for name in design["macros"]]
    return models + [root / name for name in design["files"]] + [BENCH]


def build(root, name):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    directory = BUILD / name
    shutil.rmtree(directory / "obj", ignore_errors=True)
    directory.mkdir(parents=True, exist_ok=True)
    # The C++ is compiled without optimisation, which halves the build, while each case
    # still runs in about a second.
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "qm_port_cases_tb", "-Mdir", str(directory / "obj"), "-o", "sim"]
    command += [str(path) for path in design_sources(root)]
    begin = time.monotonic()
    built = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    seconds = time.monotonic() - begin
    (directory / "build.log").write_text(built.stdout + built.stderr)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    print(f"{name}: built in {seconds:.0f} s")
    return directory / "obj" / "sim"


def run(simulator, case):
    begin = time.monotonic()
    result = subprocess.run([str(simulator), f"+case={case}"], capture_output=True, text=True, timeout=120,
                            cwd=simulator.parent)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    (simulator.parent.parent / f"{case}.log").write_text(result.stdout + result.stderr)
    print(f"{case}: ran in {time.monotonic() - begin:.1f} s, exit {result.returncode}")
    print("\n".join(line for line in lines if line.startswith(("ERROR", "NOTE", "PASS", "FAIL", "BENCH"))))
    return result.returncode, lines


# a copy of rtl/ with a patch applied, written into the build folder only
# The patch must name files under rtl/ and apply without fuzz or offset, so that a patch
# written against other sources fails here rather than building something else.
def patched_rtl(patch, root):
    text = patch.read_text()
    targets = re.findall(r"^(?:---|\+\+\+) (\S+)", text, re.M)
    assert targets, f"{patch.name} changes no file"
    outside = [name for name in targets if not re.fullmatch(r"[ab]/rtl/\w+\.sv", name)]
    assert not outside, f"{patch.name} names files outside rtl/: {' '.join(outside)}"
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", root / "rtl")
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-",
               "-i", str(patch.resolve())]
    applied = subprocess.run(command, cwd=root, capture_output=True, text=True)
    output = applied.stdout + applied.stderr
    assert applied.returncode == 0, f"{patch.name} does not apply:\n{output}"
    assert not re.search(r"offset|fuzz", output, re.I), f"{patch.name} applies only inexactly:\n{output}"
    return root


def restored_rtl(case):
    patch = ROOT / "tests" / "cases" / f"{case}_defect.patch"
    if not patch.is_file():
        pytest.fail(f"{patch.relative_to(ROOT)} is missing")
    return patched_rtl(patch, BUILD / f"{case}_defect" / "src")


@pytest.fixture(scope="module")
def simulator():
    return build(ROOT, "rtl")


@pytest.mark.parametrize("case", CASES)
def test_case_passes(simulator, case):
    code, lines = run(simulator, case)
    assert code == 0, "\n".join(lines[-30:])
    assert "PASS" in lines, "\n".join(lines[-30:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-30:])
    # the simulator's own closing lines start with "- "
    assert [line for line in lines if not line.startswith("- ")][-1] == "BENCH PASS", "\n".join(lines[-30:])


# the same case on the RTL with its defect put back fails in the case itself, not in its control
@pytest.mark.parametrize("case", DEFECT_CASES)
def test_case_fails_with_defect_restored(case):
    code, lines = run(build(restored_rtl(case), f"{case}_defect"), case)
    assert code != 0, "\n".join(lines[-30:])
    assert "PASS" not in lines, "\n".join(lines[-30:])
    assert any(line.startswith(f"ERROR case {case}, ") and not line.startswith(f"ERROR case {case}, control")
               for line in lines), "\n".join(lines[-30:])
    assert not any(line.startswith(f"ERROR case {case}, control") for line in lines), "\n".join(lines[-30:])
    assert any(line.startswith(f"BENCH FAIL case {case}, ") for line in lines), "\n".join(lines[-30:])
