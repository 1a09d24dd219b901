"""The routed-layout mode of the floorplan check fails on bad routed layouts."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "harpy_tfm", "base"))
ROUTED = os.environ.get("FLOW_ROUTED", os.path.join(BUILD, "final", "harpy_tfm.def"))
CHECK = os.path.join(ROOT, "flow", "check_floorplan.py")


def run_check(routed):
    command = [sys.executable, CHECK, "--build", BUILD, "--settings", os.path.join(ROOT, "flow", "settings.tcl"),
               "--placed", routed, "--routed", "--package", os.path.join(ROOT, "rtl", "tfm_pkg.sv"),
               "--spares", os.path.join(BUILD, "eco", "spares.tsv")]
    return subprocess.run(command, capture_output=True, text=True)


class CheckRoutedTest(unittest.TestCase):
    def setUp(self):
        if not os.path.exists(ROUTED):
            self.fail(f"no routed layout at {ROUTED}: run make final first")
        with open(ROUTED) as handle:
            self.text = handle.read()

    def write(self, folder, text):
        path = os.path.join(folder, "harpy_tfm.def")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def test_routed_layout_passes(self):
        result = run_check(ROUTED)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("FIGURE routed_cell_fill", result.stdout)

    def test_grown_die_fails(self):
        match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", self.text)
        self.assertIsNotNone(match)
        grown = self.text.replace(match.group(0),
                                  f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 10000} {match.group(2)} )", 1)
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(self.write(folder, grown))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL routed outline", result.stdout)

    def test_wire_on_met5_fails(self):
        start = self.text.index("\nNETS ")
        nets, count = re.subn(r"(\+ ROUTED )met4 ", r"\1met5 ", self.text[start:], count=1)
        self.assertEqual(count, 1)
        wired = self.text[:start] + nets
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(self.write(folder, wired))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL signal wires", result.stdout)

    def test_bank_cluster_with_window_mix_fails(self):
        # cluster 56 beside the counter bank, with its second buffer swapped for the window clusters'
        # four-input NOR
        text, count = re.subn(r"^( *- spare_56_)buf_2_1 sky130_fd_sc_hd__buf_2 ", r"\1nor4_1_0 sky130_fd_sc_hd__nor4_1 ",
                              self.text, count=1, flags=re.M)
        self.assertEqual(count, 1, "cluster 56 should have a second buf_2")
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(self.write(folder, text))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL spare mix: clusters [56] differ", result.stdout)


if __name__ == "__main__":
    unittest.main()
