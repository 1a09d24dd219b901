#!/usr/bin/env python3
"""Hold the workload's tile period to the specification's throughput limit.

The limit is 1.01 times the larger of 35,840 cycles divided by the solver lane
count and 16,896 cycles of gather loading and accumulation (specification,
Processing order and throughput). The lane count is read from the RTL's top
level. Without --log, the script builds the top-level testbench in Verilator
and runs its workload test; with --log it judges the output of such a run.
Exactly one FIGURE tile_cycles line and the BENCH PASS line must be there.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOLVER_CYCLES = 35840
LOAD_CYCLES = 16896
MARGIN = 1.01


def lane_count(top):
    with open(top) as handle:
        match = re.search(r"parameter\s+int\s+SOLVER_LANES\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError(f"{top} declares no SOLVER_LANES")
    return int(match.group(1))


def run_workload(build, design_file, extra=()):
    with open(design_file) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]] + list(extra)
    # the clock gate is the kit's cell, with its functional model; the macros are the stand-ins of
    # the unit tests, since the kit's models capture their inputs with blocking assignments
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    models = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
              os.path.join(ROOT, "tests", "units", "sram_models.sv")]
    for model in models:
        if not os.path.isfile(model):
            raise RuntimeError(f"missing model {model}")
    os.makedirs(build, exist_ok=True)
    compile_log = os.path.join(build, "verilator.log")
    # The testbench's tasks compile into one C++ function of some 16 MB, which the compiler's
    # optimizer took 23 minutes over for revision cw; unoptimized it builds in about a minute, and
    # the workload then runs in about a second instead of a fifth of one.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", design["bench"]["top"],
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", os.path.join(build, "obj"), *files, *models]
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise RuntimeError(f"the testbench did not build (exit {result.returncode}, {compile_log})")
    binary = os.path.join(build, "obj", "V" + design["bench"]["top"])
    # the workload run as the design file gives it, at the period of its first clock, as the sign-off
    # runs the bench
    workload = [entry.split() for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise RuntimeError(f"{len(workload)} workload runs in {design_file}, one expected")
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    result = subprocess.run([binary, *workload[0], period], capture_output=True, text=True, cwd=ROOT, timeout=600)
    text = result.stdout + result.stderr
    with open(os.path.join(build, "workload.log"), "w") as handle:
        handle.write(text)
    if result.returncode != 0:
        raise RuntimeError(f"the workload test exited {result.returncode}")
    return text


def judge(text, lanes):
    figures = re.findall(r"^FIGURE tile_cycles (\d+)\s*$", text, re.M)
    if len(figures) != 1:
        print(f"FAIL throughput: {len(figures)} FIGURE tile_cycles lines, one expected")
        return 1
    if not re.search(r"^BENCH PASS\b", text, re.M):
        print("FAIL throughput: the workload test did not end in BENCH PASS")
        return 1
    cycles = int(figures[0])
    limit = MARGIN * max(SOLVER_CYCLES / lanes, LOAD_CYCLES)
    ok = cycles <= limit
    print(f"{'PASS' if ok else 'FAIL'} throughput: {cycles} cycles a tile at {lanes} solver lanes, "
          f"limit {limit:.0f} (1.01 x max({SOLVER_CYCLES} / {lanes}, {LOAD_CYCLES}))")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", help="judge this workload output instead of running the test")
    parser.add_argument("--monitor", action="append", default=[],
                        help="a further file for the build, such as tests/throughput/drain_monitor.sv")
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "harpy_tfm.sv"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "throughput"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="the revision's design file, whose RTL and bench are run")
    args = parser.parse_args()
    try:
        lanes = lane_count(args.top)
        if args.log:
            with open(args.log) as handle:
                text = handle.read()
        else:
            text = run_workload(args.build, args.design, [os.path.abspath(name) for name in args.monitor])
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL throughput: {error}")
        return 1
    return judge(text, lanes)


if __name__ == "__main__":
    sys.exit(main())
