import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tests" / "csr_counter"


@pytest.fixture(scope="module")
def simulator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "rtl" / name for name in ("qm_csr_core.sv", "qm_csr_counter.sv", "qm_revision.sv", "qm_clock_gate.sv", "qm_sync.sv")]
    sources.append(ROOT / "tests" / "qm_csr_counter_tb.sv")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "qm_csr_counter_tb", "-Mdir", str(BUILD), "-o", "sim"] + [str(s) for s in sources]
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    return BUILD / "sim"


def run(simulator, plusargs):
    result = subprocess.run([str(simulator)] + plusargs, capture_output=True, text=True, timeout=120, cwd=BUILD)
    return result.returncode, [line for line in result.stdout.splitlines() if line.strip()]


# counters loaded near the top, then counted across bits 30 and 31 and past 0xFFFFFFFF
def test_counters_are_32_bits_and_wrap_or_saturate(simulator):
    code, lines = run(simulator, [])
    assert code == 0, "\n".join(lines[-20:])
    assert "PASS" in lines, "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-20:])


# the bench set to a 31-bit counter must find the design's 32 bits
def test_bench_fails_on_a_wrong_width(simulator):
    code, lines = run(simulator, ["+bits=31"])
    assert "PASS" not in lines, "\n".join(lines[-20:])
    assert any(line.startswith("ERROR: counter") for line in lines), "\n".join(lines[-20:])
