#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "flow", "power_breakdown.tcl")
TOLERANCE = 0.001
STAGES = ["place", "cts", "route", "eco", "final"]
# a revision changed on its released layout: the release's stages, then the change's own stage
# (its DEF after the repairs) and its final DEF; build/place and the others are not written
CHANGE_STAGES = [("change", "eco"), ("change final", "final")]
CLASS_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|bufbuf|bufinv|lpflow_clkbufkapwr|lpflow_clkinvkapwr)_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|tap|fill|decap|diode|lpflow_decapkapwr)(_\d+)?$")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def read_tsv(path, columns):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields where {len(columns)} are expected")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    table = {}
    for row in read_tsv(path, POWER_COLUMNS):
        where = f"{path}: {row['instance']}"
        values = [number(row[key], where) for key in POWER_COLUMNS[2:]]
        if not close(values[0] + values[1] + values[2], values[3]) and abs(values[3]) > 1e-12:
            fail(f"{where}: parts do not add up to the total")
        if row["instance"] in table:
            fail(f"{where}: listed twice")
        table[row["instance"]] = (row["cell"], [1e3 * value for value in values[:3]])
    return table


def sign_off_views(folder):
    # paths of the power step, moved along with the folder
    script = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    found = {}
    for key in ["here", "libs", "odb", "spef", "annotate"]:
        match = re.search(r"^set ::so::%s (.*)$" % key, script, re.M)
        if not match:
            fail(f"{folder}/power/power.tcl: no setting of ::so::{key}")
        found[key] = re.findall(r'"([^"]*)"', match.group(1))
    origin = os.path.dirname(found["here"][0])

    def local(path):
        if path.startswith(origin + "/"):
            path = os.path.join(folder, os.path.relpath(path, origin))
        return need(path)

    return {
        "libs": [local(path) for path in found["libs"]],
        "odb": local(found["odb"][0]),
        "spef": local(found["spef"][0]),
        "activity": local(found["annotate"][0]),
    }


