"""The views check fails on a views folder with a moved pin or a missing timing model."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, os.environ.get("FLOW_BUILD", os.path.join("build", "harpy_tfm", "base")))
VIEWS = os.path.join(BUILD, "views")
CHECK = os.path.join(ROOT, "flow", "check_views.py")


def run_check(views):
    session = os.environ.get("VIEWS_SESSION")
    if not session:
        raise RuntimeError("VIEWS_SESSION is unset: run this through make test-check-views")
    command = [sys.executable, CHECK, "--views", views, "--def", os.path.join(BUILD, "final", "harpy_tfm.def"),
               "--session", session]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def link_views(folder, leave_out=()):
    # a copy of the views folder made of links, but for the files left out
    for top, _, names in os.walk(VIEWS):
        relative = os.path.relpath(top, VIEWS)
        os.makedirs(os.path.join(folder, relative), exist_ok=True)
        for name in names:
            path = os.path.normpath(os.path.join(relative, name))
            if path not in leave_out:
                os.symlink(os.path.join(top, name), os.path.join(folder, path))


class CheckViewsTest(unittest.TestCase):
    def setUp(self):
        if not os.path.exists(os.path.join(VIEWS, "SHA256SUMS")):
            self.fail(f"no views at {VIEWS}: run make views first")

    def test_views_pass(self):
        result = run_check(VIEWS)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS abstract pins", result.stdout)

    def test_moved_pin_fails(self):
        with open(os.path.join(VIEWS, "harpy_tfm.lef")) as handle:
            text = handle.read()
        pin = re.search(r"(  PIN core_clk\n.*?RECT\s+)([\d.]+)( [\d.]+ )([\d.]+)", text, re.S)
        self.assertIsNotNone(pin)
        moved = (text[:pin.start(2)] + f"{float(pin.group(2)) + 10:.2f}" + pin.group(3)
                 + f"{float(pin.group(4)) + 10:.2f}" + text[pin.end(4):])
        with tempfile.TemporaryDirectory() as folder:
            link_views(folder, leave_out={"harpy_tfm.lef"})
            with open(os.path.join(folder, "harpy_tfm.lef"), "w") as handle:
                handle.write(moved)
            result = run_check(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertRegex(result.stdout, r"FAIL abstract pins: 1 fault, first: core_clk: met2")
        self.assertIn("PASS pin order", result.stdout)

    def test_missing_timing_model_fails(self):
        missing = os.path.join("lib", "harpy_tfm_tt_025C_1v80.lib")
        with tempfile.TemporaryDirectory() as folder:
            link_views(folder, leave_out={missing})
            result = run_check(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL files: missing: lib/harpy_tfm_tt_025C_1v80.lib", result.stdout)
        self.assertIn("FAIL liberty tt_025C_1v80: no file", result.stdout)
        self.assertIn("FAIL liberty corners", result.stdout)


if __name__ == "__main__":
    unittest.main()
