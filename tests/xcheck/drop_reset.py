#!/usr/bin/env python3
"""Copy one RTL file with the reset assignment of one register taken out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--signal", default="hresp")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    assignment = re.compile(rf"^\s*{re.escape(args.signal)}\s*<=")
    reset_branch = re.compile(r"if\s*\(\s*!\s*rst_n\s*\)")

    # the first assignment inside a reset branch, which opened a few lines above it
    for number, line in enumerate(lines):
        if assignment.match(line) and any(reset_branch.search(above) for above in lines[max(0, number - 12):number]):
            del lines[number]
            break
    else:
        sys.exit(f"no reset assignment of {args.signal} in {args.source}")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.output}: reset of {args.signal} removed (line {number + 1} of {args.source})")


if __name__ == "__main__":
    main()
