#!/usr/bin/env python3
"""Prepare and run an eqcheck proof of a gatesyn netlist against the RTL.

The reference is written by `gatesyn ref`. eqcheck refuses inputs reached
through a symbolic link or lying in its working folder, so the job runs in
the real path of OUT with its inputs in OUT/in.
"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

TOP = "harpy_tfm"
CLOCKS = ["core_clk", "fabric_clk"]
SCAN_OUTPUT = "scan_out"


def libraries():
    kit = pathlib.Path(os.environ["PDK_ROOT"]).resolve() / "sky130A" / "libs.ref"
    return [
        kit / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        kit / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
        kit / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    ]


def drop_output(netlist, port):
    """Turn an output of the top module into a plain wire, as the reference
    lacks it once the scan chains are stitched."""
    text = netlist.read_text()
    head = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"{netlist}: no module {TOP}")
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{netlist}: {TOP} has no port {port}")
    ports.remove(port)
    body_start = head.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;",
                          rf"wire\1{port};", body, count=1)
    if count != 1:
        sys.exit(f"{netlist}: no output declaration of {port}")
    head_text = f"module {TOP} (" + ", ".join(ports) + ");"
    return text[:head.start()] + head_text + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--hints", type=pathlib.Path, required=True,
                        help="the folder of gatesyn's write_hints")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--scan", action="store_true",
                        help="the netlist has stitched chains: hold scan_en at 0 and compare without scan_out")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("rtl", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    out = args.out.resolve()
    inputs = out / "in"
    shutil.rmtree(out, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = libraries()

    reference = [args.gatesyn, "ref", "--top", TOP, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.found"), "--threads", str(args.threads)]
    for lib in libs:
        reference += ["--lib", str(lib)]
    if args.scan:
        reference += ["--remove-port", SCAN_OUTPUT]
    reference += [str(path) for path in args.rtl]
    with open(out / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"gatesyn ref failed, see {out / 'ref.log'}")

    netlist = inputs / "netlist.v"
    if args.scan:
        netlist.write_text(drop_output(args.netlist, SCAN_OUTPUT))
    else:
        shutil.copyfile(args.netlist, netlist)
    shutil.copytree(args.hints.resolve(), inputs / "hints")

    boxes = "in/ref.v.boxes"
    job = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        f"  - ['in/netlist.v', '{boxes}']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        # two asynchronous clocks: glitches and crossings are left to the
        # crossing check of sign-off
        "control_rule: off",
        "hints: ['in/hints']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.scan:
        job.append("constants: {scan_en: 0}")
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=out)
    print(f"eqcheck exit {result.returncode}: "
          + {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
             4: "job, library or reference refused", 5: "tool could not run"}.get(result.returncode, "unknown"))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
