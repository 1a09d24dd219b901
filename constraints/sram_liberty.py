#!/usr/bin/env python3
"""Write run-time copies of the kit's SRAM timing views without the 0.04 ns
slew limit on their address and mask pins, which no cell meets at the slow
corner. The SDC holds those pins to its own limit instead."""

import argparse
import pathlib
import re
import sys

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
LIMITED_BUSES = re.compile(r"^\s*bus\s*\(\s*(addr\d|wmask\d)\s*\)")
LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def relax(text):
    lines = text.splitlines(keepends=True)
    kept = []
    bus = None
    removed = []
    for line in lines:
        match = LIMITED_BUSES.match(line)
        if match:
            bus = match.group(1)
        elif bus and LIMIT.match(line):
            removed.append(bus)
            bus = None
            continue
        elif bus and re.match(r"^\s*pin\s*\(", line):
            bus = None
        kept.append(line)
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path, required=True,
                        help="the sky130_sram_macros folder of the PDK")
    args = parser.parse_args()
    args.out_dir.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        source = args.kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        text, removed = relax(source.read_text())
        expected = ["addr0", "wmask0", "addr1"]
        if removed != expected:
            sys.exit(f"{source}: slew limits found on {removed}, expected {expected}")
        (args.out_dir / source.name).write_text(text)
        print(f"{source.name}: limit removed on {', '.join(removed)}")


if __name__ == "__main__":
    main()
