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
ROW_HEIGHT = 0.27
GRID = 0.001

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
            settings[name] = text[start + 1:end].split()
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


def def_statements(text, section, required=True):
    """The statements between SECTION and END SECTION, each joined on one line."""
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if found is None and not required:
        return []
    if found is None:
        raise Unreadable(f"the DEF has no {section} section")
    body = found.group(1)
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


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
        self.pins = {}
        for statement in def_statements(text, "PINS"):
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if layer is None or place is None:
                self.pins[name] = dict(layer=None, x=None, y=None, special="+ SPECIAL" in statement)
                continue
            x, y = int(place.group(1)), int(place.group(2))
            left, bottom, right, top = (int(value) for value in layer.groups()[1:])
            self.pins[name] = dict(layer=layer.group(1), x=x / self.dbu, y=y / self.dbu,
                                   box=((x + left) / self.dbu, (y + bottom) / self.dbu, (x + right) / self.dbu, (y + top) / self.dbu),
                                   special="+ SPECIAL" in statement)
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
    wanted = {"target_utilization": "0.52", "aspect_height_over_width": "1.5", "scan_chains": "8",
              "side_pin_layers": ["M6"], "edge_pin_layers": ["M5", "M7"]}
    for name, value in wanted.items():
        if name not in settings:
            raise Unreadable(f"the settings have no {name}")
        if settings[name] != value:
            fault(f"{name} is {settings[name]}, the target is {value}")
    if float(settings["macro_halo"]) < 2.0:
        fault(f"macro_halo {settings['macro_halo']} um is under 2 um")
    if float(settings["min_channel"]) < 15.0:
        fault(f"min_channel {settings['min_channel']} um is under 15 um")
    for side in ("west", "east"):
        if float(settings[f"{side}_pin_span"]) > MAX_PIN_SPAN:
            fault(f"the {side} pins spread over {settings[f'{side}_pin_span']} um, over {MAX_PIN_SPAN} um")
    if float(settings["row_min_width"]) < 14.0:
        fault(f"row_min_width {settings['row_min_width']} um lets short rows without taps stand")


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


def pin_order(layout, side):
    """Pin names along one edge of the die, in order of place"""
    left, bottom, right, top = layout.die
    on_edge = {"west": lambda pin: pin["box"][0] <= left, "east": lambda pin: pin["box"][2] >= right,
               "south": lambda pin: pin["box"][1] <= bottom, "north": lambda pin: pin["box"][3] >= top}[side]
    along = 1 if side in ("west", "east") else 0
    found = [(pin["box"][along], pin["layer"], name) for name, pin in layout.pins.items()
             if pin.get("box") and on_edge(pin)]
    return [name for _, _, name in sorted(found)]


def check_outline(layout, floorplan, sizes, settings, judge_utilization=True):
    step("outline and utilization")
    core = core_of(floorplan)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    print(f"  core {width:.2f} x {height:.2f} um, height over width {aspect:.3f}")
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
        if room < channel:
            fault(f"{name} has its pins to the {side}, with {room:.1f} um of room there, under {channel} um")
    for name, cell in layout.placed_cells().items():
        for macro, second in macros.items():
            if overlap(cell["box"], grown(second["box"], halo - 1e-3)):
                fault(f"{name} stands in the halo of {macro}")
                break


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
        if found != side:
            fault(f"{plain} is on the {found} edge, not the {side}")
        layers = settings["side_pin_layers"] if side in ("west", "east") else settings["edge_pin_layers"]
        if pin["layer"] not in layers:
            fault(f"{plain} is on {pin['layer']}, not {' or '.join(layers)}")
        span = spans.get(side)
        if span and abs(pin["y"] - middle) > span / 2 + 1.0:
            fault(f"{plain} is {pin['y'] - middle:+.1f} um from mid-height, outside the {span} um cluster")
    print(f"  {counted} signal pins")
    if not counted:
        fault("the DEF has no signal pins")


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
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="the placed design")
    parser.add_argument("--floorplan-def", required=True, help="the floorplan, before cells were added")
    parser.add_argument("--config", required=True, action="append",
                        help="the layout settings, and a speed grade's settings that change them")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    parser.add_argument("--same-as", help="a layout whose die, ports, pin shapes and pin order must be kept")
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
        check_rows_and_taps(layout, settings)
        check_pins(layout, settings)
        check_layers(layout, settings)
        check_chains(layout, settings)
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
