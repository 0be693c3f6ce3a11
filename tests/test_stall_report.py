import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BENCH = """#!/bin/sh
case "$*" in
  *test=workload*) echo "FIGURE enqueue_cells_per_cycle 2.000"; echo "FIGURE dequeue_cells_per_cycle 1.990" ;;
  *) echo "FIGURE shallow_dequeue_cells_per_cycle 1.081" ;;
esac
case "$*" in
  *seed=2*) ;;
  *) echo "STALL window 0 cycles 100 short 5 release 1 open 2 row 0 miss 1 order 1 idle 0 other 0" ;;
esac
echo "BENCH PASS"
"""


def report(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "stall_report.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=300)


class StallReport(unittest.TestCase):
    def test_table_and_missing_probe(self):
        with tempfile.TemporaryDirectory() as folder:
            bench = Path(folder) / "bench"
            bench.write_text(BENCH)
            bench.chmod(0o755)
            result = report("--bench", bench, "--seeds", "1-2", "--jobs", "2", "--work", folder)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"\n +1 +2\.000 +1\.990 +1\.081 +100 +5 +1 +2 +0 +1 +1 +0 +0\n")
        self.assertIn("FAIL  test=workload,seed=2: no STALL line from the probe", result.stdout)
        self.assertNotIn("seed=1:", result.stdout)


if __name__ == "__main__":
    unittest.main()
