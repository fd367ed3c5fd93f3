#!/usr/bin/env python3
"""Kumasi-TSQ floorplan and scan check."""

import argparse
import math
import re
import sys
from pathlib import Path

# Tolerances of the check
UTILIZATION_TOLERANCE = 0.01  # absolute, at the floorplan
ASPECT_TOLERANCE = 0.01  # relative
TAP_REACH_UM = 30.0
CHAIN_SPREAD = 1  # largest difference in flops between two chains
SIGNAL_TOP_LAYER = 7
MAX_PIN_SPAN = 110.0  # um of edge for the west and east pin clusters
PIN_SIDES = [("west", r"pkt_.*"), ("east", r"lnk_.*|clk_link_out"), ("north", r"ring_.*|clk_ring|rst_ring_n"), ("south", r".*")]
EDGES = ("west", "east", "north", "south")
CENTRE_PINS = ("clk_core", "clk_ring")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
GRID = 0.001
PLAN_TOLERANCE = 0.05  # um, macro places and channel widths against the plan
STACK_TOLERANCE = 1.0  # um, a column's rows against the core edges, after snapping to the M4 pitch
SPARE_SHARE = (0.008, 0.015)  # spare cells over placed cells

# Starting utilization: the compact outline's own target, and every other outline's
BASE_UTILIZATION = 0.52
COMPACT_CORE = ["3200", "960"]
COMPACT_UTILIZATION = 0.60

SHOWN = 10  # faults of one kind printed in full

faults = {}


def fault(text):
    kind = sys._getframe(1).f_code.co_name.replace("check_", "")
    faults.setdefault(kind, []).append(text)
    if len(faults[kind]) <= SHOWN:
        print(f"  FAIL {text}")
    elif len(faults[kind]) == SHOWN + 1:
        print(f"  FAIL ... more {kind} faults follow, counted at the end")


def step(text):
    print(f"check: {text}")


class Unreadable(Exception):
    pass


class Braced(list):
    """The words of a braced value, with its text for the values that nest lists"""

    def __init__(self, text):
        super().__init__(text.split())
        self.text = text


def tcl_words(text):
    """The elements of a Tcl list, braced elements without their braces"""
    if "\\" in text or '"' in text:
        raise Unreadable(f"the list {' '.join(text.split())[:60]} has quotes or backslashes, which this reader does not take")
    words, position = [], 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f"unbalanced braces in {' '.join(text.split())[:60]}")
            words.append(text[position + 1:end])
            position = end + 1
            if position < len(text) and not text[position].isspace():
                raise Unreadable(f"text after a closing brace in {' '.join(text.split())[:60]}")
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in "{}":
                    raise Unreadable(f"a brace inside the word at {text[position:end + 1]}")
                end += 1
            words.append(text[position:end])
            position = end


def read_settings(path):
    """The 'set name value' lines of a Tcl settings file, braces kept as words."""
    text = Path(path).read_text()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while (found := pattern.search(text, position)) is not None:
        name, start = found.group(1), found.end()
        if text[start] == "{":
            depth, end = 0, start
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f"{path}: unbalanced braces in the value of {name}")
            settings[name] = Braced(text[start + 1:end])
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[name] = text[start:end].strip()
            position = end
    return settings


def read_lef_sizes(folder):
    """Width and height of every macro in the kit's cell and SRAM LEFs."""
    sizes = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(Path(folder).glob("fakeram*.lef"))
    if not files:
        raise Unreadable(f"no cell or SRAM LEF in {folder}")
    for lef in files:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(folder, masters):
    """Direction and use of every pin of the named cells"""
    pins = {}
    for lef in sorted(Path(folder).glob("asap7sc7p5t_28_*_1x_*.lef")):
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1] if words[1] in masters else None
                if macro:
                    pins[macro] = {}
            elif macro is None:
                continue
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[macro][pin] = dict(direction=None, use="SIGNAL")
            elif pin and words[:1] == ["DIRECTION"]:
                pins[macro][pin]["direction"] = words[1]
            elif pin and words[:1] == ["USE"]:
                pins[macro][pin]["use"] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", macro]:
                macro = None
    for master in sorted(masters):
        if master not in pins:
            raise Unreadable(f"no LEF pins for {master} in {folder}")
        for pin, found in pins[master].items():
            if found["use"] == "SIGNAL" and found["direction"] is None:
                raise Unreadable(f"pin {pin} of {master} has no direction in the LEF")
    return pins


def def_statements(text, section, required=True):
    """The statements between SECTION and END SECTION, each joined on one line."""
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if found is None and not required:
        return []
    if found is None:
        raise Unreadable(f"the DEF has no {section} section")
    body = found.group(1)
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_pins(text, dbu):
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if layer is None or place is None:
            pins[name] = dict(layer=None, x=None, y=None, special="+ SPECIAL" in statement)
            continue
        x, y = int(place.group(1)), int(place.group(2))
        left, bottom, right, top = (int(value) for value in layer.groups()[1:])
        pins[name] = dict(layer=layer.group(1), x=x / dbu, y=y / dbu,
                          box=((x + left) / dbu, (y + bottom) / dbu, (x + right) / dbu, (y + top) / dbu),
                          special="+ SPECIAL" in statement)
    return pins


