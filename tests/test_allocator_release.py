import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def build(top, bench, name):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    directory = ROOT / "build" / "tests" / name
    directory.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "rtl" / "qm_pkg.sv", ROOT / "rtl" / "qm_allocator.sv", ROOT / "rtl" / "qm_alloc_bank.sv",
               ROOT / "tests" / bench]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(directory), "-o", "sim"] + [str(s) for s in sources]
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    return directory / "sim"


def run(simulator, plusargs):
    result = subprocess.run([str(simulator)] + plusargs, capture_output=True, text=True, timeout=300,
                            cwd=simulator.parent)
    return result.returncode, [line for line in result.stdout.splitlines() if line.strip()]


@pytest.fixture(scope="module")
def simulator():
    return build("qm_allocator_release_tb", "qm_allocator_release_tb.sv", "allocator_release")


@pytest.fixture(scope="module")
def hold_simulator():
    return build("qm_allocator_hold_tb", "qm_allocator_hold_tb.sv", "allocator_hold")


# grant rates of the bank's descriptor channel, from every cycle to almost never
@pytest.mark.parametrize("plusargs", [["+rate=1"], ["+rate=4"], ["+rate=12"], ["+rate=100000"],
                                      ["+rate=12", "+want=30"], ["+rate=100000", "+burst=5"]])
def test_burst_release_loses_nothing(simulator, plusargs):
    code, lines = run(simulator, plusargs)
    assert code == 0, "\n".join(lines[-20:])
    assert "PASS" in lines, "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-20:])


# grant shut while both lanes release, then a grant every cycle
def test_hold_engages_at_threshold_and_lets_go(hold_simulator):
    code, lines = run(hold_simulator, [])
    assert code == 0, "\n".join(lines[-20:])
    assert "PASS" in lines, "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-20:])


# eight releases at two a cycle with a grant every cycle
def test_burst_with_a_push_every_cycle_raises_no_hold(hold_simulator):
    code, lines = run(hold_simulator, ["+control"])
    assert code == 0, "\n".join(lines[-20:])
    assert "PASS" in lines, "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-20:])


# the bench's own failing configuration: dequeue ready taking the hold one edge late
def test_bench_fails_when_ready_falls_late(hold_simulator):
    code, lines = run(hold_simulator, ["+late=1"])
    assert "PASS" not in lines, "\n".join(lines[-20:])
    assert any(line.startswith("ERROR") and "overflow" in line for line in lines), "\n".join(lines[-20:])
    assert any(line.startswith("ERROR") and "never pushed" in line for line in lines), "\n".join(lines[-20:])
