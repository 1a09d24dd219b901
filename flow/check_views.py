#!/usr/bin/env python3
"""Read back the hand-off views of a harpy_tfm revision against its routed layout."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib

from check_floorplan import Checker, Layout

DESIGN = "harpy_tfm"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
TOLERANCE = 0.001


def view_files(views):
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_pg.v", f"{DESIGN}_pins.csv"]
    files += [f"lib/{DESIGN}_{corner}.lib" for corner in CORNERS]
    files += [f"spef/{corner}.spef" for corner in CORNERS]
    files += [f"sdc/{DESIGN}_{mode}.sdc" for mode in MODES]
    files += [f"clock/{corner}.csv" for corner in CORNERS]
    return {name: os.path.join(views, name) for name in files}


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {DESIGN}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {DESIGN}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;"
    for direction, high, low, name in re.findall(pattern, match.group(1), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def def_nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in match.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        head = found.group(2).split("+", 1)[0]
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        nets[found.group(1).replace("\\", "")] = (connections, "ROUTED" in found.group(2))
    return nets


# Liberty as nested groups: (kind, arguments, attributes, groups)
def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, groups

    _, groups = group_body()
    libraries = [group for group in groups if group[0] == "library"]
    if not libraries:
        raise ValueError(f"{path}: no library group")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == [DESIGN]]
    if not cells:
        raise ValueError(f"{path}: no cell {DESIGN}")
    pins = {}
    for group in cells[0][3]:
        members = group[3] if group[0] == "bus" else [group]
        for kind, arguments, attributes, inner in members:
            if kind != "pin":
                continue
            arcs = []
            for timing in (item for item in inner if item[0] == "timing"):
                tables = {item[0]: item[2] for item in timing[3]}
                rise = tables.get("cell_rise", {}).get("values")
                numbers = [float(value) for row in (rise or []) for value in row.split(",")]
                arcs.append({
                    "related": timing[2].get("related_pin"),
                    "type": timing[2].get("timing_type"),
                    "early": "sdf_cond" in timing[2],
                    "rise": sum(numbers) / len(numbers) if numbers else None,
                })
            pins[arguments[0]] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                                  "arcs": arcs}
    return pins


# port budgets as the functional SDC view gives them: {port: {"in"|"out": clocks}}, false hold, clocks
def read_budgets(path):
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    budgets, no_hold, clocks = {}, set(), {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
        if words[0] in ("set_input_delay", "set_output_delay") and clock and ports:
            side = "in" if words[0] == "set_input_delay" else "out"
            for port in ports[-1].split():
                budgets.setdefault(port, {}).setdefault(side, set()).add(clock.group(1))
        elif words[0] == "set_false_path" and "-hold" in words and ports and "-to" not in words:
            no_hold.update(ports[0].split())
        elif words[0] == "create_clock" and ports:
            clocks[words[words.index("-name") + 1]] = ports[0]
    return budgets, no_hold, clocks


def unread_inputs(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    # included files count too, relative to the project root
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        names |= unread_inputs(path)
    return names


def is_unread(port, unread):
    return port in unread or port.split("[")[0] in unread


def faults(found):
    return f"{len(found)} fault" + ("s" if len(found) != 1 else "")


def pin_edge(die, shape):
    _, x0, y0, x1, y1 = shape
    if abs(x0 - die[0]) < TOLERANCE:
        return "west"
    if abs(x1 - die[2]) < TOLERANCE:
        return "east"
    if abs(y1 - die[3]) < TOLERANCE:
        return "north"
    if abs(y0 - die[1]) < TOLERANCE:
        return "south"
    return None


def check_abstract(checker, views, layout, ports, session):
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "pins.tsv")
        command = (f"VIEWS_LEF={shlex.quote(os.path.join(views, DESIGN + '.lef'))} VIEWS_PINS={shlex.quote(table)} "
                   f"{session} flow/views_lef.tcl < /dev/null")
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        output = result.stdout + result.stderr
        errors = [line for line in output.splitlines() if "[ERROR" in line]
        checker.check("abstract read back", result.returncode == 0 and not errors and os.path.exists(table),
                      f"exit {result.returncode}, {len(errors)} errors" + (f": {errors[0]}" if errors else ""))
        if result.returncode != 0 or not os.path.exists(table):
            print("\n".join("    " + line for line in output.splitlines()[-10:]))
            return
        with open(table) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]

    size = re.search(r"size ([\d.]+) x ([\d.]+) um", output)
    die = layout.die
    checker.check("abstract size", size is not None and abs(float(size.group(1)) - (die[2] - die[0])) < TOLERANCE
                  and abs(float(size.group(2)) - (die[3] - die[1])) < TOLERANCE,
                  f"{size.group(1) + ' x ' + size.group(2) if size else 'none'} um against the die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    shapes = {}
    for name, use, direction, layer, *box in rows:
        shapes.setdefault(name, []).append((use, direction, layer, tuple(float(value) for value in box)))
    wrong = []
    for port, direction in sorted(ports.items()):
        found = shapes.get(port, [])
        expected = layout.pins.get(port, {}).get("shapes", [])
        if len(found) != 1 or len(expected) != 1:
            wrong.append(f"{port}: {len(found)} shapes in the abstract, {len(expected)} in the DEF")
            continue
        use, lef_direction, layer, box = found[0]
        if use != "SIGNAL" or lef_direction.lower() != direction:
            wrong.append(f"{port}: {use} {lef_direction} for a {direction} port")
        if layer != expected[0][0] or any(abs(a - b) > TOLERANCE for a, b in zip(box, expected[0][1:])):
            wrong.append(f"{port}: {layer} {box} in the abstract, {expected[0][0]} {expected[0][1:]} in the DEF")
    extra = sorted(set(shapes) - set(ports) - set(SUPPLIES))
    if extra:
        wrong.append("pins that the netlist lacks: " + ", ".join(extra[:5]))
    checker.check("abstract pins", not wrong,
                  f"{len(ports)} ports on the DEF's layer and location" if not wrong else
                  f"{faults(wrong)}, first: {'; '.join(wrong[:3])}")

    supply_faults = []
    for net, use in SUPPLIES.items():
        found = shapes.get(net, [])
        layers = {entry[2] for entry in found}
        if not found or layers != {"met5"} or any(entry[0] != use for entry in found):
            supply_faults.append(f"{net}: {len(found)} shapes on {', '.join(sorted(layers)) or 'no layer'}")
    checker.check("abstract supply pins", not supply_faults,
                  ", ".join(f"{net} {len(shapes.get(net, []))} shapes on met5" for net in SUPPLIES)
                  if not supply_faults else "; ".join(supply_faults))


def check_liberty(checker, files, ports, budgets, no_hold, clocks, unread):
    models = {}
    for corner in CORNERS:
        path = files[f"lib/{DESIGN}_{corner}.lib"]
        if not os.path.exists(path):
            checker.check(f"liberty {corner}", False, f"no file {path}")
            continue
        try:
            models[corner] = pins = read_liberty(path)
        except (ValueError, IndexError) as error:
            checker.check(f"liberty {corner}", False, f"unread: {error}")
            continue
        wrong = []
        for port, direction in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None or pin["direction"] != direction:
                wrong.append(f"{port}: {'missing' if pin is None else pin['direction']}")
        for clock, port in clocks.items():
            pin = pins.get(port, {"clock": False, "arcs": []})
            tree = {arc["type"] for arc in pin["arcs"]}
            if not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= tree:
                wrong.append(f"{port}: not a clock with its tree delays")
        for port, sides in sorted(budgets.items()):
            if is_unread(port, unread) or port not in pins:
                continue
            arcs = {(arc["related"], arc["type"]) for arc in pins[port]["arcs"]}
            for clock in sorted(sides.get("in", ())):
                port_clock = clocks.get(clock, clock)
                if not arcs & {(port_clock, "setup_rising"), (port_clock, "recovery_rising")}:
                    wrong.append(f"{port}: no setup arc to {clock}")
                if port not in no_hold and not arcs & {(port_clock, "hold_rising"), (port_clock, "removal_rising")}:
                    wrong.append(f"{port}: no hold arc to {clock}")
            for clock in sorted(sides.get("out", ())):
                if (clocks.get(clock, clock), "rising_edge") not in arcs:
                    wrong.append(f"{port}: no clock-to-output arc from {clock}")
        budgeted = sum(1 for port in budgets if not is_unread(port, unread))
        checker.check(f"liberty {corner}", not wrong,
                      f"{len(ports)} ports, {budgeted} with budget arcs, clocks {', '.join(sorted(clocks))}"
                      if not wrong else f"{faults(wrong)}, first: {'; '.join(wrong[:3])}")

    if len(models) != len(CORNERS):
        checker.check("liberty corners", False, "not every corner's model could be read")
        return
    compared, wrong = 0, []
    for port in sorted(ports):
        values = []
        for corner in CORNERS:
            late = [arc["rise"] for arc in models[corner].get(port, {"arcs": []})["arcs"]
                    if arc["type"] in ("rising_edge", "max_clock_tree_path") and not arc["early"] and arc["rise"] is not None]
            values.append(max(late) if late else None)
        if None in values:
            continue
        compared += 1
        if not values[0] > values[1] > values[2]:
            wrong.append(f"{port}: {' / '.join(f'{value:.3f}' for value in values)} ns")
    checker.check("liberty corners", compared > 0 and not wrong,
                  f"clock-to-output and clock tree delay of {compared} pins fall from ss to tt to ff" if not wrong else
                  f"{len(wrong)} pins out of order (ss / tt / ff), first: {'; '.join(wrong[:3])}")
    print("NOTE liberty corners: setup and hold tables are not compared across corners, because each is the "
          "difference of a data and a clock delay that both scale")
    skipped = sorted(port for port in budgets if is_unread(port, unread))
    if skipped:
        print(f"NOTE liberty: no arcs asked of the inputs that the design does not read: {', '.join(skipped)}")


def check_parasitics(checker, files, nets, ports):
    needed = {name for name, (connections, routed) in nets.items() if connections > 1 or routed}
    for corner in CORNERS:
        path = files[f"spef/{corner}.spef"]
        if not os.path.exists(path):
            checker.check(f"spef {corner}", False, f"no file {path}")
            continue
        with open(path) as handle:
            text = handle.read()
        start = text.find("*D_NET")
        names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:start], re.M)) if start >= 0 else {}
        found = set()
        for match in re.finditer(r"^\*D_NET (\S+)", text, re.M):
            key = match.group(1)
            found.add((names.get(key[1:], key) if key.startswith("*") else key).replace("\\", ""))
        ports_section = re.search(r"^\*PORTS(.*?)^\*D_NET", text, re.S | re.M)
        listed = set()
        if ports_section:
            for key in re.findall(r"^(\S+) [IOB]", ports_section.group(1), re.M):
                listed.add((names.get(key[1:], key) if key.startswith("*") else key).replace("\\", ""))
        missing = sorted(needed - found)
        missing_ports = sorted(set(ports) - listed)
        design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
        ok = not missing and not missing_ports and design is not None and design.group(1) == DESIGN
        checker.check(f"spef {corner}", ok,
                      f"all {len(needed)} nets of two or more pins among its {len(found)}, {len(listed)} ports" if ok else
                      f"{len(missing)} connected nets and {len(missing_ports)} ports missing, first: "
                      f"{', '.join((missing + missing_ports)[:3])}")
    single = set(nets) - needed
    print(f"NOTE spef: {len(single)} nets of one pin and no wire are not asked for "
          f"({len(single & set(ports))} unread inputs, {len(single - set(ports))} unused cell outputs)")


def check_pin_order(checker, path, layout, ports):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "pin,edge,order,layer,x_um,y_um":
        checker.check("pin order", False, f"{path}: unexpected header")
        return
    rows = [line.split(",") for line in lines[1:]]
    wrong = []
    counts = {}
    for row in rows:
        if len(row) != 6:
            wrong.append(f"unparsed line {','.join(row)}")
            continue
        counts[row[0]] = counts.get(row[0], 0) + 1
    wrong += [f"{port} listed {count} times" for port, count in sorted(counts.items()) if count != 1]
    wrong += [f"{port} missing" for port in sorted(set(ports) - set(counts))]
    wrong += [f"{port} is no port" for port in sorted(set(counts) - set(ports))]
    edges = {}
    for row in rows:
        if len(row) != 6 or row[0] not in layout.pins:
            continue
        name, edge, order, layer, x, y = row
        shape = layout.pins[name]["shapes"][0]
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        if edge != pin_edge(layout.die, shape) or layer != shape[0] or \
                abs(float(x) - centre[0]) > TOLERANCE or abs(float(y) - centre[1]) > TOLERANCE:
            wrong.append(f"{name}: {edge} {layer} ({x}, {y}), the DEF has {pin_edge(layout.die, shape)} {shape[0]} "
                         f"({centre[0]:.3f}, {centre[1]:.3f})")
        along = centre[0] if edge in ("north", "south") else centre[1]
        edges.setdefault(edge, []).append((int(order), along, name))
    for edge, entries in sorted(edges.items()):
        entries.sort()
        if [entry[0] for entry in entries] != list(range(1, len(entries) + 1)) or \
                any(later[1] <= earlier[1] for earlier, later in zip(entries, entries[1:])):
            wrong.append(f"the {edge} edge is not numbered 1 to {len(entries)} along the edge")
    checker.check("pin order", not wrong,
                  f"{len(rows)} pins, each once, on the DEF's edge, layer and location "
                  f"({', '.join(f'{edge} {len(entries)}' for edge, entries in sorted(edges.items()))})"
                  if not wrong else f"{faults(wrong)}, first: {'; '.join(wrong[:3])}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the views folder, e.g. build/harpy_tfm/base/views")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the final stage")
    parser.add_argument("--session", required=True, help="command that runs a layout script in a fresh session")
    parser.add_argument("--config", default="signoff/harpy_tfm.toml", help="sign-off configuration with the unread inputs")
    args = parser.parse_args()

    checker = Checker()
    files = view_files(args.views)
    missing = [name for name, path in files.items() if not os.path.exists(path)]
    checker.check("files", not missing, f"{len(files)} views" if not missing else "missing: " + ", ".join(missing))
    try:
        layout = Layout(args.def_file)
        nets = def_nets(args.def_file)
        ports = netlist_ports(files[f"{DESIGN}.v"])
        supplied = netlist_ports(files[f"{DESIGN}_pg.v"])
        budgets, no_hold, clocks = read_budgets(files[f"sdc/{DESIGN}_func.sdc"])
        unread = unread_inputs(args.config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        checker.check("inputs", False, str(error))
        print(f"{checker.passed} passed, {checker.failed} failed")
        return 1

    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    checker.check("netlists", set(ports) == set(signal) and
                  {name: kind for name, kind in supplied.items() if name not in SUPPLIES} == ports
                  and set(SUPPLIES) <= set(supplied),
                  f"{len(ports)} ports in both netlists and the DEF, supplies {', '.join(SUPPLIES)} in the one with supply pins")
    final_gds = os.path.join(os.path.dirname(args.def_file), f"{DESIGN}.gds")
    checker.check("gds", os.path.exists(files[f"{DESIGN}.gds"]) and os.path.exists(final_gds)
                  and sha256(files[f"{DESIGN}.gds"]) == sha256(final_gds), f"the same bytes as {final_gds}")
    modes = [mode for mode in MODES if os.path.exists(files[f"sdc/{DESIGN}_{mode}.sdc"])]
    checker.check("sdc", modes == list(MODES) and set(clocks) == {"core_clk", "fabric_clk"} and bool(budgets) and
                  all(set(read_budgets(files[f"sdc/{DESIGN}_{mode}.sdc"])[2]) == set(clocks) for mode in modes),
                  f"modes {', '.join(modes)}, clocks {', '.join(sorted(clocks))}, {len(budgets)} ports with budgets in func")
    check_abstract(checker, args.views, layout, ports, args.session)
    check_liberty(checker, files, ports, budgets, no_hold, clocks, unread)
    check_parasitics(checker, files, nets, ports)
    check_pin_order(checker, files[f"{DESIGN}_pins.csv"], layout, ports)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