class PinFile:
    """The die and the pins of a DEF, or of a file that holds only a DIEAREA and a PINS section.
    A file without UNITS is kept in its own units, which serve for edges and order alone."""

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if die is None:
            raise Unreadable(f"{path} has no DIEAREA")
        self.dbu = int(units.group(1)) if units else 1
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.pins = read_pins(text, self.dbu)


class Layout:
    def __init__(self, path, sizes):
        self.path = path
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if units is None or die is None:
            raise Unreadable(f"{path} has no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step_x = (int(value) for value in found.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step_x) / self.dbu))
        if not self.rows:
            raise Unreadable(f"{path} has no rows")
        self.cells = {}
        for statement in def_statements(text, "COMPONENTS"):
            found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if found is None:
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"unreadable component: {statement[:80]}")
                if words[2] not in sizes:
                    raise Unreadable(f"no LEF size for {words[2]}")
                self.cells[words[1]] = dict(master=words[2], status="UNPLACED", box=None)
                continue
            name, master, status, x, y, orientation = found.groups()
            if master not in sizes:
                raise Unreadable(f"no LEF size for {master}")
            width, height = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.cells[name] = dict(master=master, status=status, orientation=orientation,
                                    box=(x, y, x + width, y + height), raw=(int(found.group(4)), int(found.group(5))))
        self.pins = read_pins(text, self.dbu)
        self.blockages = []
        for statement in def_statements(text, "BLOCKAGES", required=False):
            found = re.match(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if found:
                self.blockages.append(tuple(int(value) / self.dbu for value in found.groups()))
        self.nets = {}
        self.net_of = {}
        self.routed_layers = set()
        for statement in def_statements(text, "NETS"):
            name = statement.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    def macros(self):
        return {name: cell for name, cell in self.cells.items() if cell["master"].startswith("fakeram")}

    def placed_cells(self):
        """Placed standard cells, taps left out."""
        return {name: cell for name, cell in self.cells.items()
                if cell["box"] and not cell["master"].startswith(("fakeram", "TAPCELL"))}


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_of(layout):
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + ROW_HEIGHT)


def check_settings(settings):
    step("layout settings against the targets")
    wanted = {"aspect_height_over_width": "1.5", "scan_chains": "8",
              "side_pin_layers": ["M6"], "edge_pin_layers": ["M5", "M7"]}
    for name, value in wanted.items():
        if name not in settings:
            raise Unreadable(f"the settings have no {name}")
        if settings[name] != value:
            fault(f"{name} is {settings[name]}, the target is {value}")

    # The compact core is fixed at 3,200 sites by 960 rows and has a target of its own
    fixed = fixed_core(settings)
    compact = fixed is not None and [str(value) for value in fixed] == COMPACT_CORE
    target = COMPACT_UTILIZATION if compact else BASE_UTILIZATION
    if "target_utilization" not in settings:
        raise Unreadable("the settings have no target_utilization")
    print(f"  target utilization {settings['target_utilization']}" + (", the compact core's" if compact else ""))
    if float(settings["target_utilization"]) != target:
        fault(f"target_utilization is {settings['target_utilization']}, the target is {target:.2f}")
    if float(settings["macro_halo"]) < 2.0:
        fault(f"macro_halo {settings['macro_halo']} um is under 2 um")
    if float(settings["min_channel"]) < 15.0:
        fault(f"min_channel {settings['min_channel']} um is under 15 um")
    for side in ("west", "east"):
        if float(settings[f"{side}_pin_span"]) > MAX_PIN_SPAN:
            fault(f"the {side} pins spread over {settings[f'{side}_pin_span']} um, over {MAX_PIN_SPAN} um")
    if float(settings["row_min_width"]) < 14.0:
        fault(f"row_min_width {settings['row_min_width']} um lets short rows without taps stand")


def fixed_core(settings):
    """Sites and rows of a core held to a given size, or None"""
    if "fixed_core_sites_rows" not in settings:
        return None
    value = settings["fixed_core_sites_rows"]
    words = value if isinstance(value, list) else value.split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        raise Unreadable(f"fixed_core_sites_rows {' '.join(words)} is not a count of sites and rows")
    return int(words[0]), int(words[1])


