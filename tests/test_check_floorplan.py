import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "harpy_tfm", "base"))
PLACED = os.path.join(BUILD, "place", "harpy_tfm.def")
CHECK = os.path.join(ROOT, "flow", "check_floorplan.py")


def run_check(placed, chains=None):
    command = [sys.executable, CHECK, "--build", BUILD, "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
               "--placed", placed, "--layout-only", "--package", os.path.join(ROOT, "rtl", "tfm_pkg.sv")]
    if chains:
        command += ["--chains", chains]
    return subprocess.run(command, capture_output=True, text=True)


def move_pin_east(text, pin):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    east = int(die.group(1))
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \S+ ;)", re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{east - 400} {m.group(3)}{m.group(4)}", text, count=1)
    if count != 1:
        raise AssertionError(f"pin {pin} not found in the placed DEF")
    return moved


class UtilizationRuleTest(unittest.TestCase):
    def setUp(self):
        sys.path.insert(0, os.path.join(ROOT, "flow"))
        import check_floorplan
        self.holds = check_floorplan.utilization_holds

    def test_base_within_two_tenths(self):
        self.assertTrue(self.holds("base", 44.44, 44.5))
        self.assertFalse(self.holds("base", 44.75, 44.5))
        self.assertFalse(self.holds("base", 44.25, 44.5))

    def test_revision_at_most_its_target(self):
        self.assertTrue(self.holds("cw", 45.92, 48.0))
        self.assertTrue(self.holds("cw", 48.0, 48.0))
        self.assertFalse(self.holds("cw", 48.58, 48.0))
        self.assertFalse(self.holds("cw", 48.05, 48.0))


class CheckFloorplanTest(unittest.TestCase):
    def setUp(self):
        if not os.path.exists(PLACED):
            self.fail(f"no placed layout at {PLACED}: run make place first")
        with open(PLACED) as handle:
            self.text = handle.read()

    def test_placed_layout_passes(self):
        result = run_check(PLACED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(" 0 failed", result.stdout)

    def test_pin_on_wrong_edge_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "harpy_tfm.def")
            with open(bad, "w") as handle:
                handle.write(move_pin_east(self.text, "gather_tdata[0]"))
            result = run_check(bad)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL pins gather_*", result.stdout)
        self.assertIn("gather_tdata[0]", result.stdout)

    def test_rotated_macro_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "harpy_tfm.def")
            text, count = re.subn(r"(- u_bank_4[./]u_sram \S+ \+ FIXED \( \d+ \d+ \) )FS", r"\1N", self.text)
            self.assertEqual(count, 1)
            with open(bad, "w") as handle:
                handle.write(text)
            result = run_check(bad)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL orientation u_bank_4", result.stdout)

    def test_flop_left_out_of_chains_fails(self):
        with open(os.path.join(BUILD, "scan", "chains.tsv")) as handle:
            lines = handle.read().splitlines()
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "chains.tsv")
            with open(bad, "w") as handle:
                handle.write("\n".join(lines[:-1]) + "\n")
            result = run_check(PLACED, bad)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL scan chains hold every scan flop once", result.stdout)

    def test_cluster_removed_fails(self):
        text, count = re.subn(r"^ *- spare_5_\S+ sky130_fd_sc_hd__\S+ .*?;\n", "", self.text, flags=re.M)
        self.assertEqual(count, 16, "cluster 5 should have 16 cells")
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "harpy_tfm.def")
            with open(bad, "w") as handle:
                handle.write(text)
            result = run_check(bad)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"FAIL spare clusters: (\d+) clusters placed, \d+ planned, missing \[5\]")


if __name__ == "__main__":
    unittest.main()
