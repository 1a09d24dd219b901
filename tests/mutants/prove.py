#!/usr/bin/env python3
"""Prove mutation survivors unobservable, by model checking.

The sequencer's survivors are proved on the scope of the sequencer, the ray
issue, the three solver lanes and the time writer; every other unit is an
input. Facts of the original scope are proved first (solver_lemma, with the
lane facts of lane_lemma). A miter of the original and the mutated scope then
takes those facts as given and proves that every output of the scope, and
every register but the few that the mutant may change, stays equal from
reset. Survivor 15, the configuration copy taken at the falling edge, is
proved in two-clock models of the copy and a miter of the scope with the
delay fetch and the adder tree. The gather loader's survivor of revision
cw is proved on a miter of the loader alone. Control jobs must fail.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

RTL = ["tfm_pkg.sv", "tfm_sequencer.sv", "tfm_ray_issue.sv", "tfm_solver_lane.sv",
       "tfm_isqrt_step2.sv", "tfm_time_writer.sv", "tfm_delay_fetch.sv", "tfm_adder_tree.sv",
       "tfm_sync.sv"]
CONFIG_RTL = ["tfm_pkg.sv", "tfm_sync.sv", "tfm_clock_gate.sv", "tfm_cdc.sv", "tfm_sequencer.sv"]
FABRIC_RTL = ["tfm_pkg.sv", "tfm_sync.sv", "tfm_reset_sync.sv", "tfm_clock_gate.sv", "tfm_cdc.sv",
              "tfm_id_strap.sv", "tfm_regs.sv", "tfm_sequencer.sv"]
GATHER_RTL = ["tfm_pkg.sv", "tfm_gather_load.sv"]

# file, text, replacement; each text must occur exactly once
MUTANTS = {
    "18": [
        ("tfm_sequencer.sv",
         "        tx_free[acc_parity] <= 1'b1;\n",
         "        tx_free[acc_parity] <= 1'b1;\n        tx_free[1] <= 1'b1;\n"),
    ],
    "101": [
        ("tfm_sequencer.sv",
         "        ABORTING: begin\n",
         "        ABORTING: begin\n          solver_clear <= 1'b1;\n"),
        ("tfm_sequencer.sv",
         "        FIN: begin\n",
         "        FIN: begin\n          solver_clear <= 1'b1;\n"),
    ],
    # the configuration copy is taken on the falling edge (mutant 15): the
    # configuration facts must fail on it
    "control_config": [
        ("tfm_clock_gate.sv",
         "    .CLK  (clk),\n",
         "    .CLK  (!clk),\n"),
    ],
    # mutant 15 itself, for the facts of its falling-edge copy
    "15": [
        ("tfm_clock_gate.sv",
         "    .CLK  (clk),\n",
         "    .CLK  (!clk),\n"),
    ],
    # configuration writes are taken in REQ: the fabric facts must fail on it
    "control_regs": [
        ("tfm_regs.sv",
         "  assign run_locked = state_next == REQ || state_next == RUN;\n",
         "  assign run_locked = state_next == RUN;\n"),
    ],
    # mutant 15 is modelled by the miter's copies of the configuration, so it
    # edits no file of the scope
    "model_15": [],
    # the configuration may change inside a take while the run goes on: the
    # miter must find the outputs apart
    "control_15": [
        ("miter_15.sv",
         "      assume (!run_req);\n",
         ""),
    ],
    # the delay fetch starts at the first gather of a tile, whether or not
    # an accumulation starts: the accumulation facts must fail on it
    "control_accumulation": [
        ("tfm_delay_fetch.sv",
         "    end else if (acc_start) begin\n      issue_",
         "    end else if (acc_start || acc_first) begin\n      issue_"),
    ],
    # the run is never acknowledged: the miter must find the outputs apart
    "control": [
        ("tfm_sequencer.sv",
         "            run_ack <= 1'b1;\n",
         ""),
    ],
    # an accumulation may start before its tables are written: the facts of
    # the original must fail on it
    "control_facts": [
        ("tfm_sequencer.sv",
         "                  && delay_present[acc_group[0]]\n                  && tx_present[acc_parity]\n",
         "\n"),
    ],
    # survivor of revision cw's draw: at_beat_0 no longer set outside SYNC
    "gather_sync": [
        ("tfm_gather_load.sv",
         "      if (state != SYNC) begin\n        at_beat_0 <= 1'b1;\n",
         "      if (1'b0) begin\n        at_beat_0 <= 1'b1;\n"),
    ],
    # at_beat_0 held outside SYNC, which a second volume start can see
    "control_gather": [
        ("tfm_gather_load.sv",
         "      if (state != SYNC) begin\n        at_beat_0 <= 1'b1;\n",
         "      if (state != SYNC) begin\n        at_beat_0 <= at_beat_0;\n"),
    ],
    # a lane loads a ray into a slot that holds one: the lane facts must fail
    # on it
    "control_lane": [
        ("tfm_solver_lane.sv",
         "  assign load = !slot_valid[5] && ray_valid;\n",
         "  assign load = ray_valid;\n"),
    ],
}

# registers of the scope that each mutant may change; the miter states how
EXEMPT = {
    "18": ["u_sequencer.tx_free"],
    "101": ["u_sequencer.solver_clear", "u_time_writer.delay_count", "u_time_writer.tx_count"],
    "control": [],
    "gather_sync": ["at_beat_0"],
    "control_gather": ["at_beat_0"],
    "model_15": ["u_sequencer.job_tile_x", "u_sequencer.job_tile_y", "u_sequencer.job_tile_z",
           "u_ray_issue.element_x", "u_ray_issue.element_y", "u_ray_issue.element_z",
           "u_ray_issue.voxel_x", "u_ray_issue.voxel_y", "u_ray_issue.voxel_z",
           "u_ray_issue.distance_x", "u_ray_issue.distance_y", "u_ray_issue.height",
           "u_ray_issue.depth", "u_ray_issue.square_x_low", "u_ray_issue.square_x_high",
           "u_ray_issue.square_y_low", "u_ray_issue.square_y_high", "u_ray_issue.square_h_low",
           "u_ray_issue.square_h_high", "u_ray_issue.square_p_low", "u_ray_issue.square_p_high",
           "u_ray_issue.d2", "u_ray_issue.h2", "u_ray_issue.p2", "u_ray_issue.ray"]
          + [f"g_lane[{lane}].u_lane.{name}" for lane in range(3)
             for name in ("tk_low", "tk_high", "tk_stage4", "right_low", "right_high")],
}
EXEMPT["control_15"] = EXEMPT["model_15"]

# the clock gate cell as its Liberty statetable gives it, and a register on
# the proof's own step, which only the native front end reads
CONFIG_FILES = ["clock_gate_cell.sv", "config_lemma.sv", "step_delay.v"]
FABRIC_FILES = ["clock_gate_cell.sv", "tie_cell.sv", "fabric_lemma.sv", "step_delay.v"]
LANE_FILES = ["ray_class_pkg.sv", "lane_count.sv", "lane_present.sv", "lane_lemma.sv"]
LEMMA_FILES = ["ray_class_pkg.sv", "lane_count.sv", "solver_scope.sv", "solver_facts.sv",
               "solver_probe.sv", "solver_environment.sv"]
ACCUMULATION_FILES = ["lane_present.sv", "accumulation_scope.sv", "accumulation_facts.sv",
                      "accumulation_probe.sv"]

# name: top, harness files, mutant, whether it must pass, solver; a control
# runs deeper from reset, so that it fails on a trace rather than on
# induction. The miters hold both copies of every data path, which z3's
# rewriting takes apart where yices was seen to stall for minutes
JOBS = {
    "config": ("config_lemma", CONFIG_FILES, None, True, "yices"),
    "config_control": ("config_lemma", CONFIG_FILES, "control_config", False, "yices"),
    "config_mutant": ("config_lemma", CONFIG_FILES, "15", True, "yices"),
    "config_mutant_control": ("config_lemma", CONFIG_FILES, None, False, "yices"),
    "fabric": ("fabric_lemma", FABRIC_FILES, None, True, "yices"),
    "fabric_control": ("fabric_lemma", FABRIC_FILES, "control_regs", False, "yices"),
    "fabric_cover": ("fabric_lemma", FABRIC_FILES, None, "cover", "yices"),
    "lane": ("lane_lemma", LANE_FILES, None, True, "yices"),
    "lane_control": ("lane_lemma", LANE_FILES, "control_lane", False, "yices"),
    "solver": ("solver_lemma", LEMMA_FILES + ["solver_lemma.sv"], None, True, "yices"),
    "solver_control": ("solver_lemma", LEMMA_FILES + ["solver_lemma.sv"], "control_facts", False, "yices"),
    "solver_cover": ("solver_cover", LEMMA_FILES + ["solver_cover.sv"], None, "cover", "yices"),
    "miter_18": ("solver_miter", LEMMA_FILES + ["solver_miter.sv"], "18", True, "z3"),
    "miter_101": ("solver_miter", LEMMA_FILES + ["solver_miter.sv"], "101", True, "z3"),
    "miter_control": ("solver_miter", LEMMA_FILES + ["solver_miter.sv"], "control", False, "z3"),
    "accumulation": ("accumulation_lemma", LEMMA_FILES + ACCUMULATION_FILES + ["accumulation_lemma.sv"],
                     None, True, "yices"),
    "accumulation_control": ("accumulation_lemma",
                             LEMMA_FILES + ACCUMULATION_FILES + ["accumulation_lemma.sv"],
                             "control_accumulation", False, "yices"),
    "miter_15": ("miter_15", LEMMA_FILES + ACCUMULATION_FILES + ["miter_15.sv"], "model_15", True, "z3"),
    "miter_15_control": ("miter_15", LEMMA_FILES + ACCUMULATION_FILES + ["miter_15.sv"], "control_15",
                         False, "z3"),
    "miter_gather": ("gather_miter", ["gather_miter.sv"], "gather_sync", True, "yices"),
    "miter_gather_control": ("gather_miter", ["gather_miter.sv"], "control_gather", False, "yices"),
}

# induction depth of a job, where the default is too short; the 10 ns delay
# fetch is two stages deeper from acc_start to its lane request, which a step
# of depth 3 no longer spans
DEPTHS = {"miter_gather": 8, "accumulation": 6}

# what a mutant of the sequencer may change, stated in the miter
CLAIMS = {"miter_18": "claims_18.svh", "miter_101": "claims_101.svh"}

# facts that a job takes as given, each proved by a job above it
TAKEN = {
    "accumulation": ["solver_facts.sv"],
    "accumulation_control": ["solver_facts.sv"],
    "miter_18": ["solver_facts.sv"],
    "miter_101": ["solver_facts.sv"],
    "miter_control": ["solver_facts.sv"],
    "miter_15": ["solver_facts.sv", "accumulation_facts.sv"],
    "miter_15_control": ["solver_facts.sv", "accumulation_facts.sv"],
}

# stage flags of the delay fetch, any one of which means that it holds work of
# an accumulation; the 10 ns fetch adds a start stage, a pair stage and the
# transmit read-ahead, and the facts name whichever the RTL declares
FETCH_STAGES = ["issue_starting", "issue_valid", "issue_waiting", "access_valid", "word_valid",
                "pair_valid", "tx_access", "tx_landed", "tx_selected"]
FETCH_REQUIRED = ["issue_valid", "issue_waiting", "access_valid", "word_valid"]

# parameters of a job's top
PARAMETERS = {"config_mutant": "FALLING=1", "config_mutant_control": "FALLING=1"}

VERDICTS = {0: "PASS", 2: "FAIL"}
CONTROL_DEPTH = 20
# steps from reset to the first one-way time written, with room to spare
COVER_DEPTH = 130


def edit(folder, edits):
    for name, text, replacement in edits:
        target = folder / name
        content = target.read_text()
        if content.count(text) != 1:
            sys.exit(f"{name}: the text of the edit occurs {content.count(text)} times")
        target.write_text(content.replace(text, replacement))


def rename_mutated(folder, edits, scope="solver_scope"):
    """Give the edited modules and the scope around them names of their own,
    so that both copies can stand in one miter."""
    modules = sorted({name[:-3] for name, _, _ in edits})
    for name in modules + [scope]:
        path = folder / f"{name}.sv"
        content = path.read_text()
        for module in modules + [scope]:
            content = re.sub(rf"(?<=\bmodule ){module}\b", f"{module}_mutant", content)
            content = re.sub(rf"^(\s*){module}(?=\s*#|\s+\w+\s*\()", rf"\g<1>{module}_mutant", content, flags=re.M)
        path.with_name(f"{name}_mutant.sv").write_text(content)


def scope_registers(src, scope, rtl):
    """Registers, memories and outputs of a scope, by hierarchical name."""
    netlist = src / f"{scope}.json"
    files = [str(src / name) for name in rtl if name != f"{scope}.sv"] + [str(src / f"{scope}.sv")]
    command = ["yosys", "-q", "-p",
               f"read_slang {' '.join(files)} --top {scope}; proc; write_json {netlist}"]
    if subprocess.run(command).returncode:
        sys.exit(f"yosys could not read {scope}")
    module = json.loads(netlist.read_text())["modules"][scope]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)
    registers = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            for bit in cell["connections"]["Q"]:
                registers.update(name for name in names.get(bit, []) if not name.startswith("$"))
    memories = []
    for name, memory in module.get("memories", {}).items():
        first = memory.get("start_offset", 0)
        memories += [f"{name}[{index}]" for index in range(first, first + memory["size"])]
    outputs = [name for name, port in module["ports"].items() if port["direction"] == "output"]
    return sorted(registers), memories, outputs


def write_equal(src, scopes, rtl=RTL):
    """Equality of the two copies of each scope: scope module, the original's
    and the mutant's instance, and the registers that the mutant may change."""
    lines = ["  logic coupled = 1'b1;", "",
             "  always_ff @(posedge clk) begin", "    coupled <= 1'b0;", "  end", "",
             "  always_comb begin"]
    for scope, original, mutant, exempt in scopes:
        registers, memories, outputs = scope_registers(src, scope, rtl)
        missing = [name for name in exempt if name not in registers]
        if missing:
            sys.exit(f"no such register in {scope}: {', '.join(missing)}")
        lines.append("    // both copies power up alike")
        for name in registers + memories:
            lines.append(f"    if (coupled) assume ({original}.{name} == {mutant}.{name});")
        lines.append("    // outputs and registers that the mutant leaves alone")
        for name in outputs:
            lines.append(f"    assert ({original}.{name} == {mutant}.{name});")
        for name in registers + memories:
            if name not in exempt:
                lines.append(f"    assert ({original}.{name} == {mutant}.{name});")
    lines.append("  end")
    (src / "equal.svh").write_text("\n".join(lines) + "\n")


