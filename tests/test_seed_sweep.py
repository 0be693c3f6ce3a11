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
        result = sweep("--judge", CASES / "seed_sweep_pass.log")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  ", result.stdout)

    def test_failing_logs(self):
        for case, reason in [("seed_sweep_fail.log", "BENCH FAIL enq ready low at cycle 24"),
                             ("seed_sweep_cut.log", "no BENCH PASS at the end"),
                             ("seed_sweep_missing.log", "cannot read the log")]:
            with self.subTest(case=case):
                result = sweep("--judge", CASES / "seed_sweep_pass.log", CASES / case)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(f"FAIL  {CASES / case}: {reason}", result.stdout)

    def test_runs_that_cannot_start_fail_by_name(self):
        with tempfile.TemporaryDirectory() as folder:
            result = sweep("--simulator", "no-such-simulator {top} {files}", "--seeds", "6", "--jobs", "1",
                           "--run", "+test=shallow", "--work", folder)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  test=pairs,seed=6: exit 127", result.stdout)
        self.assertIn("FAIL  test=shallow,seed=6: exit 127", result.stdout)
        self.assertRegex(result.stdout, r"FAIL  0 of \d+ runs passed")


if __name__ == "__main__":
    unittest.main()
