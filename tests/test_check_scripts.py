import os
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
    def check(self, case, netlist="floorplan_good_netlist.v"):
        return run("check_floorplan.py", CASES / case, "--netlist", CASES / netlist)

    def test_good_floorplan_passes(self):
        result = self.check("floorplan_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"pass  starting utilisation of the L +42\.3% ")
        self.assertRegex(result.stdout, r"info  placed utilisation of the L +51\.3% ")

    def test_faults_fail(self):
        for case, netlist, item in [("floorplan_memory_mx.def", "floorplan_good_netlist.v", "memory orientation"),
                                    ("floorplan_no_keep_out.def", "floorplan_good_netlist.v", "keep-outs"),
                                    ("floorplan_pin_on_top_edge.def", "floorplan_good_netlist.v", "pins by edge"),
                                    ("floorplan_good.def", "floorplan_over_netlist.v", "starting utilisation of the L")]:
            with self.subTest(case=case, netlist=netlist):
                result = self.check(case, netlist)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(f"FAIL  {item}", result.stdout)

    def test_spares_count_in_the_start(self):
        result = run("check_floorplan.py", CASES / "floorplan_good.def", "--netlist", CASES / "floorplan_good_netlist.v",
                     "--spares", CASES / "floorplan_spares.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"pass  spare cells placed +3 cells, 0\.5 um2")
        self.assertRegex(result.stdout, r"pass  starting utilisation of the L +42\.4% ")

    def test_missing_spares_fail(self):
        result = run("check_floorplan.py", CASES / "floorplan_good.def", "--netlist", CASES / "floorplan_good_netlist.v",
                     "--spares", CASES / "floorplan_good.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  spare cells placed", result.stdout)

    def test_unreadable_netlist_fails(self):
        result = self.check("floorplan_good.def", "area_report_cut.v")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("no module", result.stderr)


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


class ViewsCheck(unittest.TestCase):
    views = {"--lef": "views_good.lef", "--liberty": "views_good.lib", "--netlist": "views_good.v",
             "--power-netlist": "views_good_power.v", "--pins": "views_good_pins.csv"}

    def check(self, **changed):
        views = dict(self.views, **{f"--{key.replace('_', '-')}": value for key, value in changed.items()})
        arguments = [part for option, name in views.items()
                     for part in (option, name if Path(name).is_absolute() else CASES / name)]
        return run("check_views.py", *arguments)

    def test_good_views_pass(self):
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_faults_fail(self):
        for option, case, item in [("lef", "views_notch_obstruction.lef", "notch free of the block"),
                                   ("lef", "views_rectangle.lef", "outline is the L"),
                                   ("lef", "views_enq_on_east.lef", "pins on their interface edge"),
                                   ("liberty", "views_missing_port.lib", "same ports in every view"),
                                   ("power_netlist", "views_good.v", "supply pins VDD and VSS on M9")]:
            with self.subTest(case=case):
                result = self.check(**{option: case})
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn(f"FAIL  {item}", result.stdout)

    def test_router_abstract_is_cut_to_the_l(self):
        raw = self.check(lef="views_raw.lef")
        self.assertEqual(raw.returncode, 1, raw.stdout + raw.stderr)
        self.assertIn("FAIL  notch free of the block", raw.stdout)
        with tempfile.TemporaryDirectory() as folder:
            cut = Path(folder) / "qm.lef"
            tech = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
            result = run("abstract_lef.py", CASES / "views_raw.lef", "--tech", tech, "--out", cut)
            self.assertEqual(result.returncode, 0, result.stderr)
            checked = self.check(lef=str(cut))
            self.assertEqual(checked.returncode, 0, checked.stdout + checked.stderr)


if __name__ == "__main__":
    unittest.main()
