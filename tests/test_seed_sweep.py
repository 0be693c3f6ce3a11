import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def sweep(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "seed_sweep.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=600)


class SeedSweep(unittest.TestCase):
    def test_passing_log(self):
        result = sweep("--judge", CASES / "seed_sweep_pass.log", CASES / "seed_sweep_report.log")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(f"pass  {CASES / 'seed_sweep_report.log'}", result.stdout)

    def test_failing_logs(self):
        for case, reason in [("seed_sweep_fail.log", "BENCH FAIL enq ready low at cycle 24"),
                             ("seed_sweep_cut.log", "no BENCH PASS at the end"),
                             ("seed_sweep_report_cut.log", "no BENCH PASS at the end"),
                             ("seed_sweep_missing.log", "cannot read the log")]:
            with self.subTest(case=case):
                result = sweep("--judge", CASES / "seed_sweep_pass.log", CASES / case)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(f"FAIL  {CASES / case}: {reason}", result.stdout)

    def test_failed_build_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = sweep("--verilator", "no-such-verilator", "--seeds", "6", "--work", folder)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  bench build cannot start", result.stdout)

    def test_failing_runs_are_named(self):
        with tempfile.TemporaryDirectory() as folder:
            bench = Path(folder) / "bench"
            bench.write_text('#!/bin/sh\ncase "$*" in *test=shallow*seed=6*) echo "BENCH FAIL stalled"; exit 1;; '
                             '*seed=7*) echo "FIGURE cycles 10";; *) echo "BENCH PASS";; esac\n')
            bench.chmod(0o755)
            result = sweep("--bench", bench, "--seeds", "5-7", "--jobs", "2", "--run", "+test=shallow",
                           "--work", folder)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  test=shallow,seed=6: BENCH FAIL stalled", result.stdout)
        first = ",".join(word.lstrip("+") for word in json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"][0].split())
        self.assertIn(f"FAIL  {first},seed=7: no BENCH PASS at the end", result.stdout)
        self.assertNotIn(f"{first},seed=5:", result.stdout)
        self.assertNotIn(f"{first},seed=6:", result.stdout)
        self.assertRegex(result.stdout, r"FAIL  \d+ of \d+ runs passed")

if __name__ == "__main__":
    unittest.main()