def run_tcl(folder, views, out):
    environment = dict(os.environ)
    environment.update({
        "POWER_SIGNOFF_DIR": folder,
        "POWER_BREAKDOWN_OUT": os.path.abspath(out),
        "POWER_LIBS": " ".join(views["libs"]),
        "POWER_ODB": views["odb"],
        "POWER_SPEF": views["spef"],
        "POWER_ACTIVITY": views["activity"],
    })
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", TCL]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except FileNotFoundError:
        fail("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        fail("openroad did not finish within an hour")
    with open(os.path.join(out, "openroad.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "BREAKDOWN DONE" not in result.stdout:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        fail(f"openroad failed (exit {result.returncode}):\n{tail}")


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    keys += list(CLASS_FIGURES.values())
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    return figures


def read_window(folder):
    path = need(os.path.join(folder, "activity", "run.log"))
    cycles = {}
    for line in open(path):
        match = re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)$", line.strip())
        if match:
            cycles[match.group(1)] = (number(match.group(2), path), int(match.group(3)))
    if not cycles:
        fail(f"{path}: no SIGNOFF clock lines")
    return cycles


def macro_views(paths):
    views = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not cell or not cell.group(1).startswith("sky130_sram_"):
            continue
        voltage = re.search(r"voltage_unit\s*:\s*\"1V\"", text)
        load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
        if not voltage or not load:
            fail(f"{path}: units are not 1 V and 1 pF")
        ports = {}
        for pin in re.finditer(r"pin\((clk\d)\)\{(.*?)\n    \}", text, re.S):
            groups = re.findall(r"internal_power\(\)\{\s*when : \"([^\"]*)\";\s*rise_power\(scalar\)\{\s*values\(\"([^\"]+)\"\);\s*\}\s*"
                                r"fall_power\(scalar\)\{\s*values\(\"([^\"]+)\"\);", pin.group(2))
            if not groups:
                fail(f"{path}: no internal power on {pin.group(1)}")
            energies = {(number(rise, path), number(fall, path)) for _, rise, fall in groups}
            if len(energies) != 1:
                fail(f"{path}: {pin.group(1)} energy depends on its when condition: {sorted(energies)}")
            ports[pin.group(1)] = (energies.pop(), [when for when, _, _ in groups])
        if sorted(ports) != ["clk0", "clk1"]:
            fail(f"{path}: clock pins {sorted(ports)}")
        views[cell.group(1)] = ports
    if not views:
        fail("no SRAM view among the sign-off's libraries")
    return views


def synth_instances(path):
    modules = {}
    current = None
    statement = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(need(path)):
        if line.startswith("module "):
            current = modules.setdefault(line.split()[1].split("(")[0], [])
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "assign", "input", "output", "wire", "inout"):
                current.append((match.group(1), match.group(2).lstrip("\\")))
    if "harpy_tfm" not in modules:
        fail(f"{path}: no module harpy_tfm")
    names = set()

    def walk(module, prefix):
        for kind, name in modules[module]:
            if kind in modules:
                walk(kind, prefix + name + "/")
            else:
                names.add(prefix + name)

    walk("harpy_tfm", "")
    return names


def def_components(path):
    names = {}
    declared = None
    inside = False
    for line in open(need(path)):
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if fields and fields[0] == "-":
                if len(fields) < 3:
                    fail(f"{path}: component line '{line.strip()}' does not parse")
                names[fields[1].replace("\\", "")] = fields[2]
    if declared is None or declared != len(names):
        fail(f"{path}: {len(names)} components read where the section declares {declared}")
    return names


def place_steps(log_path):
    # steps of placement that the log reports, in their order
    log = open(need(log_path)).read()
    steps = re.findall(r"^area: place (.+?)\s+\d+ cells", log, re.M)
    for step in ["global placement", "reset tree", "spares", "port buffers", "electrical repair"]:
        if step not in steps:
            fail(f"{log_path}: no 'area: place {step}' line")
    if not re.search(r"Timing-driven: repair_design", log):
        fail(f"{log_path}: global placement was not timing-driven")
    return steps


# The resizer numbers its new instances from one counter, and the port buffers come
# between global placement and the electrical repair, so a number below the first port
# buffer's dates a resizer name to the timing-driven global placement.
def place_step(name, cell, first_port_buffer):
    short = name.rsplit("/", 1)[-1]
    match = re.match(r"(rebuffer|load_slew|max_cap|split|wire)(\d+)$", short)
    tie = re.search(r"_(\d+)$", short) if "conb" in cell else None
    if short.startswith("core_reset_buffer_") or short.startswith("fabric_reset_buffer_"):
        return "reset tree"
    if short.startswith("spare_"):
        return "spares"
    if re.match(r"(input|output)\d+$", short):
        return "port buffers"
    if match:
        if int(match.group(2)) < first_port_buffer:
            return "timing-driven global placement"
        return "electrical repair"
    if tie and int(tie.group(1)) > first_port_buffer:
        return "electrical repair, ties"
    return None


def later_step(name):
    short = name.rsplit("/", 1)[-1]
    if re.match(r"hold\d+$", short):
        return "hold repair"
    if re.match(r"remap\d+$", short):
        return "setup repair, rebuilt logic"
    if short.startswith("clkbuf_") or short.startswith("clock_trunk_buffer_"):
        return "clock tree"
    if short.startswith("spare_"):
        return "spares"
    if re.match(r"(rebuffer|load_slew|max_cap|wire|eco_wire|antbuf|antload|split)\d+$", short):
        return "electrical and setup repair"
    if short.startswith("reset_port_"):
        return "reset port"
    return None


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "top"


def accumulate(entry, values, count=1):
    entry[0] += count
    for index in range(3):
        entry[index + 1] += values[index]


def add(table, key, values, count=1):
    accumulate(table.setdefault(key, [0, 0.0, 0.0, 0.0]), values, count)


def table(headings, rows):
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def power_row(label, entry):
    count, internal, switching, leakage = entry
    return [label, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)]


POWER_HEADINGS = ["item", "cells", "internal", "switching", "leakage", "total"]


