#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan connection cut or two swapped."""

import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row["flop"])
    return chains


def verilog_name(odb_name):
    # the database escapes brackets, the netlist escapes the whole identifier
    plain = odb_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain


def scan_data_span(netlist, name):
    for match in INSTANCE.finditer(netlist):
        if match.group(2) == name:
            end = netlist.index(";", match.end())
            pin = SCAN_DATA.search(netlist, match.end(), end)
            if pin is None:
                sys.exit(f"{name} has no SCD connection")
            return pin.span(1)
    sys.exit(f"{name} not found in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["cut", "swap"], default="swap")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    chain = read_chains(args.chains)[args.chain]
    position = len(chain) // 2
    first = scan_data_span(netlist, verilog_name(chain[position]))

    if args.mode == "cut":
        edits = [(first, "1'b0")]
        print(f"cut: SCD of {chain[position]} (chain {args.chain}, position {position}) tied low")
    else:
        # the two flops then take each other's scan data, so the chain skips one flop
        second = scan_data_span(netlist, verilog_name(chain[position + 1]))
        edits = [(first, netlist[second[0]:second[1]]), (second, netlist[first[0]:first[1]])]
        print(f"swap: SCD of {chain[position]} and {chain[position + 1]} (chain {args.chain}, "
              f"positions {position} and {position + 1})")

    for (start, end), text in sorted(edits, reverse=True):
        netlist = netlist[:start] + text + netlist[end:]
    with open(args.output, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main()
