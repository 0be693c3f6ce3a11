import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def build(entry, name):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    directory = ROOT / "build" / "tests" / name
    directory.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "rtl" / "qm_pkg.sv", ROOT / "rtl" / "qm_clock_gate.sv", entry,
               ROOT / "tests" / "qm_head_entry_capture_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "qm_head_entry_capture_tb", "-Mdir", str(directory), "-o", "sim"]
    command += [str(s) for s in sources]
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    return directory / "sim"


def run(simulator):
    result = subprocess.run([str(simulator)], capture_output=True, text=True, timeout=120, cwd=simulator.parent)
    return result.returncode, [line for line in result.stdout.splitlines() if line.strip()]


# the entry without the fix, written into the build folder only
# The condition that applies a close coming with the first captured notices is cut out of the RTL.
def entry_before_fix():
    lines = (ROOT / "rtl" / "qm_head_entry.sv").read_text().splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if "if (close[0].valid && capn_valid && !cap_close" in line]
    assert len(starts) == 1, f"expected the fix's condition once in the entry, found it {len(starts)} times"
    start = starts[0]
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "end")
    assert end - start == 4, "the fix's condition no longer has its three assignments"
    if lines[start - 1].strip().startswith("//"):
        start -= 1
    directory = ROOT / "build" / "tests" / "head_entry_capture_before_fix"
    directory.mkdir(parents=True, exist_ok=True)
    entry = directory / "qm_head_entry.sv"
    entry.write_text("".join(lines[:start] + lines[end + 1:]))
    return entry


# a block's last two notices with its close in the first cycle after a retag, and with the close a cycle later
def test_close_with_first_notices_releases_the_block():
    code, lines = run(build(ROOT / "rtl" / "qm_head_entry.sv", "head_entry_capture"))
    assert code == 0, "\n".join(lines[-20:])
    assert "PASS" in lines, "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-20:])


# the entry before the fix drops the close and never releases the block, and still passes the control
def test_bench_fails_on_the_entry_before_the_fix():
    code, lines = run(build(entry_before_fix(), "head_entry_capture_before_fix"))
    assert code != 0, "\n".join(lines[-20:])
    assert "PASS" not in lines, "\n".join(lines[-20:])
    assert any(line.startswith("ERROR case") and "released 0 times" in line for line in lines), "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR control") for line in lines), "\n".join(lines[-20:])
