"""The start of a revision from the base's database fails when that database has a macro that the netlist lacks."""

import os
import re
import shlex
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, os.environ.get("FLOW_BUILD", os.path.join("build", "harpy_tfm", "cw")))
BASE = os.path.join(ROOT, os.environ.get("FLOW_BASE_BUILD", os.path.join("build", "harpy_tfm", "base")))
BASE_DEF = os.path.join(BASE, "pdn", "harpy_tfm.def")


def run_stage(folder, base_def):
    session = os.environ.get("STAGE_SESSION")
    if not session:
        raise RuntimeError("STAGE_SESSION is unset: run this through make test-from-base")
    out = os.path.join(folder, "out")
    base = os.path.join(folder, "base")
    os.makedirs(os.path.join(out, "floorplan"))
    os.makedirs(os.path.join(base, "pdn"))
    os.symlink(os.path.join(BUILD, "floorplan", "harpy_tfm.odb"), os.path.join(out, "floorplan", "harpy_tfm.odb"))
    os.symlink(os.path.join(BUILD, "lib"), os.path.join(out, "lib"))
    shutil.copy(base_def, os.path.join(base, "pdn", "harpy_tfm.def"))
    environment = dict(os.environ, FLOW_OUT=out, FLOW_BASE=base, FLOW_NETLIST="unused", FLOW_SDC="unused",
                       FLOW_THREADS="4")
    command = shlex.split(session) + [os.path.join(ROOT, "flow", "from_base.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment,
                            stdin=subprocess.DEVNULL)
    return result, os.path.exists(os.path.join(out, "pdn", "harpy_tfm.odb"))


class FromBaseTest(unittest.TestCase):
    def setUp(self):
        for path in (BASE_DEF, os.path.join(BUILD, "floorplan", "harpy_tfm.odb")):
            if not os.path.exists(path):
                self.fail(f"no {path}: run make floorplan for both revisions first")

    def test_base_passes(self):
        with tempfile.TemporaryDirectory(dir=BUILD) as folder:
            result, written = run_stage(folder, BASE_DEF)
        self.assertEqual(result.returncode, 0, result.stdout[-2000:] + result.stderr[-2000:])
        self.assertTrue(written)
        self.assertIn("from_base: specialnets equal to the base", result.stdout)

    def test_unknown_macro_fails(self):
        with open(BASE_DEF) as handle:
            text = handle.read()
        macro = re.search(r"^(\s*- )u_psum/u_sram( sky130_sram_\S+ \+ FIXED \( )(\d+) (\d+)( \) \S+ ;\n)", text, re.M)
        self.assertIsNotNone(macro)
        extra = f"{macro.group(1)}u_psum_copy/u_sram{macro.group(2)}{macro.group(3)} 0{macro.group(5)}"
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        text = (text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):macro.start()]
                + extra + text[macro.start():])
        with tempfile.TemporaryDirectory(dir=BUILD) as folder:
            damaged = os.path.join(folder, "damaged.def")
            with open(damaged, "w") as handle:
                handle.write(text)
            result, written = run_stage(folder, damaged)
        self.assertNotEqual(result.returncode, 0, result.stdout[-2000:])
        self.assertFalse(written)
        self.assertIn("from_base: components  differs from the base", result.stdout)
        self.assertIn("differs from it in: components", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
