import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tests" / "allocator_release"


@pytest.fixture(scope="module")
def simulator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "rtl" / "qm_pkg.sv", ROOT / "rtl" / "qm_allocator.sv", ROOT / "rtl" / "qm_alloc_bank.sv",
               ROOT / "tests" / "qm_allocator_release_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "qm_allocator_release_tb", "-Mdir", str(BUILD), "-o", "sim"] + [str(s) for s in sources]
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    return BUILD / "sim"


# grant rates of the bank's descriptor channel, from every cycle to almost never
@pytest.mark.parametrize("plusargs", [["+rate=1"], ["+rate=4"], ["+rate=12"], ["+rate=100000"],
                                      ["+rate=12", "+want=30"], ["+rate=100000", "+burst=5"]])
def test_burst_release_loses_nothing(simulator, plusargs):
    run = subprocess.run([str(simulator)] + plusargs, capture_output=True, text=True, timeout=300, cwd=BUILD)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    assert run.returncode == 0, run.stdout[-2000:]
    assert "PASS" in lines, run.stdout[-2000:]
    assert not any(line.startswith("ERROR") for line in lines), run.stdout[-2000:]
