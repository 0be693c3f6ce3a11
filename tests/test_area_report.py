import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GOOD = {"--synth": "area_report_good.v", "--units": "area_report_units.v", "--placed": "floorplan_good.def",
        "--final": "area_report_final.v"}


def report(*extra, **changed):
    inputs = dict(GOOD, **{f"--{key}": value for key, value in changed.items()})
    arguments = [part for option, name in inputs.items() for part in (option, CASES / name)]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "area_report.py"), *map(str, arguments), *extra],
                          capture_output=True, text=True)


class AreaReport(unittest.TestCase):
    def test_figures(self):
        result = report()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for line in [r"start +904\.25 +41\.0%",
                     r"area of the L +2,207\.05",
                     r"start at 52%, synthesized cells: within it by 243\.41 um2",
                     r"flops +4 +1\.17 +1\.46",
                     r"flop inverters +2 +0\.09 +0\.09",
                     r"multiplexers +3 +0\.34 ",
                     r"head cache +4 +0\.76 +0\.58 +0\.73 +0\.04 +0\.13 ",
                     r"banks and crossbar +1 +0\.06 ",
                     r"port buffers +2 +0\.15",
                     r"hold buffers +1 +0\.07",
                     r"removed +-1 +-0\.07",
                     r"scan swap +4 +0\.29",
                     r"timing resizes +2 +0\.03",
                     r"1\.98 um2 synthesized, 2\.62 um2 routed"]:
            with self.subTest(line=line):
                self.assertRegex(result.stdout, line)
        self.assertIn("AO* and OA*", result.stdout)

    def test_area_to_recover(self):
        result = report("--target", "0.40")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("start at 40%, synthesized cells: recover 21.43 um2", result.stdout)

    def test_bad_inputs_fail(self):
        for option, case, message in [("synth", "area_report_cut.v", "no module"),
                                      ("units", "area_report_good.v", "units were not kept apart"),
                                      ("placed", "area_report_good.v", "not a DEF"),
                                      ("final", "no_such_netlist.v", "not found")]:
            with self.subTest(case=case):
                result = report(**{option: case})
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertIn(message, result.stderr)
                self.assertEqual(result.stdout, "")


if __name__ == "__main__":
    unittest.main()
