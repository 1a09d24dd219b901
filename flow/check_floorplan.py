#!/usr/bin/env python3
"""Hold a placed harpy_tfm layout to its floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from revision_source import BUILT_ON  # noqa: E402

DESIGN = "harpy_tfm"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
MANUFACTURING_GRID = 0.005

# macros by the wrapper instance that holds them
BANK_ROWS = {
    "north": ("u_bank_0", "u_bank_1", "u_bank_2"),
    "south": ("u_bank_3", "u_bank_4", "u_bank_5"),
}
SPINE = ("u_delay_table", "u_tx_table", "u_psum")

# DEF orientation names: N is R0, FS is MX
ORIENTATION = {name: "N" for name in BANK_ROWS["north"] + SPINE}
ORIENTATION.update({name: "FS" for name in BANK_ROWS["south"]})

PIN_SIDES = (
    ("gather_*", "west"),
    ("voxel_*", "east"),
    ("h*", "north"),
    ("irq", "north"),
    ("core_clk", "north"),
    ("core_rst_n", "north"),
    ("fabric_clk", "north"),
    ("fabric_rst_n", "north"),
    ("scan_*", "south"),
)


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise ValueError(f"{path}: no UNITS line")
        self.dbu = int(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in match.groups())
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES", required=False))
        self.routed_layers = self._net_layers(self._section(text, "NETS", required=False))

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if required:
                raise ValueError(f"no {name} section")
            return ""
        return match.group(1)

    def _rows(self, text):
        rows = []
        pattern = r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)"
        for match in re.finditer(pattern, text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        if not rows:
            raise ValueError("no ROW lines")
        return rows

    def _components(self, section):
        components = {}
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        return components

    def _pins(self, section):
        pins = {}
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            special = "+ SPECIAL" in entry
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            shapes = []
            if place and layers:
                x, y = int(place.group(2)), int(place.group(3))
                for layer, x0, y0, x1, y1 in layers:
                    shapes.append((layer, (x + int(x0)) / self.dbu, (y + int(y0)) / self.dbu,
                                   (x + int(x1)) / self.dbu, (y + int(y1)) / self.dbu))
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "special": special,
                "shapes": shapes,
            }
        return pins

    def _blockages(self, section):
        blockages = []
        for entry in section.split(";"):
            if "PLACEMENT" not in entry:
                continue
            partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
            for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                box = tuple(int(value) / self.dbu for value in match.groups())
                blockages.append({
                    "box": box,
                    "partial": float(partial.group(1)) if partial else None,
                    "soft": "+ SOFT" in entry,
                })
        return blockages

    @staticmethod
    def _net_layers(section):
        return set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section))

    @property
    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        heights = sorted({row[1] for row in self.rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        y1 = heights[-1] + row_height
        return x0, y0, x1, y1


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def lef_paths(settings):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    return [
        os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
        os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
    ]


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def close(a, b, tolerance=0.001):
    return abs(a - b) <= tolerance


class Checker:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = set(pending)

    def check(self, name, ok, detail, key=None):
        # a miss listed in signoff/pending under its own key is reported open, as the sign-off does
        if not ok and key in self.pending:
            print(f"OPEN {name}: {detail} (listed in signoff/pending as {key})")
            self.open += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def pending_keys(path):
    if not os.path.isfile(path):
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def macro_component(layout, unit):
    found = [component for name, component in layout.components.items()
             if re.match(re.escape(unit) + r"[./]", name) and component["master"].startswith("sky130_sram_")]
    return found[0] if len(found) == 1 else None


def macro_boxes(layout, sizes):
    boxes = {}
    for name in BANK_ROWS["north"] + BANK_ROWS["south"] + SPINE:
        component = macro_component(layout, name)
        if component is None or component["x"] is None:
            boxes[name] = None
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def utilization_holds(revision, utilization, target):
    # the base outline was sized at its target, and a revision in that frozen outline
    # may fill less of it but never more
    if revision == "base":
        return abs(utilization - target) <= 0.2
    return utilization <= target


def check_outline(checker, floorplan, settings, sizes):
    x0, y0, x1, y1 = floorplan.core
    width, height = x1 - x0, y1 - y0
    cell_area = 0.0
    macro_area = 0.0
    for name, component in floorplan.components.items():
        size = sizes.get(component["master"])
        if size is None:
            checker.check("outline", False, f"no LEF size for {component['master']} ({name})")
            return
        if component["master"].startswith("sky130_sram_"):
            macro_area += size[0] * size[1]
        else:
            cell_area += size[0] * size[1]
    utilization = 100.0 * cell_area / (width * height - macro_area)
    # a revision built on another, such as cw100 on cw, fills the outline to that one's target
    revision = settings["revision"]
    own = f"utilization_{revision}" if f"utilization_{revision}" in settings else f"utilization_{BUILT_ON.get(revision)}"
    target = 100.0 * float(settings.get(own, settings["utilization"]))
    bound = "within 0.2 points of" if settings["revision"] == "base" else "at most"
    checker.check("utilization", utilization_holds(settings["revision"], utilization, target),
                  f"{utilization:.2f}% of the core less the macros (cells {cell_area:.0f} um2, {bound} {target:.1f}%)",
                  key=f"{settings['revision']}_utilization")
    aspect = width / height
    target_aspect = float(settings["aspect"])
    checker.check("aspect", abs(aspect - target_aspect) <= 0.03,
                  f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {target_aspect})")
    plain = sorted({component["master"] for component in floorplan.components.values()
                    if re.match(r"sky130_fd_sc_hd__e?df", component["master"])})
    checker.check("scan replacement", not plain,
                  "every flop is a scan flop" if not plain else f"plain flops left: {', '.join(plain)}")


def check_macros(checker, layout, settings, sizes):
    x0, y0, x1, y1 = layout.core
    boxes = macro_boxes(layout, sizes)
    missing = [name for name, box in boxes.items() if box is None]
    checker.check("macros present", not missing, "nine macros placed" if not missing else f"missing {missing}")
    if missing:
        return boxes
    for name, box in boxes.items():
        component = macro_component(layout, name)
        checker.check(f"orientation {name}", component["orient"] == ORIENTATION[name],
                      f"{component['orient']} (designed {ORIENTATION[name]})")
        checker.check(f"fixed {name}", component["status"] == "FIXED", component["status"])
        on_grid = all(close(value / MANUFACTURING_GRID, round(value / MANUFACTURING_GRID), 1e-6) for value in box[:2])
        checker.check(f"grid {name}", on_grid, f"origin ({box[0]:.3f}, {box[1]:.3f})")
    gap = float(settings["macro_gap"])
    for row, edge in (("north", y1), ("south", y0)):
        names = BANK_ROWS[row]
        flush = all(close(boxes[name][3] if row == "north" else boxes[name][1], edge) for name in names)
        checker.check(f"{row} row flush", flush, f"banks {names[0]} to {names[-1]} on the {row} core edge")
        spacing = [boxes[names[i + 1]][0] - boxes[names[i]][2] for i in range(len(names) - 1)]
        checker.check(f"{row} row spacing", all(close(value, gap) for value in spacing),
                      f"gaps {', '.join(f'{value:.2f}' for value in spacing)} um")
        checker.check(f"{row} row east edge", close(boxes[names[-1]][2], x1), f"east edge {boxes[names[-1]][2]:.3f} um")
    columns = all(close(boxes[north][0], boxes[south][0]) for north, south in zip(BANK_ROWS["north"], BANK_ROWS["south"]))
    checker.check("bank columns", columns, "south banks under the north banks")
    south_top = max(boxes[name][3] for name in BANK_ROWS["south"])
    north_bottom = min(boxes[name][1] for name in BANK_ROWS["north"])
    inside = all(boxes[name][1] >= south_top and boxes[name][3] <= north_bottom for name in SPINE)
    checker.check("spine between rows", inside, f"spine macros between {south_top:.2f} and {north_bottom:.2f} um")
    spacing = [boxes[SPINE[i + 1]][0] - boxes[SPINE[i]][2] for i in range(len(SPINE) - 1)]
    checker.check("spine order and spacing", all(close(value, gap) for value in spacing),
                  f"west to east {', '.join(SPINE)}, gaps {', '.join(f'{value:.2f}' for value in spacing)} um")
    checker.check("spine east edge", close(boxes[SPINE[-1]][2], x1), f"u_psum east edge {boxes[SPINE[-1]][2]:.3f} um")
    grid = float(settings["sram_grid"])
    low, high = (float(value) for value in settings["sram_top_window"].split())
    residues = {name: box[3] % grid for name, box in boxes.items()}
    off = {name: value for name, value in residues.items() if not low - 1e-6 <= value <= high + 1e-6}
    checker.check("sram top edges", not off,
                  f"top edges {low} to {high} um above the {grid} um grid" if not off else f"off the grid: {off}")
    return boxes


def check_keep_outs(checker, layout, macros_stage, boxes, settings):
    halo = float(settings["macro_halo"])
    x0, y0, x1, y1 = layout.core
    hard = [blockage["box"] for blockage in layout.blockages if blockage["partial"] is None and not blockage["soft"]]
    for name, box in boxes.items():
        want = (max(x0, box[0] - halo), max(y0, box[1] - halo), min(x1, box[2] + halo), min(y1, box[3] + halo))
        covered = any(all(close(a, b) for a, b in zip(want, blockage)) for blockage in hard)
        checker.check(f"keep-out {name}", covered, f"hard blockage {halo} um around the macro")
    mouths = [blockage for blockage in macros_stage.blockages if blockage["partial"] is not None]
    checker.check("channel mouths", len(mouths) >= 6,
                  f"{len(mouths)} partial blockages at the channel mouths of the macro stage")


def pin_side(layout, shapes):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        if close(x0, die_x0):
            sides.add("west")
        if close(x1, die_x1):
            sides.add("east")
        if close(y0, die_y0):
            sides.add("south")
        if close(y1, die_y1):
            sides.add("north")
    return sides


def check_pins(checker, layout):
    signals = {name: pin for name, pin in layout.pins.items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signals.items() if not pin["shapes"])
    checker.check("pins placed", not unplaced, f"{len(signals)} signal pins" if not unplaced else f"unplaced: {unplaced[:8]}")
    for pattern, side in PIN_SIDES:
        names = sorted(name for name in signals if glob_match(pattern, re.sub(r"\[\d+\]$", "", name)))
        if not names:
            checker.check(f"pins {pattern}", False, "no port matches")
            continue
        wrong = [name for name in names if pin_side(layout, signals[name]["shapes"]) != {side}]
        checker.check(f"pins {pattern}", not wrong,
                      f"{len(names)} on the {side} edge" if not wrong else f"off the {side} edge: {wrong[:8]}")
    layers = {shape[0] for pin in signals.values() for shape in pin["shapes"]}
    checker.check("signal pin layers", layers <= set(SIGNAL_LAYERS), f"{', '.join(sorted(layers))}")
    supplies = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {shape[0] for pin in supplies.values() for shape in pin["shapes"]}
    checker.check("supply pins", set(supplies) == {"VPWR", "VGND"} and supply_layers == {"met5"},
                  f"{', '.join(sorted(supplies))} on {', '.join(sorted(supply_layers)) or 'no layer'}")


def check_routing(checker, layout, settings):
    top = settings["signal_layers"].split("-")[-1]
    checker.check("signal layers setting", top == "met4", f"signals routed on {settings['signal_layers']}")
    above = sorted(layer for layer in layout.routed_layers if layer not in SIGNAL_LAYERS and layer != "li1")
    checker.check("signal wires", not above, "no signal wire above met4" if not above else f"wires on {above}")


def check_macro_legality(checker, layout, boxes):
    x0, y0, x1, y1 = layout.core
    placed = {name: box for name, box in boxes.items() if box is not None}
    outside = [name for name, box in placed.items()
               if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6]
    names = sorted(placed)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if min(placed[a][2], placed[b][2]) > max(placed[a][0], placed[b][0])
                and min(placed[a][3], placed[b][3]) > max(placed[a][1], placed[b][1])]
    checker.check("macros legal", not outside and not overlaps,
                  "inside the core, no overlap" if not (outside or overlaps) else f"outside {outside}, overlapping {overlaps}")


def check_place_reports(checker, build):
    place = os.path.join(build, "place")
    try:
        with open(os.path.join(place, "unconstrained.rpt")) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
        with open(os.path.join(place, "supplies.tsv")) as handle:
            supplies = dict(line.rstrip("\n").split("\t") for line in handle)
        with open(os.path.join(build, "logs", "place.log")) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        checker.check("place reports", False, str(error))
        return
    pins = []
    unread = []
    for line in lines:
        if re.match(r"Warning: There (are|is) \d+ unconstrained endpoints?\.", line):
            continue
        if line.startswith("  ") and len(line.split()) == 1:
            pins.append(line.strip())
        else:
            unread.append(line)
    checker.check("unconstrained report read", not unread, "every line read" if not unread else f"unread lines: {unread[:3]}")
    # scan data inputs stay open until the chains are stitched, so they are the only endpoints let pass
    open_scan = [pin for pin in pins if pin.endswith("/SCD")]
    others = [pin for pin in pins if not pin.endswith("/SCD")]
    checker.check("unconstrained endpoints", not others,
                  f"none besides {len(open_scan)} open scan data inputs" if not others else f"{len(others)}: {others[:5]}")
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$", log, re.M)
    checker.check("constraints match", not unmatched,
                  "every name in the constraints matches" if not unmatched else f"{len(unmatched)}: {unmatched[:3]}")
    count = supplies.get("open_supply_pins")
    checker.check("supplies connected", count == "0", f"{count} supply pins without a net")


FILL_MASTERS = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")


def check_routed(checker, floorplan, layout, settings, sizes):
    """The routed layout keeps the frozen outline; its cell fill is given as a figure."""
    fx0, fy0, fx1, fy1 = floorplan.core
    x0, y0, x1, y1 = layout.core
    kept = all(close(a, b) for a, b in ((fx0, x0), (fy0, y0), (fx1, x1), (fy1, y1)))
    checker.check("routed outline", kept and all(close(a, b) for a, b in zip(floorplan.die, layout.die)),
                  f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, die {layout.die[2] - layout.die[0]:.2f} x "
                  f"{layout.die[3] - layout.die[1]:.2f} um (floorplan core {fx1 - fx0:.2f} x {fy1 - fy0:.2f} um)")
    aspect = (x1 - x0) / (y1 - y0)
    target_aspect = float(settings["aspect"])
    checker.check("routed aspect", abs(aspect - target_aspect) <= 0.03, f"{aspect:.3f} (target {target_aspect})")
    cell_area = 0.0
    macro_area = 0.0
    unknown = []
    for name, component in layout.components.items():
        size = sizes.get(component["master"])
        if size is None:
            unknown.append(component["master"])
            continue
        if component["master"].startswith("sky130_sram_"):
            macro_area += size[0] * size[1]
        elif not FILL_MASTERS.match(component["master"]):
            cell_area += size[0] * size[1]
    checker.check("routed cell sizes", not unknown, "every master has a LEF size" if not unknown
                  else f"no LEF size for {sorted(set(unknown))[:5]}")
    fill = 100.0 * cell_area / ((x1 - x0) * (y1 - y0) - macro_area)
    print(f"FIGURE routed_cell_fill {fill:.2f}% (cells without taps, fill and decap, {cell_area:.0f} um2, "
          f"over the core less the macros)")
    wired = layout.routed_layers & set(SIGNAL_LAYERS)
    checker.check("routed wires present", bool(wired), f"signal wires on {', '.join(sorted(wired)) or 'no layer'}")


# one spare cluster (specification, Floorplan, Spare cells)
SPARE_MIX = {
    "nand2_1": 2, "nor2_1": 2, "inv_1": 2, "nand4_1": 1, "nor4_1": 1, "mux2_1": 1,
    "a21oi_1": 1, "o21ai_1": 1, "buf_2": 1, "dfrtp_1": 2, "conb_1": 1, "diode_2": 1,
}
# a cluster beside a register bank, placed in the routed layout's fill, has a second buffer in place
# of the four-input NOR
SPARE_BANK_MIX = {kind: count for kind, count in SPARE_MIX.items() if kind != "nor4_1"}
SPARE_BANK_MIX["buf_2"] += 1
SPARE_WINDOW = 200.0
SPARE_SPREAD = 30.0
# a logic cell and its window's cluster lie in one window, and the window row that takes the
# channel above the spine reaches this far above its edge
SPARE_CHANNEL_REACH = 11.0
SPARE_BOUND = 2 * SPARE_WINDOW + SPARE_CHANNEL_REACH + SPARE_SPREAD
SPARE_FLOP = "dfrtp_1"
SPARE_TWO_INPUT = ("nand2_1", "nor2_1")


def spare_outputs_wired(path):
    """Spare cells whose output pin is on a net, from the DEF's NETS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no NETS section")
    return set(re.findall(r"\(\s*(spare_\S+)\s+(?:Q|Y|X)\s*\)", match.group(1)))


