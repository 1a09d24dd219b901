#!/usr/bin/env python3
"""Shares of the workload's core cycles in which each SRAM macro port is
selected, reads, and reads a word that its consumer takes."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MACROS = ["u_bank_0", "u_bank_1", "u_bank_2", "u_bank_3", "u_bank_4", "u_bank_5",
          "u_delay_table", "u_tx_table", "u_psum"]
PORTS = [f"{macro}.p{port}" for macro in MACROS for port in (0, 1)]
FIELDS = ["cycles", "selected", "reads", "writes", "used", "lost", "stray", "repeats", "clocked"]
TILE_FIELDS = FIELDS[:5]
PORT_LINE = re.compile(r"^PORT (\S+) " + " ".join(rf"{name} (\d+)" for name in FIELDS) + r"\s*$", re.M)
TILE_LINE = re.compile(r"^TILE (\S+) " + " ".join(rf"{name} (\d+)" for name in TILE_FIELDS) + r"\s*$", re.M)


class Failure(Exception):
    pass


def build(src, folder, monitor):
    with open(os.path.join(src, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(src, name) for name in design["files"] + design["bench"]["files"]]

    # the kit's clock gate with its functional model, and the unit tests' SRAM stand-ins,
    # because Verilator runs the kit's macro models with their inputs taken a cycle late
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    models = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
              os.path.join(ROOT, "tests", "units", "sram_models.sv")]
    for name in files + models + [monitor]:
        if not os.path.isfile(name):
            raise Failure(f"missing file {name}")

    # unoptimized, because the testbench's tasks form one C++ function that the optimizer
    # takes many minutes over
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", design["bench"]["top"],
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", os.path.join(folder, "obj"), *files, *models, monitor]
    log = os.path.join(folder, "verilator.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=src, timeout=3600)
    if result.returncode != 0:
        raise Failure(f"the testbench did not build (exit {result.returncode}, {log})")
    return design, os.path.join(folder, "obj", "V" + design["bench"]["top"])


def run(src, folder, design, binary):
    workload = [entry.split() for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise Failure(f"{len(workload)} workload runs in the design file, one expected")
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    result = subprocess.run([binary, *workload[0], period], capture_output=True, text=True, cwd=src, timeout=1200)
    text = result.stdout + result.stderr
    with open(os.path.join(folder, "workload.log"), "w") as handle:
        handle.write(text)
    if result.returncode != 0:
        raise Failure(f"the workload test exited {result.returncode}")
    return text, period


def port_lines(text, key, pattern, fields):
    counts = {}
    for match in pattern.finditer(text):
        if match.group(1) in counts:
            raise Failure(f"two {key} lines for {match.group(1)}")
        counts[match.group(1)] = dict(zip(fields, map(int, match.groups()[1:])))
    unparsed = [line for line in text.splitlines() if line.startswith(key + " ") and not pattern.match(line)]
    if unparsed:
        raise Failure(f"unparsed line: {unparsed[0]}")
    missing = [port for port in PORTS if port not in counts]
    if missing:
        raise Failure(f"no {key} line for {', '.join(missing)}")
    extra = [port for port in counts if port not in PORTS]
    if extra:
        raise Failure(f"{key} line for an unknown port {', '.join(extra)}")
    return counts


def parse(text):
    if not re.search(r"^BENCH PASS\b", text, re.M):
        raise Failure("the workload test did not end in BENCH PASS")
    counts = port_lines(text, "PORT", PORT_LINE, FIELDS)
    tile = port_lines(text, "TILE", TILE_LINE, TILE_FIELDS)

    # the tile window must be the bench's own first tile period
    match = re.search(r"^tile 1 completed (\d+) core cycles after tile 0", text, re.M)
    if not match:
        raise Failure("no period of tile 1 in the bench's output")
    periods = {count["cycles"] for count in tile.values()}
    if periods != {int(match.group(1))}:
        raise Failure(f"tile window of {sorted(periods)} cycles against the bench's {match.group(1)}")

    # every word that a consumer takes must come from a read of its own port, and every read
    # must reach its consumer's cycle, except the last few of the run
    for port, count in counts.items():
        if count["cycles"] == 0:
            raise Failure(f"{port} saw no clock cycle")
        if count["stray"]:
            raise Failure(f"{port}: {count['stray']} words taken with no read of the port")
        if not 0 <= count["reads"] - count["used"] - count["lost"] <= 3:
            raise Failure(f"{port}: {count['reads']} reads against {count['used']} used and {count['lost']} lost")
        if count["reads"] + count["writes"] != count["selected"]:
            raise Failure(f"{port}: reads and writes do not add up to the selected cycles")
    summaries = {}
    for key in ("PSUM", "TABLES"):
        match = re.search(rf"^{key} (.*)$", text, re.M)
        if not match:
            raise Failure(f"no {key} line")
        pairs = match.group(1).split()
        summaries[key] = {name: int(value) for name, value in zip(pairs[0::2], pairs[1::2])}
    return counts, tile, summaries


def activity_selects(path):
    pattern = re.compile(r'^set "::so::activity\((u_\w+)\.u_sram\.csb([01])\)" \{(\S+) (\S+)\}', re.M)
    with open(path) as handle:
        found = {f"{macro}.p{port}": 1.0 - float(high) for macro, port, _, high in pattern.findall(handle.read())}
    missing = [port for port in PORTS if port not in found]
    if missing:
        raise Failure(f"no csb line in {path} for {', '.join(missing)}")
    return found


def share(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "n/a"


def table(counts, selects):
    header = ["port", "selected %", "read %", "used %", "used / selected %"]
    if selects:
        header.append("sign-off selected %")
    rows = []
    for port in PORTS:
        count = counts[port]
        row = [port, share(count["selected"], count["cycles"]), share(count["reads"], count["cycles"]),
               share(count["used"], count["cycles"]), share(count["used"], count["selected"])]
        if selects:
            row.append(f"{100.0 * selects[port]:.2f}")
        rows.append(row)
    widths = [max(len(line[i]) for line in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="the revision's source tree, with design.json")
    parser.add_argument("--build", required=True, help="a build folder")
    parser.add_argument("--monitor", default=os.path.join(HERE, "port_use.sv"))
    parser.add_argument("--log", help="parse this workload output instead of building and running")
    parser.add_argument("--activity", help="the sign-off's activity file, for its selected shares")
    args = parser.parse_args()
    src = os.path.abspath(args.src)
    folder = os.path.abspath(args.build)
    try:
        if args.log:
            with open(args.log) as handle:
                text = handle.read()
            print(f"read {args.log}")
        else:
            started = time.monotonic()
            design, binary = build(src, folder, os.path.abspath(args.monitor))
            built = time.monotonic()
            text, period = run(src, folder, design, binary)
            finished = time.monotonic()
            print(f"built in {built - started:.0f} s, workload ({period}) ran in {finished - built:.0f} s")
        counts, tile, summaries = parse(text)
        selects = activity_selects(args.activity) if args.activity else None
    except (OSError, KeyError, ValueError, Failure, subprocess.TimeoutExpired) as error:
        print(f"FAIL port use: {error}")
        return 1

    cycles = counts[PORTS[0]]["cycles"]
    print(f"whole run, {cycles} core cycles, shares in percent")
    print()
    print(table(counts, selects))
    print()
    cycles = tile[PORTS[0]]["cycles"]
    print(f"period of tile 1, {cycles} core cycles, shares in percent")
    print()
    print(table(tile, None))
    print()
    for port in PORTS:
        count = counts[port]
        print(f"{port}: " + ", ".join(f"{name} {count[name]}" for name in FIELDS))
    for key, values in summaries.items():
        print(f"{key}: " + ", ".join(f"{name} {value}" for name, value in values.items()))
    print("PASS port use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
