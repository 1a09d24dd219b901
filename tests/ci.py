#!/usr/bin/env python3
import os
import subprocess
import sys
import time

PYTHON = sys.executable
BUILD = os.path.join("build", "harpy_tfm", "base")
CONFIG = "signoff/harpy_tfm.toml"
CW_BUILD = os.path.join("build", "harpy_tfm", "cw")
CW_CONFIG = "signoff/harpy_tfm_cw.toml"
M1_CONFIG = "signoff/harpy_tfm_m1.toml"
THREADS = "8"

# each step is a name and a command, run from the repository root in order
STEPS = [
    ("model self-test", [PYTHON, "tests/model/test_model.py"]),
    ("case files equal the model's", [PYTHON, "model/make_cases.py", "--check"]),
    ("sign-off function: lock, design, bench, coverage, mutants",
     ["signoff", "run", CONFIG, "-j", THREADS, "--only", "lock,design,bench,coverage,mutants",
      "--out", "build/signoff/ci-function"]),
    ("solver unit tests", ["sh", "tests/lane/run_lane.sh"]),
    ("datapath unit tests", ["sh", "tests/units/run_datapath.sh"]),
    ("control unit tests", ["sh", "tests/units/run_control.sh"]),
    ("four-state reset check", ["make", "xcheck"]),
    ("synthesis and placement", ["make", "synth", "place"]),
    ("floorplan and scan check", ["make", "check-floorplan"]),
    ("floorplan check fails on bad layouts", [PYTHON, "-m", "unittest", "-v", "tests.test_check_floorplan"]),
    ("equivalence of the placed netlist", ["make", "prove-place"]),
    ("scan shift simulation", ["make", "scan-sim"]),
    ("early sign-off on the placed layout",
     ["signoff", "run", CONFIG, "-j", THREADS, "--early", os.path.join(BUILD, "place", "harpy_tfm.def"),
      "--out", "build/signoff/ci-early"]),
    ("cw: patched sources, synthesis and placement", ["make", "synth", "place", "REVISION=cw"]),
    ("cw: sign-off function: lock, design, bench, coverage, mutants",
     ["signoff", "run", CW_CONFIG, "-j", THREADS, "--only", "lock,design,bench,coverage,mutants",
      "--out", "build/signoff/ci-function-cw"]),
    ("cw: unit tests of the weight and the datapath", ["make", "units-revision", "REVISION=cw"]),
    ("cw: four-state reset check", ["make", "xcheck", "REVISION=cw"]),
    ("cw: floorplan and scan check", ["make", "check-floorplan", "REVISION=cw"]),
    ("cw: equivalence of the placed netlist", ["make", "prove-place", "REVISION=cw"]),
    ("cw: scan shift simulation", ["make", "scan-sim", "REVISION=cw"]),
    ("cw: early sign-off on the placed layout",
     ["signoff", "run", CW_CONFIG, "-j", THREADS, "--early", os.path.join(CW_BUILD, "place", "harpy_tfm.def"),
      "--out", "build/signoff/ci-early-cw"]),
    ("m1: patched sources and synthesis", ["make", "synth", "REVISION=m1"]),
    ("m1: sign-off function: lock, design, bench, coverage, mutants",
     ["signoff", "run", M1_CONFIG, "-j", THREADS, "--only", "lock,design,bench,coverage,mutants",
      "--out", "build/signoff/ci-function-m1"]),
    ("m1: four-state reset check", ["make", "xcheck", "REVISION=m1"]),
    ("throughput against its limit", ["make", "throughput"]),
    ("throughput check fails on bad logs", [PYTHON, "-m", "unittest", "-v", "tests.throughput.test_check_throughput"]),
]


def main():
    os.makedirs("build/ci", exist_ok=True)
    passed = 0
    failed = []
    for number, (name, command) in enumerate(STEPS, start=1):
        log = os.path.join("build", "ci", f"{number:02d}.log")
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"FAIL {name} ({seconds:.0f} s, exit {result.returncode}, log {log})", flush=True)
            with open(log) as handle:
                tail = handle.read().splitlines()[-15:]
            print("\n".join("    " + line for line in tail), flush=True)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