def done_stage(src):
    """The adder tree's stage whose last request raises acc_done, which differs
    between revisions."""
    latency = int(re.search(r"LANE_LATENCY = (\d+);", (src / "tfm_pkg.sv").read_text()).group(1))
    tree = (src / "tfm_adder_tree.sv").read_text() if (src / "tfm_adder_tree.sv").exists() else ""
    stages = {name: latency + int(offset or 0)
              for name, offset in re.findall(r"localparam int (\w+) = LANE_LATENCY(?: \+ (\d+))?;", tree)}
    match = re.search(r"acc_done <= tag_valid\[(\w+)\]", tree)
    return stages[match.group(1)] if match else latency


def write_fetch_stages(src, rtl_dir):
    """The macro FETCH_BUSY(fetch): any stage flag of the delay fetch set. A
    flag of the fetch that the list does not know stops the run, since the
    facts would then miss a stage."""
    fetch = (rtl_dir / "tfm_delay_fetch.sv").read_text()
    declared = set(re.findall(r"^\s*logic\s+(\w+);", fetch, flags=re.M))
    missing = [name for name in FETCH_REQUIRED if name not in declared]
    unknown = sorted(name for name in declared if name.endswith("_valid") and name not in FETCH_STAGES)
    if missing or unknown:
        sys.exit(f"tfm_delay_fetch.sv: stage flags missing {missing}, unknown {unknown}")
    stages = [name for name in FETCH_STAGES if name in declared]
    terms = " || ".join(f"fetch.{name}" for name in stages)
    (src / "fetch_stages.svh").write_text(
        f"`ifndef FETCH_BUSY\n`define FETCH_BUSY(fetch) ({terms})\n`endif\n")


