import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tests" / "allocator_reserve"


@pytest.fixture(scope="module")
def simulator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "rtl" / "qm_pkg.sv", ROOT / "rtl" / "qm_allocator.sv", ROOT / "rtl" / "qm_alloc_bank.sv",
               ROOT / "tests" / "qm_allocator_reserve_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "qm_allocator_reserve_tb", "-Mdir", str(BUILD), "-o", "sim"] + [str(s) for s in sources]
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout[-2000:] + built.stderr[-2000:]
    return BUILD / "sim"


def run(simulator, plusargs):
    result = subprocess.run([str(simulator)] + plusargs, capture_output=True, text=True, timeout=300, cwd=BUILD)
    return result.returncode, [line for line in result.stdout.splitlines() if line.strip()]


# every free block in the bank of the closing queue's open block, at the reserve
@pytest.mark.parametrize("bank", [0, 3, 7])
def test_early_close_takes_a_block_of_its_own_bank(simulator, bank):
    code, lines = run(simulator, [f"+bank={bank}"])
    assert code == 0, "\n".join(lines[-20:])
    assert "PASS" in lines, "\n".join(lines[-20:])
    assert not any(line.startswith("ERROR") for line in lines), "\n".join(lines[-20:])


# the bench's own failing configurations: the bank's descriptor channel shut, and a strict different-bank rule
@pytest.mark.parametrize("plusarg", ["+withhold", "+strict"])
def test_bench_fails_when_the_bank_is_withheld(simulator, plusarg):
    code, lines = run(simulator, ["+bank=3", plusarg])
    assert "PASS" not in lines, "\n".join(lines[-20:])
    assert any(line.startswith("ERROR") and "got no block" in line for line in lines), "\n".join(lines[-20:])
