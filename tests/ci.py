#!/usr/bin/env python3
import os
import subprocess
import sys
import time

PYTHON = sys.executable
CONFIG = "signoff/harpy_tfm.toml"
CW_CONFIG = "signoff/harpy_tfm_cw.toml"
M1_CONFIG = "signoff/harpy_tfm_m1.toml"
CW100_CONFIG = "signoff/harpy_tfm_cw100.toml"
FUNCTION = "lock,design,bench,coverage,mutants"
BASE_PLACED = "build/harpy_tfm/base/place/harpy_tfm.def"
CW_PLACED = "build/harpy_tfm/cw/place/harpy_tfm.def"
CW100_PLACED = "build/harpy_tfm/cw100/place/harpy_tfm.def"

# Steps run side by side while their threads add up to no more than this. Each step's count is what
# its tools start: four for synthesis, the layout at THREADS=4 and the proofs, the -j of the sign-off
# command, and four for the Verilator builds of the datapath, control and throughput tests.
THREADS = 15
LAYOUT_THREADS = "THREADS=4"
# The placement checks of cw, cw100 and the base's early run lay out the RTL as it stands, not the
# change on the released layouts. The base's floorplan check reads the floorplan that its change is
# made on, release 1.5's placement.
FROM_RTL = "FROM_RTL=1"

BASE_PLACE = "synthesis and placement"
CW_SYNTH = "cw: patched sources and synthesis"
CW_PLACE = "cw: patched sources, synthesis and placement"
M1_SYNTH = "m1: patched sources and synthesis"
CW100_SYNTH = "cw100: patched sources and synthesis"
CW100_PLACE = "cw100: patched sources, synthesis and placement"
BASE_XCHECK = "four-state reset check"
BASE_FLOORPLAN = "floorplan and scan check of release 1.5's placement, which the base's change keeps"