def check_same_place(layout, other):
    step(f"outline, ports and pin shapes against {other.path}")
    if layout.die != other.die:
        fault(f"die {layout.die} differs from {other.die}")
    if core_of(layout) != core_of(other):
        fault(f"core {core_of(layout)} differs from {core_of(other)}")
    print(f"  die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um, "
          f"core {core_of(layout)}")
    names, others = set(layout.pins), set(other.pins)
    for name in sorted(names - others):
        fault(f"port {name} is not in {other.path}")
    for name in sorted(others - names):
        fault(f"port {name} of {other.path} is missing")
    moved = [name for name in sorted(names & others)
             if {key: value for key, value in layout.pins[name].items()}
             != {key: value for key, value in other.pins[name].items()}]
    for name in moved[:10]:
        fault(f"pin {name} is {layout.pins[name]}, in {other.path} {other.pins[name]}")
    if len(moved) > 10:
        fault(f"{len(moved) - 10} more pins differ")
    print(f"  {len(names & others)} pins compared, {len(moved)} differ in layer, shape or place")
    for side in ("west", "east", "north", "south"):
        mine, theirs = pin_order(layout, side), pin_order(other, side)
        if mine != theirs:
            fault(f"the pin order on the {side} edge differs from {other.path}")
        print(f"  {side} edge: {len(mine)} pins, order {'the same' if mine == theirs else 'different'}")


def pin_order(layout, side, signals_only=False):
    """Pin names along one edge of the die, in order of place"""
    left, bottom, right, top = layout.die
    on_edge = {"west": lambda pin: pin["box"][0] <= left, "east": lambda pin: pin["box"][2] >= right,
               "south": lambda pin: pin["box"][1] <= bottom, "north": lambda pin: pin["box"][3] >= top}[side]
    along = 1 if side in ("west", "east") else 0
    found = [(pin["box"][along], pin["layer"], name) for name, pin in layout.pins.items()
             if pin.get("box") and on_edge(pin) and not (signals_only and pin["special"])]
    return [name for _, _, name in sorted(found)]


def check_order(layout, other):
    step(f"ports, edges and pin order against {other.path}")
    mine = {name for name, pin in layout.pins.items() if not pin["special"]}
    theirs = {name for name, pin in other.pins.items() if not pin["special"]}
    for name in sorted(mine - theirs):
        fault(f"port {name} is not in {other.path}")
    for name in sorted(theirs - mine):
        fault(f"port {name} of {other.path} is missing")
    for name in sorted(theirs):
        if other.pins[name]["x"] is None:
            fault(f"pin {name} has no shape or place in {other.path}")
    orders = {side: (pin_order(layout, side, True), pin_order(other, side, True)) for side in EDGES}
    edge_of = {name: side for side, (found, _) in orders.items() for name in found}
    other_edge = {name: side for side, (_, kept) in orders.items() for name in kept}
    moved = sorted(name for name in mine & theirs if edge_of.get(name) != other_edge.get(name))
    for name in moved:
        fault(f"{name} is on the {edge_of.get(name, 'no')} edge, in {other.path} on the {other_edge.get(name, 'no')}")
    print(f"  {len(mine & theirs)} signal ports in both, {len(moved)} on another edge")
    for side, (found, kept) in orders.items():
        found = [name for name in found if name in theirs and other_edge.get(name) == side]
        kept = [name for name in kept if name in mine and edge_of.get(name) == side]
        first = next((index for index, (name, wanted) in enumerate(zip(found, kept)) if name != wanted), None)
        if first is not None:
            fault(f"the {side} edge's order differs from {other.path} at pin {first}: {found[first]} where it has {kept[first]}")
        print(f"  {side} edge: {len(found)} pins, order {'the same' if first is None else 'different'}")