def read_spare_plan(path):
    """Cluster numbers and kinds (window, or bank for the routed layout's plan with its kind column)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    columns = ["cluster", "window_column", "window_row", "anchor_x", "anchor_y"]
    if not lines or lines[0].split("\t") not in (columns, columns + ["kind"]):
        raise ValueError(f"{path}: not a spare plan")
    plan = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        kind = fields[5] if len(fields) > 5 else "window"
        if kind not in ("window", "bank"):
            raise ValueError(f"{path}: cluster kind {kind!r} not known")
        plan[int(fields[0])] = kind
    return plan


def check_spares(checker, layout, floorplan, sizes, plan_path):
    try:
        plan = read_spare_plan(plan_path)
        wired = spare_outputs_wired(layout.path)
    except (OSError, ValueError) as error:
        checker.check("spare cells read", False, str(error))
        return
    clusters = {}
    for name, component in layout.components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[name] = component
    checker.check("spare clusters", sorted(clusters) == sorted(plan),
                  f"{len(clusters)} clusters placed, {len(plan)} planned"
                  + ("" if sorted(clusters) == sorted(plan)
                     else f", missing {sorted(set(plan) - set(clusters))[:8]}, unplanned {sorted(set(clusters) - set(plan))[:8]}"))

    # mix, spread and free cells of each cluster
    counts = {}
    wrong_mix = []
    spread = []
    centres = []
    area = 0.0
    for number, cells in sorted(clusters.items()):
        mix = {}
        points = []
        for name, component in cells.items():
            kind = component["master"].replace("sky130_fd_sc_hd__", "")
            mix[kind] = mix.get(kind, 0) + 1
            counts[kind] = counts.get(kind, 0) + 1
            width, height = sizes[component["master"]]
            area += width * height
            points.append((name, kind, component["x"] + width / 2, component["y"] + height / 2))
        if mix != (SPARE_BANK_MIX if plan.get(number) == "bank" else SPARE_MIX):
            wrong_mix.append(number)
        centre_x = sum(point[2] for point in points) / len(points)
        centre_y = sum(point[3] for point in points) / len(points)
        far = max(abs(x - centre_x) + abs(y - centre_y) for _, _, x, y in points)
        if far > SPARE_SPREAD:
            spread.append((number, round(far, 1)))
        free = {kind for name, kind, _, _ in points if name not in wired}
        if SPARE_FLOP in free and free & set(SPARE_TWO_INPUT):
            centres.append((number, centre_x, centre_y))
    banks = sorted(number for number, kind in plan.items() if kind == "bank")
    checker.check("spare mix", not wrong_mix and bool(clusters),
                  "every cluster holds " + ", ".join(f"{count} {kind}" for kind, count in SPARE_MIX.items())
                  + (f"; bank clusters {banks} a second buf_2 in place of the nor4_1" if banks else "")
                  if not wrong_mix else f"clusters {wrong_mix[:8]} differ")
    checker.check("spare spread", not spread, f"every cell within {SPARE_SPREAD:.0f} um of its cluster's centre"
                  if not spread else f"clusters {spread[:8]} spread wider")
    x0, y0, x1, y1 = floorplan.core
    macro_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                     for component in floorplan.components.values() if component["master"].startswith("sky130_sram_"))
    free_core = (x1 - x0) * (y1 - y0) - macro_area
    print(f"FIGURE spare_cells {sum(counts.values())} cells, {area:.0f} um2, {100.0 * area / free_core:.2f}% of the "
          f"free core: " + ", ".join(f"{kind} {counts[kind]}" for kind in sorted(counts)))

    # distance from each logic cell to the nearest cluster with a free flop and a free two-input gate
    worst = (0.0, None, None)
    for name, component in layout.components.items():
        master = component["master"]
        if name.startswith("spare_") or master.startswith("sky130_sram_") or FILL_MASTERS.match(master) \
                or component["x"] is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x = component["x"] + width / 2
        y = component["y"] + height / 2
        nearest = min(((abs(x - cx) + abs(y - cy)), number) for number, cx, cy in centres) if centres else (float("inf"), None)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    checker.check("spare distance", worst[0] <= SPARE_BOUND,
                  f"largest distance from a logic cell to a cluster with a free flop and a free two-input gate "
                  f"{worst[0]:.0f} um ({worst[1]} to cluster {worst[2]}), bound {SPARE_BOUND:.0f} um, "
                  f"{len(centres)} clusters free")


def check_placement(checker, layout):
    unplaced = sorted(name for name, component in layout.components.items() if component["status"] == "UNPLACED")
    checker.check("cells placed", not unplaced,
                  f"{len(layout.components)} components placed" if not unplaced else f"unplaced: {unplaced[:8]}")


def scan_chain_count(package):
    with open(package) as handle:
        match = re.search(r"SCAN_CHAINS\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError(f"{package} gives no SCAN_CHAINS")
    return int(match.group(1))


def check_chains(checker, layout, chains_path, chain_count, longest):
    try:
        with open(chains_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        checker.check("scan chains read", False, str(error))
        return
    header = lines[0].split("\t") if lines else []
    checker.check("scan chains read", header == ["chain", "position", "flop", "clock", "edge"],
                  f"{chains_path}, {len(lines) - 1} flops")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            checker.check("scan chains parsed", False, f"line {number}: {line[:80]}")
            return
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[4]))
    checker.check("scan chain count", sorted(chains) == list(range(chain_count)),
                  f"{len(chains)} chains, {chain_count} ports")
    for chain, entries in sorted(chains.items()):
        entries.sort()
        domains = {(clock, edge) for _, _, clock, edge in entries}
        positions = [position for position, _, _, _ in entries]
        checker.check(f"scan chain {chain}", len(domains) == 1 and len(entries) <= longest
                      and positions == list(range(len(entries))) and not entries[-1][1].split("/")[-1].startswith("stage_1"),
                      f"{len(entries)} flops, {sorted(domains)}, ends on {entries[-1][1]}")
    clocks = [entries[0][2] for _, entries in sorted(chains.items())]
    expected = ["core_clk"] * (chain_count - 1) + ["fabric_clk"]
    checker.check("scan chain clocks", clocks == expected,
                  "the last chain on fabric_clk and the others on core_clk, as the constraints time them"
                  if clocks == expected else f"chain clocks {clocks}")
    listed = [flop.replace("\\", "") for entries in chains.values() for _, flop, _, _ in entries]
    scan_flops = {name.replace("\\", "") for name, component in layout.components.items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", component["master"])}
    missing = scan_flops - set(listed)
    checker.check("scan chains hold every scan flop once",
                  len(listed) == len(set(listed)) and not missing and set(listed) <= scan_flops,
                  f"{len(listed)} listed, {len(scan_flops)} scan flops placed, {len(missing)} missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="revision build folder, e.g. build/harpy_tfm/base")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--revision", default="base", help="revision whose utilization target applies")
    parser.add_argument("--pending", default="signoff/pending", help="open items, a row each")
    parser.add_argument("--placed", help="placed DEF, default BUILD/place/harpy_tfm.def")
    parser.add_argument("--layout-only", action="store_true", help="leave out the timing and supply reports of the place stage")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF given by --placed is the routed one: leave out the place reports and hold it to the frozen outline")
    parser.add_argument("--macro-stage", default="macros",
                        help="the stage whose DEF first holds the macros and their keep-outs, default macros")
    parser.add_argument("--chains", help="chain order, default BUILD/scan/chains.tsv")
    parser.add_argument("--package", default="rtl/tfm_pkg.sv", help="the RTL package that gives SCAN_CHAINS")
    parser.add_argument("--longest", type=int, default=600, help="most flops in one chain")
    parser.add_argument("--spares", help="spare cluster plan, default BUILD/place/spares.tsv")
    args = parser.parse_args()

    placed_path = args.placed or os.path.join(args.build, "place", f"{DESIGN}.def")
    settings = read_settings(args.settings)
    settings["revision"] = args.revision
    needed = ("utilization", "aspect", "macro_gap", "macro_halo", "sram_grid", "sram_top_window", "signal_layers")
    missing = [key for key in needed if key not in settings]
    if missing:
        print(f"FAIL settings: {args.settings} lacks {', '.join(missing)}")
        return 1
    try:
        sizes = read_sizes(lef_paths(settings))
        floorplan = Layout(os.path.join(args.build, "floorplan", f"{DESIGN}.def"))
        macros_stage = Layout(os.path.join(args.build, args.macro_stage, f"{DESIGN}.def"))
        layout = Layout(placed_path)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    checker = Checker(pending_keys(args.pending))
    check_outline(checker, floorplan, settings, sizes)
    boxes = check_macros(checker, layout, settings, sizes)
    if all(box is not None for box in boxes.values()):
        check_keep_outs(checker, layout, macros_stage, boxes, settings)
    check_macro_legality(checker, layout, boxes)
    check_pins(checker, layout)
    check_routing(checker, layout, settings)
    check_placement(checker, layout)
    if args.routed:
        check_routed(checker, floorplan, layout, settings, sizes)
        print("NOTE place reports: not checked (routed layout)")
    elif not args.layout_only:
        check_place_reports(checker, args.build)
    else:
        print("NOTE place reports: not checked (--layout-only)")
    try:
        chain_count = scan_chain_count(args.package)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    check_chains(checker, layout, args.chains or os.path.join(args.build, "scan", "chains.tsv"), chain_count, args.longest)
    check_spares(checker, layout, floorplan, sizes, args.spares or os.path.join(args.build, "place", "spares.tsv"))
    print(f"{checker.passed} passed, {checker.failed} failed, {checker.open} open")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