def prepare(job, out, depth, timeout, rtl_dir):
    top, harness, mutant, kind, solver = JOBS[job]
    mode = "cover" if kind == "cover" else "prove"
    depth = DEPTHS.get(job, depth)
    if kind == "cover":
        depth = COVER_DEPTH
    elif not kind:
        depth = max(depth, CONTROL_DEPTH)
    folder = out / job
    shutil.rmtree(folder, ignore_errors=True)
    src = folder / "src"
    src.mkdir(parents=True)
    rtl = (CONFIG_RTL if job.startswith("config") else FABRIC_RTL if job.startswith("fabric")
           else GATHER_RTL if job.startswith("miter_gather") else RTL)
    for name in rtl:
        shutil.copyfile(rtl_dir / name, src / name)
    for name in harness:
        shutil.copyfile(HERE / name, src / name)
    files = list(rtl)
    if "accumulation_probe.sv" in harness:
        write_fetch_stages(src, rtl_dir)
    for name in TAKEN.get(job, []):
        facts = src / name
        facts.write_text(facts.read_text().replace("assert (", "assume ("))
    if job.startswith("miter_15"):
        # both copies are the original scope, fed with the two copies of the
        # configuration that the miter models
        edit(src, MUTANTS[mutant])
        write_equal(src, [("solver_scope", "original", "mutant", EXEMPT[mutant]),
                          ("accumulation_scope", "original_accumulation", "mutant_accumulation", [])])
    elif job.startswith("miter_gather"):
        # the mutated loader stands beside the original, with every input free
        rename_mutated(src, MUTANTS[mutant], "tfm_gather_load")
        edit(src, [(name[:-3] + "_mutant.sv", text, replacement) for name, text, replacement in MUTANTS[mutant]])
        files += ["tfm_gather_load_mutant.sv"]
        write_equal(src, [("tfm_gather_load", "original", "mutant", EXEMPT[mutant])], rtl)
    elif job.startswith("miter"):
        edits = MUTANTS[mutant]
        rename_mutated(src, edits)
        edit(src, [(name[:-3] + "_mutant.sv", text, replacement) for name, text, replacement in edits])
        files += sorted({name[:-3] + "_mutant.sv" for name, _, _ in edits}) + ["solver_scope_mutant.sv"]
        write_equal(src, [("solver_scope", "original", "mutant", EXEMPT[mutant])])
        claims = HERE / CLAIMS[job] if job in CLAIMS else None
        (src / "claims.svh").write_text(claims.read_text() if claims else "")
    elif job.startswith("fabric"):
        # the mutated configuration copy stands beside the original
        rename_mutated(src, MUTANTS["15"], "tfm_cdc")
        edit(src, [(name[:-3] + "_mutant.sv", text, replacement) for name, text, replacement in MUTANTS["15"]])
        files += ["tfm_clock_gate_mutant.sv", "tfm_cdc_mutant.sv"]
        if mutant:
            edit(src, MUTANTS[mutant])
    elif mutant:
        edit(src, MUTANTS[mutant])
    native = [name for name in harness if name.endswith(".v")]
    files = (["tfm_pkg.sv"] + [name for name in files if name != "tfm_pkg.sv"]
             + [name for name in harness if name not in native])
    options = ["multiclock on"] if native else []
    front = [f"read_verilog -formal {name}" for name in native] + [
        f"read_slang -D DONE_STAGE={done_stage(rtl_dir)}"
        + (f" -G {PARAMETERS[job]}" if job in PARAMETERS else "") + f" {' '.join(files)} --top {top}",
        f"hierarchy -top {top}",
        # the design's own immediate assertions are checked by simulation
        # and need the units outside the scope
        "delete t:$check a:src=tfm_* %i",
        f"prep -top {top}",
        # one register a bit, so that the data paths drop out of the cone
        "memory_map", "opt -fast", "opt_clean"]
    inputs = [f"src/{name}" for name in files + native]
    for header in ("equal.svh", "claims.svh", "fetch_stages.svh"):
        if (src / header).exists():
            inputs.append(f"src/{header}")
    if job.startswith("miter_15"):
        # the copies' data paths differ in slots that hold no ray, so their
        # equality holds only under a condition, which the solver would have
        # to prove through two multipliers; each operator of the mutant copy
        # takes its twin's result when the operands agree
        netlist = src / "flat.json"
        if subprocess.run(["yosys", "-q", "-p", "; ".join(front + [f"write_json {netlist.name}"])],
                          cwd=src).returncode:
            sys.exit(f"{job}: yosys could not read the miter")
        if subprocess.run([sys.executable, str(HERE / "twin_operators.py"), str(netlist),
                           str(src / "model.json"), "--top", top]).returncode:
            sys.exit(f"{job}: the operators could not be paired")
        front = ["read_json model.json", f"hierarchy -top {top}"]
        inputs = ["src/model.json"]
    script = [
        "[options]", f"mode {mode}", f"depth {depth}", f"timeout {timeout}"] + options + ["",
        "[engines]", f"smtbmc {solver}", "",
        "[script]"] + front + ["", "[files]"] + inputs
    (folder / f"{job}.sby").write_text("\n".join(script) + "\n")
    return folder / f"{job}.sby"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", nargs="*", help="some of the jobs below; all by default")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "mutants" / "open")
    parser.add_argument("--depth", type=int, default=3, help="induction depth")
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock budget of each job in seconds")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="the RTL folder of the revision, default rtl")
    parser.add_argument("--cpu", default="0", help="the processor that the solver is pinned to")
    args = parser.parse_args()

    jobs = args.jobs or list(JOBS)
    unknown = [job for job in jobs if job not in JOBS]
    if unknown:
        parser.error(f"no such job: {', '.join(unknown)}")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    for job in jobs:
        sby = prepare(job, out, args.depth, args.timeout, args.rtl.resolve())
        start = time.time()
        with open(sby.with_suffix(".log"), "w") as log:
            # sby was seen to hang after its own time-out, so the whole group is
            # killed a minute later
            process = subprocess.Popen(["taskset", "-c", args.cpu, "sby", "-f", sby.name],
                                       cwd=sby.parent, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                code = process.wait(timeout=args.timeout + 60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = -1
        seconds = time.time() - start
        verdict = VERDICTS.get(code, "no answer")
        kind = JOBS[job][3]
        good = verdict == "FAIL" if not kind else verdict == "PASS"
        role = {True: "proof, must pass", False: "control, must fail", "cover": "every cover must be reached"}[kind]
        print(f"{job}: sby exit {code}, {verdict} in {seconds:.0f} s, "
              f"{'as required' if good else 'NOT as required'} ({role})", flush=True)
        if not good:
            failed.append(job)
    print(f"{len(jobs) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
