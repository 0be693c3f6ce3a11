import os
import re
import subprocess
import sys
import tempfile
import tomllib
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True)


def tables(path):
    """{(header, row index): fields} of every table row."""
    rows, header, index = {}, None, 0
    for line in Path(path).read_text().splitlines():
        if line.startswith("Metal "):
            header, index = line, 0
        elif re.match(r"[\d.]", line):
            rows[(header, index)] = line.split()
            index += 1
    return rows


class KitUpdateRules(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.build = Path(cls.folder.name) / "kit_update"
        cls.prepared = run("kit_update.py", "prepare", cls.build, "--rules", CASES / "rcx_rules_good.rules")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def test_capacitance_alone_is_scaled(self):
        result = self.prepared
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        before, after = tables(CASES / "rcx_rules_good.rules"), tables(self.build / "rcx_patterns.rules")
        self.assertEqual(before.keys(), after.keys())
        scaled = 0
        for key, old in before.items():
            new = after[key]
            metal = int(key[0].split()[1])
            scale = 1.0 if "RESOVER" in key[0] or metal > 7 else 1.10 if metal <= 4 else 1.05
            self.assertEqual((old[0], old[3]), (new[0], new[3]), key)
            for column in (1, 2):
                self.assertAlmostEqual(float(new[column]), float(old[column]) * scale, delta=1e-12, msg=key)
                scaled += float(old[column]) != 0 and scale != 1.0
        self.assertGreater(scaled, 0)
        for layer in ("M1", "M4", "M5", "M7"):
            self.assertRegex(result.stdout, rf"{layer}\s+x1\.\d\d\s+[1-9]\d* terms")
        self.assertNotIn("M8", result.stdout)

    def test_estimate_and_banned_cells(self):
        result = self.prepared
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        pattern = r"^set_layer_rc -layer (M\d) .* -capacitance (\S+)"
        kit = dict(re.findall(pattern, (Path(os.environ["FLOW_HOME"]) / "platforms/asap7/setRC.tcl").read_text(), re.M))
        estimate = dict(re.findall(pattern, (self.build / "layer_rc.tcl").read_text(), re.M))
        self.assertEqual(sorted(estimate), [f"M{n}" for n in range(1, 8)])
        for layer, capacitance in estimate.items():
            scale = 1.10 if layer <= "M4" else 1.05
            self.assertAlmostEqual(float(capacitance) / float(kit[layer]), scale, places=4, msg=layer)
        names = (self.build / "banned_cells.txt").read_text().split()
        self.assertIn("AOI33xp33_ASAP7_75t_L", names)
        self.assertIn("DFFHQNx1_ASAP7_75t_SL", names)

    def test_missing_layer_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("kit_update.py", "prepare", folder, "--rules", CASES / "rcx_rules_no_m5.rules")
            self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
            self.assertIn("no capacitance table found for M5", result.stderr)
            self.assertFalse((Path(folder) / "rcx_patterns.rules").exists())

    def test_report_without_runs_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("kit_update.py", "report", folder)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("timing.txt is missing", result.stderr)



class MacroViews(unittest.TestCase):
    def test_kit_memories_lose_their_power_alone(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("macro_views.py", folder)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
            for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"):
                original, copy = (kit / f"{name}.lib").read_text(), (Path(folder) / f"{name}.lib").read_text()
                self.assertRegex(result.stdout, rf"{name}\.lib: removed [1-9]\d* internal_power")
                self.assertNotRegex(copy, r"internal_power|\bcell_leakage_power")
                self.assertIn("internal_power", original)
                pins = r"^\s*(?:pin|bus)\s*\(\s*\w+\s*\)|^\s*direction\s*:\s*\w+|^\s*related_pin\s*:.*|^\s*timing_type\s*:.*"
                self.assertEqual(re.findall(pins, original, re.M), re.findall(pins, copy, re.M))

    def test_leakage_groups_go_too(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("macro_views.py", folder, "--lib", CASES / "macro_view_good.lib")
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("removed 1 internal_power, 1 leakage_power, 1 cell_leakage_power", result.stdout)
            copy = (Path(folder) / "macro_view_good.lib").read_text()
            self.assertNotIn("leakage_power()", copy)
            self.assertIn("default_cell_leakage_power : 0;", copy)

    def test_faults_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            truncated = Path(folder) / "truncated.lib"
            truncated.write_text((CASES / "macro_view_good.lib").read_text().rstrip().rstrip("}"))
            for source, message in [(CASES / "macro_view_no_power.lib", "no internal_power or leakage_power group"),
                                    (truncated, "ends inside a group")]:
                with self.subTest(case=source.name):
                    result = run("macro_views.py", Path(folder) / "out", "--lib", source)
                    self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
                    self.assertIn(message, result.stderr)
                    self.assertFalse((Path(folder) / "out" / source.name).exists())


class PowerSources(unittest.TestCase):
    def straps(self, path):
        found, net = {}, None
        for line in Path(path).read_text().splitlines():
            if line.startswith("    - "):
                net = line.split()[1]
            match = re.search(r"M9 1600 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \* (\d+) \)", line)
            if match:
                x, bottom, top = (int(value) / 1000 for value in match.groups())
                found.setdefault(net, []).append((x - 0.8, bottom, x + 0.8, top))
        return found

    def test_points_lie_on_their_own_straps(self):
        result = run("power_sources.py", CASES / "power_sources_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        sources = tomllib.loads(result.stdout)["power"]["sources"]
        straps = self.straps(CASES / "power_sources_good.def")
        rows = {}
        for rail in ("VDD", "VSS"):
            self.assertGreater(len(sources[rail]), 2)
            for layer, x, y in sources[rail]:
                self.assertEqual(layer, "M9")
                self.assertTrue(any(a <= x <= c and b <= y <= d for a, b, c, d in straps[rail]), (rail, x, y))
                self.assertFalse(x >= 100 and y >= 50, (rail, x, y))
                rows.setdefault(y, []).append((x, rail))
        for y, points in rows.items():
            order = [rail for x, rail in sorted(points)]
            self.assertTrue(all(a != b for a, b in zip(order, order[1:])), (y, order))
        self.assertNotEqual(sorted(rows[25.0])[0][1], sorted(rows[75.0])[0][1])

    def test_rail_without_strap_fails(self):
        result = run("power_sources.py", CASES / "power_sources_no_vss_m9.def")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("VSS has no M9 strap", result.stderr)

    def test_committed_file_is_checked(self):
        with tempfile.TemporaryDirectory() as folder:
            written = Path(folder) / "sources.toml"
            self.assertEqual(run("power_sources.py", CASES / "power_sources_good.def", "--write", written).returncode, 0)
            result = run("power_sources.py", CASES / "power_sources_good.def", "--check", written)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            written.write_text(written.read_text().replace("25.000", "26.000", 1))
            result = run("power_sources.py", CASES / "power_sources_good.def", "--check", written)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()
