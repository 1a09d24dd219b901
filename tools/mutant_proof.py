#!/usr/bin/env python3
"""Prove that a mutant of the RTL changes nothing at the ports.

The original and the mutated RTL are synthesized alike with every register
kept under its name, and the two netlists are compared from reset, so that
each register has its partner. Each netlist is then proved equal to its own
RTL, which closes the chain from the mutated RTL to the original.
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

# file, text, replacement; each text must occur exactly once
MUTANTS = {
    "15": [
        ("rtl/tfm_clock_gate.sv",
         "    .CLK  (clk),\n",
         "    .CLK  (!clk),\n"),
    ],
    "18": [
        ("rtl/tfm_sequencer.sv",
         "        tx_free[acc_parity] <= 1'b1;\n",
         "        tx_free[acc_parity] <= 1'b1;\n        tx_free[1] <= 1'b1;\n"),
    ],
    "101": [
        ("rtl/tfm_sequencer.sv",
         "        ABORTING: begin\n",
         "        ABORTING: begin\n          solver_clear <= 1'b1;\n"),
        ("rtl/tfm_sequencer.sv",
         "        FIN: begin\n",
         "        FIN: begin\n          solver_clear <= 1'b1;\n"),
    ],
    "control": [
        ("rtl/tfm_sequencer.sv",
         "            run_ack <= 1'b1;\n",
         ""),
    ],
}

SYNTH_SCRIPT = """\
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count {threads}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set_dont_use {{sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__lpflow_*}}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach box {{{boxes}}} {{
    read_rtl -blackbox $box -boxes_by_parameters
}}
read_rtl -top {top} $rtl_files
link_design {top}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
synthesize -effort 0 -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/{top}.v
"""

# units that stay logic in a proof of the units around a mutant; all others
# become black boxes, whose inputs are compared and whose outputs are free
SCOPES = {
    "101": ["tfm_sequencer", "tfm_ray_issue", "tfm_time_writer"],
}

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
            4: "job, library or reference refused", 5: "tool could not run"}


def libraries():
    kit = pathlib.Path(os.environ["PDK_ROOT"]).resolve() / "sky130A" / "libs.ref"
    return [
        kit / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        kit / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
        kit / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    ]


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run([str(part) for part in command], stdout=stream,
                              stderr=subprocess.STDOUT, cwd=cwd).returncode


def copy_rtl(files, edits, folder):
    for name in files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    for name, text, replacement in edits:
        target = folder / name
        content = target.read_text()
        if content.count(text) != 1:
            sys.exit(f"{name}: the text of the edit occurs {content.count(text)} times")
        target.write_text(content.replace(text, replacement))
    return [folder / name for name in files]


def synthesize(args, files, folder, boxes):
    folder.mkdir(parents=True)
    script = folder / "synth.tcl"
    script.write_text(SYNTH_SCRIPT.format(threads=args.threads, top=TOP, boxes=" ".join(boxes)))
    if run([args.gatesyn, script, folder] + files, folder / "synth.log"):
        sys.exit(f"synthesis failed, see {folder / 'synth.log'}")
    return folder / f"{TOP}.v"


def reference(args, files, target, boxes):
    command = [args.gatesyn, "ref", "--top", TOP, "-o", target, "--threads", args.threads]
    if boxes:
        command.append("--boxes-by-parameters")
    for box in boxes:
        command += ["--blackbox", box]
    for lib in libraries():
        command += ["--lib", lib]
    if run(command + files, target.with_suffix(".log")):
        sys.exit(f"gatesyn ref failed, see {target.with_suffix('.log')}")


def prove(args, job_dir, golden, candidate, settings, hints=None):
    """Run one eqcheck job in the real path of job_dir, its inputs in in/."""
    inputs = job_dir / "in"
    inputs.mkdir(parents=True)
    shutil.copyfile(golden, inputs / "golden.v")
    shutil.copyfile(candidate, inputs / "candidate.v")
    boxes = ""
    if golden.with_name(golden.name + ".boxes").exists():
        shutil.copyfile(golden.with_name(golden.name + ".boxes"), inputs / "golden.v.boxes")
        boxes = ", 'in/golden.v.boxes'"
    job = [
        "input_paths:",
        f"  - ['in/golden.v'{boxes}]",
        f"  - ['in/candidate.v'{boxes}]",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries()) + "]",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        # two asynchronous clocks: glitches and crossings are left to the
        # crossing check of sign-off
        "control_rule: off",
        # functional mode, as the sign-off holds it for mutants
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ] + settings
    if hints:
        shutil.copytree(hints, inputs / "hints")
        job.append("hints: ['in/hints']")
    (job_dir / "job.yaml").write_text("\n".join(job) + "\n")
    code = run([args.eqcheck, "--config", "job.yaml"], job_dir / "run.log", cwd=job_dir)
    print(f"{job_dir.name}: eqcheck exit {code}, {VERDICTS.get(code, 'unknown')}", flush=True)
    return code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--files", nargs="+", required=True, help="design.json's files, in order")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget of each job in seconds")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--units", action="store_true",
                        help="prove the units around the mutant, with the others as black boxes")
    parser.add_argument("--setting", action="append", default=[],
                        help="another line of the mutant job, such as 'registers: free'")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    boxes = []
    name = args.mutant
    if args.units:
        if args.mutant not in SCOPES:
            sys.exit(f"mutant {args.mutant} has no scope of units")
        kept = SCOPES[args.mutant] + [TOP]
        boxes = [pathlib.Path(file).stem for file in args.files
                 if pathlib.Path(file).stem not in kept and not file.endswith("_pkg.sv")]
        name += "_units"
    if args.setting:
        name += "_" + "_".join(re.sub(r"\W+", "_", line).strip("_") for line in args.setting)
    out = args.out.resolve() / name
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    original = copy_rtl(args.files, [], out / "original")
    mutated = copy_rtl(args.files, MUTANTS[args.mutant], out / "mutated")
    original_netlist = synthesize(args, original, out / "synth_original", boxes)
    mutated_netlist = synthesize(args, mutated, out / "synth_mutated", boxes)

    # the ports of the boxes, from the reference of the original
    golden_reference = out / "ref_original" / "ref.v"
    golden_reference.parent.mkdir()
    reference(args, original, golden_reference, boxes)
    if boxes:
        shutil.copyfile(golden_reference.with_name("ref.v.boxes"), original_netlist.with_name(original_netlist.name + ".boxes"))

    # the mutant against the original, netlist to netlist from reset
    code = prove(args, out / "mutant", original_netlist, mutated_netlist, [
        "mode: reset",
        "reset: {core_rst_n: 0, fabric_rst_n: 0}",
        "reset_cycles: 4",
        # both designs are one chip: what no reset sets powers up alike
        "unset_registers: coupled",
    ] + args.setting)
    if args.mutant == "control":
        sys.exit(0 if code == 1 else 1)
    if code:
        sys.exit(code)

    # each netlist against its own RTL
    for name, files, netlist in (("original", original, original_netlist),
                                 ("mutated", mutated, mutated_netlist)):
        golden = out / f"ref_{name}" / "ref.v"
        if not golden.exists():
            golden.parent.mkdir()
            reference(args, files, golden, boxes)
        code = prove(args, out / f"netlist_{name}", golden, netlist,
                     ["mode: replace", "golden_x: free", "coarse_cells: true"],
                     hints=netlist.parent / "hints")
        if code:
            sys.exit(code)


if __name__ == "__main__":
    main()
