import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=600)


class ScanFlush(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def flush(self, netlist, chains, *extra):
        return run("scan_flush.py", "--netlist", CASES / netlist, "--chains", CASES / chains,
                   "--work", self.work, *extra)

    def test_good_chains_pass(self):
        result = self.flush("scan_chains_good.v", "scan_chains_good.txt")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  3 chains", result.stdout)
        self.assertRegex(result.stdout, r"\n\s+1\s+2\s+2\s+1 inverted\s+\d+\s+0\s+0  ok")
        self.assertRegex(result.stdout, r"\n\s+2\s+3\s+3\s+1\s+true\s+\d+\s+0\s+0  ok")

    def test_spare_flop_left_off_the_chains(self):
        result = self.flush("scan_chains_spare.v", "scan_chains_good.txt")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("note: 1 scan flops drive nothing and are left off the chains as spares, such as spare_c00_sdfhx1_0",
                      result.stdout)
        self.assertIn("PASS  3 chains", result.stdout)

    def test_swapped_shift_inputs_fail(self):
        result = self.flush("scan_chains_swapped.v", "scan_chains_good.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("chain 0: the chain ends at scan_out[1], not scan_out[0]", result.stdout)
        self.assertRegex(result.stdout, r"chain 1: \d+ of \d+ cycles differ")

    def test_cut_chain_fails_with_unknowns(self):
        result = self.flush("scan_chains_cut.v", "scan_chains_good.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"chain 0: (\d+) of \1 cycles differ from cycle \d+ on \(\1 unknown\)")
        self.assertIn("FAIL  1 scan flops are on no chain, such as f0_c", result.stdout)

    def test_wrong_length_fails(self):
        result = self.flush("scan_chains_good.v", "scan_chains_long.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("chain 2: the list gives length 4 for 3 scan flops", result.stdout)
        self.assertRegex(result.stdout, r"chain 2: \d+ of \d+ cycles differ")

    def test_unreadable_list_fails(self):
        chains = self.work / "chains.txt"
        chains.write_text((CASES / "scan_chains_good.txt").read_text() + "chain three\n")
        result = run("scan_flush.py", "--netlist", CASES / "scan_chains_good.v", "--chains", chains,
                     "--work", self.work)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("cannot read 'chain three'", result.stdout)

    def test_missing_simulator_fails(self):
        result = self.flush("scan_chains_good.v", "scan_chains_good.txt",
                            "--simulator", "no-such-simulator {top} {files}")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  the simulation ended early", result.stdout)


class ResetCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def check(self, netlist, *extra):
        return run("reset_xcheck.py", "--netlist", CASES / netlist, "--work", self.work,
                   "--output", "enq0_ready", "--output", "evt0_valid", *extra)

    def test_reset_outputs_pass(self):
        result = self.check("reset_xcheck_good.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  2 control outputs", result.stdout)

    def test_output_without_reset_fails(self):
        result = self.check("reset_xcheck_stuck.v")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"evt0_valid\s+401\s+never\s+401\s+0  FAIL")
        self.assertRegex(result.stdout, r"enq0_ready\s+-32\s+1\s+0\s+-  ok")

    def test_missing_output_fails(self):
        result = self.check("reset_xcheck_good.v", "--output", "csr_ack")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  ports has no output csr_ack", result.stdout)

    def test_missing_simulator_fails(self):
        result = self.check("reset_xcheck_good.v", "--simulator", "no-such-simulator {top} {files}")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  the simulation ended early", result.stdout)


if __name__ == "__main__":
    unittest.main()