def breakdown(folder, build, limits, facts, released=None):
    figures = read_report(folder)
    window = read_window(folder)
    signed = read_power(os.path.join(folder, "power", "instances.tsv"))
    views = sign_off_views(folder)
    sram = macro_views(views["libs"])
    adders = tomllib.load(open(need(limits), "rb")).get("power", {}).get("macro_mw", {})

    session = read_power(os.path.join(facts, "instances.tsv"))
    alone = read_power(os.path.join(facts, "register_clock.tsv"))
    pins = read_tsv(os.path.join(facts, "pins.tsv"),
                    ["kind", "instance", "cell", "pin", "direction", "register_clock", "density", "duty"])
    network = read_tsv(os.path.join(facts, "clock_network.tsv"), ["instance", "cell", "pin", "clocks", "loads"])
    registers = read_tsv(os.path.join(facts, "registers.tsv"), ["instance", "cell", "clocks"])

    # session against the sign-off
    if set(session) != set(signed):
        missing = sorted(set(signed) ^ set(session))[:3]
        fail(f"the session's instances differ from the sign-off's, such as {missing}")
    for part in range(3):
        ours = sum(values[part] for _, values in session.values())
        theirs = sum(values[part] for _, values in signed.values())
        if not close(ours, theirs):
            fail(f"the session's power ({part}) {ours:.4f} mW does not reproduce the sign-off's {theirs:.4f} mW")

    # activity
    activity = {}
    for row in pins:
        where = f"pins.tsv: {row['instance']}/{row['pin']}"
        activity[(row["instance"], row["pin"])] = (number(row["density"], where), number(row["duty"], where), row)
    seconds = figures["workload_ns"] * 1e-9

    # The power views time the SRAM read as combinational, so the session's clocks run on
    # past the macros' outputs. Members are taken from the clock ports through cells other
    # than macros, as the sign-off's grouping finds them with the kit's own views.
    macro_cells = set(sram)
    reached = {}
    fed = {}
    loads = set()
    for row in network:
        reached.setdefault(row["instance"], set()).update(row["clocks"].split(","))
        for load in row["loads"].split():
            loads.add(load.rpartition("/")[0])
            if signed.get(row["instance"], ("", None))[0] not in macro_cells:
                fed.setdefault(row["instance"], set()).add(load.rpartition("/")[0])
    queue = [name for name in reached if name not in loads and signed.get(name, ("", None))[0] not in macro_cells]
    clock_members = {}
    while queue:
        name = queue.pop()
        if name in clock_members or name not in reached or signed.get(name, ("", None))[0] in macro_cells:
            continue
        clock_members[name] = reached[name]
        queue.extend(fed.get(name, ()))
    sequential = {row["instance"] for row in registers}
    groups = {}
    for name, (cell, values) in signed.items():
        if cell in macro_cells:
            groups[name] = "macro"
        elif name in clock_members:
            groups[name] = "clock"
        elif name in sequential:
            groups[name] = "sequential"
        else:
            groups[name] = "combinational"

    fixed = 0.0
    macro_count = {}
    for name, (cell, _) in signed.items():
        if cell in macro_cells:
            if cell not in adders:
                fail(f"{limits}: no [power] macro_mw for {cell}")
            fixed += adders[cell]
            macro_count[cell] = macro_count.get(cell, 0) + 1

    checks = []
    sums = {group: [0.0, 0.0, 0.0] for group in CLASS_FIGURES}
    for name, group in groups.items():
        for part in range(3):
            sums[group][part] += signed[name][1][part]
    parts = [sum(sums[group][part] for group in sums) for part in range(3)]
    for label, ours, key in [("internal", parts[0], "internal_power_mw"),
                             ("switching", parts[1], "switching_power_mw"),
                             ("leakage", parts[2], "leakage_power_mw"),
                             ("total", sum(parts) + fixed, "power_mw")]:
        checks.append((label, ours, figures[key]))
    for group, key in CLASS_FIGURES.items():
        ours = sum(sums[group]) + (fixed if group == "macro" else 0.0)
        checks.append((group, ours, figures[key]))
    for label, ours, theirs in checks:
        if not close(ours, theirs):
            fail(f"{label} sums to {ours:.4f} mW, report.json has {theirs:.4f} mW (more than 0.1% apart)")

    # stage that first holds each instance
    synth = synth_instances(os.path.join(build, "synth", "harpy_tfm.v"))
    stage_dirs = [(stage, os.path.join(released or build, stage)) for stage in STAGES]
    if released:
        synth |= synth_instances(os.path.join(released, "synth", "harpy_tfm.v"))
        stage_dirs += [(label, os.path.join(build, stage)) for label, stage in CHANGE_STAGES]
    stages = [label for label, _ in stage_dirs]
    held = {label: def_components(os.path.join(path, "harpy_tfm.def")) for label, path in stage_dirs}
    if set(held[stages[-1]]) != set(signed):
        fail("the final DEF's components are not the sign-off's instances")
    steps = place_steps(os.path.join(released or build, "logs", "place.log"))
    port_numbers = [int(match.group(2)) for name in held["place"]
                    for match in [re.match(r"(input|output)(\d+)$", name.rsplit("/", 1)[-1])] if match]
    if not port_numbers:
        fail("the placed DEF holds no port buffers (inputN, outputN)")
    first_port_buffer = min(port_numbers)

    def origin(name):
        if name in synth:
            return "synthesis"
        for stage in stages:
            if name in held[stage]:
                return stage
        fail(f"{name} is in no stage's DEF")

    # macro ports
    port_rows = []
    port_saving = 0.0
    macro_rows = []
    for name in sorted(n for n, g in groups.items() if g == "macro"):
        cell, values = signed[name]
        port_total = 0.0
        for port in ["clk0", "clk1"]:
            (rise, fall), whens = sram[cell][port]
            key = (name, port)
            if key not in activity:
                fail(f"pins.tsv: no activity on {name}/{port}")
            density = activity[key][0]
            select = activity.get((name, "csb" + port[-1]))
            if select is None:
                fail(f"pins.tsv: no activity on {name}/csb{port[-1]}")
            power = 1e-12 * (rise + fall) / 2 * density * 1e3
            port_total += power
            selected = 1.0 - select[1]
            saving = power * (1.0 - selected)
            port_saving += saving
            port_rows.append([name, port, f"{rise:.3f}", f"{density * seconds:,.0f}", f"{selected:.3f}",
                              mw(power), mw(saving)])
        if not close(port_total, values[0]):
            fail(f"{name}: ports give {port_total:.4f} mW, the instance's internal power is {values[0]:.4f} mW")
        macro_rows.append((name, values, port_total))

    # clock network
    register_pins = {}
    q_density = {}
    for (instance, pin), (density, duty, row) in activity.items():
        if row["kind"] == "register" and row["register_clock"] == "1":
            register_pins[(instance, pin)] = density
        if row["kind"] == "register" and row["direction"] == "output":
            q_density[instance] = max(q_density.get(instance, 0.0), density)
    register_clock = {instance: density for (instance, _), density in register_pins.items()}
    passes = {name for name in clock_members if groups.get(name) == "clock"}
    load_of = {}
    for row in network:
        if row["instance"] in passes:
            for load in row["loads"].split():
                instance, _, pin = load.rpartition("/")
                load_of.setdefault(row["instance"], []).append((instance, pin))
    gates = sorted({row["instance"] for row in pins if row["kind"] == "gate"},
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    behind = {}
    for gate in gates:
        found = set()
        queue = [gate]
        seen = set()
        while queue:
            driver = queue.pop()
            if driver in seen:
                continue
            seen.add(driver)
            for instance, pin in load_of.get(driver, []):
                if (instance, pin) in register_pins:
                    found.add(instance)
                elif instance in passes:
                    queue.append(instance)
        behind[gate] = found
    gated = set().union(*behind.values()) if behind else set()

    classes = {}
    clock_buffers = {}
    for name, group in groups.items():
        cell, values = signed[name]
        if group == "clock" and "sdlclkp" in cell:
            add(classes, "clock gates", values)
        elif group == "clock":
            add(clock_buffers, ", ".join(sorted(clock_members[name])), values)
        elif group == "sequential":
            clock_part = alone[name][1][0]
            add(classes, "register clock pins", [clock_part, 0.0, 0.0])
            add(classes, "registers without their clock pins", [values[0] - clock_part, values[1], values[2]])

    # combinational: synthesized logic by unit, added cells by stage
    by_unit = {}
    added = {}
    for name, group in groups.items():
        if group != "combinational":
            continue
        cell, values = signed[name]
        where = origin(name)
        kind = "buffers and inverters" if BUFFER.match(cell) else "other cells"
        if PHYSICAL.match(cell):
            add(added, ("all", "taps, fill, decap and diodes"), values)
        elif where == "synthesis":
            add(by_unit, unit_of(name), values)
        elif where == "place":
            add(added, ("place", f"{place_step(name, cell, first_port_buffer) or 'not attributed'}, {kind}"), values)
        else:
            add(added, (where, f"{later_step(name) or 'not attributed'}, {kind}"), values)

    # register clock gating by unit
    register_root = {row["instance"]: row["clocks"] for row in registers}
    unit_registers = {}
    gating_bound = 0.0
    for name, group in groups.items():
        if group != "sequential":
            continue
        if name not in register_clock:
            fail(f"pins.tsv: no clock pin activity on register {name}")
        cell, values = signed[name]
        clock_part = alone[name][1][0]
        saving = 0.0
        clock = register_root.get(name, "")
        if clock:
            if clock not in window:
                fail(f"register {name} has clock '{clock}', which the workload's log does not list")
            root = 2.0 / (window[clock][0] * 1e-9)
            shown = register_clock[name] / root
            change = q_density.get(name, 0.0) / (root / 2)
            if shown > 0:
                saving = clock_part * max(0.0, 1.0 - change / shown)
        gating_bound += saving
        entry = unit_registers.setdefault(unit_of(name), [0, 0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += name in gated
        entry[2] += clock_part
        entry[3] += sum(values) - clock_part
        entry[4] += saving

    gate_rows = []
    for gate in gates:
        clk = activity.get((gate, "CLK"))
        gclk = activity.get((gate, "GCLK"))
        if clk is None or gclk is None:
            fail(f"pins.tsv: no CLK or GCLK activity on clock gate {gate}")
        if clk[0] <= 0:
            fail(f"clock gate {gate} has no clock toggles")
        rises = clk[0] / 2
        shares = [q_density.get(register, 0.0) / rises for register in behind[gate]]
        gate_rows.append([gate, ", ".join(sorted(clock_members.get(gate, {"none"}))), len(behind[gate]),
                          f"{gclk[0] / clk[0]:.3f}", f"{max(shares, default=0.0):.3f}", f"{min(1.0, sum(shares)):.3f}",
                          mw(sum(alone[register][1][0] for register in behind[gate]))])

    return {
        "figures": figures, "window": window, "fixed": fixed, "macro_count": macro_count, "checks": checks,
        "macro_rows": macro_rows, "port_rows": port_rows, "port_saving": port_saving, "classes": classes,
        "clock_buffers": clock_buffers, "by_unit": by_unit, "added": added, "unit_registers": unit_registers,
        "gating_bound": gating_bound, "gate_rows": gate_rows, "steps": steps,
        "first_port_buffer": first_port_buffer, "gated": len(gated), "sums": sums,
    }


def section(title, text):
    return f"{title}\n{'~' * len(title)}\n\n{text}\n"


def render(result, folder):
    figures = result["figures"]
    classes = result["classes"]
    added = result["added"]
    out = [f".. generated by flow/power_breakdown.py from {folder}\n"]

    macro_entry = [0, 0.0, 0.0, 0.0]
    for _, values, _ in result["macro_rows"]:
        accumulate(macro_entry, values)
    tree = {clock: entry for clock, entry in sorted(result["clock_buffers"].items())}
    synthesized = [0, 0.0, 0.0, 0.0]
    for entry in result["by_unit"].values():
        accumulate(synthesized, entry[1:], entry[0])
    repair_buffers = [0, 0.0, 0.0, 0.0]
    repair_other = [0, 0.0, 0.0, 0.0]
    for (stage, step), entry in added.items():
        if stage == "all":
            continue
        target = repair_buffers if "buffers and inverters" in step else repair_other
        accumulate(target, entry[1:], entry[0])
    physical = added.get(("all", "taps, fill, decap and diodes"), [0, 0.0, 0.0, 0.0])

    fixed_count = sum(result["macro_count"].values())
    rows = [power_row("macros, instance power", macro_entry),
            ["macros, fixed power of the limits", fixed_count, "", "", "", mw(result["fixed"])]]
    rows += [power_row(f"clock tree buffers and inverters ({clock})", entry) for clock, entry in tree.items()]
    rows += [power_row("clock gates", classes.get("clock gates", [0, 0.0, 0.0, 0.0])),
             power_row("register clock pins", classes["register clock pins"]),
             power_row("registers, the rest", classes["registers without their clock pins"]),
             power_row("synthesized combinational logic", synthesized),
             power_row("buffers and inverters of placement and repairs", repair_buffers),
             power_row("other cells of placement and repairs", repair_other),
             power_row("taps, fill, decap and diodes", physical)]
    total = [sum(row[1] for row in rows)] + [sum(float(row[index]) for row in rows if row[index] != "")
                                             for index in range(2, 6)]
    rows.append(["total", total[0], mw(total[1]), mw(total[2]), mw(total[3]), mw(total[4])])
    out.append(section("Power by class", table(
        ["item", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], rows)))

    names = {"clock": "clock group", "sequential": "sequential group", "combinational": "combinational group",
             "macro": "macro group with fixed power", "total": "power"}
    check_rows = [[names.get(label, label), mw(ours), mw(theirs), f"{100 * (ours - theirs) / theirs:+.4f}"]
                  for label, ours, theirs in result["checks"]]
    out.append(section("Check against the sign-off's report", table(
        ["figure", "breakdown (mW)", "report.json (mW)", "difference (%)"], check_rows)))

    port_rows = result["port_rows"]
    macro_check = [[name, mw(values[0]), mw(ports)] for name, values, ports in result["macro_rows"]]
    out.append(section("Macro ports", table(
        ["macro", "port", "energy per edge (pJ)", "clock toggles", "selected share", "power (mW)",
         "saving if clocked only when selected (mW)"], port_rows) + "\n\n" + table(
        ["macro", "instance internal power (mW)", "sum of its ports (mW)"], macro_check)))

    unit_rows = [power_row(unit, entry) for unit, entry in sorted(result["by_unit"].items(),
                                                                  key=lambda item: -sum(item[1][1:]))]
    out.append(section("Synthesized combinational logic by unit", table(POWER_HEADINGS, unit_rows)))

    order = {stage: index for index, stage in enumerate(STAGES + [label for label, _ in CHANGE_STAGES] + ["all"])}
    added_rows = [[stage, step] + power_row("", entry)[1:] for (stage, step), entry in
                  sorted(added.items(), key=lambda item: (order[item[0][0]], item[0][1]))]
    out.append(section("Cells added after synthesis, by the stage that first holds them", table(
        ["stage", "step and kind", "cells", "internal", "switching", "leakage", "total"], added_rows)))

    gate_rows = result["gate_rows"]
    out.append(section("Clock gates", table(
        ["clock gate", "clock", "registers behind", "open share", "changing share at least",
         "changing share at most", "their clock pins (mW)"], gate_rows)))

    register_rows = [[unit, entry[0], entry[1], mw(entry[2]), mw(entry[3]), mw(entry[4])]
                     for unit, entry in sorted(result["unit_registers"].items(), key=lambda item: -item[1][2])]
    out.append(section("Registers by unit", table(
        ["unit", "registers", "behind a clock gate", "clock pins (mW)", "the rest (mW)",
         "clock pin saving at most (mW)"], register_rows)))

    tree_total = sum(sum(entry[1:]) for entry in tree.values())
    measures = [["macro port clocks only in selected cycles", mw(result["port_saving"])],
                ["register clock pins clocked only when the register changes", mw(result["gating_bound"])],
                ["all buffers and inverters of placement and repairs", mw(sum(repair_buffers[1:]))],
                ["all clock tree buffers and inverters", mw(tree_total)],
                ["all synthesized combinational logic", mw(sum(synthesized[1:]))]]
    out.append(section("Upper bounds of the candidate measures", table(["measure", "at most (mW)"], measures)))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off folder")
    parser.add_argument("--signoff", default=os.environ.get("POWER_SIGNOFF_DIR"))
    parser.add_argument("--build", default=os.environ.get("POWER_BUILD_DIR"))
    parser.add_argument("--released", default=os.environ.get("POWER_RELEASED_DIR") or None,
                        help="released build of a revision changed on its released layout")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "harpy_tfm_cw100.limits.toml"))
    parser.add_argument("--facts", help="folder of an earlier run of flow/power_breakdown.tcl")
    parser.add_argument("--work", help="folder for the Tcl's output (default: a temporary folder)")
    parser.add_argument("--output", help="file for the tables (default: standard output)")
    args = parser.parse_args()
    start = time.time()
    try:
        if not args.signoff or not os.path.isdir(args.signoff):
            fail(f"sign-off folder '{args.signoff}' is missing (--signoff or POWER_SIGNOFF_DIR)")
        if not args.build or not os.path.isdir(args.build):
            fail(f"build folder '{args.build}' is missing (--build or POWER_BUILD_DIR)")
        folder = os.path.abspath(args.signoff)
        read_report(folder)
        if args.facts:
            facts = args.facts
        else:
            facts = args.work or tempfile.mkdtemp(prefix="power_breakdown_")
            os.makedirs(facts, exist_ok=True)
            run_tcl(folder, sign_off_views(folder), facts)
        if args.released and not os.path.isdir(args.released):
            fail(f"released build folder '{args.released}' is missing")
        released = os.path.abspath(args.released) if args.released else None
        text = render(breakdown(folder, os.path.abspath(args.build), args.limits, facts, released), folder)
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"power_breakdown: done in {time.time() - start:.0f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