# Steps of one lane run in order, and a step also waits for the steps that it names. A step holds
# the build folders that it writes, and two steps that hold one folder never run together. The
# rules of cw call the base's own make for its power grid database, so every cw step that reaches
# its placed database holds the base's folder too.
#
# The list is also the order of priority. A step that is ready but finds too few threads free keeps
# them from the steps below it. The base's function run takes two threads and the early runs and the
# datapath test wait for the base's layout steps, so that the cw unit tests and the throughput check,
# which end last, start as soon as their lanes reach them.
#
# lane, name, threads, build folders, steps waited for, command
STEPS = [
    # coherence-weighting revision
    ("cw", CW_SYNTH, 4, ["cw"], [], ["make", "synth", "REVISION=cw"]),
    ("cw", CW_PLACE, 4, ["cw", "base"], [BASE_PLACE], ["make", "synth", "place", "REVISION=cw", LAYOUT_THREADS, FROM_RTL]),
    ("cw", "cw: floorplan and scan check", 1, ["cw", "base"], [],
     ["make", "check-floorplan", "REVISION=cw", LAYOUT_THREADS, FROM_RTL]),
    ("cw", "cw: equivalence of the placed netlist", 4, ["cw", "base"], [],
     ["make", "prove-place", "REVISION=cw", LAYOUT_THREADS, FROM_RTL]),
    ("cw", "cw: scan shift simulation", 1, ["cw", "base"], [], ["make", "scan-sim", "REVISION=cw", LAYOUT_THREADS, FROM_RTL]),
    ("cw", "cw: four-state reset check", 1, ["cw"], [], ["make", "xcheck", "REVISION=cw"]),
    ("cw", "cw: unit tests of the weight and the datapath", 3, ["cw"], [], ["make", "units-revision", "REVISION=cw"]),
    ("cw", "cw: saturated gather-error count", 1, ["cw"], [], ["make", "gather-saturated", "REVISION=cw"]),

    # the 100 MHz grade of cw
    ("cw100", CW100_SYNTH, 4, ["cw100"], [], ["make", "synth", "REVISION=cw100"]),
    ("cw100", CW100_PLACE, 4, ["cw100", "base"], [BASE_PLACE],
     ["make", "synth", "place", "REVISION=cw100", LAYOUT_THREADS, FROM_RTL]),
    ("cw100", "cw100: floorplan and scan check", 1, ["cw100", "base"], [],
     ["make", "check-floorplan", "REVISION=cw100", LAYOUT_THREADS, FROM_RTL]),
    ("cw100", "cw100: equivalence of the placed netlist", 4, ["cw100", "base"], [],
     ["make", "prove-place", "REVISION=cw100", LAYOUT_THREADS, FROM_RTL]),
    ("cw100", "cw100: scan shift simulation", 1, ["cw100", "base"], [],
     ["make", "scan-sim", "REVISION=cw100", LAYOUT_THREADS, FROM_RTL]),
    ("cw100", "cw100: four-state reset check", 1, ["cw100"], [], ["make", "xcheck", "REVISION=cw100"]),
    ("cw100", "cw100: unit tests of the solver, the weight and the datapath", 3, ["cw100"], [],
     ["make", "units-revision", "REVISION=cw100"]),
    ("cw100", "cw100: saturated gather-error count", 1, ["cw100"], [], ["make", "gather-saturated", "REVISION=cw100"]),
    ("cw100", "cw100: testbench with the clocks' phase drifting", 1, ["cw100"], [], ["make", "bench-drift", "REVISION=cw100"]),
    ("cw100", "cw100: use of the macro ports in the workload", 1, ["cw100"], [], ["make", "port-use", "REVISION=cw100"]),
    ("cw100", "cw100: memory clocks around a reset", 1, ["cw100"], [], ["make", "memory-clocks", "REVISION=cw100"]),

    # base revision
    ("base", BASE_PLACE, 4, ["base"], [], ["make", "synth", "place", LAYOUT_THREADS, FROM_RTL]),
    # that release's own make places it at its eight threads
    ("released", BASE_FLOORPLAN, 8, ["released"], [], ["make", "check-floorplan"]),
    ("base", "equivalence of the placed netlist", 4, ["base"], [], ["make", "prove-place", LAYOUT_THREADS, FROM_RTL]),
    ("base", "scan shift simulation", 1, ["base"], [], ["make", "scan-sim", LAYOUT_THREADS, FROM_RTL]),
    ("base", BASE_XCHECK, 1, ["base"], [], ["make", "xcheck"]),
    ("base", "throughput against its limit", 4, ["base"], [], ["make", "throughput"]),

    # metal change revision
    ("m1", M1_SYNTH, 4, ["m1"], [], ["make", "synth", "REVISION=m1"]),
    ("m1", "m1: four-state reset check", 1, ["m1"], [], ["make", "xcheck", "REVISION=m1"]),
    ("m1", "m1: saturated gather-error count", 1, ["m1"], [], ["make", "gather-saturated", "REVISION=m1"]),

    # function checks of the sign-off command
    ("m1 function", "m1: sign-off function: lock, design, bench, coverage, mutants", 3, [], [M1_SYNTH],
     ["signoff", "run", M1_CONFIG, "-j", "3", "--only", FUNCTION, "--out", "build/signoff/ci-function-m1"]),
    ("cw function", "cw: sign-off function: lock, design, bench, coverage, mutants", 3, [], [CW_SYNTH],
     ["signoff", "run", CW_CONFIG, "-j", "3", "--only", FUNCTION, "--out", "build/signoff/ci-function-cw"]),
    ("cw100 function", "cw100: sign-off function: lock, design, bench, coverage, mutants", 3, [], [CW100_SYNTH],
     ["signoff", "run", CW100_CONFIG, "-j", "3", "--only", FUNCTION, "--out", "build/signoff/ci-function-cw100"]),
    ("base function", "sign-off function: lock, design, bench, coverage, mutants", 2, [], [],
     ["signoff", "run", CONFIG, "-j", "2", "--only", FUNCTION, "--out", "build/signoff/ci-function"]),

    # checks on the placed layouts
    ("cw layout", "cw: early sign-off on the placed layout", 3, [], [CW_PLACE, BASE_XCHECK],
     ["signoff", "run", CW_CONFIG, "-j", "3", "--early", CW_PLACED, "--out", "build/signoff/ci-early-cw"]),
    ("cw100 layout", "cw100: early sign-off on the placed layout", 3, [], [CW100_PLACE, BASE_XCHECK],
     ["signoff", "run", CW100_CONFIG, "-j", "3", "--early", CW100_PLACED, "--out", "build/signoff/ci-early-cw100"]),
    ("base layout", "early sign-off on the placed layout", 3, [], [BASE_XCHECK],
     ["signoff", "run", CONFIG, "-j", "3", "--early", BASE_PLACED, "--out", "build/signoff/ci-early"]),
    ("released", "floorplan check fails on bad layouts", 1, ["released"], [], ["make", "test-check-floorplan"]),

    # model and unit tests
    ("units", "model self-test", 1, [], [], [PYTHON, "tests/model/test_model.py"]),
    ("units", "case files equal the model's", 1, [], [], [PYTHON, "model/make_cases.py", "--check"]),
    ("units", "solver unit tests", 1, [], [], ["sh", "tests/lane/run_lane.sh"]),
    ("units", "datapath unit tests", 4, [], [BASE_XCHECK], ["sh", "tests/units/run_datapath.sh"]),
    ("units", "control unit tests", 4, [], [], ["sh", "tests/units/run_control.sh"]),
    ("units", "throughput check fails on bad logs", 1, [], [],
     [PYTHON, "-m", "unittest", "-v", "tests.throughput.test_check_throughput"]),
]