def check_outline(layout, floorplan, sizes, settings, judge_utilization=True):
    step("outline and utilization")
    core = core_of(floorplan)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    print(f"  die {floorplan.die[2] - floorplan.die[0]:.2f} x {floorplan.die[3] - floorplan.die[1]:.2f} um, "
          f"core {width:.2f} x {height:.2f} um, height over width {aspect:.3f}")

    # Hold a fixed core, and the die around it, to the settings
    fixed = fixed_core(settings)
    if fixed is None:
        print("  the core is sized by the target utilization, so no outline is given to compare")
    else:
        margin = float(settings["core_margin"])
        sites, rows = fixed
        wanted_core = (margin, margin, margin + sites * SITE_WIDTH, margin + rows * ROW_HEIGHT)
        wanted_die = (0.0, 0.0, wanted_core[2] + margin, wanted_core[3] + margin)
        print(f"  the settings give {sites} sites by {rows} rows with a {margin} um margin: core "
              f"{wanted_core[2] - margin:.2f} x {wanted_core[3] - margin:.2f} um, "
              f"die {wanted_die[2]:.2f} x {wanted_die[3]:.2f} um")
        for design in (floorplan, layout):
            if any(abs(found - wanted) > GRID / 2 for found, wanted in zip(design.die, wanted_die)):
                fault(f"the die of {design.path} is {design.die}, "
                      f"the settings give {tuple(round(value, 3) for value in wanted_die)}")
            if any(abs(found - wanted) > GRID / 2 for found, wanted in zip(core_of(design), wanted_core)):
                fault(f"the core of {design.path} is {tuple(round(value, 3) for value in core_of(design))}, "
                      f"the settings give {tuple(round(value, 3) for value in wanted_core)}")
    if abs(aspect / float(settings["aspect_height_over_width"]) - 1) > ASPECT_TOLERANCE:
        fault(f"aspect {aspect:.3f} is off 1:{settings['aspect_height_over_width']}")
    # Utilization is cell and macro area over core area, the macro halos not counted
    cells = macros = 0.0
    for cell in floorplan.cells.values():
        master = cell["master"]
        w, h = sizes[master]
        if master.startswith("fakeram"):
            macros += w * h
        elif not master.startswith("TAPCELL"):
            cells += w * h
    utilization = (cells + macros) / (width * height)
    target = float(settings["target_utilization"])
    print(f"  floorplan utilization {100 * utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2)")
    if not judge_utilization:
        print(f"  the core is held to another layout's, so this utilization is recorded, not judged")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        fault(f"utilization at the floorplan is {100 * utilization:.2f}%, target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    unplaced = [name for name, cell in layout.cells.items() if cell["box"] is None]
    if unplaced:
        fault(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    placed = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in layout.cells.values() if c["box"])
    print(f"  placed utilization {100 * placed / (width * height):.2f}% (every placed instance over the core, fill cells too on a finished layout)")


def pin_side(cell):
    """Fakeram pins are all on the left edge of the unrotated macro."""
    return {"N": "west", "FS": "west", "S": "east", "FN": "east"}.get(cell["orientation"])


def check_macros(layout, settings):
    step("macros: inside the core, apart, halos kept, pins facing a channel")
    macros = layout.macros()
    if len(macros) != 14:
        fault(f"{len(macros)} macros are placed, the design has 14")
    core = core_of(layout)
    halo = float(settings["macro_halo"])
    channel = float(settings["min_channel"])
    for name, cell in sorted(macros.items()):
        box = cell["box"]
        if cell["status"] not in ("FIXED", "FIRM"):
            fault(f"{name} is {cell['status']}, not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fault(f"{name} lies outside the core")
        if any(value % round(GRID * layout.dbu) for value in cell["raw"]):
            fault(f"{name} is off the manufacturing grid")
        for other, second in macros.items():
            if other != name and overlap(grown(box, halo - 1e-3), grown(second["box"], halo - 1e-3)):
                fault(f"{name} and {other} are closer than two halos")
        if not any(blockage[0] <= box[0] - halo + 1e-3 and blockage[1] <= box[1] - halo + 1e-3 and
                   blockage[2] >= box[2] + halo - 1e-3 and blockage[3] >= box[3] + halo - 1e-3
                   for blockage in layout.blockages):
            fault(f"{name} has no placement blockage over its halo")
        side = pin_side(cell)
        if side is None:
            fault(f"{name} is turned ({cell['orientation']}), so its pins face north or south")
            continue
        edge = box[0] if side == "west" else box[2]
        room = edge - core[0] if side == "west" else core[2] - edge
        for other, second in macros.items():
            near = second["box"]
            if other == name or near[1] >= box[3] or near[3] <= box[1]:
                continue
            if side == "west" and near[2] <= edge:
                room = min(room, edge - near[2] - 2 * halo)
            if side == "east" and near[0] >= edge:
                room = min(room, near[0] - edge - 2 * halo)
        if room < channel - 1e-6:
            fault(f"{name} has its pins to the {side}, with {room:.1f} um of room there, under {channel} um")
    for name, cell in layout.placed_cells().items():
        for macro, second in macros.items():
            if overlap(cell["box"], grown(second["box"], halo - 1e-3)):
                fault(f"{name} stands in the halo of {macro}")
                break


def read_plan(settings):
    """macro_plan as (kind, name, body): a channel's width, or a column's rows of (wrapper, side) pairs and gaps"""
    value = settings["macro_plan"]
    if not isinstance(value, Braced):
        raise Unreadable("macro_plan is not a braced list")
    words = tcl_words(value.text)
    if len(words) % 3:
        raise Unreadable(f"macro_plan has {len(words)} words, not kind, name and body for each entry")
    plan = []
    for kind, name, body in zip(words[0::3], words[1::3], words[2::3]):
        if kind == "channel":
            plan.append((kind, name, float(body)))
        elif kind == "column":
            rows = []
            for row in tcl_words(body):
                if row == "gap":
                    rows.append(row)
                    continue
                pairs = tcl_words(row)
                if not pairs or len(pairs) % 2 or any(side not in ("west", "east") for side in pairs[1::2]):
                    raise Unreadable(f"row {{{row}}} of column {name} is not pairs of a macro and the side its pins face")
                rows.append(list(zip(pairs[0::2], pairs[1::2])))
            if all(row == "gap" for row in rows):
                raise Unreadable(f"column {name} of macro_plan has no macros")
            plan.append((kind, name, rows))
        else:
            raise Unreadable(f"macro_plan entry {kind} {name} is neither a column nor a channel")
    return plan


def check_macro_plan(layout, settings):
    step("macro plan: columns, channel widths and pin sides")
    if "macro_plan" not in settings:
        print("  the settings give no macro_plan, so the columns are held to the channel room above alone")
        return
    plan = read_plan(settings)
    halo = float(settings["macro_halo"])
    least = float(settings["min_channel"])
    core = core_of(layout)

    # Find each macro by its wrapper
    placed = {}
    for name, cell in layout.macros().items():
        found = re.search(r"(?:^|/)(u_[a-z_0-9]+)/u_macro$", name.replace("\\/", "/"))
        if found is None:
            fault(f"macro {name} is not the u_macro of an SRAM wrapper")
            continue
        placed[found.group(1)] = cell
    planned = [wrapper for kind, _, rows in plan if kind == "column" for row in rows if row != "gap" for wrapper, _ in row]
    for wrapper in sorted({wrapper for wrapper in planned if planned.count(wrapper) > 1}):
        fault(f"{wrapper} is in the macro plan more than once")
    for wrapper in sorted(set(placed) - set(planned)):
        fault(f"{wrapper} is placed but not in the macro plan")
    for wrapper in sorted(set(planned) - set(placed)):
        fault(f"{wrapper} of the macro plan is not placed")
    if set(planned) - set(placed):
        return

    def width(wrapper):
        box = placed[wrapper]["box"]
        return box[2] - box[0]

    # Lay the plan out from the core's west edge, the edge columns' outer halos outside the core
    x = core[0] - halo
    columns = []
    for kind, name, body in plan:
        if kind == "channel":
            x += body
            continue
        span = max(sum(width(wrapper) + 2 * halo for wrapper, _ in row) for row in body if row != "gap")
        columns.append((name, x, x + span, body))
        x += span
    if abs(x - core[2] - halo) > PLAN_TOLERANCE:
        fault(f"the macro plan ends at {x:.3f} um, not at the core's east edge and its halo ({core[2] + halo:.3f} um)")

    # Compare each macro's place and pin side with the plan's
    edges = {}
    for name, left, right, rows in columns:
        boxes = []
        for row in rows:
            if row == "gap":
                continue
            cursor = left + halo
            for wrapper, side in row:
                cell = placed[wrapper]
                box = cell["box"]
                wanted = right - halo - width(wrapper) if len(row) == 1 and side == "east" else cursor
                cursor += width(wrapper) + 2 * halo
                if abs(box[0] - wanted) > PLAN_TOLERANCE:
                    fault(f"{wrapper} of {name} is at x {box[0]:.3f} um, the plan puts it at {wanted:.3f} um")
                if pin_side(cell) != side:
                    fault(f"{wrapper} of {name} is placed {cell['orientation']}, so its pins face "
                          f"{pin_side(cell) or 'north or south'}, not {side}")
                boxes.append(box)
            if len({round(placed[wrapper]["box"][1], 3) for wrapper, _ in row}) > 1:
                fault(f"the row {' '.join(wrapper for wrapper, _ in row)} of {name} is not on one line")

        # Stack the rows from the top down to the gap and from the bottom up to it
        stacked = [(min(placed[wrapper]["box"][1] for wrapper, _ in row), max(placed[wrapper]["box"][3] for wrapper, _ in row),
                    row[0][0]) for row in rows if row != "gap"]
        for (bottom, _, upper), (_, top, lower) in zip(stacked, stacked[1:]):
            if bottom - top < 2 * halo - 1e-3:
                fault(f"{lower} of {name} is not below {upper} with two halos between")
        if "gap" in rows:
            above, below = rows.index("gap"), len([row for row in rows if row != "gap"]) - rows.index("gap")
            if above and not -1e-6 <= core[3] - stacked[0][1] <= STACK_TOLERANCE:
                fault(f"{stacked[0][2]} of {name} ends at {stacked[0][1]:.3f} um, not at the core's top {core[3]:.3f} um")
            if below and not -1e-6 <= stacked[-1][0] - core[1] <= STACK_TOLERANCE:
                fault(f"{stacked[-1][2]} of {name} starts at {stacked[-1][0]:.3f} um, not at the core's bottom {core[1]:.3f} um")
        elif abs((stacked[0][1] + stacked[-1][0]) / 2 - (core[1] + core[3]) / 2) > STACK_TOLERANCE:
            fault(f"column {name} has no gap and is not centred in the core's height")
        edges[name] = (min(box[0] for box in boxes), max(box[2] for box in boxes))
        sides = sorted({side for row in rows if row != "gap" for _, side in row})
        print(f"  column {name}: {len(boxes)} macros from {edges[name][0]:.3f} to {edges[name][1]:.3f} um, "
              f"pins facing {' and '.join(sides)}")

    # Put the edge columns flush with the core
    first, last = columns[0][0], columns[-1][0]
    if abs(edges[first][0] - core[0]) > PLAN_TOLERANCE:
        fault(f"column {first} starts at {edges[first][0]:.3f} um, not flush with the core's west edge {core[0]:.3f} um")
    if abs(edges[last][1] - core[2]) > PLAN_TOLERANCE:
        fault(f"column {last} ends at {edges[last][1]:.3f} um, not flush with the core's east edge {core[2]:.3f} um")
    print(f"  {first} flush with the core's west edge and {last} with its east edge, "
          f"{edges[first][0] - core[0]:+.3f} and {edges[last][1] - core[2]:+.3f} um")

    # Measure each channel from halo to halo, and the columns that stand back to back
    for index, (kind, name, _) in enumerate(plan[:-1]):
        if kind != "column":
            continue
        following = plan[index + 1]
        channel = following if following[0] == "channel" else None
        neighbour = plan[index + 2] if channel and index + 2 < len(plan) else following
        if neighbour[0] != "column":
            fault(f"the macro plan has no column east of {'the ' + channel[1] + ' channel' if channel else name}")
            continue
        room = edges[neighbour[1]][0] - edges[name][1] - 2 * halo
        if channel is None:
            print(f"  {name} and {neighbour[1]} back to back, {room:.3f} um between their halos")
            if abs(room) > PLAN_TOLERANCE:
                fault(f"{name} and {neighbour[1]} are {room:.3f} um apart between their halos, not back to back")
            continue
        print(f"  {channel[1]} channel between {name} and {neighbour[1]}: {room:.3f} um, planned {channel[2]:.2f} um")
        if room < least - 1e-6:
            fault(f"the {channel[1]} channel is {room:.3f} um wide, under {least} um")
        if abs(room - channel[2]) > PLAN_TOLERANCE:
            fault(f"the {channel[1]} channel is {room:.3f} um wide, the plan gives {channel[2]:.2f} um")


def check_rows_and_taps(layout, settings):
    step("rows and taps")
    shortest = float(settings["row_min_width"])
    short = [row for row in layout.rows if row[2] - row[0] < shortest - 1e-6]
    if short:
        fault(f"{len(short)} row pieces are under {shortest} um, such as one at y {short[0][1]}")
    taps = {}
    for cell in layout.cells.values():
        if cell["box"] and cell["master"].startswith("TAPCELL"):
            taps.setdefault(round(cell["box"][1], 3), []).append((cell["box"][0] + cell["box"][2]) / 2)
    far = 0
    for cell in layout.placed_cells().values():
        x, y = (cell["box"][0] + cell["box"][2]) / 2, round(cell["box"][1], 3)
        reach = min((abs(x - tap) for row in (y - ROW_HEIGHT, y, y + ROW_HEIGHT) for tap in taps.get(round(row, 3), [])), default=math.inf)
        if reach > TAP_REACH_UM:
            far += 1
    if far:
        fault(f"{far} cells are over {TAP_REACH_UM} um from a tap")


def check_pins(layout, settings):
    step("pin sides and layers")
    die = layout.die
    middle = (die[1] + die[3]) / 2
    spans = {"west": float(settings["west_pin_span"]), "east": float(settings["east_pin_span"])}
    counted = 0
    per_edge = dict.fromkeys(EDGES + ("inside",), 0)
    reach = dict.fromkeys(spans, 0.0)
    for name, pin in layout.pins.items():
        if pin["x"] is None:
            fault(f"pin {name} is not placed")
            continue
        if pin["special"]:
            if pin["layer"] not in settings["supply_pin_layers"]:
                fault(f"supply pin {name} is on {pin['layer']}")
            continue
        counted += 1
        plain = name.replace("\\", "")
        side = next(side for side, pattern in PIN_SIDES if re.fullmatch(pattern, plain))
        box = pin["box"]
        found = ("west" if box[0] <= die[0] else "east" if box[2] >= die[2] else
                 "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inside")
        per_edge[found] += 1
        if found != side:
            fault(f"{plain} is on the {found} edge, not the {side}")
        layers = settings["side_pin_layers"] if side in ("west", "east") else settings["edge_pin_layers"]
        if pin["layer"] not in layers:
            fault(f"{plain} is on {pin['layer']}, not {' or '.join(layers)}")
        span = spans.get(side)
        if span:
            reach[side] = max(reach[side], abs(pin["y"] - middle))
        if span and abs(pin["y"] - middle) > span / 2 + 1.0:
            fault(f"{plain} is {pin['y'] - middle:+.1f} um from mid-height, outside the {span} um cluster")
    print(f"  {counted} signal pins: " + ", ".join(f"{edge} {count}" for edge, count in per_edge.items() if count))
    if not counted:
        fault("the DEF has no signal pins")
    for side, span in spans.items():
        print(f"  {side} pins within {reach[side]:.2f} um of mid-height, the region is {span} um centred there")

    # Put each clock pin within half the centre span of the middle of its edge
    allowed = float(settings["centre_pin_span"]) / 2
    centre = (die[0] + die[2]) / 2
    offsets = []
    for name in CENTRE_PINS:
        pin = layout.pins.get(name)
        if pin is None or pin["x"] is None:
            fault(f"{name} is not a placed pin")
            continue
        offset = (pin["box"][0] + pin["box"][2]) / 2 - centre
        offsets.append(f"{name} {offset:+.3f} um")
        if abs(offset) > allowed + 1e-6:
            fault(f"{name} is {offset:+.3f} um from the middle of its edge, over {allowed} um")
    print("  from the middle of their edges: " + ", ".join(offsets))


def check_layers(layout, settings):
    step("signal routing layers")
    value = settings["signal_layers"]
    if isinstance(value, list):
        value = " ".join(value)
    found = re.fullmatch(r"M(\d+)-M(\d+)", value)
    if found is None:
        raise Unreadable(f"signal_layers {value} is not a range such as M2-M7")
    bottom, top = (int(value) for value in found.groups())
    print(f"  signals on M{bottom} to M{top}")
    if bottom < 1 or bottom > top:
        fault(f"signal routing starts at M{bottom}")
    if top != SIGNAL_TOP_LAYER:
        fault(f"signal routing stops at M{top}, the target is M{SIGNAL_TOP_LAYER}")
    above = sorted(layer for layer in layout.routed_layers if int(layer[1:]) > SIGNAL_TOP_LAYER)
    if above:
        fault(f"signal wires on {', '.join(above)}")


def check_chains(layout, settings):
    step("scan chains")
    masters = {name: cell["master"] for name, cell in layout.cells.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    # A divider flop drives a clock mux and keeps its plain cell
    mux = re.compile(r"u_clocks\\?/u_\w+_mux\\?/u_cell")
    plain = [name for name, master in masters.items() if master.startswith("DFF") and
             not any(mux.fullmatch(instance) for instance, _ in layout.nets.get(layout.net_of.get((name, "QN")), []))]
    if plain:
        fault(f"{len(plain)} flops have no scan twin, such as {plain[0]}")

    def loads(net):
        """Input pins and ports that the net reaches, through buffers and inverters."""
        found = []
        for instance, pin in layout.nets.get(net, []):
            master = masters.get(instance, "")
            if instance == "PIN":
                found.append((instance, pin))
            elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                found += loads(layout.net_of.get((instance, "Y")))
            elif master.startswith("AND2") and pin == "A":
                # the scan output gate, open while scan_en is high
                found += loads(layout.net_of.get((instance, "Y")))
            elif pin not in ("Y", "QN", "Q"):
                found.append((instance, pin))
        return found

    chains = int(settings["scan_chains"])
    lengths, seen = [], set()
    for index in range(chains):
        net = layout.net_of.get(("PIN", f"scan_in[{index}]"))
        order = []
        while True:
            reached = loads(net)
            nexts = [term for term in reached if term[1] == "SI"]
            if not nexts and ("PIN", f"scan_out[{index}]") in reached:
                break
            if len(nexts) != 1:
                fault(f"chain {index} breaks after {len(order)} flops")
                order = None
                break
            flop = nexts[0][0]
            if flop in seen:
                fault(f"chain {index} meets {flop} a second time")
                order = None
                break
            seen.add(flop)
            order.append(flop)
            net = layout.net_of.get((flop, "QN"))
        if order is None:
            continue
        lengths.append(len(order))
        if order:
            functional = [term for term in loads(layout.net_of.get((order[-1], "QN"))) if term[0] != "PIN"]
            if len(functional) == 1 and functional[0][1] == "D" and masters.get(functional[0][0], "").startswith("SDF"):
                fault(f"chain {index} ends on {order[-1]}, which drives only a flop (a synchronizer's first stage)")
    print(f"  chain lengths {lengths}")
    if len(lengths) == chains and max(lengths) - min(lengths) > CHAIN_SPREAD:
        fault(f"chains differ by {max(lengths) - min(lengths)} flops")
    if flops - seen:
        fault(f"{len(flops - seen)} scan flops are on no chain, such as {sorted(flops - seen)[0]}")


def check_spares(layout, settings, lef_dir):
    step("spare cells")
    if "spare_group" not in settings:
        print("  the settings give no spare_group, so the layout has no spare cells to check")
        return
    tie = settings["spare_tie"]
    kinds = list(settings["spare_group"]) if isinstance(settings["spare_group"], list) else settings["spare_group"].split()
    pitch = settings["spare_pitch"]
    pitch_x, pitch_y = (float(value) for value in (pitch if isinstance(pitch, list) else pitch.split()))
    masters = [tie] + kinds
    pins = read_lef_pins(lef_dir, set(masters))
    core = core_of(layout)
    grid_columns = int((core[2] - core[0]) / pitch_x + 1e-6)
    grid_rows = int((core[3] - core[1]) / pitch_y + 1e-6)
    halo = float(settings["macro_halo"])
    macros = layout.macros()

    # Gather the groups by their grid point
    groups = {}
    for name, cell in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        found = re.fullmatch(r"spare_(\d+)_(\d+)_([A-Za-z0-9]+)", name)
        if found is None:
            fault(f"{name} is not named spare_<column>_<row>_<kind>")
            continue
        if found.group(3) != cell["master"].split("_")[0]:
            fault(f"{name} is a {cell['master']}, not the kind that its name gives")
        groups.setdefault((int(found.group(1)), int(found.group(2))), []).append((name, cell))

    used = set()
    for (column, row), members in sorted(groups.items()):
        prefix = f"spare_{column}_{row}"
        net = f"{prefix}_tie"
        present = [cell["master"] for _, cell in members]
        for master in sorted(set(masters + present)):
            if present.count(master) < masters.count(master):
                fault(f"{prefix} lacks {master}")
            elif present.count(master) > masters.count(master):
                fault(f"{prefix} has {present.count(master) - masters.count(master)} {master} more than the group")
        if column >= grid_columns or row >= grid_rows:
            fault(f"{prefix} is outside the {grid_columns} x {grid_rows} grid of the core")
        point = (core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
        for name, cell in members:
            box = cell["box"]
            if box is None:
                fault(f"{name} is not placed")
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if abs(centre[0] - point[0]) > pitch_x / 2 or abs(centre[1] - point[1]) > pitch_y / 2:
                fault(f"{name} is at ({centre[0]:.3f}, {centre[1]:.3f}) um, over half a pitch from its grid point "
                      f"({point[0]:.3f}, {point[1]:.3f}) um")
            for macro, second in macros.items():
                if overlap(box, grown(second["box"], halo - 1e-3)):
                    fault(f"{name} stands in the halo of {macro}")
                    break

            # Tie the gates' inputs, and the tie cell's output, to the group's net. A gate whose
            # inputs a metal-only change has taken onto other nets counts as used.
            direction = "OUTPUT" if cell["master"] == tie else "INPUT"
            for pin, lef_pin in pins.get(cell["master"], {}).items():
                if lef_pin["use"] != "SIGNAL" or lef_pin["direction"] != direction:
                    continue
                found = layout.net_of.get((name, pin))
                if found == net:
                    continue
                if direction == "INPUT" and found:
                    used.add(name)
                    continue
                fault(f"{name} {pin} is on {found or 'no net'}, not {net}")
        names = {name for name, _ in members}
        outside = [term for term in layout.nets.get(net, []) if term[0] not in names]
        if outside:
            fault(f"{net} reaches {len(outside)} pins outside its group, such as {' '.join(outside[0])}")
    for net in sorted(net for net in layout.nets if net.startswith("spare_")):
        found = re.fullmatch(r"spare_(\d+)_(\d+)_tie", net)
        if found is None or (int(found.group(1)), int(found.group(2))) not in groups:
            fault(f"net {net} is named like a spare tie net but ties no spare group")

    # Hold the spare share to about 1% of the placed cells, fill cells left out
    spares = sum(len(members) for members in groups.values())
    placed = sum(1 for cell in layout.placed_cells().values() if not cell["master"].startswith("FILLER"))
    share = spares / placed if placed else 0.0
    print(f"  group of {len(masters)}: {' '.join(masters)}")
    print(f"  grid {pitch_x} x {pitch_y} um from the core's south-west corner, {grid_columns} x {grid_rows} points, "
          f"{len(groups)} with a group")
    print(f"  {spares} spare cells, {100 * share:.2f}% of {placed} placed cells")
    print(f"  {len(used)} spare gates used by a change, their inputs on other nets than the tie net")
    if not groups:
        fault("the settings give spare_group, but the layout has no spare cells")
    elif not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fault(f"the spare cells are {100 * share:.2f}% of the placed cells, outside "
              f"{100 * SPARE_SHARE[0]:g}% to {100 * SPARE_SHARE[1]:g}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="the placed design")
    parser.add_argument("--floorplan-def", required=True, help="the floorplan, before cells were added")
    parser.add_argument("--config", required=True, action="append",
                        help="the layout settings, and a speed grade's settings that change them")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--same-as", help="a layout whose die, ports, pin shapes and pin order must be kept")
    parser.add_argument("--order-as", action="append", default=[],
                        help="a DEF, or a file of a DIEAREA and PINS, whose ports, edges and pin order must be kept")
    arguments = parser.parse_args()
    try:
        settings = {}
        for path in arguments.config:
            settings.update(read_settings(path))
        sizes = read_lef_sizes(arguments.lef_dir)
        print(f"check: reading {arguments.placed}")
        layout = Layout(arguments.placed, sizes)
        floorplan = Layout(arguments.floorplan_def, sizes)
        check_settings(settings)
        if arguments.same_as:
            check_same_place(layout, Layout(arguments.same_as, sizes))
        check_outline(layout, floorplan, sizes, settings, judge_utilization=not arguments.same_as)
        check_macros(layout, settings)
        check_macro_plan(layout, settings)
        check_rows_and_taps(layout, settings)
        check_pins(layout, settings)
        for path in arguments.order_as:
            check_order(layout, PinFile(path))
        check_layers(layout, settings)
        check_chains(layout, settings)
        check_spares(layout, settings, arguments.lef_dir)
    except (Unreadable, OSError, KeyError, ValueError) as problem:
        print(f"check: FAIL, cannot run: {problem}")
        return 2
    if faults:
        print("check: FAIL, " + ", ".join(f"{len(texts)} {kind}" for kind, texts in faults.items()))
        return 1
    print("check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
