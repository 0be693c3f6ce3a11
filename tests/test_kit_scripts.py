import gzip
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))
import check_cell_mix  # noqa: E402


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

    def kit_liberty(self):
        return Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"

    def test_liberty_loses_the_banned_cells_alone(self):
        self.assertEqual(self.prepared.returncode, 0, self.prepared.stdout + self.prepared.stderr)
        banned = set((self.build / "banned_cells.txt").read_text().split())
        header = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)", re.M)
        for corner in ("SS", "TT", "FF"):
            derived = sorted((self.build / "lib" / corner).glob("*.lib"))
            self.assertEqual(len(derived), 10, corner)
            removed = set()
            for path in derived:
                kit = self.kit_liberty() / path.name
                kit = kit if kit.exists() else kit.with_name(kit.name + ".gz")
                original = gzip.open(kit, "rt").read() if kit.suffix == ".gz" else kit.read_text()
                text = path.read_text()
                before, after = header.findall(original), header.findall(text)
                self.assertEqual(after, [name for name in before if name not in banned], path.name)
                removed.update(set(before) - set(after))
                self.assertEqual(text[:text.index("cell (")].rstrip(), original[:original.index("cell (")].rstrip(), path.name)
                self.assertEqual(text.count("{"), text.count("}"), path.name)
                self.assertTrue(text.rstrip().endswith("}"), path.name)
            self.assertIn("OAI333xp33_ASAP7_75t_SL", removed, corner)
            self.assertIn("SDFHx1_ASAP7_75t_SL", removed, corner)
            self.assertEqual(removed, {name for name in banned if name.endswith(("_L", "_SL"))}, corner)
        kept = (self.build / "lib/TT/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib").read_text()
        kit = gzip.open(self.kit_liberty() / "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "rt").read()
        group = re.search(r"^  cell \(AOI22xp5_ASAP7_75t_L\) \{.*?^  \}\n", kit, re.M | re.S).group(0)
        self.assertIn(group, kept)

    def test_replacements_do_what_the_banned_cells_do(self):
        self.assertEqual(self.prepared.returncode, 0, self.prepared.stdout + self.prepared.stderr)
        banned = set((self.build / "banned_cells.txt").read_text().split())
        cells = {}
        for path in (self.build / "lib" / "SS").glob("*.lib"):
            cells.update(check_cell_mix.cells_of(path.read_text()))
        kit = {}
        for path in self.kit_liberty().glob("asap7sc7p5t_*_*_SS_nldm_2*.lib*"):
            if "_RVT_" not in path.name and "_SRAM_" not in path.name:
                kit.update(check_cell_mix.cells_of(check_cell_mix.read_text(path)))
        pin = r"\bpin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*"
        table = {}
        for line in (self.build / "replacements.txt").read_text().splitlines():
            name, rest = line.split(maxsplit=1)
            table[name] = [(part.split()[0], dict(item.split("=") for item in part.split()[1:])) for part in rest.split(" ; ")]
        self.assertEqual(set(table), {name for name in banned if name.endswith(("_L", "_SL"))})
        for name, parts in table.items():
            with self.subTest(cell=name):
                body = kit[name]
                inputs = re.findall(pin + "input", body)
                (output, function), = re.findall(pin + r"output[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
                for cell, connections in parts:
                    self.assertNotIn(cell, banned)
                    self.assertIn(cell, cells)
                if re.search(r"\bff\s*\(", body):
                    (cell, connections), = parts
                    own = cells[cell]
                    self.assertEqual(sorted(re.findall(pin + "input", own)), sorted(inputs))
                    self.assertEqual(re.findall(r"\bff\s*\([^)]*\)\s*\{[^{}]*\}", own),
                                     re.findall(r"\bff\s*\([^)]*\)\s*\{[^{}]*\}", body))
                    self.assertEqual(set(connections.items()), {(p, p) for p in inputs + [output]})
                    continue
                expected = check_cell_mix.parse_function(function)
                for bits in itertools.product((False, True), repeat=len(inputs)):
                    values = dict(zip(inputs, bits))
                    for cell, connections in parts:
                        own_inputs = re.findall(pin + "input", cells[cell])
                        (own_output, own_function), = re.findall(pin + r"output[^{}]*?function\s*:\s*\"([^\"]+)\"", cells[cell])
                        self.assertEqual(set(connections), set(own_inputs) | {own_output})
                        arguments = {p: values[connections[p]] for p in own_inputs}
                        values[connections[own_output]] = check_cell_mix.parse_function(own_function)(arguments)
                    self.assertEqual(bool(values[output]), bool(expected(dict(zip(inputs, bits)))), (name, bits))
                self.assertGreater(len(parts), 1)

    def test_banned_instances_of_a_netlist_have_replacements(self):
        self.assertEqual(self.prepared.returncode, 0, self.prepared.stdout + self.prepared.stderr)
        banned = set((self.build / "banned_cells.txt").read_text().split())
        table = {line.split()[0] for line in (self.build / "replacements.txt").read_text().splitlines()}
        hits = []
        for case in ("cell_mix_three_stack.v", "cell_mix_x1_slvt_flop.v"):
            hits += [name for name in check_cell_mix.instances(CASES / case) if name in banned]
        self.assertTrue(any(name.startswith(("AOI", "OAI")) for name in hits))
        self.assertTrue(any(name.startswith(("DFF", "SDF")) for name in hits))
        self.assertEqual([name for name in hits if name not in table], [])

    def test_liberty_without_a_banned_family_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            liberty = Path(folder) / "lib"
            liberty.mkdir()
            for path in self.kit_liberty().glob("asap7sc7p5t_*"):
                (liberty / path.name).symlink_to(path)
            (liberty / "asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz").unlink()
            (liberty / "asap7sc7p5t_OA_LVT_TT_nldm_case.lib").symlink_to(CASES / "liberty_no_three_stack.lib")
            out = Path(folder) / "out"
            result = run("kit_update.py", "prepare", out, "--liberty", liberty)
            self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
            self.assertRegex(result.stderr, r"TT: \d+ banned cells are not in its Liberty, the first OAI")
            self.assertFalse(out.exists())

    def test_missing_layer_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("kit_update.py", "prepare", folder, "--rules", CASES / "rcx_rules_no_m5.rules")
            self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
            self.assertIn("no capacitance table found for M5", result.stderr)
            self.assertFalse((Path(folder) / "rcx_patterns.rules").exists())

    def test_report_passes_on_positive_slack(self):
        with tempfile.TemporaryDirectory() as folder:
            build = Path(folder) / "kit_update"
            shutil.copytree(CASES / "kit_report_good", build)
            result = run("kit_update.py", "report", build)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  setup at SS, updated kit   4.1 ps", result.stdout)

    def test_report_fails_on_negative_setup(self):
        with tempfile.TemporaryDirectory() as folder:
            build = Path(folder) / "kit_update"
            shutil.copytree(CASES / "kit_report_good", build)
            timing = build / "updated_SS" / "timing.txt"
            timing.write_text(timing.read_text().replace("worst slack max 4.1", "worst slack max -3.7"))
            result = run("kit_update.py", "report", build)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  setup at SS, updated kit   -3.7 ps", result.stdout)

    def test_report_without_runs_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run("kit_update.py", "report", folder)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("timing.txt is missing", result.stderr)



class EcoComparison(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.banned = Path(cls.folder.name) / "banned.txt"
        cls.banned.write_text("AOI31xp33_ASAP7_75t_L\nSDFHx1_ASAP7_75t_SL\n")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def compare(self, case):
        return run("compare_eco.py", CASES / "eco_frozen.def", CASES / case, "--banned", self.banned)

    def test_small_change_passes(self):
        result = self.compare("eco_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("40 standard cells in the frozen layout", result.stdout)
        self.assertRegex(result.stdout, r"added\s+1\s+2\.500%")
        self.assertRegex(result.stdout, r"resized\s+1\s+2\.500%")
        self.assertRegex(result.stdout, r"pass  standard cells changed\s+2 \(5\.000%\)")

    def test_faults_fail(self):
        for case, items in [("eco_too_many_changes.def", ["standard cells changed"]),
                            ("eco_banned_left.def", ["banned instances"]),
                            ("eco_memory_and_pin_moved.def", ["memories moved", "pins moved"])]:
            with self.subTest(case=case):
                result = self.compare(case)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                for item in items:
                    self.assertIn(f"FAIL  {item}", result.stdout)
                self.assertEqual(result.stdout.count("FAIL"), len(items), result.stdout)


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
