import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True)


class FloorplanCheck(unittest.TestCase):
    def test_good_floorplan_passes(self):
        result = run("check_floorplan.py", CASES / "floorplan_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_faults_fail(self):
        for case, item in [("floorplan_memory_mx.def", "memory orientation"),
                           ("floorplan_no_keep_out.def", "keep-outs"),
                           ("floorplan_pin_on_top_edge.def", "pins by edge")]:
            with self.subTest(case=case):
                result = run("check_floorplan.py", CASES / case)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(f"FAIL  {item}", result.stdout)


class CellMixCheck(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.banned = Path(cls.folder.name) / "banned.txt"
        listing = run("check_cell_mix.py", "--list-banned")
        if listing.returncode != 0:
            raise RuntimeError(listing.stderr)
        cls.banned.write_text(listing.stdout)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def test_kit_derivation(self):
        names = self.banned.read_text().split()
        self.assertIn("AOI33xp33_ASAP7_75t_L", names)
        self.assertIn("DFFHQNx1_ASAP7_75t_SL", names)
        self.assertNotIn("AOI22xp5_ASAP7_75t_L", names)
        self.assertNotIn("DFFHQNx2_ASAP7_75t_SL", names)

    def test_good_netlist_passes(self):
        result = run("check_cell_mix.py", "--banned", self.banned, CASES / "cell_mix_good.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_faults_fail(self):
        for case, item in [("cell_mix_slvt_share.v", "SLVT share"),
                           ("cell_mix_three_stack.v", "three-stack AOI/OAI"),
                           ("cell_mix_x1_slvt_flop.v", "x1 SLVT flops")]:
            with self.subTest(case=case):
                result = run("check_cell_mix.py", "--banned", self.banned, CASES / case)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(f"FAIL  {item}", result.stdout)


class BenchLatencyCheck(unittest.TestCase):
    def test_good_log_passes(self):
        result = run("bench_latency.py", CASES / "bench_latency_good.log")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  dequeue_hit_latency_edges", result.stdout)

    def test_faults_fail(self):
        for case, line in [("bench_latency_missing.log", "FAIL  enqueue_hit_latency_edges"),
                           ("bench_latency_over.log", "FAIL  dequeue_hit_latency_edges")]:
            with self.subTest(case=case):
                result = run("bench_latency.py", CASES / case)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(line, result.stdout)

    def test_worst_run_counts(self):
        result = run("bench_latency.py", CASES / "bench_latency_good.log", CASES / "bench_latency_over.log")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"FAIL  dequeue_hit_latency_edges +at most 6 +7 ")

    def test_missing_log_fails(self):
        result = run("bench_latency.py", CASES / "no_such_run.log")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
