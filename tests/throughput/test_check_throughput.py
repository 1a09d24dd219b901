"""The throughput check fails on a slow, a missing or a failed workload."""

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_throughput.py")


def judge(text):
    with tempfile.TemporaryDirectory() as folder:
        log = os.path.join(folder, "workload.log")
        with open(log, "w") as handle:
            handle.write(text)
        return subprocess.run([sys.executable, CHECK, "--log", log], capture_output=True, text=True)


class CheckThroughputTest(unittest.TestCase):
    def test_figure_within_limit_passes(self):
        result = judge("FIGURE tile_cycles 16872\nBENCH PASS\n")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_slow_tile_fails(self):
        result = judge("FIGURE tile_cycles 17066\nBENCH PASS\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL throughput: 17066 cycles", result.stdout)

    def test_missing_figure_fails(self):
        result = judge("BENCH PASS\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("0 FIGURE tile_cycles lines", result.stdout)

    def test_failed_bench_fails(self):
        result = judge("FIGURE tile_cycles 16872\nBENCH FAIL\n")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_missing_log_fails(self):
        result = subprocess.run([sys.executable, CHECK, "--log", os.path.join(HERE, "no_such.log")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
