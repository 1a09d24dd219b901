#!/usr/bin/env python3
"""Give each operator of the mutant copy in a miter the result of a twin in
the original copy whenever their operands are equal.

The rewrite changes no value, because equal operands of one operator give
equal results, whichever twin is chosen. It lets the solver use the
original's term where the copies agree, instead of proving two multipliers
equal bit by bit. The front end flattens the miter, so a cell belongs to the
mutant copy when it is reached from a net of that copy, and twins are paired
by source position in the order of the netlist.
"""

import argparse
import collections
import json
import re
import sys

OPERATORS = {"$mul", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div", "$mod",
             "$add", "$sub", "$neg", "$lt", "$le", "$gt", "$ge"}


def number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat miter, Yosys JSON")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mutant", default="mutant", help="start of the names of the mutant copy's nets")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                       if isinstance(bit, int))

    # the mutant copy: every cell reached from one of its nets
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers[bit].append(name)
    # the mutant's port nets also name the inputs that both copies share
    shared = {bit for net, value in module["netnames"].items() if not net.startswith(args.mutant)
              for bit in value["bits"]}
    front = [bit for net, value in module["netnames"].items() if net.startswith(args.mutant)
             for bit in value["bits"] if isinstance(bit, int) and bit not in shared]
    seen_bits = set(front)
    mutant_cells = set()
    while front:
        bit = front.pop()
        for name in readers[bit]:
            if name in mutant_cells:
                continue
            mutant_cells.add(name)
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for out in bits:
                        if isinstance(out, int) and out not in seen_bits:
                            seen_bits.add(out)
                            front.append(out)

    groups = collections.defaultdict(lambda: ([], []))
    for name in sorted(cells, key=number):
        cell = cells[name]
        if cell["type"] in OPERATORS:
            key = (cell["type"], cell["attributes"].get("src", ""), json.dumps(cell["parameters"], sort_keys=True))
            groups[key][name in mutant_cells].append(name)

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    paired = 0
    for (kind, src, _), (originals, mutants) in sorted(groups.items()):
        if not originals or len(originals) != len(mutants):
            continue
        for twin, name in zip(originals, mutants):
            cell = cells[name]
            partner = cells[twin]
            equal = []
            for port in ("A", "B"):
                if port not in cell["connections"]:
                    continue
                size = len(cell["connections"][port])
                result = new_bits(1)
                cells[f"{name}$twin_{port}"] = {
                    "hide_name": 1, "type": "$eq",
                    "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": size, "B_WIDTH": size, "Y_WIDTH": 1},
                    "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": cell["connections"][port], "B": partner["connections"][port],
                                    "Y": result}}
                equal += result
            select = new_bits(1)
            cells[f"{name}$twin_select"] = {
                "hide_name": 1, "type": "$reduce_and",
                "parameters": {"A_SIGNED": 0, "A_WIDTH": len(equal), "Y_WIDTH": 1},
                "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": equal, "Y": select}}
            result = cell["connections"]["Y"]
            own = new_bits(len(result))
            cell["connections"]["Y"] = own
            cells[f"{name}$twin_mux"] = {
                "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(result)},
                "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": own, "B": partner["connections"]["Y"], "S": select, "Y": result}}
            paired += 1

    json.dump(design, open(args.output, "w"))
    print(f"{paired} operators of the mutant copy take a twin's result when the operands agree, "
          f"{len(mutant_cells)} cells in the mutant copy")
    if not paired:
        sys.exit("no operator was paired")


if __name__ == "__main__":
    main()