class Step:
    def __init__(self, number, lane, name, threads, builds, after, command):
        self.number = number
        self.lane = lane
        self.name = name
        self.threads = threads
        self.builds = set(builds)
        self.after = list(after)
        self.command = command
        self.log = os.path.join("build", "ci", f"{number:02d}.log")
        self.process = None
        self.handle = None
        self.start = None


def main():
    os.makedirs("build/ci", exist_ok=True)
    steps = [Step(number, *entry) for number, entry in enumerate(STEPS, start=1)]
    names = {step.name for step in steps}
    for step in steps:
        missing = [name for name in step.after if name not in names]
        if missing or step.threads > THREADS:
            sys.exit(f"ci: step {step.name} waits for an unknown step or needs more than {THREADS} threads")

    # the lane's previous step is waited for like a named one
    previous = {}
    for step in steps:
        if step.lane in previous:
            step.after.append(previous[step.lane])
        previous[step.lane] = step.name

    began = time.time()
    waiting = list(steps)
    running = []
    finished = set()
    passed = 0
    failed = []
    while waiting or running:
        free = THREADS - sum(step.threads for step in running)
        held = set().union(*(step.builds for step in running))
        for step in list(waiting):
            if any(name not in finished for name in step.after) or step.builds & held:
                continue
            if step.threads > free:
                free -= step.threads
                continue
            free -= step.threads
            held |= step.builds
            step.handle = open(step.log, "w")
            step.start = time.time()
            step.process = subprocess.Popen(step.command, stdout=step.handle, stderr=subprocess.STDOUT)
            waiting.remove(step)
            running.append(step)

        if not running:
            sys.exit("ci: no step can start")
        time.sleep(1)

        for step in list(running):
            code = step.process.poll()
            if code is None:
                continue
            step.handle.close()
            running.remove(step)
            finished.add(step.name)
            seconds = time.time() - step.start
            offset = step.start - began
            if code == 0:
                passed += 1
                print(f"PASS {step.name} ({seconds:.0f} s, started at {offset:.0f} s)", flush=True)
            else:
                failed.append(step.name)
                print(f"FAIL {step.name} ({seconds:.0f} s, started at {offset:.0f} s, exit {code}, log {step.log})",
                      flush=True)
                with open(step.log) as handle:
                    tail = handle.read().splitlines()[-15:]
                print("\n".join("    " + line for line in tail), flush=True)

    print(f"wall time {time.time() - began:.0f} s")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
